# Project checks of the routed pgd_top and the scan shift simulation, run from the repository root

include tools/tools.mk

CHECKS_BUILD := build/checks
ROUTED_DEF ?= $(BACK_FINAL)/pgd_top.def
ROUTED_NETLIST ?= $(BACK_FINAL)/pgd_top.v

# Lists of the placement that the back end started from
ROUTED_LISTS ?= $(or $(BACK_RESULTS),build/back/orfs/results/asap7/pgd/back)

CHECKS_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECKS_OPENROAD = TECH_LEF=$(CHECKS_LEF_DIR)/asap7_tech_1x_201209.lef \
  SC_LEF="$(CHECKS_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(CHECKS_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef" \
  ADDITIONAL_LEFS="$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(CHECKS_LEF_DIR)/$(macro).lef)" \
  PGD_LISTS=$(ROUTED_LISTS) openroad -exit -no_init -threads $(TOOL_THREADS)
ROUTED_CHECK = $(CHECKS_OPENROAD) signoff/check_routed.tcl

.PHONY: check_routed check_routed_fails scan_shift scan_shift_fails

# Slices, M7 bands, pin sides and threshold mix
check_routed:
	mkdir -p $(CHECKS_BUILD)
	PGD_DEF=$(ROUTED_DEF) $(ROUTED_CHECK) > $(CHECKS_BUILD)/check_routed.log 2>&1 || (cat $(CHECKS_BUILD)/check_routed.log; exit 1)
	grep -E "^(slices|m7|pins|threshold):|check_routed passed" $(CHECKS_BUILD)/check_routed.log

# Each part of the check must fail on a copy of the routed DEF with one fault in it.
BAD_DEFS := $(addprefix $(CHECKS_BUILD)/bad/,slice.def band.def pin.def threshold.def)

# The first lane register of the list, moved 2 um to the east
$(CHECKS_BUILD)/bad/slice.def: $(ROUTED_DEF) $(ROUTED_LISTS)/slices.tsv
	mkdir -p $(dir $@)
	NAME="$$(awk -F'\t' '!/^#/ && $$1 != "instance" { print $$1; exit }' $(ROUTED_LISTS)/slices.tsv)" \
	  awk '$$1 == "-" && $$2 == ENVIRON["NAME"] && /PLACED|FIXED/ { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 2000; break } } { print }' $< > $@

# A signal wire on the middle track of the first M7 band
$(CHECKS_BUILD)/bad/band.def: $(ROUTED_DEF) $(ROUTED_LISTS)/m7_bands.txt
	mkdir -p $(dir $@)
	awk -v bands=$(ROUTED_LISTS)/m7_bands.txt -v offset=16 -v pitch=64 \
	  'BEGIN { while ((getline line < bands) > 0) if (line !~ /^#/) { split(line, band, " "); break }; x = int(((band[1] + band[2]) * 500 - offset) / pitch) * pitch + offset } \
	  /^NETS / { nets = 1 } { print } nets && !done && /^ *\+ ROUTED/ && !/;/ { print "      NEW M7 ( " x " 40000 ) ( * 60000 )"; done = 1 }' $< > $@

# pclk moved to the west edge
$(CHECKS_BUILD)/bad/pin.def: $(ROUTED_DEF)
	mkdir -p $(dir $@)
	awk '/^DIEAREA/ { width = $$7 } /^PINS / { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { name = $$2 } \
	  pins && name == "pclk" && /\+ (FIXED|PLACED)/ { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) = width - $$(i + 1); break } } { print }' $< > $@

# Every LVT inverter and buffer turned SLVT
$(CHECKS_BUILD)/bad/threshold.def: $(ROUTED_DEF)
	mkdir -p $(dir $@)
	sed -E 's/^( +- [^ ]+ (INV|BUF)[^ ]*_ASAP7_75t_)L /\1SL /' $< > $@

