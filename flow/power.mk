# Power of the routed pgd_top in two scenarios, from gate-level runs of the bench, run from the repository root

include tools/tools.mk

POWER_BUILD ?= build/pw
POWER_NETLIST ?= $(or $(BACK_FINAL),build/back/final)/pgd_top.v
POWER_SPEF ?= $(or $(BACK_VIEWS),build/back/views)/pgd_top_rc_nominal.spef

# Windows of the two tests. SSBs come far closer together than in the field, one every
# POWER_BURST_CYCLES, and the result is scaled to one every POWER_BURST_INTERVAL_MS with
# the spacing that the run reports.
POWER_IDLE_CYCLES ?= 20000
POWER_BURSTS ?= 16
POWER_BURST_CYCLES ?= 4000
POWER_BURST_INTERVAL_MS ?= 20

# The specification's bounds: idle power, the energy of one SSB period, which is release 1.2's
# and holds for POWER_PERIOD_CYCLES only, and the average at one SSB every 20 ms
POWER_IDLE_LIMIT_MW := 1.60
POWER_PERIOD_LIMIT_NJ := 17.182
POWER_PERIOD_CYCLES := 4000
POWER_AVERAGE_LIMIT_MW := 1.60

# The runs take the period of clk from the design file, as the sign-off bench does.
POWER_PERIOD_NS ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

POWER_SIM = FLOW_HOME=$(FLOW_HOME) TOOL_THREADS=$(TOOL_THREADS) sh tools/power_sim.sh

.PHONY: power_scenarios

$(POWER_BUILD)/cells.v: tests/scan/cell_map.py
	mkdir -p $(dir $@)
	python3 tests/scan/cell_map.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# Each run must pass the bench's own checks, which hold the block idle or tracking.
$(POWER_BUILD)/idle.vcd: $(POWER_BUILD)/cells.v $(POWER_NETLIST) tb/pgd_tb.sv tb/pgd_tb_ssb.svh tests/power/pgd_power_dump.sv tools/power_sim.sh
	$(POWER_SIM) $(POWER_NETLIST) $(POWER_BUILD) idle +power_cycles=$(POWER_IDLE_CYCLES) +period_ns=$(POWER_PERIOD_NS) \
	  > $(POWER_BUILD)/idle.log 2>&1 || (tail -20 $(POWER_BUILD)/idle.log; rm -f $@; exit 1)
	grep -q "^BENCH PASS" $(POWER_BUILD)/idle.log || (rm -f $@; exit 1)

$(POWER_BUILD)/ssb_track.vcd: $(POWER_BUILD)/cells.v $(POWER_NETLIST) tb/pgd_tb.sv tb/pgd_tb_ssb.svh tests/power/pgd_power_dump.sv tools/power_sim.sh
	$(POWER_SIM) $(POWER_NETLIST) $(POWER_BUILD) ssb_track +power_bursts=$(POWER_BURSTS) +period_ns=$(POWER_PERIOD_NS) \
	  +burst_cycles=$(POWER_BURST_CYCLES) > $(POWER_BUILD)/ssb_track.log 2>&1 \
	  || (tail -20 $(POWER_BUILD)/ssb_track.log; rm -f $@; exit 1)
	grep -q "^BENCH PASS" $(POWER_BUILD)/ssb_track.log || (rm -f $@; exit 1)

