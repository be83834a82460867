# Worst slacks of the routed pgd_top under one SDC, in a session set up as sign-off's timing sessions are

foreach name {PGD_SIDE PGD_MODE PGD_CORNER PGD_LIBS PGD_NETLIST PGD_SPEF PGD_SDC_DIR PGD_SDC PGD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "compare_views_sdc: $name is not set"
    exit 2
  }
}
set side $::env(PGD_SIDE)
set mode $::env(PGD_MODE)
set corner $::env(PGD_CORNER)

# Block, macros and parasitics
suppress_msg 1212
foreach lib $::env(PGD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PGD_NETLIST)
link_design pgd_top
read_spef $::env(PGD_SPEF)

# Checks as at sign-off
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Constraints
# The sign-off files find their helper and each other from the repository root. The flow's
# variable is cleared, so that the test pins are held as at sign-off.
unset -nocomplain ::env(PGD_TEST_PINS_FREE)
set ::clock_tree_built 1
set here [pwd]
cd $::env(PGD_SDC_DIR)
source $::env(PGD_SDC)
cd $here
set_propagated_clock [all_clocks]

# A set_load after an arrival query is timed wrongly until the parasitics are read again.
read_spef $::env(PGD_SPEF)

# Reference pins
# A port path's slack moves with its reference pin's arrival, so these bound the difference
# between the two SDC files.
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set arrivals {}
foreach clock {clk pclk} {
  set words [set ${clock}_outside]
  set pin [lindex $words [lsearch $words -reference_pin]+1]
  # The mean is taken first, because a pin's arrival property crashes the timer before timing is updated.
  set mean [mean_clock_arrival $clock]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  lappend arrivals [format %.2f $early] [format %.2f $late]
  puts [format "compare_views_sdc: %s %s %s %s reference %s, early %.2f, late %.2f, %.2f ps from the mean" \
    $side $mode $corner $clock [get_full_name $pin] $early $late [expr {($early + $late) / 2 - $mean}]]
}

proc worst {side args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.2f $slack]}]
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set out [open $::env(PGD_OUT) w]
puts $out [join [list $mode $corner $side \
  [worst max] [worst min] \
  [worst max -from $inputs] [worst min -from $inputs] \
  [worst max -to $outputs] [worst min -to $outputs] {*}$arrivals] \t]
close $out
puts "compare_views_sdc: $side $mode $corner done"