check_routed_fails: $(BAD_DEFS)
	! PGD_DEF=$(CHECKS_BUILD)/bad/slice.def $(ROUTED_CHECK) > $(CHECKS_BUILD)/bad/slice.log 2>&1
	grep -E "^  slices: .* from its site" $(CHECKS_BUILD)/bad/slice.log
	! PGD_DEF=$(CHECKS_BUILD)/bad/band.def $(ROUTED_CHECK) > $(CHECKS_BUILD)/bad/band.log 2>&1
	grep -E "^  m7: the track at .* carries" $(CHECKS_BUILD)/bad/band.log
	! PGD_DEF=$(CHECKS_BUILD)/bad/pin.def $(ROUTED_CHECK) > $(CHECKS_BUILD)/bad/pin.log 2>&1
	grep -E "^  pins: pclk .* not on the east edge" $(CHECKS_BUILD)/bad/pin.log
	! PGD_DEF=$(CHECKS_BUILD)/bad/threshold.def $(ROUTED_CHECK) > $(CHECKS_BUILD)/bad/threshold.log 2>&1
	grep -E "^  threshold: .* above 28%" $(CHECKS_BUILD)/bad/threshold.log

# Scan shift of the routed netlist, with the chain lengths of the stitch record
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_CHAINS = $(ROUTED_LISTS)/scan_chains.tsv
SCAN_SIM = FLOW_HOME=$(FLOW_HOME) TOOL_THREADS=$(TOOL_THREADS) sh tools/scan_shift.sh

$(SCAN_BUILD)/cells.v: tests/scan/cell_map.py
	mkdir -p $(dir $@)
	python3 tests/scan/cell_map.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

scan_shift: $(SCAN_BUILD)/cells.v
	python3 tests/scan/chain_lengths.py $(SCAN_CHAINS) $(SCAN_BUILD)/chain_lengths.svh
	$(SCAN_SIM) $(ROUTED_NETLIST) $(SCAN_BUILD) > $(SCAN_BUILD)/scan_shift.log 2>&1 || (cat $(SCAN_BUILD)/scan_shift.log; exit 1)
	grep -E "^chain|SCAN SHIFT PASS" $(SCAN_BUILD)/scan_shift.log

# The same simulation must fail on a copy of the netlist with two chains crossed.
scan_shift_fails: $(SCAN_BUILD)/cells.v
	python3 tests/scan/chain_lengths.py $(SCAN_CHAINS) $(SCAN_BUILD)/chain_lengths.svh
	python3 tests/scan/swap_chains.py $(ROUTED_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/swapped.v
	! $(SCAN_SIM) $(SCAN_BUILD)/swapped.v $(SCAN_BUILD) > $(SCAN_BUILD)/scan_shift_fails.log 2>&1
	grep -E "^chain .* [1-9][0-9]* (wrong|changes)|SCAN SHIFT FAIL" $(SCAN_BUILD)/scan_shift_fails.log

# M7 tracks that the hand-off LEF leaves to the top
VIEWS_LEF ?= $(BACK_VIEWS)/pgd_top.lef
LEF_BANDS_CHECK = python3 signoff/check_lef_bands.py

.PHONY: check_lef_bands check_lef_bands_fails check_models check_models_fails

check_lef_bands:
	mkdir -p $(CHECKS_BUILD)
	$(LEF_BANDS_CHECK) $(VIEWS_LEF) $(ROUTED_DEF) $(ROUTED_LISTS)/m7_bands.txt > $(CHECKS_BUILD)/check_lef_bands.log 2>&1 \
	  || (cat $(CHECKS_BUILD)/check_lef_bands.log; exit 1)
	cat $(CHECKS_BUILD)/check_lef_bands.log

# The same check must fail on a copy of the LEF with the first band's blockage put back.
$(CHECKS_BUILD)/bad/band.lef: $(VIEWS_LEF) $(ROUTED_LISTS)/m7_bands.txt
	mkdir -p $(dir $@)
	awk -v bands=$(ROUTED_LISTS)/m7_bands.txt \
	  'BEGIN { while ((getline line < bands) > 0) if (line !~ /^#/) { split(line, band, " "); break } } \
	  $$1 == "SIZE" { height = $$4 } { print } \
	  $$1 == "OBS" && !done { print "    LAYER M7 ;"; print "     RECT  " band[1] " 0 " band[2] " " height " ;"; done = 1 }' $< > $@

check_lef_bands_fails: $(CHECKS_BUILD)/bad/band.lef
	! $(LEF_BANDS_CHECK) $< $(ROUTED_DEF) $(ROUTED_LISTS)/m7_bands.txt > $(CHECKS_BUILD)/bad/band_lef.log 2>&1
	cat $(CHECKS_BUILD)/bad/band_lef.log
	grep -E "^band  1 .*:  +0 of" $(CHECKS_BUILD)/bad/band_lef.log
	grep -E "^check_lef_bands FAILED" $(CHECKS_BUILD)/bad/band_lef.log

# Timing models against flat timing of the routed block, each mode and corner
MODELS_BUILD := $(CHECKS_BUILD)/models
MODELS_NAMES := func_ss func_ff shift_ss shift_ff
MODELS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MODELS_LIBS = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
                $(wildcard $(MODELS_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))) \
              $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(MODELS_LIB_DIR)/$(macro).lib)
