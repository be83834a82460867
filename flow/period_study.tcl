# Setup timing of a routed pgd_top in the functional mode at the slow corner with the main clock at
# another period, all other constraints as signed off: failing endpoints by unit and path class, a
# slack histogram, and the largest stages of each class's worst path.
#
# PGD_DEF, PGD_SPEF   layout and its parasitics; PGD_SPEF=placement estimates them from the placement
# PGD_PERIOD_PS       period of clk to time with
# PGD_SDC_DIR         folder with the constraints to read (pgd_func.sdc and pgd_common.sdc)
# PGD_WORK            folder for the copy of the constraints with the period replaced

foreach name {PGD_DEF PGD_SPEF PGD_PERIOD_PS PGD_SDC_DIR PGD_WORK TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES} {
  if {![info exists ::env($name)]} {
    puts "period_study: $name is not set"
    exit 2
  }
}
foreach file [list $::env(PGD_DEF) $::env(PGD_SDC_DIR)/pgd_func.sdc $::env(PGD_SDC_DIR)/pgd_common.sdc] {
  if {![file readable $file]} {
    puts "period_study: $file is missing"
    exit 2
  }
}
if {$::env(PGD_SPEF) ne "placement" && ![file readable $::env(PGD_SPEF)]} {
  puts "period_study: $::env(PGD_SPEF) is missing"
  exit 2
}

# The functional constraints with only the period of clk replaced
file mkdir $::env(PGD_WORK)/constraints
set in [open $::env(PGD_SDC_DIR)/pgd_func.sdc]
set text [read $in]
close $in
set replaced [regsub {create_clock -name clk -period [0-9.]+ } $text "create_clock -name clk -period $::env(PGD_PERIOD_PS) " text]
if {$replaced != 1} {
  puts "period_study: no single create_clock of clk in $::env(PGD_SDC_DIR)/pgd_func.sdc"
  exit 2
}
set out [open $::env(PGD_WORK)/constraints/pgd_func.sdc w]
puts -nonewline $out $text
close $out
file copy -force $::env(PGD_SDC_DIR)/pgd_common.sdc $::env(PGD_WORK)/constraints/pgd_common.sdc

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PGD_DEF)
if {$::env(PGD_SPEF) eq "placement"} {
  # A placed layout: wires estimated from the placement with the platform's layer values
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(PGD_SPEF)
}
# A placed layout has no tree yet: its clocks stay ideal, as in the flow's placement report.
set placed [expr {$::env(PGD_SPEF) eq "placement"}]
set ::clock_tree_built [expr {!$placed}]
set here [pwd]
cd $::env(PGD_WORK)
read_sdc constraints/pgd_func.sdc
cd $here
if {!$placed} {
  set_propagated_clock [all_clocks]
}

set period [get_property [get_clocks clk] period]
if {abs($period - $::env(PGD_PERIOD_PS)) > 0.01} {
  puts "period_study: clk has period $period, not $::env(PGD_PERIOD_PS)"
  exit 2
}
puts "period_study: clk period $period ps, corner SS, mode func, parasitics [file tail $::env(PGD_SPEF)]"
report_worst_slack -max -digits 2
report_tns -digits 1

# Unit of a register: its instance path up to three levels (u_pager.u_dec.u_cn_mem)
proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] < 2} {
    return "top"
  }
  set parts [lrange $parts 0 end-1]
  set kept {}
  foreach part [lrange $parts 0 2] {
    if {![string match u_* $part]} { break }
    lappend kept $part
  }
  if {$kept eq ""} { return "top" }
  return [join $kept .]
}

proc kind_of {pin} {
  # A top-level port's pin has no cell; on some ports the cell query fails outright.
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return "port"
  }
  if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} {
    return "port"
  }
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} { return "sram" }
  if {[string match ICG* $master]} { return "gate" }
  return "reg"
}

