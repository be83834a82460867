# Final figures with the extracted wires at each corner

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(PGD_ROOT)/flow/stage_report.tcl
pgd_stage_report final