MODELS_SPEF ?= $(BACK_VIEWS)/pgd_top_rc_nominal.spef
MODELS_STA = PGD_NETLIST=$(ROUTED_NETLIST) PGD_SDC_DIR=$(BACK_VIEWS)/model_sdc \
  $(LAYOUT_RUN) signoff/check_models.tcl
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(shell echo $(word 2,$(subst _, ,$(1))) | tr a-z A-Z)

$(MODELS_BUILD)/flat_%.tsv: $(ROUTED_NETLIST) $(MODELS_SPEF) signoff/check_models.tcl
	mkdir -p $(dir $@)
	PGD_SIDE=flat PGD_MODE=$(call mode_of,$*) PGD_LIBS="$(call MODELS_LIBS,$(call corner_of,$*))" \
	  PGD_SPEF=$(MODELS_SPEF) PGD_OUT=$@ $(MODELS_STA) > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); rm -f $@; exit 1)

$(MODELS_BUILD)/model_%.tsv: $(BACK_VIEWS)/pgd_top_%.lib signoff/check_models.tcl
	mkdir -p $(dir $@)
	PGD_SIDE=model PGD_MODE=$(call mode_of,$*) PGD_MODEL=$< \
	  PGD_OUT=$@ $(MODELS_STA) > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); rm -f $@; exit 1)

MODELS_PAIRS = $(foreach name,$(MODELS_NAMES),$(name):$(MODELS_BUILD)/flat_$(name).tsv:$(MODELS_BUILD)/model_$(name).tsv)

check_models: $(foreach name,$(MODELS_NAMES),$(MODELS_BUILD)/flat_$(name).tsv $(MODELS_BUILD)/model_$(name).tsv)
	python3 signoff/check_models.py $(MODELS_PAIRS) > $(MODELS_BUILD)/check_models.log 2>&1 \
	  || (cat $(MODELS_BUILD)/check_models.log; exit 1)
	cat $(MODELS_BUILD)/check_models.log

# The same check must fail on the FF model of mode func against flat timing at SS.
check_models_fails: $(MODELS_BUILD)/flat_func_ss.tsv $(MODELS_BUILD)/model_func_ff.tsv
	! python3 signoff/check_models.py func_ff_against_ss:$(word 1,$^):$(word 2,$^) > $(MODELS_BUILD)/check_models_fails.log 2>&1
	head -20 $(MODELS_BUILD)/check_models_fails.log
	grep -m 3 -E "^  func_ff_against_ss: .* differs by" $(MODELS_BUILD)/check_models_fails.log
	grep -E "^check_models FAILED" $(MODELS_BUILD)/check_models_fails.log

