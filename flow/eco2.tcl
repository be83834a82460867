# Release 1.2 metal-only ECO on the routed release 1.1 database
#
# The register file's clk side sends the SSB status once more after the first restore that
# follows rst, also inside a presetn window, and that send loads the engine's last accepted
# record. In the routed netlist:
#
#   ~pending_events[3]           _000753_  QN of u_apb.u_clk_side.pending_events[3]
#   ~restore_valid               _020167_  QN of u_apb.u_clk_side.restore_valid
#   ignore (clk window)          _042036_, and net6757 after rebuffer6757
#   pending_events == 0          _023895_  AND4 _094639_, pin D on _000753_
#   no send                      _055884_  OR2x6 _126082_ of net6757 and the OR3 of _023895_,
#                                          ~restored and status_in_flight; net10606 is a copy
#                                          beside the spares, on M1 to M3
#   no record load               _055886_  OR3 _126084_ of that OR3, _042036_ and net10209
#                                          (_000753_ through rebuffer10209)
#   status_events[3] next        AO21 _126100_, whose B pin reads the record load (net13907)
#
# Four spares of the estimator's cluster beside the clk side take the change:
#
#   AO22 spare_ssb_estimator_1_7   ~pending_events[3] & ~restore_valid (B pins stay tied low),
#                                  in place of _000753_ at the AND4 and the record-load OR3
#   NAND2 spare_ssb_estimator_1_0  with INV spare_ssb_estimator_1_5, ignore & ~restore_valid,
#                                  in place of ignore at the send OR2 and the record-load OR3
#   NOR2 spare_ssb_estimator_1_2   send & pending_events[3] for status_events[3], which no
#                                  longer equals the record load
#
# The ID value goes back to bit 0 set (0x50474403): the AND pin that release 1.1 moved to
# spare_core_1_0_4 returns to its release 1.0 net, and that spare is tied low again with its
# output open.
#
# No cell is added, removed or moved, and the router keeps every other wire.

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
proc expect_pin {instance pin net} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco2: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  set found [$iterm getNet]
  set name [expr {$found eq "NULL" ? "none" : [$found getName]}]
  if {$name ne $net} {
    error "eco2: $instance/$pin is on $name, expected $net"
  }
}

foreach {instance pin net} {
  {u_apb.u_clk_side.pending_events[3]$_DFF_P_} QN _000753_
  {u_apb.u_clk_side.restore_valid$_DFF_P_} QN _020167_
  rebuffer6757 A _042036_
  rebuffer6757 Y net6757
  _094639_ D _000753_
  _094639_ Y _023895_
  _126082_ A net6757
  _126082_ Y _055884_
  _126084_ B _042036_
  _126084_ C net10209
  _126084_ Y _055886_
  _126100_ B net13907
  rebuffer10209 A _000753_
  rebuffer10606 A _055884_
  rebuffer10606 Y net10606
  _134851_ A1 eco1_id_bit0
  spare_core_1_0_4 A1 _064820_
  spare_core_1_0_4 A2 _023984_
  spare_core_1_0_4 Y eco1_id_bit0
  spare_ssb_estimator_1_7 A1 spare_ssb_estimator_1_low
  spare_ssb_estimator_1_7 A2 spare_ssb_estimator_1_low
  spare_ssb_estimator_1_7 B1 spare_ssb_estimator_1_low
  spare_ssb_estimator_1_7 B2 spare_ssb_estimator_1_low
  spare_ssb_estimator_1_7 Y none
  spare_ssb_estimator_1_0 A spare_ssb_estimator_1_low
  spare_ssb_estimator_1_0 B spare_ssb_estimator_1_low
  spare_ssb_estimator_1_0 Y none
  spare_ssb_estimator_1_5 A spare_ssb_estimator_1_low
  spare_ssb_estimator_1_5 Y none
  spare_ssb_estimator_1_2 A spare_ssb_estimator_1_low
  spare_ssb_estimator_1_2 B spare_ssb_estimator_1_low
  spare_ssb_estimator_1_2 Y none
} {
  expect_pin $instance $pin $net
}

# Edits, in one incremental routing session
global_route -start_incremental

# The spares and their tie nets are dont_touch, which is lifted for the edit alone. An empty
# net name leaves the pin open.
proc rewire {instance pin net_name} {
  set block [ord::get_db_block]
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
  set net NULL
  if {$net_name ne ""} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held_net
  }
  $inst setDoNotTouch $held
  return $net
}

set edits {
  spare_ssb_estimator_1_7 A1 _000753_
  spare_ssb_estimator_1_7 A2 _020167_
  spare_ssb_estimator_1_7 Y eco2_no_event_no_restore
  _094639_ D eco2_no_event_no_restore
  _126084_ C eco2_no_event_no_restore

  spare_ssb_estimator_1_0 A _042036_
  spare_ssb_estimator_1_0 B _020167_
  spare_ssb_estimator_1_0 Y eco2_ignore_nand
  spare_ssb_estimator_1_5 A eco2_ignore_nand
  spare_ssb_estimator_1_5 Y eco2_ignore_no_restore
  _126082_ A eco2_ignore_no_restore
  _126084_ B eco2_ignore_no_restore

  spare_ssb_estimator_1_2 A net10606
  spare_ssb_estimator_1_2 B _000753_
  spare_ssb_estimator_1_2 Y eco2_send_accepted
  _126100_ B eco2_send_accepted

  _134851_ A1 _064820_
  spare_core_1_0_4 A1 spare_core_1_0_low
  spare_core_1_0_4 A2 spare_core_1_0_low
  spare_core_1_0_4 Y {}
}

# Send: (pending_events != 0 & !ignore | restore_valid) & restored & !status_in_flight, as
# ~send = (pending == 0 | ignore) & ~restore_valid | ~restored | status_in_flight.
# Record load: send & (pending_events[3] | restore_valid), whose OR3 now reads the two ANDs.
# status_events[3] takes send & pending_events[3] from the NOR2 of ~send and ~pending[3].
# rebuffer10209 keeps its input and loses its only load, and rebuffer6757 and the record-load
# tree each lose one load.
set touched {}
foreach {instance pin net_name} $edits {
  set before [[[$block findInst $instance] findITerm $pin] getNet]
  if {$before ne "NULL"} {
    lappend touched [$before getName]
  }
  set net [rewire $instance $pin $net_name]
  if {$net ne "NULL"} {
    lappend touched [$net getName]
  }
}
set touched [lsort -unique $touched]

# Release 1.1's ID net has neither driver nor load left.
set dropped [$block findNet eco1_id_bit0]
if {[llength [$dropped getITerms]] != 0} {
  error "eco2: eco1_id_bit0 still has pins"
}
odb::dbNet_destroy $dropped
set touched [lsearch -all -inline -not -exact $touched eco1_id_bit0]

# New wires on M2 to M4
set low_nets [lmap name $touched {$block findNet $name}]
pgd_route_layers $low_nets M2-M4
global_route -end_incremental

detailed_route -no_timing -bottom_routing_layer M2 -top_routing_layer M7 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -or_seed 1 \
  -output_drc $::env(REPORTS_DIR)/6_eco2_route_drc.rpt -verbose 1

# Result
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "eco2: cell count changed from $cells_before to $cells_after"
}
set faults [pgd_wiring_faults]
puts "eco2: nets rewired [llength $touched]: [join $touched { }]"
puts "eco2: net removed eco1_id_bit0"
puts "eco2: wiring faults $faults"
if {$faults} {
  error "eco2: wiring faults left"
}

# Database, DEF and netlist as the release's finishing stage writes them
write_db $out/6_final.odb
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