# $(1) output folder, $(2) scenarios as NAME=VCD, $(3) pending list, $(4) folder of the runs'
# logs, $(5) netlist, $(6) cycles of the idle window
POWER_CHECK = PGD_POWER_DIR=$(1) PGD_NETLIST=$(or $(5),$(POWER_NETLIST)) PGD_SPEF=$(POWER_SPEF) FLOW_HOME=$(FLOW_HOME) \
  PGD_SCENARIOS="$(2)" PGD_PENDING=$(or $(3),signoff/pending) PGD_IDLE_LIMIT_MW=$(POWER_IDLE_LIMIT_MW) \
  PGD_PERIOD_LIMIT_NJ=$(POWER_PERIOD_LIMIT_NJ) PGD_PERIOD_CYCLES=$(POWER_PERIOD_CYCLES) \
  PGD_AVERAGE_LIMIT_MW=$(POWER_AVERAGE_LIMIT_MW) PGD_BURST_INTERVAL_MS=$(POWER_BURST_INTERVAL_MS) \
  PGD_BURST_CYCLES=$$(awk '/^FIGURE power_burst_cycles/ { print $$3 }' $(or $(4),$(POWER_BUILD))/ssb_track.log 2>/dev/null) \
  PGD_LOG_DIR=$(or $(4),$(POWER_BUILD)) PGD_IDLE_CYCLES=$(or $(6),$(POWER_IDLE_CYCLES)) \
  $(LAYOUT_RUN) flow/power_scenarios.tcl

power_scenarios: $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/ssb_track.vcd
	grep -h "FIGURE" $(POWER_BUILD)/idle.log $(POWER_BUILD)/ssb_track.log
	$(call POWER_CHECK,$(POWER_BUILD),idle=$(POWER_BUILD)/idle.vcd ssb_track=$(POWER_BUILD)/ssb_track.vcd) \
	  > $(POWER_BUILD)/power_scenarios.log 2>&1 || (tail -40 $(POWER_BUILD)/power_scenarios.log; exit 1)
	grep -E "^(==|annotated:|clock:|clocked:|gate |period energy|average|idle power|power_scenarios:)|burst energy" \
	  $(POWER_BUILD)/power_scenarios.log
	column -t -s "$$(printf '\t')" $(POWER_BUILD)/power_scenarios.tsv

# The check must fail on the tracking dump given as the idle one, whose SSB gates open, on a
# copy of the idle dump whose cell scopes name no instance, so that only the ports match, on
# an idle run whose log gives a longer clock period than the constraints', on a pending list with
# a row for the idle bound, which is met, on a bench log that gives
# another SSB spacing, and on a copy of the netlist whose register clock gates are all open.
POWER_BAD := $(POWER_BUILD)/bad

# The open copy runs shorter windows at the same SSB spacing, which keeps this target within a
# few minutes. With every register clocked, the tracking dump of 16 SSBs is 0.5 GB.
POWER_OPEN := $(POWER_BAD)/open

$(POWER_OPEN)/pgd_top.v: $(POWER_NETLIST) tests/power/open_clock_gates.py
	mkdir -p $(dir $@)
	python3 tests/power/open_clock_gates.py $< $@

