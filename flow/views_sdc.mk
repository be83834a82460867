# Hand-off constraints that stand alone, and their check in a plain timer, run from the repository root

include tools/tools.mk

# Layout, parasitics and output folder, which can be pointed at another layout's folders
VIEWS_SDC_DB ?= $(BACK_RESULTS)/6_final.odb
VIEWS_SDC_SPEF ?= $(BACK_VIEWS)/pgd_top_rc_nominal.spef
VIEWS_SDC_NETLIST ?= $(BACK_VIEWS)/pgd_top.v
VIEWS_SDC_DIR ?= $(BACK_VIEWS)
VIEWS_SDC_WORK ?= $(BACK_BUILD)/views_sdc

VIEWS_SDC_MODES := func shift
VIEWS_SDC_FILES = $(foreach mode,$(VIEWS_SDC_MODES),$(VIEWS_SDC_DIR)/pgd_$(mode).sdc)

# The router session reads the flow's corner libraries, as the views sessions do. Its logs go to a
# work folder of its own, so that the layout's work folder and the views folder are left as they are.
VIEWS_SDC_RUN = $(BACK_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_back.mk WORK_HOME=$(abspath $(VIEWS_SDC_WORK)) FLOW_VARIANT=$(BACK_VARIANT) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl \
  PGD_SDC_DB=$(abspath $(VIEWS_SDC_DB)) PGD_SDC_SPEF=$(abspath $(VIEWS_SDC_SPEF)) PGD_SDC_DIR=$(abspath $(VIEWS_SDC_DIR))

.PHONY: views_sdc check_views_sdc check_views_sdc_fails compare_views_sdc

# The layout and its parasitics are read but are no prerequisites, so that pointing the rule at a
# released layout can never remake that layout.
$(VIEWS_SDC_DIR)/pgd_%.sdc: flow/views_sdc.tcl constraints/pgd_%.sdc constraints/pgd_common.sdc
	test -s $(VIEWS_SDC_DB) && test -s $(VIEWS_SDC_SPEF)
	mkdir -p $(VIEWS_SDC_DIR) $(VIEWS_SDC_WORK)
	$(VIEWS_SDC_RUN) RUN_LOG_NAME_STEM=views_sdc_$* PGD_SDC_MODE=$* > $(VIEWS_SDC_WORK)/views_sdc_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_SDC_WORK)/views_sdc_$*.log; exit 1)
	grep "^views_sdc:" $(VIEWS_SDC_WORK)/views_sdc_$*.log
	test -s $@

views_sdc: $(VIEWS_SDC_FILES)

# Check of a views folder in a plain timer
# The SDC files are copied alone to a scratch folder, so that a relative source can't reach
# constraints/ of the repository.
VIEWS ?= $(VIEWS_SDC_DIR)
VIEWS_CHECKED = $(foreach mode,$(VIEWS_SDC_MODES),$(VIEWS)/pgd_$(mode).sdc)
VIEWS_CHECK_BUILD ?= $(CHECKS_BUILD)/views_sdc
VIEWS_CHECK_LIBS = $(EQUIV_LIBS)
VIEWS_CHECK_TIMEOUT := 1800
VIEWS_CHECK = $(BACK_PIN) timeout $(VIEWS_CHECK_TIMEOUT) env PGD_LIBS="$(VIEWS_CHECK_LIBS)" PGD_NETLIST=$(abspath $(VIEWS_SDC_NETLIST)) \
  sta -no_init -no_splash -threads $(TOOL_THREADS) -exit $(CURDIR)/signoff/check_views_sdc.tcl

