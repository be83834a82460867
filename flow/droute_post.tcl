# Routed checks: M7 bands free of signal wires

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {![llength $bands]} {
  error "routed checks: no M7 bands found"
}

set intrusions 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
    foreach band $bands {
      lassign $band x1 x2
      if {[$shape xMin] < $x2 && [$shape xMax] > $x1} {
        incr intrusions
        if {$intrusions <= 10} {
          puts "routed checks: [$net getName] has M7 wire in a band at x [ord::dbu_to_microns [$shape xMin]]"
        }
      }
    }
  }
}
set out [open $::env(REPORTS_DIR)/pgd_bands.rpt w]
puts $out "m7_bands [llength $bands]"
puts $out "m7_band_intrusions $intrusions"
close $out
if {$intrusions} {
  error "routed checks: $intrusions M7 signal wires in the reserved bands"
}
puts "routed checks: [llength $bands] M7 bands free of signal wires"
