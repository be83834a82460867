# Release 1.1 metal-only ECO on the routed release 1.0 database
#
# Six spare gates of the two core clusters beside the register file take the change. A write to
# a read-only register joins the error term, and bits 1:0 of the ID value flip. Every input
# comes from a net that the routed netlist already has. flow/eco_decode_nets.py finds the
# address decode nets, and the write and error nets are read off the logic ahead of pslverr:
#
#   word bit 4, ~bit 2, ~bit 1   _042578_, _022472_, net713
#   words 0x19 to 0x1E           _023976_
#   word is not ID               _023984_
#   write (pwrite, no error)     _055241_
#   error (before its inverter)  _055239_
#
# No cell is added, removed or moved. Only the spares' pins, the pins that take the new nets
# and the nets on them are rewired, and the router keeps every other wire.

# The netlist is written without the physical-only cells, which needs the cells' timing views.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
source $::env(PGD_ROUTER_HOOKS)

set out $::env(RESULTS_DIR)
read_db $::env(PGD_ECO_START)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Routed netlist as the ECO expects it
# Each rewired pin and each reused net is checked first, so that the edits never land on
# another database by mistake.
proc expect_pin {instance pin net} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco1: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  set found [$iterm getNet]
  set name [expr {$found eq "NULL" ? "none" : [$found getName]}]
  if {$name ne $net} {
    error "eco1: $instance/$pin is on $name, expected $net"
  }
}

foreach {instance pin net} {
  _134851_ A1 _064820_
  _134852_ A1 _055456_
  rebuffer6847 A _055240_
  _134719_ Y _064820_
  _125674_ Y _055455_
  _094708_ Y _023984_
  _093227_ Y _022472_
  rebuffer713 Y net713
  _113206_ Y _042578_
  _125462_ Y _055241_
  _094700_ Y _023976_
  _125460_ Y _055239_
  spare_core_1_0_0 A spare_core_1_0_low
  spare_core_1_0_1 A spare_core_1_0_low
  spare_core_1_0_4 A1 spare_core_1_0_low
  spare_core_1_1_0 A spare_core_1_1_low
  spare_core_1_1_1 A spare_core_1_1_low
  spare_core_1_1_4 A1 spare_core_1_1_low
} {
  expect_pin $instance $pin $net
}

# Edits, in one incremental routing session
global_route -start_incremental

# The spares and their tie nets are dont_touch, which is lifted for the edit alone.
proc rewire {instance pin net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set inst [$block findInst $instance]
  set iterm [$inst findITerm $pin]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set before [$iterm getNet]
  if {$before ne "NULL"} {
    set held_net [$before isDoNotTouch]
    $before setDoNotTouch 0
    $iterm disconnect
    $before setDoNotTouch $held_net
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  return $net
}

set edits {
  spare_core_1_0_4 A1 _064820_
  spare_core_1_0_4 A2 _023984_
  spare_core_1_0_4 Y eco1_id_bit0
  _134851_ A1 eco1_id_bit0

  spare_core_1_0_0 A _055455_
  spare_core_1_0_0 B _023984_
  spare_core_1_0_0 Y eco1_id_bit1
  _134852_ A1 eco1_id_bit1

  spare_core_1_1_0 A _022472_
  spare_core_1_1_0 B net713
  spare_core_1_1_0 Y eco1_word_bit2_or_bit1
  spare_core_1_1_1 A _042578_
  spare_core_1_1_1 B eco1_word_bit2_or_bit1
  spare_core_1_1_1 Y eco1_low_read_only
  spare_core_1_1_4 A1 _055241_
  spare_core_1_1_4 A2 _023976_
  spare_core_1_1_4 B1 _055241_
  spare_core_1_1_4 B2 eco1_low_read_only
  spare_core_1_1_4 Y eco1_read_only_write

  spare_core_1_0_1 A _055239_
  spare_core_1_0_1 B eco1_read_only_write
  spare_core_1_0_1 Y eco1_error_n
  rebuffer6847 A eco1_error_n
}

# Bit 0: the AO22 ANDs the ID bit with "not ID", its B pins stay tied low.
# Bit 1: the NAND2 ORs in "ID" from the AND5 that the old inverter read.
# Error: error | write & (word in 0x19 to 0x1E | word in 0x00, 0x01, 0x08, 0x09) feeds the
# inverter ahead of pslverr's AND, whose old input stays on the write logic. The write term
# (pwrite with the access and no error) stands in for pwrite, because that AND's other input
# already holds the access, and because the pwrite net runs on M5.
set touched {}
foreach {instance pin net_name} $edits {
  set before [[[$block findInst $instance] findITerm $pin] getNet]
  if {$before ne "NULL"} {
    lappend touched [$before getName]
  }
  lappend touched [[rewire $instance $pin $net_name] getName]
}
set touched [lsort -unique $touched]

# New wires on the lowest layers that close
# A reused net with wire above M4 keeps its layers, because a range would route it anew.
proc top_layer {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set layer [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $layer)}]
  }
  return $top
}

set low_nets {}
foreach name $touched {
  set net [$block findNet $name]
  if {[top_layer $net] <= 4} {
    lappend low_nets $net
  } else {
    puts "eco1: $name keeps its layers"
  }
}
pgd_route_layers $low_nets M2-M4
global_route -end_incremental

detailed_route -no_timing -bottom_routing_layer M2 -top_routing_layer M7 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -or_seed 1 \
  -output_drc $::env(REPORTS_DIR)/6_eco1_route_drc.rpt -verbose 1

# Result
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "eco1: cell count changed from $cells_before to $cells_after"
}
set faults [pgd_wiring_faults]
puts "eco1: nets rewired [llength $touched]: [join $touched { }]"
puts "eco1: wiring faults $faults"
if {$faults} {
  error "eco1: wiring faults left"
}

# Database, DEF and netlist as the release's finishing stage writes them
write_db $out/6_final.odb
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
