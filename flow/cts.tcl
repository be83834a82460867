# Clock tree set-up: macros onto the routing grid, clock wire values, SRAM clock pins off the tree

source $::env(PGD_ROOT)/flow/macro_tracks.tcl

set_wire_rc -clock -layer M5

# Slew that the tree builder sees
# The builder aims at its own -max_slew of 60 ps. With the constraints' clock-path limit loaded as
# well it built 110 more buffers on the compact outline, most of the extra ones BUFx12, and idle
# power rose by 0.27 mW. While the tree is built the clock paths therefore keep the libraries' own
# limit of 320 ps. The post-tree hook reads the constraints again, so every later step holds 60 ps.
set_max_transition 320 -clock_path [all_clocks]

# SRAM clock pins and their gates
# Each SRAM is clocked by the clock gate of its wrapper. The tree builder would balance the SRAMs
# on a macro tree of their own, early against the registers, so their pins are taken off the
# gate outputs here and joined again once the register tree is built. The gates' clock pins
# come off the tree too: each gate is moved to its SRAM and fed by a buffer of its own after the
# tree is built, rather than hanging on whatever net the tree left where the gate was placed.
set block [ord::get_db_block]
set ::pgd_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName]/clk is not driven by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  set feed [$gate_clock getNet]
  lappend ::pgd_sram_clocks [list [$inst getName] [$net getName] [$gate getName] [$feed getName]]
  $pin disconnect
  $gate_clock disconnect
  puts "cts: [$inst getName]/clk taken off [$net getName], its gate [$gate getName] off [$feed getName]"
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