# Clock slew along both trees, each mode and corner
CLOCK_SLEW_BUILD := $(CHECKS_BUILD)/clock_slew
CLOCK_SLEW_CASES := func_SS func_FF shift_SS shift_FF
CLOCK_SLEW_SPEF ?= $(BACK_VIEWS)/pgd_top_rc_nominal.spef
CLOCK_SLEW_CHECK = PGD_DEF=$(ROUTED_DEF) PGD_SPEF=$(CLOCK_SLEW_SPEF) PGD_MODE=$(word 1,$(subst _, ,$(1))) \
  PGD_CORNER=$(word 2,$(subst _, ,$(1))) LIB_FILES="$(call MODELS_LIBS,$(word 2,$(subst _, ,$(1))))" \
  $(CHECKS_OPENROAD) signoff/check_clock_slew.tcl

.PHONY: check_clock_slew check_clock_slew_fails

# A case over the limit stays open rather than failing while signoff/pending lists the key
# clock_slew_tree, as sign-off's own pending rows do. Any other failure fails, and so does the
# row once every case passes.
CLOCK_SLEW_PENDING ?= signoff/pending

$(CLOCK_SLEW_BUILD)/%.rpt: $(ROUTED_DEF) $(CLOCK_SLEW_SPEF) signoff/check_clock_slew.tcl $(CLOCK_SLEW_PENDING)
	mkdir -p $(dir $@)
	if PGD_SLEW_LIST=$(@:.rpt=.over.tsv) $(call CLOCK_SLEW_CHECK,$*) > $(@:.rpt=.log) 2>&1; then \
	  grep -A1000 '^check_clock_slew: mode' $(@:.rpt=.log) > $@; \
	elif grep -qE '^check_clock_slew FAILED: [a-z]+ [A-Z]+, [0-9]+ pins over the' $(@:.rpt=.log) \
	    && [ $$(grep -c '^check_clock_slew FAILED' $(@:.rpt=.log)) -eq 1 ] \
	    && grep -qE '^clock_slew_tree[[:space:]]' $(CLOCK_SLEW_PENDING); then \
	  grep -A1000 '^check_clock_slew: mode' $(@:.rpt=.log) > $@; \
	  sed -n 's/^check_clock_slew FAILED: /check_clock_slew OPEN: /p' $(@:.rpt=.log) | sed 's/$$/ (pending row clock_slew_tree)/' >> $@; \
	else \
	  grep -A1000 '^check_clock_slew: mode' $(@:.rpt=.log) || tail -20 $(@:.rpt=.log); exit 1; \
	fi

check_clock_slew: $(foreach case,$(CLOCK_SLEW_CASES),$(CLOCK_SLEW_BUILD)/$(case).rpt)
	grep -h "^check_clock_slew \(passed\|OPEN\)" $^
	if ! grep -q "^check_clock_slew OPEN" $^ && grep -qE '^clock_slew_tree[[:space:]]' $(CLOCK_SLEW_PENDING); then \
	  echo "check_clock_slew FAILED: signoff/pending lists clock_slew_tree, but every case passes"; exit 1; fi

# The same check must fail in func at SS with the limit at 30 ps.
check_clock_slew_fails: $(ROUTED_DEF) $(CLOCK_SLEW_SPEF) signoff/check_clock_slew.tcl
	mkdir -p $(CLOCK_SLEW_BUILD)
	! PGD_SLEW_LIMIT=30 $(call CLOCK_SLEW_CHECK,func_SS) > $(CLOCK_SLEW_BUILD)/fails_func_SS.log 2>&1
	grep -A1000 '^check_clock_slew: mode' $(CLOCK_SLEW_BUILD)/fails_func_SS.log
	grep -E "^check_clock_slew FAILED: func SS, [0-9]+ pins over the 30 ps limit" $(CLOCK_SLEW_BUILD)/fails_func_SS.log

