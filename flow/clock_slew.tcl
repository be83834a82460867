# Clock slew at the typical corner on the final layout, against its limit

foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The written constraints name the slow library in their driving cells, which this corner has not
# loaded, so those lines are left out of a copy.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set copy [open $::env(OBJECTS_DIR)/clock_slew.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $::env(OBJECTS_DIR)/clock_slew.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Only the clock network carries this limit, on every pin from the port to the sinks.
set limit $::env(PGD_CLOCK_SLEW)
set_max_transition $limit -clock_path [all_clocks]
set path $::env(REPORTS_DIR)/pgd_clock_slew.rpt
report_check_types -max_slew -violators -digits 1 > $path
report_check_types -max_slew -digits 1 >> $path

set violators 0
set report [open $path]
foreach line [split [read $report] "\n"] {
  if {[string match "*(VIOLATED)*" $line]} {
    incr violators
  }
}
close $report
if {$violators} {
  puts "clock slew: $violators clock pins over $limit ps at the typical corner, see $path"
  exit 1
}
puts "clock slew: every clock pin within $limit ps at the typical corner"
