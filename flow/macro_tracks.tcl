# Macro pins onto the M4 tracks, with room between stacked macros
#
# The router reaches an SRAM pin only along an M4 track through it. A macro placed off that grid
# is moved by the least step onto it, within the core. A macro that abuts another from below
# breaks two M4 rules there: the wire into the upper macro's lowest pin (48 nm above its edge)
# ends too near the lower one, and two SRAM obstructions are wide metal, which needs 72 nm of
# space. The lower macro therefore moves down by whole tracks until 72 nm are free. The grid's vias
# onto the M4 pins move along. A macro that is on the grid and clear of others stays where it is.

set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set core [$block getCoreArea]

proc pin_phase {inst layer origin step} {
  set phases {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $layer} continue
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend phases [expr {($centre - $origin) % $step}]
      }
    }
  }
  return [lsort -unique -integer $phases]
}

# Steps onto the grid, down where the core allows it, so that stacked macros move together
set macros {}
set steps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set phases [pin_phase $inst $m4 $track_origin $track_step]
  if {[llength $phases] != 1} {
    error "macro tracks: [$inst getName] has M4 pins at [llength $phases] track phases"
  }
  set phase [lindex $phases 0]
  set step [expr {-$phase}]
  if {$phase && [[$inst getBBox] yMin] + $step < [$core yMin]} {
    set step [expr {$track_step - $phase}]
  }
  lappend macros $inst
  dict set steps $inst $step
}

# Room under each macro that stands on another
set room [ord::microns_to_dbu 0.072]
foreach upper $macros {
  set upper_box [$upper getBBox]
  foreach lower $macros {
    set lower_box [$lower getBBox]
    if {$lower eq $upper || [$lower_box xMax] <= [$upper_box xMin] || [$lower_box xMin] >= [$upper_box xMax]} continue
    set gap [expr {([$upper_box yMin] + [dict get $steps $upper]) - ([$lower_box yMax] + [dict get $steps $lower])}]
    if {$gap >= 0 && $gap < $room} {
      dict incr steps $lower [expr {-$track_step * int(ceil(double($room - $gap) / $track_step))}]
    }
  }
}

set moved 0
foreach inst $macros {
  set step [dict get $steps $inst]
  if {!$step} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$y1 + $step < [$core yMin] || $y2 + $step > [$core yMax]} {
    error "macro tracks: [$inst getName] can not reach an M4 track inside the core"
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $step}]
  $inst setPlacementStatus $status

  set vias 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMin] < $x1 || [$sbox xMax] > $x2 || [$sbox yMin] < $y1 || [$sbox yMax] > $y2} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[$via getBottomLayer] ne $m4} continue
        lassign [$sbox getViaXY] via_x via_y
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $via $via_x [expr {$via_y + $step}] $shape
        incr vias
      }
    }
  }
  puts [format "macro tracks: %s moved %+.3f um with %d grid vias" [$inst getName] \
    [ord::dbu_to_microns $step] $vias]
  incr moved
}

# Macros must still clear each other.
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro tracks: [$inst getName] overlaps [$other getName]"
    }
  }
}
puts "macro tracks: $moved macros moved"
