# Core outline from the synthesized netlist: cells and macros at 58% of a 1.6:1 core

set utilisation 0.58
set aspect 1.6
set margin 1.08
set row_height 0.27
set site_width 0.054

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Height in whole row pairs, so that both rails end on the core edge
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set height [expr {2 * $row_height * round(sqrt($core_area / $aspect) / (2 * $row_height))}]
set width [expr {$site_width * round($core_area / $height / $site_width)}]

# A frozen outline wins over the derived one.
set frozen [info exists ::env(PGD_CORE_SIZE)]
if {$frozen} {
  lassign $::env(PGD_CORE_SIZE) width height
  puts "outline: frozen core of $width x $height um"
}

set core_x2 [expr {$margin + $width}]
set core_y2 [expr {$margin + $height}]
set ::env(CORE_AREA) [list $margin $margin $core_x2 $core_y2]
set ::env(DIE_AREA) [list 0 0 [expr {$core_x2 + $margin}] [expr {$core_y2 + $margin}]]

# The check-node macro stacked on an APP macro needs 130.8 um.
set stack_height [expr {84.0 + 46.8}]
if {$height < $stack_height} {
  error "outline: core height $height um is below the macro stack of $stack_height um"
}

set report [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f\naspect %.3f\nutilisation %.3f\nfrozen %d\n" \
  $cell_area $macro_area $width $height [expr {$width / $height}] [expr {($cell_area + $macro_area) / ($width * $height)}] $frozen]
puts "outline:\n$report"
file mkdir $::env(REPORTS_DIR)
set out [open $::env(REPORTS_DIR)/outline.txt w]
puts -nonewline $out $report
close $out
