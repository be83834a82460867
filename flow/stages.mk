# Stage dependencies and per-stage outputs, read by the ORFS make after its own Makefile

# Each stage is rebuilt when the content of its own scripts or settings changes. The
# stamps are written by the outer make (flow/flow.mk) before it calls the flow.
$(RESULTS_DIR)/2_1_floorplan.odb: $(PGD_BUILD)/stamps/floorplan.sha
$(RESULTS_DIR)/3_3_place_gp.odb: $(PGD_BUILD)/stamps/place.sha

# A DEF beside each database
$(RESULTS_DIR)/%.def: $(RESULTS_DIR)/%.odb $(PGD_ROOT)/flow/write_def.tcl
	PGD_ODB=$< PGD_DEF=$@ $(OPENROAD_CMD) $(PGD_ROOT)/flow/write_def.tcl > $(LOG_DIR)/$*_def.log 2>&1

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: pgd_floorplan_outputs pgd_place_outputs
pgd_floorplan_outputs: $(foreach stage,$(FLOORPLAN_STAGES),$(RESULTS_DIR)/$(stage).def) $(REPORTS_DIR)/pgd_floorplan_check.log
pgd_place_outputs: $(foreach stage,$(PLACE_STAGES),$(RESULTS_DIR)/$(stage).def) $(REPORTS_DIR)/pgd_place_check.log \
  $(REPORTS_DIR)/pgd_place.png $(REPORTS_DIR)/pgd_place_timing.rpt

# Stage checks: constraints, macros and supplies
$(REPORTS_DIR)/pgd_floorplan_check.log: $(RESULTS_DIR)/2_floorplan.odb $(PGD_ROOT)/flow/check_stage.tcl
	PGD_BEFORE_STITCH=1 PGD_ODB=$< $(OPENROAD_CMD) $(PGD_ROOT)/flow/check_stage.tcl > $@.tmp 2>&1 || (cat $@.tmp; exit 1)
	mv $@.tmp $@
$(REPORTS_DIR)/pgd_place_check.log: $(RESULTS_DIR)/3_place.odb $(PGD_ROOT)/flow/check_stage.tcl
	PGD_ODB=$< $(OPENROAD_CMD) $(PGD_ROOT)/flow/check_stage.tcl > $@.tmp 2>&1 || (cat $@.tmp; exit 1)
	mv $@.tmp $@

# Picture of the placed design
$(REPORTS_DIR)/pgd_place.png: $(RESULTS_DIR)/3_5_place_dp.def $(PGD_ROOT)/flow/picture.tcl
	PGD_DEF=$< PGD_IMAGE=$@ $(PGD_PICTURE_CMD) $(PGD_ROOT)/flow/picture.tcl > $(LOG_DIR)/pgd_picture.log 2>&1

# Floorplan check of the placed design
.PHONY: pgd_check_floorplan pgd_check_floorplan_fails
FLOORPLAN_CHECK = PGD_RESULTS=$(RESULTS_DIR) PGD_REPORTS=$(REPORTS_DIR) $(PGD_OPENROAD_CMD) $(PGD_ROOT)/signoff/check_floorplan.tcl
pgd_check_floorplan: $(RESULTS_DIR)/3_5_place_dp.def
	PGD_DEF=$< $(FLOORPLAN_CHECK) > $(REPORTS_DIR)/pgd_check_floorplan.log 2>&1 || (cat $(REPORTS_DIR)/pgd_check_floorplan.log; exit 1)
	grep "check_floorplan passed" $(REPORTS_DIR)/pgd_check_floorplan.log

# The same check must fail on a copy with APP0 turned to face away from the decoder column.
pgd_check_floorplan_fails: $(RESULTS_DIR)/3_5_place_dp.def
	sed '/u_app0.u_macro fakeram7_64x256/s/) FN ;/) N ;/' $< > $(OBJECTS_DIR)/turned_app0.def
	! PGD_DEF=$(OBJECTS_DIR)/turned_app0.def $(FLOORPLAN_CHECK) > $(REPORTS_DIR)/pgd_check_floorplan_fails.log 2>&1
	grep -A3 "check_floorplan FAILED" $(REPORTS_DIR)/pgd_check_floorplan_fails.log

# Placed timing in the functional mode
$(REPORTS_DIR)/pgd_place_timing.rpt: $(RESULTS_DIR)/3_place.odb $(PGD_ROOT)/flow/report_timing.tcl
	PGD_ODB=$< $(OPENROAD_CMD) $(PGD_ROOT)/flow/report_timing.tcl > $@.tmp 2>&1
	mv $@.tmp $@
