# Release 1.2: the patched copy's netlist, the ECO stage on the routed release 1.1 database,
# and the GDS, views and project checks of the ECO layout, run from the repository root

ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_SYNTH := $(ECO2_BUILD)/synth
ECO2_WORK := $(abspath $(ECO2_BUILD))/orfs
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/pgd/$(BACK_VARIANT)
ECO2_FINAL := $(ECO2_BUILD)/final
ECO2_VIEWS := $(ECO2_BUILD)/views
ECO2_CHECKS := $(ECO2_BUILD)/checks
ECO2_START := $(ECO_RESULTS)/6_final.odb

ECO2_ORFS = $(BACK_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_back.mk WORK_HOME=$(ECO2_WORK) FLOW_VARIANT=$(BACK_VARIANT) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) 'DONT_USE_CELLS=$(LAYOUT_DONT_USE)'

# The back end's own rules, pointed at the release 1.2 folders, which never remake its database
ECO2_BACK_MAKE = $(MAKE) --no-print-directory BACK_BUILD=$(ECO2_BUILD) CHECKS_BUILD=$(ECO2_CHECKS) \
  -o $(ECO2_RESULTS)/6_final.odb

ECO2_RTL_LIST = $(ECO2_SRC)/rtl/files.f
ECO2_SYNTH_INPUTS = $(ECO2_PATCHES) $(RTL_LIST) $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(SYNTH_FLOORPLAN)
$(eval $(call content_stamp,$(ECO2_STAMPS)/synth.sha,$(ECO2_SYNTH_INPUTS)))
$(eval $(call content_stamp,$(ECO2_STAMPS)/stage.sha,flow/eco2.tcl tools/router_hooks.tcl))

.PHONY: eco2_synth eco2_stage eco2_final eco2_views eco2_checks eco2_diff eco2

# Equivalence reference: the release 1.2 RTL synthesised alone, on release 1.0's floorplan
$(ECO2_SYNTH)/pgd_top.v: $(ECO2_STAMPS)/synth.sha
	$(MAKE) --no-print-directory eco2_sources
	rm -rf $(ECO2_SYNTH)
	mkdir -p $(ECO2_SYNTH)
	sed -n 's|^rtl/|$(ECO2_SRC)/rtl/|p' $(ECO2_RTL_LIST) > $(ECO2_SYNTH)/files.f
	test $$(wc -l < $(ECO2_SYNTH)/files.f) -eq $$(grep -vc '^ *\(#\|//\|$$\)' $(ECO2_RTL_LIST))
	$(SYNTH_RUN) $(ECO2_SYNTH)/files.f $(ECO2_SYNTH) $(SYNTH_FLOORPLAN) > $(ECO2_SYNTH).log 2>&1 || (tail -20 $(ECO2_SYNTH).log; exit 1)
	$(SYNTH_LOG_CHECK) $(ECO2_SYNTH).log

eco2_synth: $(ECO2_SYNTH)/pgd_top.v

# ECO stage on the routed release 1.1 database
$(ECO2_RESULTS)/6_final.odb: $(ECO2_START) $(ECO2_STAMPS)/stage.sha
	rm -rf $(ECO2_WORK) $(ECO2_FINAL) $(ECO2_VIEWS) $(ECO2_CHECKS)
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO_RESULTS)/m7_bands.txt $(ECO_RESULTS)/slices.tsv $(ECO_RESULTS)/scan_chains.tsv \
	  $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=6_eco2 PGD_ECO_START=$(abspath $(ECO2_START)) \
	  > $(ECO2_BUILD)/eco2.log 2>&1 || (tail -20 $(ECO2_BUILD)/eco2.log; exit 1)
	grep "^eco2:" $(ECO2_BUILD)/eco2.log
	test -s $(ECO2_RESULTS)/6_final.def && test -s $(ECO2_RESULTS)/6_final.v

eco2_stage: $(ECO2_RESULTS)/6_final.odb

# Changed nets, layers and 10 um windows against release 1.1
$(ECO2_BUILD)/eco_diff.json: $(ECO2_RESULTS)/6_final.odb flow/eco_diff.py
	$(MAKE) --no-print-directory eco_final
	python3 flow/eco_diff.py $(ECO_FINAL)/pgd_top.def $(ECO2_RESULTS)/6_final.def --json $@ > $(ECO2_BUILD)/eco_diff.txt
	cat $(ECO2_BUILD)/eco_diff.txt

eco2_diff: $(ECO2_BUILD)/eco_diff.json

eco2_final: $(ECO2_RESULTS)/6_final.odb
	$(ECO2_BACK_MAKE) final gds