.PHONY: power_scenarios_fails
power_scenarios_fails: $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/ssb_track.vcd $(POWER_OPEN)/pgd_top.v
	mkdir -p $(POWER_BAD)
	! $(call POWER_CHECK,$(POWER_BAD),idle=$(POWER_BUILD)/ssb_track.vcd) > $(POWER_BAD)/gate_open.log 2>&1
	grep "FAIL idle: clock gate .* is open" $(POWER_BAD)/gate_open.log
	awk '/^\$$scope/ && ++depth > 2 { $$3 = "lost_" $$3 } /^\$$upscope/ { depth-- } { print }' $(POWER_BUILD)/idle.vcd > $(POWER_BAD)/ports.vcd
	! $(call POWER_CHECK,$(POWER_BAD),idle=$(POWER_BAD)/ports.vcd) > $(POWER_BAD)/ports.log 2>&1
	grep "FAIL idle: only .* annotated" $(POWER_BAD)/ports.log
	mkdir -p $(POWER_BAD)/slow_clock
	awk '/^FIGURE power_window_ns/ { $$3 = sprintf("%.3f", $$3 * 941 / 800) } { print }' $(POWER_BUILD)/idle.log \
	  > $(POWER_BAD)/slow_clock/idle.log
	! $(call POWER_CHECK,$(POWER_BAD),idle=$(POWER_BUILD)/idle.vcd,,$(POWER_BAD)/slow_clock) > $(POWER_BAD)/slow_clock.log 2>&1
	grep "FAIL idle: the run clocked clk at .* ps, not at the constrained period" $(POWER_BAD)/slow_clock.log
	printf 'power_idle  a row for a bound that is met\n' > $(POWER_BAD)/pending
	! $(call POWER_CHECK,$(POWER_BAD),idle=$(POWER_BUILD)/idle.vcd ssb_track=$(POWER_BUILD)/ssb_track.vcd,$(POWER_BAD)/pending) \
	  > $(POWER_BAD)/pending.log 2>&1
	grep "FAIL signoff/pending lists power_idle, but its bound is met" $(POWER_BAD)/pending.log
	mkdir -p $(POWER_BAD)/spacing
	sed 's/^FIGURE power_burst_cycles .*/FIGURE power_burst_cycles 2000/' $(POWER_BUILD)/ssb_track.log \
	  > $(POWER_BAD)/spacing/ssb_track.log
	! $(call POWER_CHECK,$(POWER_BAD),ssb_track=$(POWER_BUILD)/ssb_track.vcd,,$(POWER_BAD)/spacing) \
	  > $(POWER_BAD)/spacing.log 2>&1
	grep "FAIL ssb_track: SSBs came every 2000 cycles, but the period bound holds for $(POWER_PERIOD_CYCLES)" \
	  $(POWER_BAD)/spacing.log
	$(MAKE) --no-print-directory POWER_BUILD=$(POWER_OPEN) POWER_NETLIST=$(POWER_OPEN)/pgd_top.v \
	  POWER_IDLE_CYCLES=4000 POWER_BURSTS=4 $(POWER_OPEN)/idle.vcd $(POWER_OPEN)/ssb_track.vcd
	! $(call POWER_CHECK,$(POWER_OPEN),idle=$(POWER_OPEN)/idle.vcd ssb_track=$(POWER_OPEN)/ssb_track.vcd,/dev/null,$(POWER_OPEN),$(POWER_OPEN)/pgd_top.v,4000) \
	  > $(POWER_OPEN)/power_scenarios.log 2>&1
	grep -E "FAIL ssb_track: one SSB period takes .* nJ, over the bound of $(POWER_PERIOD_LIMIT_NJ) nJ" \
	  $(POWER_OPEN)/power_scenarios.log
	grep -E "FAIL ssb_track: .* mW at one SSB every .* ms is over the bound of $(POWER_AVERAGE_LIMIT_MW) mW" \
	  $(POWER_OPEN)/power_scenarios.log

# The idle bound must fail on release 1.2's routed netlist and SPEF, which make release_rebuild
# RELEASE=1.2 leaves in its build folder.
POWER_OLD_BUILD ?= build/release-1.2/src/build/eco2
POWER_OLD := $(POWER_BUILD)/release12

.PHONY: power_bound_fails
power_bound_fails:
	test -s $(POWER_OLD_BUILD)/views/pgd_top.v && test -s $(POWER_OLD_BUILD)/views/pgd_top_rc_nominal.spef
	$(MAKE) --no-print-directory POWER_BUILD=$(POWER_OLD) POWER_NETLIST=$(POWER_OLD_BUILD)/views/pgd_top.v \
	  POWER_SPEF=$(POWER_OLD_BUILD)/views/pgd_top_rc_nominal.spef $(POWER_OLD)/idle.vcd $(POWER_OLD)/ssb_track.vcd
	! $(MAKE) --no-print-directory POWER_BUILD=$(POWER_OLD) POWER_NETLIST=$(POWER_OLD_BUILD)/views/pgd_top.v \
	  POWER_SPEF=$(POWER_OLD_BUILD)/views/pgd_top_rc_nominal.spef power_scenarios > $(POWER_OLD)/bound.log 2>&1
	grep -E "^power_scenarios: FAIL idle: .* mW is over the bound of 1.60 mW" $(POWER_OLD)/bound.log
