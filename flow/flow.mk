# Synthesis, floorplan and placement of pgd_top, run from the repository root

FLOW_BUILD := build/flow
RTL_LIST ?= rtl/files.f
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_FLOORPLAN := $(FLOW_BUILD)/synth_floorplan.def
ORFS_WORK := $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/pgd/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/pgd/base

# Pictures and the floorplan check run in OpenROAD itself, which reads DEF and draws.
OPENROAD_RUN = openroad -exit -no_init -threads $(TOOL_THREADS)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN)

# DFFHQx4 has no scan twin, and the clock gates stay as the RTL placed them.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL* ICG*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f flow/stages.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) PGD_BUILD=$(abspath $(FLOW_BUILD)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) 'DONT_USE_CELLS=$(LAYOUT_DONT_USE)' \
  'PGD_PICTURE_CMD=$(PICTURE_RUN)' 'PGD_OPENROAD_CMD=$(OPENROAD_RUN)' \
  -o $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil

RTL_FILES := $(wildcard $(shell grep -v '^ *\(#\|//\)' $(RTL_LIST) 2>/dev/null))
EQUIV_CANDIDATE_DB = $(ORFS_RESULTS)/3_place.odb

# Inputs of each stage, by content
include flow/stamps.mk
FLOW_STAMPS := $(FLOW_BUILD)/stamps
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/flow_func.sdc flow/stages.mk flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl \
  flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/bands.tcl flow/slices.tcl flow/write_def.tcl flow/check_stage.tcl
PLACE_INPUTS = flow/global_place_post.tcl flow/scan_stitch.tcl flow/spares.tcl flow/picture.tcl flow/report_timing.tcl
$(eval $(call content_stamp,$(FLOW_STAMPS)/synth.sha,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,$(FLOW_STAMPS)/floorplan.sha,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,$(FLOW_STAMPS)/place.sha,$(PLACE_INPUTS)))

.PHONY: synth synth_floorplan floorplan place check_floorplan check_floorplan_fails equiv

synth: $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) synth

# The sources are copied first, so that the equivalence reference is built from exactly the RTL
# that was synthesized, even if the files change during a run.
ifeq ($(PGD_FIRST_PASS),1)
SYNTH_FLOORPLAN_INPUT :=
else
SYNTH_FLOORPLAN_INPUT := $(SYNTH_FLOORPLAN)
endif

$(SYNTH_DIR)/pgd_top.v: $(FLOW_STAMPS)/synth.sha $(SYNTH_FLOORPLAN_INPUT)
	rm -rf $(SYNTH_DIR)/sources
	mkdir -p $(SYNTH_DIR)/sources
	tar cf - $(RTL_FILES) | tar xf - -C $(SYNTH_DIR)/sources
	printf '$(SYNTH_DIR)/sources/%s\n' $(patsubst /%,%,$(RTL_FILES)) > $(SYNTH_DIR)/files.f
	$(SYNTH_RUN) $(SYNTH_DIR)/files.f $(SYNTH_DIR) $(SYNTH_FLOORPLAN_INPUT) > $(SYNTH_DIR).log 2>&1 || (tail -20 $(SYNTH_DIR).log; exit 1)
	$(SYNTH_LOG_CHECK) $(SYNTH_DIR).log

# Synthesis runs twice. The first netlist only sizes the floorplan, whose DEF (macros, pins and
# fixed lane registers) the second synthesis then reads.
FIRST_PASS := $(FLOW_BUILD)/first_pass

$(SYNTH_FLOORPLAN): $(FLOW_STAMPS)/synth.sha $(FLOW_STAMPS)/floorplan.sha
	$(MAKE) --no-print-directory FLOW_BUILD=$(FIRST_PASS) PGD_FIRST_PASS=1 floorplan
	cp $(FIRST_PASS)/orfs/results/asap7/pgd/base/2_4_floorplan_pdn.def $@

synth_floorplan: $(SYNTH_FLOORPLAN)

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/pgd_top.v
	mkdir -p $(ORFS_RESULTS)
	cp flow/flow_func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	cp $< $@

floorplan: synth $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) floorplan pgd_floorplan_outputs

place: floorplan $(FLOW_STAMPS)/place.sha
	$(ORFS) place pgd_place_outputs

check_floorplan: place
	$(ORFS) pgd_check_floorplan

check_floorplan_fails: place
	$(ORFS) pgd_check_floorplan_fails

# Equivalence of the placed netlist with the RTL
equiv: place

include tools/tools.mk
