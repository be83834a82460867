# Stage check: every endpoint constrained, every constraint matched, macros legal, supplies connected

read_db $::env(PGD_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set faults {}

# Each query of the constraints must find what it names.
proc checked_query {query args} {
  set found [::original_$query {*}$args]
  if {![llength $found] && "-quiet" ni $args} {
    lappend ::unmatched "$query $args"
  }
  return $found
}
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::original_$query
  interp alias {} ::$query {} checked_query $query
}
read_sdc $::env(SDC_FILE)
foreach query $::unmatched {
  lappend faults "constraints: $query matches nothing"
}

# Timing checks
# Before the stitch every scan input is open, so those endpoints are let pass there.
with_output_to_variable setup_report {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}
with_output_to_variable endpoint_report {
  check_setup -verbose -unconstrained_endpoints
}
set before_stitch [expr {[info exists ::env(PGD_BEFORE_STITCH)] && $::env(PGD_BEFORE_STITCH)}]
set endpoints {}
foreach line [split $endpoint_report "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} continue
  if {$before_stitch && [string match "*/SI" $pin]} continue
  lappend endpoints $pin
}
if {[string trim $setup_report] ne ""} {
  lappend faults "constraints: check_setup found gaps\n$setup_report"
}
if {[llength $endpoints]} {
  lappend faults "constraints: [llength $endpoints] unconstrained endpoints, such as [lrange $endpoints 0 9]"
}

# Macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend faults "no macros found"
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend faults "[expr {$open_supplies - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend faults "supply net $net is missing"
  } elseif {![check_power_grid -net $net]} {
    lappend faults "supply net $net has unconnected shapes or instances"
  }
}

if {[llength $faults]} {
  puts "stage check FAILED for $::env(PGD_ODB):"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}
puts "stage check passed for $::env(PGD_ODB): [llength $macros] macros, constraints and supplies clean"
