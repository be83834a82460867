# Clock tree, routing, finishing and hand-off views of pgd_top, run from the repository root

BACK_BUILD := build/back
BACK_WORK := $(abspath $(BACK_BUILD))/orfs
BACK_VARIANT := back
BACK_RESULTS := $(BACK_WORK)/results/asap7/pgd/$(BACK_VARIANT)
BACK_REPORTS := $(BACK_WORK)/reports/asap7/pgd/$(BACK_VARIANT)
BACK_FINAL := $(BACK_BUILD)/final
BACK_VIEWS := $(BACK_BUILD)/views

# Layout runs stay on their own cores, so that other work on the machine keeps its share.
BACK_CPUS ?= 11-14
BACK_PIN = taskset -c $(BACK_CPUS)

BACK_ORFS = $(BACK_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_back.mk WORK_HOME=$(BACK_WORK) FLOW_VARIANT=$(BACK_VARIANT) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) 'DONT_USE_CELLS=$(LAYOUT_DONT_USE)'
BACK_DEF = $(BACK_PIN) env PGD_ODB=$(1) PGD_DEF=$(2) $(LAYOUT_RUN) flow/write_def.tcl > $(2).log 2>&1

BACK_COMMON := flow/config.mk flow/config_back.mk flow/flow_func.sdc flow/stage_report.tcl

# Inputs of each stage, by content (flow/stamps.mk)
BACK_STAMPS := $(BACK_BUILD)/stamps
$(eval $(call content_stamp,$(BACK_STAMPS)/cts.sha,flow/cts.tcl flow/macro_tracks.tcl flow/cts_repair.tcl flow/tree_sizing.tcl $(BACK_COMMON)))
$(eval $(call content_stamp,$(BACK_STAMPS)/grt.sha,flow/groute_post.tcl flow/tree_sizing.tcl))
$(eval $(call content_stamp,$(BACK_STAMPS)/route.sha,flow/droute_post.tcl))
$(eval $(call content_stamp,$(BACK_STAMPS)/final.sha,flow/final_pre.tcl flow/final_post.tcl))
$(eval $(call content_stamp,$(BACK_STAMPS)/rcx.sha,flow/views_rcx.tcl))
$(eval $(call content_stamp,$(BACK_STAMPS)/models.sha,flow/views.tcl))
$(eval $(call content_stamp,$(BACK_STAMPS)/lef.sha,flow/views_lef.tcl))

.PHONY: cts grt route final gds views

# Placed design from the front of the flow
# The copy is kept while the front of the flow is being run again.
BACK_PLACED ?= $(ORFS_RESULTS)
$(BACK_RESULTS)/3_place.odb: $(wildcard $(BACK_PLACED)/3_place.odb)
	mkdir -p $(BACK_RESULTS)
	cp $(BACK_PLACED)/3_place.sdc $(BACK_PLACED)/m7_bands.txt $(BACK_PLACED)/slices.tsv $(BACK_PLACED)/scan_chains.tsv $(BACK_RESULTS)/
	cp $(BACK_PLACED)/3_place.odb $@

# Clock tree and its repair
$(BACK_RESULTS)/4_cts.odb: $(BACK_RESULTS)/3_place.odb $(BACK_STAMPS)/cts.sha
	$(BACK_ORFS) do-4_1_cts do-4_cts
	$(call BACK_DEF,$@,$(BACK_RESULTS)/4_cts.def)

cts: $(BACK_RESULTS)/4_cts.odb

# Global route, judged before detailed routing
$(BACK_RESULTS)/5_1_grt.odb: $(BACK_RESULTS)/4_cts.odb $(BACK_STAMPS)/grt.sha
	$(BACK_ORFS) do-5_1_grt
	$(call BACK_DEF,$@,$(BACK_RESULTS)/5_1_grt.def)

grt: $(BACK_RESULTS)/5_1_grt.odb

# Detailed route and filler cells
$(BACK_RESULTS)/5_route.odb: $(BACK_RESULTS)/5_1_grt.odb $(BACK_STAMPS)/route.sha
	$(BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call BACK_DEF,$@,$(BACK_RESULTS)/5_route.def)

route: $(BACK_RESULTS)/5_route.odb

# Final report, DEF and netlist
$(BACK_RESULTS)/6_final.odb: $(BACK_RESULTS)/5_route.odb $(BACK_STAMPS)/final.sha
	$(BACK_ORFS) do-finish

$(BACK_FINAL)/pgd_top.def: $(BACK_RESULTS)/6_final.odb
	mkdir -p $(BACK_FINAL)
	cp $(BACK_RESULTS)/6_final.v $(BACK_FINAL)/pgd_top.v
	cp $(BACK_RESULTS)/6_final.def $@

