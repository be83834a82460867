# Parasitics of the routed pgd_top from the final DEF, with the platform's one set of rules

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PGD_VIEW_DEF)

# The platform's layer values give the cut resistances. They are set after the libraries and the
# design are read, because set_layer_rc counts in the libraries' units.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PGD_VIEW_DIR)/pgd_top_rc_nominal.spef
puts "views: pgd_top_rc_nominal.spef written"
