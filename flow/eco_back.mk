# Release 1.1: the patched copy's netlist, the ECO stage on the routed release 1.0 database,
# and the GDS, views and project checks of the ECO layout, run from the repository root

ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_WORK := $(abspath $(ECO_BUILD))/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/pgd/$(BACK_VARIANT)
ECO_REPORTS := $(ECO_WORK)/reports/asap7/pgd/$(BACK_VARIANT)
ECO_LOGS := $(ECO_WORK)/logs/asap7/pgd/$(BACK_VARIANT)
ECO_FINAL := $(ECO_BUILD)/final
ECO_VIEWS := $(ECO_BUILD)/views
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_START := $(BACK_RESULTS)/6_final.odb

ECO_ORFS = $(BACK_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_back.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(BACK_VARIANT) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) 'DONT_USE_CELLS=$(LAYOUT_DONT_USE)'

# The back end's own rules, pointed at the ECO folders. The ECO database is made here and is never
# remade there, so that a sub-make can't route the ECO layout anew from its placement.
ECO_BACK_MAKE = $(MAKE) --no-print-directory BACK_BUILD=$(ECO_BUILD) CHECKS_BUILD=$(ECO_CHECKS) \
  -o $(ECO_RESULTS)/6_final.odb

# Patched RTL, by content: the copy is made anew each time, so dates tell nothing
ECO_RTL_LIST = $(ECO_SRC)/rtl/files.f
ECO_SYNTH_INPUTS = $(ECO_PATCHES) $(RTL_LIST) $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(SYNTH_FLOORPLAN)
$(eval $(call content_stamp,$(ECO_STAMPS)/synth.sha,$(ECO_SYNTH_INPUTS)))
$(eval $(call content_stamp,$(ECO_STAMPS)/stage.sha,flow/eco1.tcl tools/router_hooks.tcl))

.PHONY: eco_synth eco_stage eco_final eco_views eco_checks eco_diff eco

# Equivalence reference: the patched RTL synthesised alone, on release 1.0's floorplan
$(ECO_SYNTH)/pgd_top.v: $(ECO_STAMPS)/synth.sha
	$(MAKE) --no-print-directory eco_sources
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	sed -n 's|^rtl/|$(ECO_SRC)/rtl/|p' $(ECO_RTL_LIST) > $(ECO_SYNTH)/files.f
	test $$(wc -l < $(ECO_SYNTH)/files.f) -eq $$(grep -vc '^ *\(#\|//\|$$\)' $(ECO_RTL_LIST))
	$(SYNTH_RUN) $(ECO_SYNTH)/files.f $(ECO_SYNTH) $(SYNTH_FLOORPLAN) > $(ECO_SYNTH).log 2>&1 || (tail -20 $(ECO_SYNTH).log; exit 1)
	$(SYNTH_LOG_CHECK) $(ECO_SYNTH).log

eco_synth: $(ECO_SYNTH)/pgd_top.v

# ECO stage on the routed release 1.0 database
# The lists of the placement are copied, because the checks and the abstract read them beside
# the database. Every result of an older ECO layout is removed first.
$(ECO_RESULTS)/6_final.odb: $(ECO_START) $(ECO_STAMPS)/stage.sha
	rm -rf $(ECO_WORK) $(ECO_FINAL) $(ECO_VIEWS) $(ECO_CHECKS)
	mkdir -p $(ECO_RESULTS)
	cp $(BACK_RESULTS)/m7_bands.txt $(BACK_RESULTS)/slices.tsv $(BACK_RESULTS)/scan_chains.tsv \
	  $(BACK_RESULTS)/6_final.sdc $(ECO_RESULTS)/
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_eco1 PGD_ECO_START=$(abspath $(ECO_START)) \
	  > $(ECO_BUILD)/eco1.log 2>&1 || (tail -20 $(ECO_BUILD)/eco1.log; exit 1)
	grep "^eco1:" $(ECO_BUILD)/eco1.log
	test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.v

eco_stage: $(ECO_RESULTS)/6_final.odb

# Changed nets, layers and 10 um windows against release 1.0
$(ECO_BUILD)/eco_diff.json: $(ECO_RESULTS)/6_final.odb flow/eco_diff.py
	python3 flow/eco_diff.py $(BACK_FINAL)/pgd_top.def $(ECO_RESULTS)/6_final.def --json $@ > $(ECO_BUILD)/eco_diff.txt
	cat $(ECO_BUILD)/eco_diff.txt

eco_diff: $(ECO_BUILD)/eco_diff.json

# Final DEF, netlist and GDS
eco_final: $(ECO_RESULTS)/6_final.odb
	$(ECO_BACK_MAKE) final gds