# The same comparison with both sides in OpenSTA, as a top that reads the models in OpenSTA would
# see them. It measures the models' pessimism there and is no pass or fail of its own: the
# report lists every arc outside 1% or 2 ps, and the target fails only when a side can't be timed.
MODELS_OPENSTA_BUILD := $(CHECKS_BUILD)/models_opensta
MODELS_OPENSTA = PGD_NETLIST=$(ROUTED_NETLIST) PGD_SDC_DIR=$(BACK_VIEWS)/model_sdc \
  sta -no_init -no_splash -exit -threads $(TOOL_THREADS) signoff/check_models.tcl

$(MODELS_OPENSTA_BUILD)/flat_%.tsv: $(ROUTED_NETLIST) $(MODELS_SPEF) signoff/check_models.tcl
	mkdir -p $(dir $@)
	PGD_SIDE=flat PGD_MODE=$(call mode_of,$*) PGD_LIBS="$(call MODELS_LIBS,$(call corner_of,$*))" \
	  PGD_SPEF=$(MODELS_SPEF) PGD_OUT=$@ $(MODELS_OPENSTA) > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); rm -f $@; exit 1)

$(MODELS_OPENSTA_BUILD)/model_%.tsv: $(BACK_VIEWS)/pgd_top_%.lib signoff/check_models.tcl
	mkdir -p $(dir $@)
	PGD_SIDE=model PGD_MODE=$(call mode_of,$*) PGD_MODEL=$< \
	  PGD_OUT=$@ $(MODELS_OPENSTA) > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); rm -f $@; exit 1)

.PHONY: models_opensta
models_opensta: $(foreach name,$(MODELS_NAMES),$(MODELS_OPENSTA_BUILD)/flat_$(name).tsv $(MODELS_OPENSTA_BUILD)/model_$(name).tsv)
	python3 signoff/check_models.py $(foreach name,$(MODELS_NAMES),$(name):$(MODELS_OPENSTA_BUILD)/flat_$(name).tsv:$(MODELS_OPENSTA_BUILD)/model_$(name).tsv) \
	  > $(MODELS_OPENSTA_BUILD)/compare.log 2>&1; status=$$?; \
	  grep -E " worst |matched|check_models" $(MODELS_OPENSTA_BUILD)/compare.log; \
	  test $$status -le 1 && test $$(grep -c "port checks matched" $(MODELS_OPENSTA_BUILD)/compare.log) -eq $(words $(MODELS_NAMES))

# Release 4.0 drops into release 3.0's footprint: the LEF's size and every pin shape must equal
# release 3.0's, whose table releases/3.0.pins was written by flow/lef_pins.py from its LEF.
.PHONY: check_lef_pins check_lef_pins_fails
check_lef_pins: $(BACK_VIEWS)/pgd_top.lef
	python3 flow/lef_pins.py check $< releases/3.0.pins

# The check must fail on a copy of the LEF with the first pin shape of dec_ready moved by one track.
check_lef_pins_fails: $(BACK_VIEWS)/pgd_top.lef
	mkdir -p $(CHECKS_BUILD)/bad
	awk '/PIN dec_ready$$/ { inside = 1 } inside && $$1 == "RECT" && !done { $$3 = sprintf("%.3f", $$3 + 0.144); $$5 = sprintf("%.3f", $$5 + 0.144); done = 1 } { print }' \
	  $< > $(CHECKS_BUILD)/bad/pins.lef
	! python3 flow/lef_pins.py check $(CHECKS_BUILD)/bad/pins.lef releases/3.0.pins > $(CHECKS_BUILD)/bad/pins.log 2>&1
	cat $(CHECKS_BUILD)/bad/pins.log
	grep -E "^  in the LEF, not in the table: pin dec_ready " $(CHECKS_BUILD)/bad/pins.log
