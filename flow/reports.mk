# Path reports of the routed pgd_top, run from the repository root

PATHS_BUILD := build/checks/paths
# One set of extraction rules serves every corner, so the views' SPEF, extracted as sign-off does, serves both.
PATHS_SPEF ?= $(BACK_VIEWS)/pgd_top_rc_nominal.spef
PATHS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PATHS_LIBS = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
               $(wildcard $(PATHS_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))) \
             $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(PATHS_LIB_DIR)/$(macro).lib)
PATHS_CASES := func_SS func_FF shift_SS shift_FF

.PHONY: worst_paths
worst_paths: $(foreach case,$(PATHS_CASES),$(PATHS_BUILD)/$(case).rpt)

$(PATHS_BUILD)/%.rpt: $(ROUTED_DEF) flow/worst_paths.tcl
	mkdir -p $(dir $@)
	PGD_DEF=$(ROUTED_DEF) PGD_SPEF=$(PATHS_SPEF) PGD_MODE=$(word 1,$(subst _, ,$*)) PGD_CORNER=$(word 2,$(subst _, ,$*)) \
	  LIB_FILES="$(call PATHS_LIBS,$(word 2,$(subst _, ,$*)))" $(CHECKS_OPENROAD) flow/worst_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	grep -A1000 '^worst_paths: mode' $@.log > $@

# The layout timer's worst setup and hold by mode and corner, on the router's own extraction and on
# the views' extraction, beside sign-off's figures
SLACK_BUILD := build/checks/slack
SLACK_CASES := $(foreach case,$(PATHS_CASES),$(case)_flow $(case)_views)
SLACK_SIGNOFF ?= build/signoff/pgd_fast/report.json
slack_spef = $(if $(filter flow,$(1)),$(BACK_RESULTS)/6_final.spef,$(PATHS_SPEF))
slack_word = $(word $(1),$(subst _, ,$(2)))

.PHONY: slack_compare
slack_compare: $(foreach case,$(SLACK_CASES),$(SLACK_BUILD)/$(case).txt) flow/slack_table.py
	python3 flow/slack_table.py $(SLACK_SIGNOFF) $(foreach case,$(SLACK_CASES),$(SLACK_BUILD)/$(case).txt) | tee $(SLACK_BUILD)/table.txt

$(SLACK_BUILD)/%.txt: $(BACK_RESULTS)/6_final.odb $(VIEWS_SPEF) flow/slack_compare.tcl
	mkdir -p $(dir $@)
	PGD_ODB=$(BACK_RESULTS)/6_final.odb PGD_SPEF=$(call slack_spef,$(call slack_word,3,$*)) PGD_ROOT=$(CURDIR) \
	  PGD_MODE=$(call slack_word,1,$*) PGD_CORNER=$(call slack_word,2,$*) LIB_FILES="$(call PATHS_LIBS,$(call slack_word,2,$*))" \
	  $(BACK_PIN) $(LAYOUT_RUN) flow/slack_compare.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	grep '^slack_compare: mode' $@.log > $@

# Setup at the slow corner of a routed layout with clk at another period, all else as signed off:
# failing endpoints by unit and class, a histogram and the worst stages (make period_study;
# STUDY_PERIOD_PS, STUDY_DEF, STUDY_SPEF and STUDY_SDC_DIR choose the layout and constraints).
STUDY_BUILD := build/checks/period
STUDY_PERIOD_PS ?= 800
STUDY_DEF ?= $(ROUTED_DEF)
STUDY_SPEF ?= $(PATHS_SPEF)
STUDY_SDC_DIR ?= constraints

.PHONY: period_study
period_study:
	mkdir -p $(STUDY_BUILD)
	FLOW_HOME=$(FLOW_HOME) PGD_DEF=$(STUDY_DEF) PGD_SPEF=$(STUDY_SPEF) PGD_PERIOD_PS=$(STUDY_PERIOD_PS) PGD_SDC_DIR=$(STUDY_SDC_DIR) \
	  PGD_WORK=$(STUDY_BUILD)/work LIB_FILES="$(call PATHS_LIBS,SS)" $(CHECKS_OPENROAD) flow/period_study.tcl \
	  > $(STUDY_BUILD)/study_$(STUDY_PERIOD_PS).log 2>&1 || (tail -20 $(STUDY_BUILD)/study_$(STUDY_PERIOD_PS).log; exit 1)
	grep -A100000 '^period_study: clk period' $(STUDY_BUILD)/study_$(STUDY_PERIOD_PS).log > $(STUDY_BUILD)/study_$(STUDY_PERIOD_PS).rpt
	grep -q '^period_study: done' $(STUDY_BUILD)/study_$(STUDY_PERIOD_PS).rpt

# Where the APB logic sits against its pins and the logic it talks to (make apb_fanout)
.PHONY: apb_fanout
apb_fanout:
	mkdir -p $(CHECKS_BUILD)
	PGD_DEF=$(STUDY_DEF) $(CHECKS_OPENROAD) flow/apb_fanout.tcl > $(CHECKS_BUILD)/apb_fanout.log 2>&1 || (tail -20 $(CHECKS_BUILD)/apb_fanout.log; exit 1)
	grep '^apb_fanout:' $(CHECKS_BUILD)/apb_fanout.log | tee $(CHECKS_BUILD)/apb_fanout.rpt
	grep -q '^apb_fanout: done' $(CHECKS_BUILD)/apb_fanout.rpt