# Hand-off views: models, abstract, parasitics and netlist as in release 1.0, with constraints
# that stand alone in place of the copies of the sign-off SDC
eco_views: eco_final
	$(ECO_BACK_MAKE) views
	rm -f $(ECO_VIEWS)/pgd_func.sdc $(ECO_VIEWS)/pgd_shift.sdc $(ECO_VIEWS)/pgd_common.sdc
	$(MAKE) --no-print-directory views_sdc VIEWS_SDC_DB=$(ECO_RESULTS)/6_final.odb \
	  VIEWS_SDC_SPEF=$(ECO_VIEWS)/pgd_top_rc_nominal.spef VIEWS_SDC_NETLIST=$(ECO_VIEWS)/pgd_top.v \
	  VIEWS_SDC_DIR=$(ECO_VIEWS) VIEWS_SDC_WORK=$(ECO_BUILD)/views_sdc

# The project's checks of the routed design and its views, on the ECO layout
eco_checks: eco_views
	$(ECO_BACK_MAKE) check_routed scan_shift check_lef_bands check_models
	$(MAKE) --no-print-directory check_views_sdc VIEWS=$(ECO_VIEWS) VIEWS_SDC_NETLIST=$(ECO_VIEWS)/pgd_top.v \
	  VIEWS_CHECK_BUILD=$(ECO_CHECKS)/views_sdc

eco: eco_synth eco_diff eco_checks

# DRC of the ECO's windows
# Sign-off's deck runs on a sample of the die's windows. Further samples of the ECO layout are
# drawn until every window that holds a changed wire has been checked. The seeds were chosen from
# the window clips of 52 samples (runs/eco1.rst), and the default sample is the whole run's.
ECO_DRC_SEEDS := 15 38 41
ECO_DRC_DEFAULT := build/signoff/pgd_eco1/drc
ECO_DRC_OUT = build/signoff/pgd_eco1-drc-$(1)
ECO_DRC_WINDOWS = $${PYTHON_EXE:-python3} flow/drc_windows.py $(ECO_BUILD)/eco_diff.json

.PHONY: eco_drc_windows eco_drc_windows_fails

eco_drc_windows: $(ECO_BUILD)/eco_diff.json
	for seed in $(ECO_DRC_SEEDS); do \
	  signoff run signoff/pgd_eco1.toml --only drc --seed $$seed -j 8 --out $(call ECO_DRC_OUT,$$seed) \
	    > $(call ECO_DRC_OUT,$$seed).log 2>&1; \
	  grep -E "^(PASS|FAIL|ERROR) +drc|^SIGNOFF" $(call ECO_DRC_OUT,$$seed).log; \
	  grep -qE "^PASS +drc" $(call ECO_DRC_OUT,$$seed).log || exit 1; \
	done
	$(ECO_DRC_WINDOWS) default=$(ECO_DRC_DEFAULT) $(foreach seed,$(ECO_DRC_SEEDS),seed$(seed)=$(call ECO_DRC_OUT,$(seed))/drc)

# The default sample alone leaves windows with changed wires unchecked, so the count must fail on it.
eco_drc_windows_fails: $(ECO_BUILD)/eco_diff.json
	! $(ECO_DRC_WINDOWS) default=$(ECO_DRC_DEFAULT) > $(ECO_BUILD)/drc_windows_fails.log 2>&1
	cat $(ECO_BUILD)/drc_windows_fails.log
	grep -E "^drc_windows FAILED: [1-9][0-9]* of [0-9]+ windows with changed wires unchecked" $(ECO_BUILD)/drc_windows_fails.log

# Window 6,2 holds changed wires but came up in none of the 52 samples drawn. The flow's own deck
# checks it instead, on clips of both releases, and it must find no marker that release 1.0 has not.
ECO_DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
ECO_DRC_CLIP_WINDOWS := 6,2
ECO_DRC_CLIP = $${PYTHON_EXE:-python3} flow/drc_window_clip.py $(ECO_DRC_DECK) $(BACK_FINAL)/pgd_top.gds $(ECO_FINAL)/pgd_top.gds

.PHONY: eco_drc_clip eco_drc_clip_fails

eco_drc_clip: $(ECO_BUILD)/eco_diff.json
	for window in $(ECO_DRC_CLIP_WINDOWS); do \
	  $(ECO_DRC_CLIP) $(ECO_BUILD)/drc_clip_$$window --diff $< --window $$window || exit 1; \
	done

# An M2 square below the minimum area, planted in the ECO's clip, must fail.
eco_drc_clip_fails: $(ECO_BUILD)/eco_diff.json
	! $(ECO_DRC_CLIP) $(ECO_BUILD)/drc_clip_fails --diff $< --window $(firstword $(ECO_DRC_CLIP_WINDOWS)) --plant \
	  > $(ECO_BUILD)/drc_clip_fails.log 2>&1
	cat $(ECO_BUILD)/drc_clip_fails.log
	grep -E "^  new: M2\.A\.1 at" $(ECO_BUILD)/drc_clip_fails.log
	grep -E "^drc_window_clip FAILED" $(ECO_BUILD)/drc_clip_fails.log
