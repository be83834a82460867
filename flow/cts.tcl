# Clock tree set-up: macros onto the routing grid, clock wire values, SRAM clock pins off the tree

source $::env(PGD_ROOT)/flow/macro_tracks.tcl

set_wire_rc -clock -layer M5

# SRAM clock pins
# Each SRAM is clocked by the clock gate of its wrapper. The tree builder would balance the SRAMs
# on a macro tree of their own, early against the registers, so their pins are taken off the
# gate outputs here and joined again once the register tree is built.
set block [ord::get_db_block]
set ::pgd_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend ::pgd_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
  puts "cts: [$inst getName]/clk taken off [$net getName]"
}
if {[llength $::pgd_sram_clocks] != 7} {
  error "cts: [llength $::pgd_sram_clocks] SRAM clock pins found, 7 expected"
}
