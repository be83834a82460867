# After the tree: SRAM clocks on the register tree, pclk buffered, constraints again, repair at both corners

set block [ord::get_db_block]
source $::env(PGD_ROOT)/flow/tree_sizing.tcl

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "SDFH*" [[[$iterm getInst] getMaster] getName]] \
        && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# The net at the top of a buffer chain: a port's net or a clock gate's output
proc tree_root {net} {
  set driver [driver_inst $net]
  while {$driver ne "NULL" && [string match "BUF*" [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [driver_inst $net]
  }
  return [$net getName]
}

# Leaves of the tree, by the place of their buffer and the root of their tree
# A leaf drives register clock pins or the clock pins of other gates.
proc drives_sinks {net} {
  if {[drives_registers $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "ICG*" [[[$iterm getInst] getMaster] getName]] \
        && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  if {![drives_sinks $net]} continue
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![string match "BUF*" [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] x y
  lappend leaves [list $x $y $driver [tree_root $net]]
}
puts "cts: [llength $leaves] leaf nets drive registers or gates"

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# SRAM clocks
# An SRAM clock pin loads its wrapper's clock gate with 25 fF, which the largest gate drives
# within the slew limit only from right beside the pin, so the gate goes there. Its clock pin
# (6 fF) is fed by a buffer of its own, halfway between the gate and the driver of the feeding
# net, so that neither net is longer than half the way. The feed is the net one level above the
# nearest leaf's input where that net's driver is near enough, so that the buffer and the gate
# take the place of two tree stages and the SRAM is clocked with the registers around it, and
# otherwise the leaf's input itself. A later SRAM clock costs hold buffers on every SRAM input.
set gate_master [[ord::get_db] findMaster $::env(PGD_SRAM_CLOCK_GATE)]
set feed_master [[ord::get_db] findMaster $::env(PGD_SRAM_FEED_BUFFER)]
set feed_reach [ord::microns_to_dbu $::env(PGD_SRAM_FEED_REACH)]
set halo [expr {[ord::microns_to_dbu 2.0] + [ord::microns_to_dbu 0.5]}]
foreach entry $::pgd_sram_clocks {
  lassign $entry macro_name net_name gate_name root_name
  set macro [$block findInst $macro_name]
  set net [$block findNet $net_name]
  set gate [$block findInst $gate_name]
  set pin [$macro findITerm clk]
  $pin connect $net
  $gate swapMaster $gate_master

  set pin_box [$pin getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$macro getOrient] eq "MY"} {
    set gate_x [expr {[[$macro getBBox] xMax] + $halo}]
  } else {
    set gate_x [expr {[[$macro getBBox] xMin] - $halo - [$gate_master getWidth]}]
  }
  $gate setPlacementStatus PLACED
  $gate setLocation $gate_x $pin_y

  # Only a leaf of the tree that fed the gate will do: a leaf behind another clock gate would
  # clock the SRAM only while that gate is open.
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y leaf_buffer leaf_root
    if {$leaf_root ne $root_name} continue
    set leaf_distance [expr {abs($x - $gate_x) + abs($y - $pin_y)}]
    if {$best eq "" || $leaf_distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $leaf_distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $root_name near $gate_name"
  }
  set feed [[$best findITerm A] getNet]
  set above [driver_inst $feed]
  if {$above ne "NULL" && [string match "BUF*" [[$above getMaster] getName]]} {
    set higher [[$above findITerm A] getNet]
    set higher_driver [driver_inst $higher]
    if {$higher_driver ne "NULL" && [distance $higher_driver $gate_x $pin_y] <= 2 * $feed_reach} {
      set feed $higher
    }
  }
  set feed_driver [driver_inst $feed]
  lassign [$feed_driver getLocation] driver_x driver_y

  set buffer_name "[string map {. _} $gate_name]_feed"
  set buffer [odb::dbInst_create $block $feed_master $buffer_name]
  set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffer_net
  [$gate findITerm CLK] connect $buffer_net
  $buffer setLocation [expr {($driver_x + $gate_x) / 2}] [expr {($driver_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/clk on %s, its gate %s beside it, fed by %s from %s (driver %s, %.1f um from the gate)" \
    $macro_name $net_name $gate_name $buffer_name [$feed getName] [$feed_driver getName] \
    [ord::dbu_to_microns [distance $feed_driver $gate_x $pin_y]]]
}
detailed_placement

# pclk tree
# A clock of few registers can be left on its port net, which sign-off does not take as a tree.
set pclk_net [[$block findBTerm pclk] getNet]
if {[drives_registers $pclk_net]} {
  insert_buffer -net [$pclk_net getName] -buffer_cell BUFx4_ASAP7_75t_SL \
    -buffer_name pclk_root -net_name pclk_root
  puts "cts: pclk drove registers from its port net, buffered"
}

# Input buffers
# Sign-off wants a buffer, an inverter or a register between every switching input and its
# logic. An input port that the placement left straight on logic gets a buffer here, kept from
# later repairs.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk pclk}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set name [$bterm getName]
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name input_$name -net_name input_$name]
  set_dont_touch $buffer
  puts "cts: input $name reached logic unbuffered, buffered"
}
detailed_placement

# Constraints against the built tree
set ::clock_tree_built 1
set here [pwd]
cd $::env(PGD_ROOT)
read_sdc $::env(PGD_BACK_SDC)
cd $here
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# test_mode is held in every mode and only left free here for the scan paths, so its own paths
# into the registers are not timed.
set_false_path -from [get_ports test_mode]
# The reset bypasses are held off in the functional mode too. rst_n reaches pclk registers
# through the bypass and the first stage of the pclk synchroniser, and presetn reaches clk
# registers through the bypass and the first stage of the clk synchroniser. Setup stays on
# those two first stages, because sign-off times them against the crossing bound in func.
set bypass_ends {}
foreach pin [all_registers -clock pclk -data_pins] {
  if {![string match u_apb.u_rst_pclk.u_sync.* [get_full_name $pin]]} {
    lappend bypass_ends $pin
  }
}
set_false_path -setup -from [get_ports rst_n] -to $bypass_ends
set bypass_ends {}
foreach pin [all_registers -clock clk -data_pins] {
  if {![string match u_apb.u_preset_clk.u_sync.* [get_full_name $pin]]} {
    lappend bypass_ends $pin
  }
}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  if {![string match u_apb.u_registers.* [get_full_name $gate]]} {
    lappend bypass_ends [get_pins -of_objects $gate -filter "direction == input && is_clock == 0"]
  }
}
set_false_path -setup -from [get_ports presetn] -to $bypass_ends
# scan_en switches only in the shift mode, whose budget is half of its 10 ns period. Hold is
# still repaired here.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Tree drivers by slew
pgd_size_tree cts
detailed_placement
estimate_parasitics -placement

source $::env(PGD_ROOT)/flow/stage_report.tcl
pgd_stage_report cts_before_repair

# The delay cells are barred with the other small cells of the library, but one of them does the
# work of three or four buffers in hold repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

repair_timing_helper
detailed_placement

# Repair resizes registers and moves cells under the tree, so the tree is sized once more.
pgd_size_tree cts_repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
pgd_stage_report cts

# Port buffers after repair
# In a clean build, repair still left rst_n reaching logic and scan_out[15] driven straight by
# logic (sign-off electrical: port_buffers), so every port is checked again once repair is done.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || $name in {clk pclk}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![regexp {^(BUF|SDF|DFF)} $master]} {
      set bare 1
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![string match "BUF*" $master]} {
      set bare 1
    }
  }
  if {!$bare} continue
  regsub -all {[][]} $name _ plain
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name port_$plain -net_name port_$plain]
  set_dont_touch $buffer
  incr added
  puts "cts: port $name had no buffer after repair, buffered"
}
if {$added} {
  detailed_placement
  estimate_parasitics -placement
}
