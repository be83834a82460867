# Floorplan and scan check of a placed pgd_top DEF against the plan and the flow settings
# Usage: openroad -exit signoff/check_floorplan.tcl with PGD_DEF, PGD_RESULTS, PGD_REPORTS and the LEF variables set

set target_utilisation 0.58
set max_placed_utilisation 0.70
set aspect 1.6
set halo 2.0
set macro_gap 14.0
set slice_reach 1.5
set band_share [expr {1.0 / 3.0}]
set clk_chains 15
set max_slvt_share 0.28

set faults {}
proc fault {text} {
  lappend ::faults $text
}

foreach file {PGD_DEF PGD_RESULTS PGD_REPORTS TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($file)]} {
    puts "check_floorplan: $file is not set"
    exit 2
  }
}
foreach file [list $::env(PGD_DEF) $::env(PGD_RESULTS)/m7_bands.txt $::env(PGD_RESULTS)/slices.tsv \
    $::env(PGD_RESULTS)/scan_chains.tsv $::env(PGD_REPORTS)/outline.txt] {
  if {![file readable $file]} {
    puts "check_floorplan: $file is missing"
    exit 2
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PGD_DEF)
set block [ord::get_db_block]
proc um {value} {
  ord::dbu_to_microns $value
}

# Outline and utilisation
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {abs($core_width / $core_height - $aspect) > 0.02} {
  fault [format "outline: core is %.2f x %.2f um, aspect %.3f instead of %.1f" $core_width $core_height [expr {$core_width / $core_height}] $aspect]
}
set outline {}
set file [open $::env(PGD_REPORTS)/outline.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    dict set outline {*}$line
  }
}
close $file
if {![dict get $outline frozen] && abs([dict get $outline utilisation] - $target_utilisation) > 0.01} {
  fault [format "outline: sized for %.3f utilisation instead of %.2f" [dict get $outline utilisation] $target_utilisation]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilisation [expr {$used / ($core_width * $core_height)}]

# Threshold mix
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic_cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 0.0}]
if {$slvt_share > $max_slvt_share} {
  fault [format "threshold: %.1f%% of the cells are SLVT, above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}
if {$placed_utilisation > $max_placed_utilisation} {
  fault [format "utilisation: %.3f placed, above %.2f" $placed_utilisation $max_placed_utilisation]
}

# Macros by master and wrapper name
set expected {
  re0 {fakeram_256x128 u_re0 MY}
  re1 {fakeram_256x128 u_re1 R0}
  loop {fakeram7_64x28 u_loop MY}
  app0 {fakeram7_64x256 u_app0 MY}
  cn0 {fakeram_256x128 u_cn0 MY}
  app1 {fakeram7_64x256 u_app1 R0}
  cn1 {fakeram_256x128 u_cn1 R0}
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set found ""
  dict for {role spec} $expected {
    lassign $spec master part orient
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${part}\[./\]u_macro\$" [$inst getName]]} {
      set found $role
    }
  }
  if {$found eq ""} {
    fault "macros: [$inst getName] is not in the plan"
    continue
  }
  if {[dict exists $macros $found]} {
    fault "macros: two macros for $found"
  }
  dict set macros $found $inst
}
dict for {role spec} $expected {
  if {![dict exists $macros $role]} {
    fault "macros: no macro for $role"
    continue
  }
  set inst [dict get $macros $role]
  if {[$inst getOrient] ne [lindex $spec 2]} {
    fault "macros: [$inst getName] is turned [$inst getOrient], the plan has [lindex $spec 2]"
  }
}

# Each check-node macro stands on its APP macro with their pin edges in line.
foreach {cn app} {cn0 app0 cn1 app1} {
  if {![dict exists $macros $cn] || ![dict exists $macros $app]} continue
  set cn_box [[dict get $macros $cn] getBBox]
  set app_box [[dict get $macros $app] getBBox]
  if {[$cn_box yMin] != [$app_box yMax]} {
    fault "macros: $cn does not abut $app"
  }
  set edge [expr {[[dict get $macros $cn] getOrient] eq "MY" ? "xMax" : "xMin"}]
  if {[$cn_box $edge] != [$app_box $edge]} {
    fault "macros: the pin edges of $cn and $app are not in line"
  }
}

# Macros flush with the core edge or far enough from each other, and clear of their halos
set roles [dict keys $macros]
foreach first $roles {
  set box [[dict get $macros $first] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macros: $first lies outside the core"
  }
  foreach second $roles {
    if {[string compare $first $second] >= 0} continue
    if {[lsort [list $first $second]] in {{app0 cn0} {app1 cn1}}} continue
    set other [[dict get $macros $second] getBBox]
    set gap_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
    set gap_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
    set gap [um [expr {max($gap_x, $gap_y)}]]
    if {$gap < $macro_gap} {
      fault [format "macros: %s and %s are %.2f um apart" $first $second $gap]
    }
  }
}
set halos {}
foreach role $roles {
  set box [[dict get $macros $role] getBBox]
  set reach [ord::microns_to_dbu $halo]
  lappend halos [list $role [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach halo_box $halos {
    lassign $halo_box role x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} {
        fault "halos: [$inst getName] lies in the halo of $role"
      }
    }
  }
}
if {$intruders > 5} {
  fault "halos: [expr {$intruders - 5}] more cells in halos"
}

# Pins by side
set west {fe_re_ clk rst_n fe_corr_ llr_ scan_en test_mode scan_in scan_out}
set east {dec_ pclk presetn apb_}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach prefix $west {
    if {[string match "${prefix}*" $name]} {
      set side west
    }
  }
  foreach prefix $east {
    if {[string match "${prefix}*" $name]} {
      set side east
    }
  }
  set box [$bterm getBBox]
  if {$side eq "west" && [$box xMin] != [$die xMin]} {
    fault "pins: $name is not on the west edge"
  } elseif {$side eq "east" && [$box xMax] != [$die xMax]} {
    fault "pins: $name is not on the east edge"
  } elseif {$side eq ""} {
    fault "pins: $name has no side in the plan"
  }
}

