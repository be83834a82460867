# Power of the routed pgd_top at the typical corner, from the activity of simulated scenarios

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(PGD_POWER_DIR)

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$lef.lef
}

# Libraries, cells first so that the SDC's times are read in their picoseconds
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Routed design
read_verilog $::env(PGD_NETLIST)
link_design pgd_top
read_spef $::env(PGD_SPEF)
read_sdc constraints/pgd_func.sdc
# The SDC leaves the clocks ideal, which would give the tree's pins no slew.
set_propagated_clock [all_clocks]

set clk_period_s [expr {[get_property [get_clocks clk] period] * 1e-12}]
set clock_gates [get_cells -filter "ref_name =~ ICG*"]
set macros [get_cells -filter "ref_name =~ fakeram*"]
set groups {Clock Sequential Combinational Macro Total}

# Gates that every SSB opens: the RE input, the buffers, the estimator and the loop state.
# The configuration and accepted-record gates open only on a write or a handshake, and the
# input's skid gate only when a beat stalls.
set tracking_gates {^u_ssb\.(u_input\.u_(gate|pin_gate|beat_gate|write_gate)\.|u_re[01]\.|u_estimator_gate|u_loop\.)}

# Bounds of the specification
set idle_limit_mw $::env(PGD_IDLE_LIMIT_MW)
set period_limit_nj $::env(PGD_PERIOD_LIMIT_NJ)
set period_cycles $::env(PGD_PERIOD_CYCLES)
set average_limit_mw $::env(PGD_AVERAGE_LIMIT_MW)
set parts {internal switching leakage total}

set table [open $out_dir/power_scenarios.tsv w]
puts $table "scenario\tgroup\tunit\tinternal\tswitching\tleakage\ttotal"
set failures {}
set bound_misses [dict create]

# Scenarios, each NAME=VCD; the dumps start at the bench, one level above the design
foreach entry [split $::env(PGD_SCENARIOS)] {
  lassign [split $entry =] scenario vcd
  puts "\n== $scenario, activity from $vcd"
  read_vcd -scope pgd_tb/dut $vcd

  # Annotated share, as read and as the analysis uses it
  with_output_to_variable annotation { report_activity_annotation }
  set read_pins 0
  set read_from_vcd 0
  foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
    incr read_pins $count
    if {$source eq "vcd"} {
      set read_from_vcd $count
    }
  }
  puts "annotated: $read_from_vcd of $read_pins pins read from the dump"

  # The run must have clocked clk at the constraints' period, or every rate below is off by their ratio.
  set log $::env(PGD_LOG_DIR)/$scenario.log
  set window_ns {}
  set cycles {}
  if {[file readable $log]} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    regexp -line {^FIGURE power_window_ns ([0-9.]+)} $text -> window_ns
    if {$scenario eq "idle"} {
      set cycles $::env(PGD_IDLE_CYCLES)
    } elseif {[regexp -line {^FIGURE power_bursts ([0-9]+)} $text -> bursts] && [string is integer -strict $::env(PGD_BURST_CYCLES)]} {
      set cycles [expr {$bursts * $::env(PGD_BURST_CYCLES)}]
    }
  }
  if {$window_ns eq "" || ![string is integer -strict $cycles] || $cycles <= 0} {
    lappend failures "$scenario: $log gives no power window and cycle count"
  } else {
    set run_period_ps [expr {1000.0 * $window_ns / $cycles}]
    puts [format "clock: the run clocked clk at %.2f ps, the constraints at %.2f ps" $run_period_ps [expr {$clk_period_s * 1e12}]]
    if {abs($run_period_ps - $clk_period_s * 1e12) > 0.005 * $clk_period_s * 1e12} {
      lappend failures "$scenario: the run clocked clk at [format %.2f $run_period_ps] ps, not at the constrained period"
    }
  }

  # Pins whose activity comes from neither the dump nor a clock are listed. OpenSTA leaves the
  # SRAM outputs, and what only they drive, in that state although the dump holds them.
  set used [dict create vcd 0 clock 0 none 0]
  set missed [open $out_dir/$scenario.unannotated.txt w]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {vcd clock}} {
      dict incr used $origin
    } else {
      dict incr used none
      puts $missed "[get_full_name $pin] $origin"
    }
  }
  close $missed
  set cell_pins [tcl::mathop::+ {*}[dict values $used]]
  set share [expr {$cell_pins ? 100.0 * [dict get $used vcd] / $cell_pins : 0.0}]
  puts [format "annotated: %d of %d cell pins used from the dump (%.2f%%), %d at the clock's rate, %d without activity" \
          [dict get $used vcd] $cell_pins $share [dict get $used clock] [dict get $used none]]
  if {$share < 95.0} {
    lappend failures "$scenario: only [format %.2f $share]% of the pins annotated"
  }

  # Groups
  with_output_to_variable report { report_power -digits 6 }
  puts $report
  foreach group $groups {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report line \
            internal switching leakage total]} {
      puts "power_scenarios: no $group row in the power report"
      exit 1
    }
    set row [list $scenario [string tolower $group] mW]
    foreach part $parts {
      dict set power($scenario) $group $part [set $part]
      lappend row [format %.4f [expr {[set $part] * 1e3}]]
    }
    puts $table [join $row \t]
  }
  report_power -instances $macros -digits 5

  # Registers that a running clock reaches, by unit
  set registers [dict create]
  set clocked [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set unit [lindex [split [get_full_name $pin] ./] 0]
    dict incr registers $unit
    dict incr clocked $unit 0
    if {[lindex [get_property $pin activity] 0] > 0.0} {
      dict incr clocked $unit
    }
  }
  dict for {unit count} $registers {
    puts [format "clocked: %-8s %6d of %6d register clock pins" $unit [dict get $clocked $unit] $count]
  }

  # Clock gates, in edges a clk cycle
  # A gate output that the dump missed would be taken at the full clock rate, so it fails too.
  if {[llength $clock_gates] == 0} {
    lappend failures "$scenario: no clock gates in the netlist"
  }
  foreach gate $clock_gates {
    set name [get_full_name $gate]
    lassign [get_property [get_pins $name/GCLK] activity] density duty origin
    set edges [expr {$density * $clk_period_s}]
    puts [format "gate %-45s %7.4f edges a cycle (%s)" $name $edges $origin]
    if {$origin ne "vcd"} {
      lappend failures "$scenario: clock gate $name has no activity from the dump"
    } elseif {$edges > 0.0 && ([string match u_pager* $name] || $scenario eq "idle")} {
      lappend failures "$scenario: clock gate $name is open"
    } elseif {$edges == 0.0 && [regexp $tracking_gates $name] && $scenario eq "ssb_track"} {
      lappend failures "$scenario: clock gate $name never opens"
    }
  }
}