eco2_views: eco2_final
	$(ECO2_BACK_MAKE) views
	rm -f $(ECO2_VIEWS)/pgd_func.sdc $(ECO2_VIEWS)/pgd_shift.sdc $(ECO2_VIEWS)/pgd_common.sdc
	$(MAKE) --no-print-directory views_sdc VIEWS_SDC_DB=$(ECO2_RESULTS)/6_final.odb \
	  VIEWS_SDC_SPEF=$(ECO2_VIEWS)/pgd_top_rc_nominal.spef VIEWS_SDC_NETLIST=$(ECO2_VIEWS)/pgd_top.v \
	  VIEWS_SDC_DIR=$(ECO2_VIEWS) VIEWS_SDC_WORK=$(ECO2_BUILD)/views_sdc

eco2_checks: eco2_views
	$(ECO2_BACK_MAKE) check_routed scan_shift check_lef_bands check_models
	$(MAKE) --no-print-directory check_views_sdc VIEWS=$(ECO2_VIEWS) VIEWS_SDC_NETLIST=$(ECO2_VIEWS)/pgd_top.v \
	  VIEWS_CHECK_BUILD=$(ECO2_CHECKS)/views_sdc

eco2: eco2_synth eco2_diff eco2_checks

# Spares within reach of the cone in release 1.1, by type, ahead of the stage
ECO2_CONE := _094639_ _126084_ _112963_ rebuffer10209

.PHONY: eco2_spares
eco2_spares: eco_final
	python3 flow/eco_spares.py $(ECO_FINAL)/pgd_top.def --cone $(ECO2_CONE) --reach 25

# DRC of the windows that the release 1.2 ECO changed, as for release 1.1 (flow/eco_back.mk)
ECO2_DRC_SEEDS := 13 15 16 19
ECO2_DRC_DEFAULT := build/signoff/pgd_eco2/drc
ECO2_DRC_OUT = build/signoff/pgd_eco2-drc-$(1)
ECO2_DRC_WINDOWS = $${PYTHON_EXE:-python3} flow/drc_windows.py $(ECO2_BUILD)/eco_diff.json

.PHONY: eco2_drc_windows eco2_drc_windows_fails eco2_drc_clip eco2_drc_clip_fails

eco2_drc_windows: $(ECO2_BUILD)/eco_diff.json
	for seed in $(ECO2_DRC_SEEDS); do \
	  signoff run signoff/pgd_eco2.toml --only drc --seed $$seed -j 8 --out $(call ECO2_DRC_OUT,$$seed) \
	    > $(call ECO2_DRC_OUT,$$seed).log 2>&1; \
	  grep -E "^(PASS|FAIL|ERROR) +drc|^SIGNOFF" $(call ECO2_DRC_OUT,$$seed).log; \
	  grep -qE "^PASS +drc" $(call ECO2_DRC_OUT,$$seed).log || exit 1; \
	done
	$(ECO2_DRC_WINDOWS) default=$(ECO2_DRC_DEFAULT) $(foreach seed,$(ECO2_DRC_SEEDS),seed$(seed)=$(call ECO2_DRC_OUT,$(seed))/drc)

eco2_drc_windows_fails: $(ECO2_BUILD)/eco_diff.json
	! $(ECO2_DRC_WINDOWS) default=$(ECO2_DRC_DEFAULT) > $(ECO2_BUILD)/drc_windows_fails.log 2>&1
	cat $(ECO2_BUILD)/drc_windows_fails.log
	grep -E "^drc_windows FAILED: [1-9][0-9]* of [0-9]+ windows with changed wires unchecked" $(ECO2_BUILD)/drc_windows_fails.log

ECO2_DRC_CLIP_WINDOWS := 6,2
ECO2_DRC_CLIP = $${PYTHON_EXE:-python3} flow/drc_window_clip.py $(ECO_DRC_DECK) $(ECO_FINAL)/pgd_top.gds $(ECO2_FINAL)/pgd_top.gds

eco2_drc_clip: $(ECO2_BUILD)/eco_diff.json
	for window in $(ECO2_DRC_CLIP_WINDOWS); do \
	  $(ECO2_DRC_CLIP) $(ECO2_BUILD)/drc_clip_$$window --diff $< --window $$window || exit 1; \
	done

eco2_drc_clip_fails: $(ECO2_BUILD)/eco_diff.json
	! $(ECO2_DRC_CLIP) $(ECO2_BUILD)/drc_clip_fails --diff $< --window $(firstword $(ECO2_DRC_CLIP_WINDOWS)) --plant \
	  > $(ECO2_BUILD)/drc_clip_fails.log 2>&1
	cat $(ECO2_BUILD)/drc_clip_fails.log
	grep -E "^  new: M2\.A\.1 at" $(ECO2_BUILD)/drc_clip_fails.log
	grep -E "^drc_window_clip FAILED" $(ECO2_BUILD)/drc_clip_fails.log
