# Floorplan picture of the routed block, run from the repository root

PICTURE_BUILD ?= build/pic
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_DEF ?= $(BACK_FINAL)/pgd_top.def
PICTURE_BANDS ?= $(BACK_RESULTS)/m7_bands.txt
PICTURE_TITLE ?=
FLOORPLAN_PICTURE ?= $(PICTURE_BUILD)/pgd_floorplan.png

.PHONY: floorplan_picture

# Macros by role, cells by unit, the M7 bands and the pins, without routing
$(FLOORPLAN_PICTURE): $(PICTURE_DEF) $(PICTURE_BANDS) flow/floorplan_picture.py
	mkdir -p $(dir $@)
	$(PICTURE_PYTHON) flow/floorplan_picture.py --def $(PICTURE_DEF) --bands $(PICTURE_BANDS) \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --title '$(PICTURE_TITLE)' --out $@

floorplan_picture: $(FLOORPLAN_PICTURE)

CLOCK_TREE_PICTURE ?= $(PICTURE_BUILD)/pgd_clock_tree.png

.PHONY: clock_tree_picture

# Clock gates with the registers and macros each one feeds, the trunk and the free-running registers
$(CLOCK_TREE_PICTURE): $(PICTURE_DEF) flow/clock_tree_picture.py
	mkdir -p $(dir $@)
	$(PICTURE_PYTHON) flow/clock_tree_picture.py --def $(PICTURE_DEF) \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --title '$(PICTURE_TITLE)' --out $@

clock_tree_picture: $(CLOCK_TREE_PICTURE)
