# Worst setup and hold of the routed pgd_top in the layout timer, at one mode and corner

foreach name {PGD_ODB PGD_SPEF PGD_MODE PGD_CORNER LIB_FILES PGD_ROOT} {
  if {![info exists ::env($name)]} {
    puts "slack_compare: $name is not set"
    exit 2
  }
}
foreach file [list $::env(PGD_ODB) $::env(PGD_SPEF)] {
  if {![file readable $file]} {
    puts "slack_compare: $file is missing"
    exit 2
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PGD_ODB)
read_spef $::env(PGD_SPEF)

# Mode constraints as signed off, with the built tree
unset -nocomplain ::env(PGD_TEST_PINS_FREE)
set ::clock_tree_built 1
set here [pwd]
cd $::env(PGD_ROOT)
read_sdc constraints/pgd_$::env(PGD_MODE).sdc
cd $here
set_propagated_clock [all_clocks]

foreach side {max min} {
  with_output_to_variable worst { report_worst_slack -$side -digits 2 }
  set slack($side) [lindex $worst end]
  if {![string is double -strict $slack($side)]} {
    puts "slack_compare: no worst $side slack in '$worst'"
    exit 2
  }
}
puts [format "slack_compare: mode %s corner %s spef %s setup_ps %.2f hold_ps %.2f" $::env(PGD_MODE) $::env(PGD_CORNER) \
  [file tail $::env(PGD_SPEF)] $slack(max) $slack(min)]
