# Picture of the release 1.1 ECO's wiring against release 1.0, run from the repository root

ECO_PICTURE_OUT ?= build/pic/pgd_eco1.png
ECO_PICTURE_BEFORE ?= build/back/final/pgd_top.def
ECO_PICTURE_AFTER ?= build/eco1/final/pgd_top.def
ECO_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco_picture

# Overview of the changed wires with insets of the used spares and the rewired cells
$(ECO_PICTURE_OUT): $(ECO_PICTURE_BEFORE) $(ECO_PICTURE_AFTER) flow/eco_picture.py flow/eco_diff.py
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen $(ECO_PICTURE_PYTHON) flow/eco_picture.py --before $(ECO_PICTURE_BEFORE) \
	  --after $(ECO_PICTURE_AFTER) --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $@

eco_picture: $(ECO_PICTURE_OUT)

# The same picture for release 1.2 against release 1.1
ECO2_PICTURE_OUT ?= build/pic/pgd_eco2.png

.PHONY: eco2_picture

$(ECO2_PICTURE_OUT): build/eco1/final/pgd_top.def build/eco2/final/pgd_top.def flow/eco_picture.py flow/eco_diff.py
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen $(ECO_PICTURE_PYTHON) flow/eco_picture.py --before build/eco1/final/pgd_top.def \
	  --after build/eco2/final/pgd_top.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $@ \
	  --title "pgd_top, release 1.2 metal-only ECO against release 1.1"

eco2_picture: $(ECO2_PICTURE_OUT)
