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
