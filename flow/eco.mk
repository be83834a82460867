# Release 1.1 sources: a copy of release 1.0's RTL and benches with the patches of eco/ applied

ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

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
