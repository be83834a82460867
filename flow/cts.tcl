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

# Port buffers
# Timing repair after the tree folded the input buffer of dec_ready into the logic behind it,
# which leaves the port with no buffer, so the buffer at each port is kept out of repair.
set kept 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts: $kept port buffers kept out of repair"
