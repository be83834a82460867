# Macro placement: RE buffers and loop RAM in the west, the decoder column between the APP and check-node stacks

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMin]]
set core_x2 [ord::dbu_to_microns [$core xMax]]
set core_y2 [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_x2 - $core_x1}]

# Macros by master and by the name of their wrapper instance
proc find_macro {block master part} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${part}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master in $part"
  }
  return [lindex $found 0]
}

set re0 [find_macro $block fakeram_256x128 u_re0]
set re1 [find_macro $block fakeram_256x128 u_re1]
set loop [find_macro $block fakeram7_64x28 u_loop]
set app0 [find_macro $block fakeram7_64x256 u_app0]
set app1 [find_macro $block fakeram7_64x256 u_app1]
set cn0 [find_macro $block fakeram_256x128 u_cn0]
set cn1 [find_macro $block fakeram_256x128 u_cn1]

set re_width 16.72
set re_height 84.0
set app_width 33.25
set app_height 46.8
set cn_width 16.72
set cn_height 84.0

# Widths of the decoder column and of the output and APB strip, as shares of the core
set column_width [expr {$::env(PGD_COLUMN_SHARE) * $core_width}]
set east_width [expr {$::env(PGD_EAST_SHARE) * $core_width}]
set re_channel 20.0

# Pins are on the left edge of each macro, so MY turns them east.
# RE0 and RE1 face each other across the channel that holds the RE writer.
set placements [list \
  $re0 [list $core_x1 [expr {$core_y2 - $re_height}] MY] \
  $re1 [list [expr {$core_x1 + $re_width + $re_channel}] [expr {$core_y2 - $re_height}] R0] \
  $loop [list $core_x1 $core_y1 MY]]

# The check-node macro sits on its APP macro with no rows between, their pin edges in line.
set site_width 0.054
proc on_site {x origin site_width} {
  expr {$origin + $site_width * round(($x - $origin) / $site_width)}
}
set east_stack_x [on_site [expr {$core_x2 - $east_width - $app_width}] $core_x1 $site_width]
set west_pin_edge [on_site [expr {$east_stack_x - $column_width}] $core_x1 $site_width]
set stack_y [expr {$core_y2 - $cn_height}]
lappend placements \
  $app0 [list [expr {$west_pin_edge - $app_width}] [expr {$stack_y - $app_height}] MY] \
  $cn0 [list [expr {$west_pin_edge - $cn_width}] $stack_y MY] \
  $app1 [list $east_stack_x [expr {$stack_y - $app_height}] R0] \
  $cn1 [list $east_stack_x $stack_y R0]

foreach {inst place} $placements {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-24s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Halos kept free of cells
set halo 2.0
foreach {inst place} $placements {
  set box [$inst getBBox]
  set x1 [expr {max($core_x1, [ord::dbu_to_microns [$box xMin]] - $halo)}]
  set y1 [expr {max($core_y1, [ord::dbu_to_microns [$box yMin]] - $halo)}]
  set x2 [expr {min($core_x2, [ord::dbu_to_microns [$box xMax]] + $halo)}]
  set y2 [expr {min($core_y2, [ord::dbu_to_microns [$box yMax]] + $halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}
