# Hand-off views at one corner: Liberty model, and at the slow corner the abstract LEF

set corner $::env(PGD_VIEW_CORNER)
set views $::env(PGD_VIEW_DIR)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional constraints with the test pins held
# The port budgets count from the built tree, and the copy has no driving cells, because the
# model would count the clock port's driver into every arc.
unset -nocomplain ::env(PGD_TEST_PINS_FREE)
set ::clock_tree_built 1
set here [pwd]
cd $views/model_sdc
read_sdc constraints/pgd_func.sdc
cd $here
set_propagated_clock [all_clocks]

write_timing_model -library_name pgd_top_$corner -cell_name pgd_top $views/pgd_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/pgd_top.lef
}
puts "views: pgd_top_$corner.lib written"
