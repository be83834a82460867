# Where the APB logic of a layout sits, against its pins and the logic it talks to
#
# PGD_DEF  a placed or routed DEF of pgd_top
# For each group of APB registers: the count, the centre of their cells, the centre of the
# ports and registers that their outputs reach (fan-out) and of those that drive them (fan-in),
# and the distance from the centre of the apb_* pins.

foreach name {PGD_DEF TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)]} {
    puts "apb_fanout: $name is not set"
    exit 2
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PGD_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {points} {
  set count [llength $points]
  if {$count == 0} {
    return {}
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {($::dbu_scale) * ([$box xMin] + [$box xMax]) / 2.0}] [expr {($::dbu_scale) * ([$box yMin] + [$box yMax]) / 2.0}]]
}
set ::dbu_scale [expr {1.0 / $dbu}]

# Pins of the APB port
set pin_points {}
foreach bterm [$block getBTerms] {
  if {![string match apb_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend pin_points [list [expr {$::dbu_scale * ([$box xMin] + [$box xMax]) / 2.0}] [expr {$::dbu_scale * ([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
if {![llength $pin_points]} {
  puts "apb_fanout: no apb_* pins"
  exit 2
}
set pins [centre $pin_points]
puts [format "apb_fanout: %d apb_* pins, centre (%.1f, %.1f) um; core (%.1f, %.1f) to (%.1f, %.1f) um" [llength $pin_points] {*}$pins \
  {*}[lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] {expr {$value * $::dbu_scale}}]]

# Register groups by name
set groups {
  "u_apb.u_registers (pclk)" {^u_apb\.u_registers\.}
  "u_apb.u_clk_side (clk)" {^u_apb\.u_clk_side\.}
  "u_apb other" {^u_apb\.(?!u_registers\.|u_clk_side\.)}
}
foreach {label pattern} $groups {
  set cells {}
  set fanout {}
  set fanin {}
  set outside_out 0
  set outside_in 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    lappend cells [inst_point $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set output [$iterm isOutputSignal]
      set input [$iterm isInputSignal]
      if {!$output && !$input} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      # Follow the net through buffers and logic up to the next registers or ports, at most 12 levels
      set frontier [list $net]
      set seen [dict create]
      for {set level 0} {$level < 12 && [llength $frontier]} {incr level} {
        set next {}
        foreach hop $frontier {
          if {[dict exists $seen [$hop getName]]} continue
          dict set seen [$hop getName] 1
          foreach bterm [$hop getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set point [list [expr {$::dbu_scale * [$box xMin]}] [expr {$::dbu_scale * [$box yMin]}]]
            if {$output} { lappend fanout $point } else { lappend fanin $point }
          }
          foreach other [$hop getITerms] {
            set far [$other getInst]
            if {$far eq $inst} continue
            if {$output && ![$other isInputSignal]} continue
            if {$input && ![$other isOutputSignal]} continue
            if {[$far getMaster] ne "" && ([[$far getMaster] isSequential] || [string match fakeram* [[$far getMaster] getName]])} {
              set inside [regexp $pattern [$far getName]]
              if {!$inside} {
                if {$output} { lappend fanout [inst_point $far]; incr outside_out } else { lappend fanin [inst_point $far]; incr outside_in }
              }
              continue
            }
            foreach far_term [$far getITerms] {
              set far_net [$far_term getNet]
              if {$far_net eq "NULL" || [$far_net getSigType] ne "SIGNAL"} continue
              if {$output && [$far_term isOutputSignal]} { lappend next $far_net }
              if {$input && [$far_term isInputSignal]} { lappend next $far_net }
            }
          }
        }
        set frontier $next
      }
    }
  }
  if {![llength $cells]} {
    puts "apb_fanout: $label: no registers"
    continue
  }
  set here [centre $cells]
  set to_pins [expr {abs([lindex $here 0] - [lindex $pins 0]) + abs([lindex $here 1] - [lindex $pins 1])}]
  puts [format "apb_fanout: %-28s %4d registers, centre (%.1f, %.1f) um, %.1f um from the pins' centre" $label [llength $cells] {*}$here $to_pins]
  foreach {side points outside} [list "fan-out" $fanout $outside_out "fan-in" $fanin $outside_in] {
    if {![llength $points]} {
      puts [format "apb_fanout:     %-8s none" $side]
      continue
    }
    set far [centre $points]
    puts [format "apb_fanout:     %-8s %5d ends (%d registers or SRAM pins of other units), centre (%.1f, %.1f) um, %.1f um from the group" \
      $side [llength $points] $outside {*}$far [expr {abs([lindex $far 0] - [lindex $here 0]) + abs([lindex $far 1] - [lindex $here 1])}]]
  }
}
puts "apb_fanout: done"
