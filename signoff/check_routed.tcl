# Slices, M7 bands, pin sides and threshold mix of the routed pgd_top DEF

set slice_reach 1.5
set band_share [expr {1.0 / 3.0}]
set max_slvt_share 0.28

set faults {}
proc fault {text} {
  lappend ::faults $text
}

foreach name {PGD_DEF PGD_LISTS TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)]} {
    puts "check_routed: $name is not set"
    exit 2
  }
}
foreach file [list $::env(PGD_DEF) $::env(PGD_LISTS)/slices.tsv $::env(PGD_LISTS)/m7_bands.txt] {
  if {![file readable $file]} {
    puts "check_routed: $file is missing"
    exit 2
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PGD_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} {
  ord::dbu_to_microns $value
}
set results {}

# Lane registers at their scripted sites
set file [open $::env(PGD_LISTS)/slices.tsv]
set slices 0
set worst 0.0
set worst_name ""
set strays 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "instance*" $line]} continue
  lassign [split $line "\t"] name macro kind x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "slices: $name is not in the routed design"
    continue
  }
  incr slices
  lassign [$inst getOrigin] inst_x inst_y
  set distance [expr {hypot([um $inst_x] - $x, [um $inst_y] - $y)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_name $name
  }
  if {$distance > $slice_reach} {
    incr strays
    if {$strays <= 10} {
      fault [format "slices: %s is %.3f um from its site (%.3f, %.3f)" $name $distance $x $y]
    }
  }
}
close $file
if {$strays > 10} {
  fault "slices: [expr {$strays - 10}] more lane registers off their sites"
}
if {$slices == 0} {
  fault "slices: no lane registers listed"
}
lappend results [format "slices: %d lane registers, worst %.3f um from its site (limit %.1f um)%s" \
  $slices $worst $slice_reach [expr {$worst_name eq "" ? "" : ", $worst_name"}]]

# M7 tracks and the reserved bands
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks {}
if {$grid ne "NULL"} {
  foreach x [lsort -integer [$grid getGridX]] {
    if {$x > [$die xMin] && $x < [$die xMax]} {
      lappend tracks $x
    }
  }
}
if {![llength $tracks]} {
  fault "m7: the routed design has no vertical M7 tracks"
}

set bands {}
set file [open $::env(PGD_LISTS)/m7_bands.txt]
set text [read $file]
close $file
foreach line [split $text "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign $line x1 x2
  lappend bands [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $x2]]
}
if {![llength $bands]} {
  fault "m7: no bands in m7_bands.txt"
}

# The band script notes the track count of its floorplan, so lists made for another layout show up here.
if {[regexp {of ([0-9]+) M7 tracks} $text -> planned] && $planned != [llength $tracks]} {
  fault "m7: m7_bands.txt was made for $planned M7 tracks, the routed design has [llength $tracks]"
}

# Tracks in a band, each mapped to its band
set band_of {}
set band_index 0
foreach band $bands {
  lassign $band x1 x2
  if {$x1 < [$die xMin] || $x2 > [$die xMax]} {
    fault [format "m7: band %.3f to %.3f um lies outside the die" [um $x1] [um $x2]]
  }
  for {set track 0} {$track < [llength $tracks]} {incr track} {
    set x [lindex $tracks $track]
    if {$x > $x1 && $x < $x2} {
      dict set band_of $track $band_index
    }
  }
  incr band_index
}

# A track is taken when a shape comes closer to it than the spacing to a minimum-width wire on it.
set reach [expr {[$m7 getSpacing] + [$m7 getWidth] / 2}]
set taken {}
proc take {x1 x2 owner} {
  upvar tracks tracks reach reach band_of band_of taken taken
  set low [expr {[lsearch -integer -sorted -bisect $tracks [expr {$x1 - $reach}]] + 1}]
  for {set track $low} {$track < [llength $tracks] && [lindex $tracks $track] < $x2 + $reach} {incr track} {
    if {[dict exists $band_of $track] && ![dict exists $taken $track]} {
      dict set taken $track $owner
    }
  }
}

# Signal wires and their vias
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            take [expr {[$point getX] + [$box xMin]}] [expr {[$point getX] + [$box xMax]}] "a via of [$net getName]"
          }
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        take [$shape xMin] [$shape xMax] "a wire of [$net getName]"
      }
    }
  }
}

# Supply wires and via stacks
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach cut [$via getBoxes] {
          if {[$cut getTechLayer] eq $m7} {
            take [expr {$x + [$cut xMin]}] [expr {$x + [$cut xMax]}] "a via of [$net getName]"
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        take [$box xMin] [$box xMax] "a wire of [$net getName]"
      }
    }
  }
}

# Pins on M7
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        take [$box xMin] [$box xMax] "pin [$bterm getName]"
      }
    }
  }
}

set band_tracks [dict size $band_of]
set free [expr {$band_tracks - [dict size $taken]}]
set track_count [llength $tracks]
set free_share [expr {$track_count ? double($free) / $track_count : 0.0}]
set shown 0
dict for {track owner} $taken {
  incr shown
  if {$shown > 10} break
  fault [format "m7: the track at %.3f um in band %d carries %s" [um [lindex $tracks $track]] [expr {[dict get $band_of $track] + 1}] $owner]
}
if {[dict size $taken] > 10} {
  fault "m7: [expr {[dict size $taken] - 10}] more band tracks carry block shapes"
}
if {$free_share < $band_share} {
  fault [format "m7: %d of %d M7 tracks (%.2f%%) are free in the bands, below a third" $free $track_count [expr {100 * $free_share}]]
}
lappend results [format "m7: %d of %d M7 tracks (%.2f%%) lie in %d bands and are free, %d band tracks taken (limit 33.33%%)" \
  $free $track_count [expr {100 * $free_share}] [llength $bands] [dict size $taken]]

# Pins by side
set west {fe_re_* fe_corr_* llr_* scan_en test_mode scan_in* scan_out* clk rst_n}
set east {dec_* apb_* pclk presetn}
set sides {west 0 east 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach pattern $west {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  if {$side eq ""} {
    fault "pins: $name has no side in the plan"
    continue
  }
  set boxes 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    foreach box [$bpin getBoxes] {
      incr boxes
      if {$side eq "west" && [$box xMin] != [$die xMin]} {
        fault [format "pins: %s lies at x %.3f um, not on the west edge" $name [um [$box xMin]]]
      } elseif {$side eq "east" && [$box xMax] != [$die xMax]} {
        fault [format "pins: %s lies at x %.3f um, not on the east edge" $name [um [$box xMax]]]
      }
    }
  }
  if {$boxes == 0} {
    fault "pins: $name is not placed"
  }
  dict incr sides $side
}
lappend results [format "pins: %d on the west edge, %d on the east edge" [dict get $sides west] [dict get $sides east]]

# Threshold mix, fill, taps and decaps aside
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "ENDCAP*" [$master getType]]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$cells ? double($slvt_cells) / $cells : 0.0}]
if {$cells == 0} {
  fault "threshold: no cells counted"
}
if {$slvt_share > $max_slvt_share} {
  fault [format "threshold: %d of %d cells (%.2f%%) are SLVT, above %.0f%%" $slvt_cells $cells [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}
lappend results [format "threshold: %d of %d cells (%.2f%%) are SLVT (limit %.0f%%)" $slvt_cells $cells [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]

foreach line $results {
  puts $line
}
if {[llength $faults]} {
  puts "check_routed FAILED on $::env(PGD_DEF):"
  foreach text $faults {
    puts "  $text"
  }
  exit 1
}
puts "check_routed passed on $::env(PGD_DEF)"
