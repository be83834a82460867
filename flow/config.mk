# Layout settings of pgd_top for the ORFS flow on ASAP7

export PGD_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export PGD_BUILD ?= $(PGD_ROOT)/build/flow

export DESIGN_NAME = pgd_top
export DESIGN_NICKNAME = pgd
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PGD_BUILD)/synth/pgd_top.v
export SDC_FILE = $(PGD_ROOT)/flow/flow_func.sdc
export PGD_TEST_PINS_FREE = 1

# Libraries at the slow corner, LVT with SLVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(PGD_ROOT)/flow/outline.tcl
# Compact outline of release 3.0: the largest 1.6:1 core in whole row pairs whose die stays
# within 38,360 um2, 58% utilisation on the synthesis
export PGD_CORE_SIZE = 244.512 152.820
export POST_FLOORPLAN_TCL = $(PGD_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PGD_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PGD_ROOT)/flow/macros.tcl
export PGD_COLUMN_SHARE = 0.26
export PGD_EAST_SHARE = 0.10
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PGD_ROOT)/flow/taps.tcl
export PDN_TCL = $(PGD_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PGD_ROOT)/flow/slices.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PGD_ROOT)/flow/global_place_post.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repeatable runs
export NUM_CORES = 4
export OR_SEED = 1