proc class_of {start_kind end_kind crossing} {
  if {$crossing} { return "clk/pclk crossing" }
  switch -- "$start_kind,$end_kind" {
    "reg,reg" { return "register to register" }
    "sram,reg" { return "out of the SRAMs" }
    "reg,sram" { return "into the SRAMs" }
    "sram,sram" { return "SRAM to SRAM" }
    "port,reg" { return "input to register" }
    "port,sram" { return "input to SRAM" }
    "reg,port" { return "register to output" }
    "sram,port" { return "SRAM to output" }
    "port,port" { return "input to output" }
    "reg,gate" { return "clock gate enable" }
    "sram,gate" { return "clock gate enable" }
    "port,gate" { return "clock gate enable from a port" }
  }
  return "$start_kind to $end_kind"
}

# Every endpoint within 200 ps of failing, one path each
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200]
puts "period_study: [llength $paths] endpoints with setup slack under 200 ps"

set bins {}
array set count {}
array set worst {}
array set worst_path {}
array set class_count {}
array set class_worst {}
array set class_path {}
set failing 0
foreach path $paths {
  set slack [get_property $path slack]
  set bin [expr {int(floor($slack / 20.0)) * 20}]
  dict incr bins $bin
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [kind_of $start]
  set end_kind [kind_of $end]
  set start_clock [get_property [get_property $path startpoint_clock] full_name]
  set end_clock [get_property [get_property $path endpoint_clock] full_name]
  set crossing [expr {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock}]
  set class [class_of $start_kind $end_kind $crossing]
  if {![info exists class_worst($class)] || $slack < $class_worst($class)} {
    set class_worst($class) $slack
    set class_path($class) $path
  }
  if {![info exists class_count($class)]} {
    set class_count($class) 0
  }
  if {$slack >= 0} { continue }
  incr failing
  incr class_count($class)
  set named [expr {$end_kind eq "port" ? $start : $end}]
  set unit [expr {[kind_of $named] eq "port" ? "ports" : [unit_of [get_full_name $named]]}]
  set key "$unit|$class"
  incr count($key)
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
    set worst_path($key) $path
  }
}
puts "period_study: $failing failing endpoints"

puts "\n== failing endpoints by unit and class: unit | class | endpoints | worst slack (ps)"
foreach key [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]] {
  lassign [split $key |] unit class
  puts [format "  %-34s | %-30s | %6d | %8.1f" $unit $class $count($key) $worst($key)]
}

puts "\n== setup slack histogram, 20 ps bins (endpoints under 200 ps): bin start (ps) | endpoints"
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "  %6d | %6d" $bin [dict get $bins $bin]]
}

proc print_stages {path} {
  set stages {}
  set last ""
  set depth 0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$last ne ""} {
      if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} {
        set master port
      } else {
        set master [get_property $cell ref_name]
      }
      lappend stages [list [expr {$arrival - $last}] "[get_full_name $pin] ($master)"]
      incr depth
    }
    set last $arrival
  }
  puts [format "   arrival %.1f ps over %d points" $last $depth]
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 5] {
    puts [format "    %7.1f ps  %s" [lindex $stage 0] [lindex $stage 1]]
  }
}

puts "\n== worst path of each class (endpoints under 200 ps; the count is of failing ones) and its largest stages"
foreach class [lsort -command {apply {{a b} {expr {$::class_worst($a) < $::class_worst($b) ? -1 : 1}}}} [array names class_worst]] {
  set path $class_path($class)
  puts [format "\n-- %s: %d failing endpoints, worst %.1f ps: %s -> %s" $class $class_count($class) $class_worst($class) \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  print_stages $path
}

puts "\n== worst failing path of each unit and class, and its largest stages"
foreach key [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]] {
  set path $worst_path($key)
  puts [format "\n-- %s: %.1f ps: %s -> %s" [string map {| ", "} $key] $worst($key) \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  print_stages $path
}
puts "\nperiod_study: done"