# SSB spacing of the tracking run, as the bench reports it
set spacing_s {}
if {[info exists power(ssb_track)]} {
  set burst_cycles $::env(PGD_BURST_CYCLES)
  if {[string is integer -strict $burst_cycles] && $burst_cycles > 0} {
    set spacing_s [expr {$burst_cycles * $clk_period_s}]
  } else {
    lappend failures "ssb_track: the bench log gives no SSB spacing"
  }
}

set measured {}

# One SSB period, idle power included. Release 1.2's energy, which sets the bound, is known for
# its own spacing only, so a run at any other spacing fails.
if {$spacing_s ne ""} {
  foreach group $groups {
    set energy {}
    foreach part $parts {
      lappend energy [format %.4f [expr {[dict get $power(ssb_track) $group $part] * $spacing_s * 1e9}]]
    }
    puts $table [join [concat ssb_period [string tolower $group] nJ $energy] \t]
  }
  set period_nj [lindex $energy end]
  puts [format "\nperiod energy %s nJ over %d cycles, bound %.3f nJ" $period_nj $burst_cycles $period_limit_nj]
  if {$burst_cycles != $period_cycles} {
    lappend failures "ssb_track: SSBs came every $burst_cycles cycles, but the period bound holds for $period_cycles"
  } else {
    lappend measured power_ssb_energy
    if {$period_nj > $period_limit_nj} {
      dict set bound_misses power_ssb_energy \
        [format "ssb_track: one SSB period takes %s nJ, over the bound of %.3f nJ" $period_nj $period_limit_nj]
    }
  }
}

# SSB tracking at the real rate: the energy of one burst over the idle power, plus idle power
# between bursts. The burst energy above idle has no bound of its own.
if {$spacing_s ne "" && [info exists power(idle)]} {
  set interval_s [expr {$::env(PGD_BURST_INTERVAL_MS) * 1e-3}]
  puts [format "\n== ssb_track at one burst every %s ms, from one burst every %.4f us of simulation" \
          $::env(PGD_BURST_INTERVAL_MS) [expr {$spacing_s * 1e6}]]
  foreach group $groups {
    set row [list ssb_track_real [string tolower $group] mW]
    set energy {}
    foreach part $parts {
      set burst_j [expr {([dict get $power(ssb_track) $group $part] - [dict get $power(idle) $group $part]) * $spacing_s}]
      lappend energy [format %.4f [expr {$burst_j * 1e9}]]
      lappend row [format %.4f [expr {([dict get $power(idle) $group $part] + $burst_j / $interval_s) * 1e3}]]
    }
    puts $table [join $row \t]
    puts $table [join [concat ssb_burst [string tolower $group] nJ $energy] \t]
    puts [format "%-14s burst energy %s nJ, average %s mW" $group [lindex $energy end] [lindex $row end]]
  }
  set average_mw [lindex $row end]
  puts [format "\naverage %s mW at one SSB every %s ms, bound %.2f mW" $average_mw $::env(PGD_BURST_INTERVAL_MS) $average_limit_mw]
  lappend measured power_average
  if {$average_mw > $average_limit_mw} {
    dict set bound_misses power_average [format "ssb_track: %s mW at one SSB every %s ms is over the bound of %.2f mW" \
                                           $average_mw $::env(PGD_BURST_INTERVAL_MS) $average_limit_mw]
  }
}

if {[info exists power(idle)]} {
  set idle_mw [expr {[dict get $power(idle) Total total] * 1e3}]
  puts [format "idle power %.4f mW, bound %.2f mW" $idle_mw $idle_limit_mw]
  lappend measured power_idle
  if {$idle_mw > $idle_limit_mw} {
    dict set bound_misses power_idle [format "idle: %.4f mW is over the bound of %.2f mW" $idle_mw $idle_limit_mw]
  }
}
close $table

# A missed bound that signoff/pending lists under its key stays open rather than failing, as
# sign-off's own pending rows do. A row whose bound is met must go.
set pending {}
set stream [open $::env(PGD_PENDING)]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+)\s+\S} $line -> key]} {
    lappend pending $key
  }
}
close $stream
foreach key {power_idle power_ssb_energy power_average} {
  if {$key ni $measured} {
    lappend failures "no figure for the bound $key"
  } elseif {[dict exists $bound_misses $key]} {
    if {$key in $pending} {
      puts "power_scenarios: OPEN [dict get $bound_misses $key] (pending row $key)"
    } else {
      lappend failures [dict get $bound_misses $key]
    }
  } elseif {$key in $pending} {
    lappend failures "signoff/pending lists $key, but its bound is met"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "power_scenarios: FAIL $failure"
  }
  exit 1
}
puts "power_scenarios: done"
