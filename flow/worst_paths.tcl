# Worst setup and hold paths of the routed pgd_top by path class, at one corner and mode

foreach name {PGD_DEF PGD_SPEF PGD_MODE PGD_CORNER TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES} {
  if {![info exists ::env($name)]} {
    puts "worst_paths: $name is not set"
    exit 2
  }
}
foreach file [list $::env(PGD_DEF) $::env(PGD_SPEF)] {
  if {![file readable $file]} {
    puts "worst_paths: $file is missing"
    exit 2
  }
}

# Design, parasitics and constraints as sign-off reads them
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PGD_DEF)
read_spef $::env(PGD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/pgd_$::env(PGD_MODE).sdc
set_propagated_clock [all_clocks]

# Path classes
set macros [get_cells -filter "ref_name =~ fakeram*"]
set gates [get_cells -filter "ref_name =~ ICG*"]
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
  if {![string match fakeram* [get_property $cell ref_name]] && ![string match ICG* [get_property $cell ref_name]]} {
    lappend flops $cell
  }
}
set flop_starts [get_pins -of_objects $flops -filter "direction == input && is_clock == 1"]
set flop_ends [get_pins -of_objects $flops -filter "direction == input && is_clock == 0"]
set macro_starts [get_pins -of_objects $macros -filter "direction == input && is_clock == 1"]
set macro_ends [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
set gate_ends [get_pins -of_objects $gates -filter "direction == input && is_clock == 0"]

# The libraries' time unit is the picosecond.
proc ps {value} {
  format %.1f $value
}

# Endpoints of a class, then the stages of its worst path by their own delay
proc report_class {label side from to} {
  set options [list -path_delay $side -group_path_count 5 -endpoint_path_count 1]
  if {$from ne ""} { lappend options -from $from }
  if {$to ne ""} { lappend options -to $to }
  set ends {}
  foreach end [find_timing_paths {*}$options] {
    lappend ends [list [get_property $end slack] $end]
  }
  set ends [lmap pair [lrange [lsort -real -index 0 $ends] 0 4] { lindex $pair 1 }]
  puts "\n== $label ($side)"
  if {[llength $ends] == 0} {
    puts "  no path"
    return
  }
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    puts [format "  %8s ps  %s -> %s" [ps [get_property $end slack]] $start $stop]
  }
  set stages {}
  set last ""
  foreach point [get_property [lindex $ends 0] points] {
    set arrival [get_property $point arrival]
    if {$last ne ""} {
      set pin [get_property $point pin]
      # A port's pin has no cell, and on a port whose net was renamed the query fails outright.
      if {[catch {get_cells -quiet -of_objects $pin} cell]} {
        set cell ""
      }
      set master [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
      lappend stages [list [expr {$arrival - $last}] "[get_full_name $pin] ($master)"]
    }
    set last $arrival
  }
  puts "  largest stages of the worst path:"
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 4] {
    puts [format "    %7s ps  %s" [ps [lindex $stage 0]] [lindex $stage 1]]
  }
}

puts "worst_paths: mode $::env(PGD_MODE), corner $::env(PGD_CORNER), parasitics $::env(PGD_SPEF)"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

if {$::env(PGD_MODE) eq "func" && $::env(PGD_CORNER) eq "SS"} {
  report_class "register to register" max $flop_starts $flop_ends
  report_class "input to register" max [all_inputs] $flop_ends
  report_class "register to output" max $flop_starts [all_outputs]
  report_class "into the SRAMs" max "" $macro_ends
  report_class "out of the SRAMs" max $macro_starts ""
  report_class "clock gate enables" max "" $gate_ends
  report_class "clock gate enables from ports" max [all_inputs] $gate_ends
} elseif {$::env(PGD_MODE) eq "func"} {
  report_class "all endpoints" min "" ""
  report_class "clock gate enables" min "" $gate_ends
} else {
  report_class "all endpoints" max "" ""
  report_class "all endpoints" min "" ""
  report_class "scan enable" max [get_ports scan_en] ""
  report_class "scan enable" min [get_ports scan_en] ""
}