final: $(BACK_FINAL)/pgd_top.def

# GDS from the flow's merge
$(BACK_FINAL)/pgd_top.gds: $(BACK_FINAL)/pgd_top.def
	$(BACK_ORFS) do-gds
	cp $(BACK_RESULTS)/6_final.gds $@

gds: $(BACK_FINAL)/pgd_top.gds

# Hand-off views
VIEWS_NAMES := func_ss func_ff shift_ss shift_ff
VIEWS_MODELS := $(foreach name,$(VIEWS_NAMES),$(BACK_VIEWS)/pgd_top_$(name).lib)
VIEWS_SDC := $(addprefix $(BACK_VIEWS)/model_sdc/constraints/,pgd_func.sdc pgd_shift.sdc pgd_common.sdc)
VIEWS_SPEF := $(BACK_VIEWS)/pgd_top_rc_nominal.spef
VIEWS_RUN = $(BACK_ORFS) run PGD_VIEW_DIR=$(abspath $(BACK_VIEWS))

# Parasitics, one extraction for every corner
# ASAP7 has one set of extraction rules. The router's own extraction of them gives about 9% more
# capacitance than sign-off's, so the final DEF is extracted in OpenROAD as sign-off does it.
VIEWS_EXTRACTOR ?= openroad
$(VIEWS_SPEF): $(BACK_FINAL)/pgd_top.def $(BACK_STAMPS)/rcx.sha
	mkdir -p $(BACK_VIEWS)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_rcx.tcl RUN_LOG_NAME_STEM=views_rcx \
	  OPENROAD_EXE=$$(command -v $(VIEWS_EXTRACTOR)) PGD_VIEW_DEF=$(abspath $<)
	test -s $@

# Model constraints without driving cells
$(BACK_VIEWS)/model_sdc/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

# Timing models, each mode and corner in a session of its own
$(BACK_VIEWS)/pgd_top_%.lib: $(BACK_RESULTS)/6_final.odb $(VIEWS_SPEF) $(VIEWS_SDC) $(BACK_STAMPS)/models.sha
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* PGD_VIEW_NAME=$*
	test -s $@

# Abstract with the M7 bands open
$(BACK_VIEWS)/pgd_top.lef: $(BACK_RESULTS)/6_final.odb $(BACK_STAMPS)/lef.sha
	mkdir -p $(BACK_VIEWS)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_lef.tcl RUN_LOG_NAME_STEM=views_lef
	test -s $@

# Port timing and clock insertion for the integration notes
$(BACK_VIEWS)/pgd_top_timing.txt: $(VIEWS_MODELS) flow/views_report.tcl
	tclsh flow/views_report.tcl $(BACK_VIEWS) $(VIEWS_NAMES) > $@.tmp
	mv $@.tmp $@

# Netlist and constraints as they are
# Views of earlier layouts under older names are removed, so that none is handed off by mistake.
$(BACK_VIEWS)/pgd_top.v: $(BACK_FINAL)/pgd_top.def
	mkdir -p $(BACK_VIEWS)
	rm -f $(addprefix $(BACK_VIEWS)/pgd_top_,slow.lib fast.lib slow.spef fast.spef)
	rm -f $(BACK_VIEWS)/pgd_common.sdc
	cp $(BACK_FINAL)/pgd_top.v $@

# Constraints that stand alone (flow/views_sdc.mk), made again with each layout
$(BACK_VIEWS)/pgd_func.sdc $(BACK_VIEWS)/pgd_shift.sdc: $(BACK_FINAL)/pgd_top.def $(VIEWS_SPEF)

views: $(VIEWS_MODELS) $(BACK_VIEWS)/pgd_top.lef $(BACK_VIEWS)/pgd_top_timing.txt \
  $(BACK_VIEWS)/pgd_top.v $(BACK_VIEWS)/pgd_func.sdc $(BACK_VIEWS)/pgd_shift.sdc $(BACK_FINAL)/pgd_top.gds

# Clock slew along the tree before detailed routing, from the global route's estimate, which
# read 2 to 6 ps over the routed slew on release 2.0's layout
.PHONY: clock_slew_grt
clock_slew_grt: $(BACK_RESULTS)/5_1_grt.odb flow/clock_slew_stage.tcl
	PGD_ODB=$< PGD_ESTIMATE=global_routing LIB_FILES="$(call MODELS_LIBS,SS)" \
	  $(BACK_PIN) $(LAYOUT_RUN) flow/clock_slew_stage.tcl > $(BACK_BUILD)/clock_slew_grt.log 2>&1 \
	  || (tail -20 $(BACK_BUILD)/clock_slew_grt.log; exit 1)
	grep -A12 "^clock_slew_stage:" $(BACK_BUILD)/clock_slew_grt.log
