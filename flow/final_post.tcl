# Final figures with the extracted wires at each corner

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(PGD_ROOT)/flow/stage_report.tcl
pgd_stage_report final

# Port registers against the mean clock arrival
# Sign-off holds the registers on port paths within 30 ps of the mean arrival of their clock.
# scan_en and test_mode are held in the functional mode and reach every register.
# The arrivals come from the sign-off helper, whose register list some timers do not give.
source /opt/signoff/sdc.tcl
if {[info commands ::clock_arrival::sinks] eq ""} {
  puts "port skew: no register arrivals from the sign-off helper here, not measured"
} else {
  set ::clock_tree_built 1
  set port_registers {}
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {$name in {clk pclk scan_en test_mode}} continue
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[get_full_name $cell] ne ""} {
        dict set port_registers [get_full_name $cell] 1
      }
    }
  }
  set out [open $::env(REPORTS_DIR)/pgd_port_skew.rpt w]
  foreach clock {clk pclk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set mean [::clock_arrival::mean $pins]
      set worst 0.0
      set worst_pin ""
      set count 0
      dict for {pin time} $pins {
        if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} continue
        incr count
        if {abs($time - $mean) > abs($worst)} {
          set worst [expr {$time - $mean}]
          set worst_pin [get_full_name $pin]
        }
      }
      puts $out [format "%s %s mean %.1f ps, %d port registers, furthest %+.1f ps at %s" \
        $clock $corner $mean $count $worst $worst_pin]
    }
  }
  close $out
  puts "port skew: $::env(REPORTS_DIR)/pgd_port_skew.rpt"
}