# Routing layers and the reserved M7 bands
set config [open [file dirname [info script]]/../flow/config.mk]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER = M7$} $settings]} {
  fault "layers: the flow does not route up to M7 only"
}
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
set reserved 0.0
foreach band $bands {
  set reserved [expr {$reserved + [lindex $band 1] - [lindex $band 0]}]
}
set die_width [um [$die dx]]
if {![llength $bands] || abs($reserved / $die_width - $band_share) > 0.02} {
  fault [format "bands: %d M7 bands hold %.1f%% of the die width" [llength $bands] [expr {100 * $reserved / $die_width}]]
}
set pitches {}
for {set band 1} {$band < [llength $bands]} {incr band} {
  lappend pitches [expr {[lindex $bands $band 0] - [lindex $bands [expr {$band - 1}] 0]}]
}
if {[llength $pitches] && [tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] > 0.2} {
  fault "bands: the M7 bands are not evenly spaced"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      foreach band $bands {
        if {[um [$wire xMin]] < [lindex $band 1] && [um [$wire xMax]] > [lindex $band 0]} {
          fault [format "bands: an M7 strap of %s at %.2f lies in a reserved band" [$net getName] [um [$wire xMin]]]
        }
      }
    }
  }
}

# Lane registers at their scripted sites
set file [open $::env(PGD_RESULTS)/slices.tsv]
set slices 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "instance*" $line]} continue
  lassign [split $line "\t"] name macro kind x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "slices: $name is gone"
    continue
  }
  lassign [$inst getOrigin] inst_x inst_y
  set distance [expr {hypot([um $inst_x] - $x, [um $inst_y] - $y)}]
  if {$distance > $slice_reach} {
    fault [format "slices: %s is %.2f um from its site" $name $distance]
  }
  incr slices
}
close $file
if {$slices == 0} {
  fault "slices: no lane registers were placed"
}

# Scan chains traced through the netlist from scan_in to scan_out
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      return [clock_root [[$driver findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|HB|CKINV|CLK)} $master]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          return [clock_root [$input getNet]]
        }
      }
    }
  }
  return ""
}
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [scan_next [$output getNet]]
          if {$next ne "NULL"} {
            return $next
          }
        }
      }
    }
  }
  return NULL
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    fault "scan: [$inst getName] is no scan flop"
  }
}
set lengths {clk {} pclk {}}
set chained 0
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
  set domain [expr {$chain < $clk_chains ? "clk" : "pclk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "scan: scan_in\[$chain\] drives nothing"
    continue
  }
  set flop [scan_next [$bterm getNet]]
  set length 0
  set last NULL
  while {$flop ne "NULL" && $length <= $scan_flops} {
    incr length
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {$root ne $domain} {
      fault "scan: chain $chain holds [$flop getName] on '$root'"
    }
    set last $flop
    set qn [[$flop findITerm QN] getNet]
    if {$qn eq "NULL"} {
      break
    }
    if {[reaches_port $qn "scan_out\[$chain\]"]} {
      break
    }
    set flop [scan_next $qn]
  }
  if {$last eq "NULL" || [[$last findITerm QN] getNet] eq "NULL" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
    fault "scan: chain $chain does not reach scan_out\[$chain\]"
  } elseif {[regexp {(^|[./])meta(\[[0-9]+\])?(\$|$)} [$last getName]]} {
    fault "scan: chain $chain ends on the synchroniser stage [$last getName]"
  }
  dict lappend lengths $domain $length
  incr chained $length
}
if {$chained != $scan_flops} {
  fault "scan: $chained of $scan_flops scan flops are on the chains"
}
set clk_lengths [dict get $lengths clk]
if {[llength $clk_lengths] && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 2} {
  fault "scan: clk chains are not balanced ($clk_lengths)"
}

set summary [format "core %.2f x %.2f um, %.1f%% placed, %.1f%% SLVT, %d macros, %d M7 bands, %d slice flops, %d scan flops in chains of %s and %s" \
  $core_width $core_height [expr {100 * $placed_utilisation}] [expr {100 * $slvt_share}] [dict size $macros] [llength $bands] $slices $scan_flops \
  [lsort -unique [dict get $lengths clk]] [dict get $lengths pclk]]
if {[llength $faults]} {
  puts "check_floorplan FAILED on $::env(PGD_DEF):"
  foreach text $faults {
    puts "  $text"
  }
  puts "  ($summary)"
  exit 1
}
puts "check_floorplan passed on $::env(PGD_DEF): $summary"
