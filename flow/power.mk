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

# The specification's bounds: idle power, and one SSB above idle (release 1.2's 6.47 nJ)
POWER_IDLE_LIMIT_MW := 1.60
POWER_BURST_LIMIT_NJ := 6.47

POWER_SIM = FLOW_HOME=$(FLOW_HOME) TOOL_THREADS=$(TOOL_THREADS) sh tools/power_sim.sh

.PHONY: power_scenarios

$(POWER_BUILD)/cells.v: tests/scan/cell_map.py
	mkdir -p $(dir $@)
	python3 tests/scan/cell_map.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# Each run must pass the bench's own checks, which hold the block idle or tracking.
$(POWER_BUILD)/idle.vcd: $(POWER_BUILD)/cells.v $(POWER_NETLIST) tb/pgd_tb.sv tb/pgd_tb_ssb.svh tests/power/pgd_power_dump.sv tools/power_sim.sh
	$(POWER_SIM) $(POWER_NETLIST) $(POWER_BUILD) idle +power_cycles=$(POWER_IDLE_CYCLES) \
	  > $(POWER_BUILD)/idle.log 2>&1 || (tail -20 $(POWER_BUILD)/idle.log; rm -f $@; exit 1)
	grep -q "^BENCH PASS" $(POWER_BUILD)/idle.log || (rm -f $@; exit 1)

$(POWER_BUILD)/ssb_track.vcd: $(POWER_BUILD)/cells.v $(POWER_NETLIST) tb/pgd_tb.sv tb/pgd_tb_ssb.svh tests/power/pgd_power_dump.sv tools/power_sim.sh
	$(POWER_SIM) $(POWER_NETLIST) $(POWER_BUILD) ssb_track +power_bursts=$(POWER_BURSTS) \
	  +burst_cycles=$(POWER_BURST_CYCLES) > $(POWER_BUILD)/ssb_track.log 2>&1 \
	  || (tail -20 $(POWER_BUILD)/ssb_track.log; rm -f $@; exit 1)
	grep -q "^BENCH PASS" $(POWER_BUILD)/ssb_track.log || (rm -f $@; exit 1)

POWER_CHECK = PGD_POWER_DIR=$(1) PGD_NETLIST=$(POWER_NETLIST) PGD_SPEF=$(POWER_SPEF) FLOW_HOME=$(FLOW_HOME) \
  PGD_SCENARIOS="$(2)" PGD_PENDING=$(or $(3),signoff/pending) PGD_IDLE_LIMIT_MW=$(POWER_IDLE_LIMIT_MW) PGD_BURST_LIMIT_NJ=$(POWER_BURST_LIMIT_NJ) PGD_BURST_INTERVAL_MS=$(POWER_BURST_INTERVAL_MS) \
  PGD_BURST_CYCLES=$$(awk '/^FIGURE power_burst_cycles/ { print $$3 }' $(POWER_BUILD)/ssb_track.log) \
  $(LAYOUT_RUN) flow/power_scenarios.tcl

power_scenarios: $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/ssb_track.vcd
	grep -h "FIGURE" $(POWER_BUILD)/idle.log $(POWER_BUILD)/ssb_track.log
	$(call POWER_CHECK,$(POWER_BUILD),idle=$(POWER_BUILD)/idle.vcd ssb_track=$(POWER_BUILD)/ssb_track.vcd) \
	  > $(POWER_BUILD)/power_scenarios.log 2>&1 || (tail -40 $(POWER_BUILD)/power_scenarios.log; exit 1)
	grep -E "^(==|annotated:|clocked:|gate |power_scenarios:)|burst energy" $(POWER_BUILD)/power_scenarios.log
	column -t -s "$$(printf '\t')" $(POWER_BUILD)/power_scenarios.tsv

# The check must fail on the tracking dump given as the idle one, whose SSB gates open, on a
# copy of the idle dump whose cell scopes name no instance, so that only the ports match, and
# on a pending list with a row for the idle bound, which is met.
POWER_BAD := $(POWER_BUILD)/bad

.PHONY: power_scenarios_fails
power_scenarios_fails: $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/ssb_track.vcd
	mkdir -p $(POWER_BAD)
	! $(call POWER_CHECK,$(POWER_BAD),idle=$(POWER_BUILD)/ssb_track.vcd) > $(POWER_BAD)/gate_open.log 2>&1
	grep "FAIL idle: clock gate .* is open" $(POWER_BAD)/gate_open.log
	awk '/^\$$scope/ && ++depth > 2 { $$3 = "lost_" $$3 } /^\$$upscope/ { depth-- } { print }' $(POWER_BUILD)/idle.vcd > $(POWER_BAD)/ports.vcd
	! $(call POWER_CHECK,$(POWER_BAD),idle=$(POWER_BAD)/ports.vcd) > $(POWER_BAD)/ports.log 2>&1
	grep "FAIL idle: only .* annotated" $(POWER_BAD)/ports.log
	printf 'power_idle  a row for a bound that is met\n' > $(POWER_BAD)/pending
	! $(call POWER_CHECK,$(POWER_BAD),idle=$(POWER_BUILD)/idle.vcd ssb_track=$(POWER_BUILD)/ssb_track.vcd,$(POWER_BAD)/pending) \
	  > $(POWER_BAD)/pending.log 2>&1
	grep "FAIL signoff/pending lists power_idle, but its bound is met" $(POWER_BAD)/pending.log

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
