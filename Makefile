# Quarry-PGD build: model, cases, simulation, layout and sign-off

SHELL := /bin/bash
BUILD ?= build
PYTHON_VENV := $(BUILD)/venv
PYTHON := $(PYTHON_VENV)/bin/python
THREADS ?= 4

.PHONY: all venv cases model-check generated-check bench xcheck ci signoff clean

all: views

# Python reference model
$(PYTHON_VENV)/.done: model/requirements.txt
	python3 -m venv $(PYTHON_VENV)
	$(PYTHON_VENV)/bin/pip install -q -r model/requirements.txt
	touch $@

venv: $(PYTHON_VENV)/.done

model-check: venv
	$(PYTHON) model/ldpc.py --proof --study
	$(PYTHON) model/paging.py
	$(PYTHON) model/ssb.py --self-test

cases: venv
	$(PYTHON) model/gen_bg2_rom.py
	$(PYTHON) model/gen_paging_cases.py
	$(PYTHON) model/gen_ssb_cases.py

# The committed generated files must equal what their generators give now.
generated-check: cases
	git diff --exit-code -- rtl/dec/pgd_dec_bg2_rom.sv tests/cases

# Landing checks
ci:
	tests/ci.sh

# Tool-specific commands live in tools/
include tools/tools.mk
include flow/flow.mk
include flow/back.mk
include flow/checks.mk
include flow/reports.mk
include flow/pictures.mk
include flow/power.mk
include flow/views_sdc.mk
include flow/release.mk

# Every result from a clean checkout to GDS and the hand-off views, the project's own checks
# of what the sign-off command does not measure, then the command itself (SIGNOFF_ARGS adds
# --release and --record for the release run). The build is held to the release 4.1 table, and
# the sign-off level is the 1.25 GHz grade's, pgd_fast.
signoff: place check_floorplan check_floorplan_fails equiv final gds views check_routed check_routed_fails scan_shift scan_shift_fails \
  check_lef_bands check_lef_bands_fails check_models check_models_fails power_scenarios power_scenarios_fails \
  check_views_sdc check_views_sdc_fails check_clock_slew check_clock_slew_fails check_lef_pins check_lef_pins_fails check_release41 check_release_fails
	signoff run signoff/pgd_fast.toml -j 8 $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/tb $(BUILD)/signoff
