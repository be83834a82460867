# Back-end settings of pgd_top: clock tree, routing, finishing and views

include $(dir $(DESIGN_CONFIG))config.mk

export PGD_BACK_SDC = $(PGD_ROOT)/flow/flow_func.sdc

# Corners
# Both corners carry the SRAM views, which are typical only and derated in the SDC.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
export PRE_CTS_TCL = $(PGD_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(PGD_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PGD_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export PGD_CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export PGD_CLOCK_SLEW = 60
export PGD_CLOCK_SKEW = 30
export PGD_CLOCK_BUFFER_DISTANCE = 90
export PGD_SRAM_CLOCK_GATE = ICGx8DC_ASAP7_75t_SL
export PGD_SRAM_FEED_BUFFER = BUFx8_ASAP7_75t_SL
export PGD_SRAM_FEED_REACH = 45
export PGD_CLOCK_SIZES = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# Sized to 54 ps so that routing leaves room: on release 4.0's first layout a tree buffer input
# sized at 58 ps at global route read 61.4 ps with sign-off's extraction after routing.
export PGD_CLOCK_SIZING_SLEW = 54
export PGD_CLOCK_SPLIT_LOADS = 16
# Registers a leaf drives. Left to itself the builder picked smaller clusters on a placement that
# differed from release 4.0's by 130 registers (571 leaves in place of 439, one more level), and
# the longer free-running trunk raised idle power from 1.51 to 1.73 mW.
export PGD_CLOCK_CLUSTER_SIZE = 64
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_inverters \
  -root_buf $(PGD_CLOCK_ROOT_BUFFER) -buf_list {$(PGD_CLOCK_BUFFERS)} \
  -max_slew $(PGD_CLOCK_SLEW) -max_skew $(PGD_CLOCK_SKEW) -distance_between_buffers $(PGD_CLOCK_BUFFER_DISTANCE) \
  -sink_clustering_size $(PGD_CLOCK_CLUSTER_SIZE)

# Timing repair, in picoseconds
# Hold is repaired after the global route to this margin. Detailed routing and the tree sizing
# after that repair took 3 to 4 ps of it in releases 2.1 and 3.0, and sign-off read hold within
# 1.2 ps of the routed block's own figure, so 8 ps leaves about 4 ps at sign-off. Sign-off read
# setup 5 to 10 ps better than the flow's extraction at SS in releases 2.1 and 3.0, and 2.0 ps
# better in release 4.0, whose hold it read 0.7 ps worse (make slack_compare, slack-40).
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 8
export TNS_END_PERCENT = 100

# Global route
export POST_GLOBAL_ROUTE_TCL = $(PGD_ROOT)/flow/groute_post.tcl
export PGD_GRT_SLACK_LIMIT = -20

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(PGD_ROOT)/flow/droute_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Finishing
export PRE_FINAL_REPORT_TCL = $(PGD_ROOT)/flow/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(PGD_ROOT)/flow/final_post.tcl
export GDS_ALLOW_EMPTY = fakeram.*
