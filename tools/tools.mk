# Tool commands of the flow, for inclusion by make

ifndef PGD_TOOLS_MK
PGD_TOOLS_MK := 1

FLOW_HOME ?= /opt/orfs/flow
TOOL_THREADS := 4

# Synthesis
SYNTH_TOOL ?= gatesyn
SYNTH_RUN = FLOW_HOME=$(FLOW_HOME) $(SYNTH_TOOL) tools/synth.tcl
# A constraint that gatesyn could not apply is only a warning there (SDC-002), so the log is searched.
SYNTH_LOG_CHECK = ! grep -H '\[SDC-0'

# Place and route, as the flow's OpenROAD
LAYOUT_EXE ?= /usr/local/bin/laypnr
LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_init -threads $(TOOL_THREADS)

# Equivalence of the placed netlist and the RTL
# eqcheck refuses links in its path and inputs in its own folder, so it runs in the real
# build folder with its inputs one level below.
EQUIV_TOOL ?= eqcheck
EQUIV_DIR = $(or $(realpath $(FLOW_BUILD)),$(error no build folder $(FLOW_BUILD)))/eqcheck
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
               $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
             $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: equiv
equiv: $(EQUIV_CANDIDATE_DB)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH_TOOL) ref --top pgd_top $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/inputs/ref.findings -o $(EQUIV_DIR)/inputs/ref.v $$(cat $(SYNTH_DIR)/files.f) > $(EQUIV_DIR)/ref.log 2>&1
	PGD_ODB=$(EQUIV_CANDIDATE_DB) PGD_NETLIST=$(EQUIV_DIR)/inputs/placed.v $(LAYOUT_RUN) tools/eqcheck_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	  "  - ['inputs/placed.v', 'inputs/ref.v.boxes']" \
	  "verilog_design1_top: 'pgd_top'" \
	  "verilog_design2_top: 'pgd_top'" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['inputs/stages']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml

comma := ,

# Four-state simulation: no control output unknown after reset
.PHONY: xcheck
xcheck:
	sh tools/xcheck.sh

# Cells, flops and area by unit, with the hierarchy kept
# The floorplan of the second synthesis pass is named in flow/flow.mk, which is read
# after this file, so it is made by a make call of its own.
UNIT_SIZES_DIR ?= $(BUILD)/size/units

.PHONY: unit_sizes
unit_sizes:
	$(MAKE) --no-print-directory $(SYNTH_FLOORPLAN)
	mkdir -p $(UNIT_SIZES_DIR)
	FLOW_HOME=$(FLOW_HOME) $(SYNTH_TOOL) tools/synth_units.tcl $(RTL_LIST) $(UNIT_SIZES_DIR) $(SYNTH_FLOORPLAN) \
	  > $(UNIT_SIZES_DIR).log 2>&1 || (tail -20 $(UNIT_SIZES_DIR).log; exit 1)
	$(SYNTH_LOG_CHECK) $(UNIT_SIZES_DIR).log
	cat $(UNIT_SIZES_DIR)/units.txt

endif
