# Release 1.1 sources: a copy of release 1.0's RTL and benches with the patches of eco/ applied

ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/01_rtl.patch eco/02_bench.patch eco/03_unit_apb.patch

.PHONY: eco_sources eco_unit_apb eco_unit_apb_faults

# The copy is redone every time because it is cheap. Offsets are accepted, because
# tb/pgd_tb.sv moves under the patches, but a hunk that needs fuzz is refused.
eco_sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/unit
	cp -r rtl tb design.json $(ECO_SRC)/
	cp -r tests/unit/apb $(ECO_SRC)/tests/unit/
	for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$file || exit 1; \
	done
	python3 flow/eco_design.py design.json $(ECO_SRC) > $(ECO_BUILD)/design.json

# The unit test of pgd_apb on the patched copy, and its planted faults
eco_unit_apb: eco_sources
	BUILD_DIR=$(abspath $(ECO_BUILD))/apb $(ECO_SRC)/tests/unit/apb/run.sh

eco_unit_apb_faults: eco_sources
	BUILD_DIR=$(abspath $(ECO_BUILD))/apb $(ECO_SRC)/tests/unit/apb/planted_faults.sh

# Release 1.2 sources: the same copy with the patches of release 1.1 and then those of 1.2
ECO2_BUILD := build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO_PATCHES) eco/04_rtl.patch eco/05_bench.patch eco/06_unit_apb.patch
ECO2_PLUSARGS := +test=reset_corr

.PHONY: eco2_sources eco2_unit_apb eco2_unit_apb_faults

eco2_sources:
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests/unit
	cp -r rtl tb design.json $(ECO2_SRC)/
	cp -r tests/unit/apb $(ECO2_SRC)/tests/unit/
	for file in $(ECO2_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$file || exit 1; \
	done
	python3 flow/eco_design.py design.json $(ECO2_SRC) $(foreach arg,$(ECO2_PLUSARGS),--plusargs $(arg)) > $(ECO2_BUILD)/design.json

eco2_unit_apb: eco2_sources
	BUILD_DIR=$(abspath $(ECO2_BUILD))/apb $(ECO2_SRC)/tests/unit/apb/run.sh

eco2_unit_apb_faults: eco2_sources
	BUILD_DIR=$(abspath $(ECO2_BUILD))/apb $(ECO2_SRC)/tests/unit/apb/planted_faults.sh