# Copies the SDC files of folder $(1) to scratch folder $(2) and checks each mode there.
views_sdc_check = rm -rf $(2) && mkdir -p $(2)/sdc && cp $(wildcard $(1)/*.sdc) $(2)/sdc/ && status=0 && \
  for mode in $(VIEWS_SDC_MODES); do \
    (cd $(2)/sdc && PGD_SDC=pgd_$$mode.sdc $(VIEWS_CHECK)) > $(2)/$$mode.log 2>&1 || status=1; \
    grep -E "^check_views_sdc" $(2)/$$mode.log || { echo "check_views_sdc FAILED: pgd_$$mode.sdc gave no result"; status=1; }; \
  done && exit $$status

check_views_sdc: $(VIEWS_CHECKED)
	$(call views_sdc_check,$(VIEWS),$(VIEWS_CHECK_BUILD)/good)
	@echo "check_views_sdc PASSED: $(VIEWS)"

# The project's own constraints source the sign-off helper and each other, as release 1.0 handed
# them off, so the check must fail on them.
VIEWS_SDC_OLD ?= constraints

check_views_sdc_fails:
	! ( $(call views_sdc_check,$(VIEWS_SDC_OLD),$(VIEWS_CHECK_BUILD)/old) )
	grep -E "^check_views_sdc FAILED: pgd_func.sdc: .*source" $(VIEWS_CHECK_BUILD)/old/func.log
	grep -E "^check_views_sdc FAILED: pgd_shift.sdc: .*source" $(VIEWS_CHECK_BUILD)/old/shift.log

# Worst slacks under the hand-off SDC and under sign-off's, each mode and corner, in like sessions
VIEWS_COMPARE_BUILD ?= $(CHECKS_BUILD)/views_sdc/compare
VIEWS_COMPARE_NAMES := $(foreach side,signoff views,$(foreach mode,$(VIEWS_SDC_MODES),$(foreach corner,SS FF,$(side)_$(mode)_$(corner))))
VIEWS_COMPARE_SDC_DIR = $(if $(filter signoff,$(1)),$(CURDIR),$(abspath $(VIEWS)))
VIEWS_COMPARE_SDC = $(if $(filter signoff,$(1)),constraints/)pgd_$(2).sdc

$(VIEWS_COMPARE_BUILD)/%.tsv: signoff/compare_views_sdc.tcl $(VIEWS_CHECKED) $(wildcard constraints/*.sdc)
	mkdir -p $(dir $@)
	PGD_SIDE=$(word 1,$(subst _, ,$*)) PGD_MODE=$(word 2,$(subst _, ,$*)) PGD_CORNER=$(word 3,$(subst _, ,$*)) \
	  PGD_LIBS="$(call MODELS_LIBS,$(word 3,$(subst _, ,$*)))" PGD_NETLIST=$(VIEWS_SDC_NETLIST) PGD_SPEF=$(VIEWS_SDC_SPEF) \
	  PGD_SDC_DIR=$(call VIEWS_COMPARE_SDC_DIR,$(word 1,$(subst _, ,$*))) \
	  PGD_SDC=$(call VIEWS_COMPARE_SDC,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) PGD_OUT=$@ \
	  $(BACK_PIN) timeout $(VIEWS_CHECK_TIMEOUT) sta -no_init -no_splash -threads $(TOOL_THREADS) -exit signoff/compare_views_sdc.tcl \
	  > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); rm -f $@; exit 1)

# Internal paths time alike under both SDC files. A port path's slack moves with the late arrival
# of its reference pin for setup and with the early one for hold. Sign-off picks that pin at each
# corner alone and the hand-off SDC once for both corners, so the worst slacks must agree within
# the largest difference of the two pins' arrivals, plus rounding.
compare_views_sdc: $(addprefix $(VIEWS_COMPARE_BUILD)/,$(addsuffix .tsv,$(VIEWS_COMPARE_NAMES)))
	grep -h "reference" $(VIEWS_COMPARE_BUILD)/*.log
	cat $^ | awk -F'\t' ' \
	  function abs(x) { return x < 0 ? -x : x } \
	  function wider(a, b) { return abs(a) > abs(b) ? abs(a) : abs(b) } \
	  BEGIN { print "mode   corner sdc        setup     hold in_setup  in_hold out_setup out_hold  clk_early clk_late pclk_early pclk_late (ps)" } \
	  { printf "%-6s %-6s %-7s %9s %8s %8s %8s %9s %8s %10s %8s %10s %9s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10, $$11, $$12, $$13; \
	    key = $$1 " " $$2; keys[key] = 1; results[key, $$3] = 1; \
	    for (column = 4; column <= 13; column++) value[key, $$3, column] = $$column } \
	  END { status = 0; \
	    for (key in keys) { \
	      if (!((key, "signoff") in results) || !((key, "views") in results)) { \
	        print "compare_views_sdc FAILED: " key " has no result"; status = 1; continue } \
	      for (column = 4; column <= 13; column++) if (value[key, "signoff", column] !~ /^-?[0-9.]+$$/ || value[key, "views", column] !~ /^-?[0-9.]+$$/) { \
	        print "compare_views_sdc FAILED: " key " has no value in column " column; status = 1 } \
	      for (column = 4; column <= 13; column++) gap[column] = value[key, "views", column] - value[key, "signoff", column]; \
	      hold_bound = wider(gap[10], gap[12]) + 0.05; setup_bound = wider(gap[11], gap[13]) + 0.05; \
	      printf "%s: setup differs by %.2f (bound %.2f), hold by %.2f (bound %.2f) ps\n", key, abs(gap[4]), setup_bound, abs(gap[5]), hold_bound; \
	      if (abs(gap[4]) > setup_bound || abs(gap[6]) > setup_bound || abs(gap[8]) > setup_bound || \
	          abs(gap[5]) > hold_bound || abs(gap[7]) > hold_bound || abs(gap[9]) > hold_bound) { \
	        print "compare_views_sdc FAILED: " key " differs beyond the reference pins"; status = 1 } } \
	    if (!status) print "compare_views_sdc PASSED: worst setup and hold agree in every mode and corner"; exit status }'
