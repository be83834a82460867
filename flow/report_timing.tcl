# Placed timing at the slow corner in the functional mode, with the test pins held

read_db $::env(PGD_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
unset -nocomplain ::env(PGD_TEST_PINS_FREE)
read_sdc $::env(PGD_ROOT)/constraints/pgd_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -min
report_clock_min_period
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
