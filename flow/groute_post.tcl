# Global route figures, and the gate before detailed routing

# Repair after the global route moves and resizes cells under the tree, so the tree is sized
# once more on the global route, and the guides are written again for the detailed router.
source $::env(PGD_ROOT)/flow/tree_sizing.tcl
pgd_size_tree grt
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(PGD_ROOT)/flow/stage_report.tcl
pgd_stage_report grt

# Detailed routing gains some 20 to 40 ps, but not a miss of more than the limit.
with_output_to_variable worst { report_worst_slack -max }
set slack [lindex $worst end]
if {$slack < $::env(PGD_GRT_SLACK_LIMIT)} {
  error "global route: worst setup slack $slack ps is under $::env(PGD_GRT_SLACK_LIMIT) ps, so the paths and congestion are read before detailed routing"
}
puts "global route: worst setup slack $slack ps"
