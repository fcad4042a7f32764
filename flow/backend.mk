# Gordes-ULC back end: clock tree, routing, finishing and sign-off

# The stages read the placed database and each saves its own in FLOW_DIR. The flow's SDC is passed
# to the stages that read it again once the tree is built.
export FLOW_SDC := constraints/gordes_ulc.sdc
CHECK = openroad -no_splash -exit -threads $(NUM_CORES)

.PHONY: cts route eco finish signoff own-checks

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.spef
eco: $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.spef

# Clock tree, SRAM clock branches, and timing repair at both corners
$(call stamp,cts): flow/scripts/cts.tcl flow/scripts/cts_reports.tcl flow/scripts/clock_arrival.tcl \
	flow/scripts/clock_branches.tcl flow/scripts/clock_trunk.tcl flow/scripts/scan_reorder.tcl $(STAGE_INPUTS)
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(call stamp,cts) $(STAGE)
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log

# Global and detailed routing, then timing with extracted parasitics
$(call stamp,route): flow/scripts/route.tcl $(STAGE_INPUTS)
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/cts.odb $(call stamp,route) $(STAGE)
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(FLOW_DIR)/route.log

$(call stamp,extracted_timing): flow/scripts/extracted_timing.tcl $(STAGE_INPUTS)
$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route.odb $(call stamp,extracted_timing) $(STAGE)
	TIMING_STAGE=route $(OPENROAD) flow/scripts/extracted_timing.tcl 2>&1 | tee $(FLOW_DIR)/route_timing.log

# Timing ECO on the extracted routes, a copy of the routed database when nothing fails
# (with ECO_HOLD_ROUTING, routed again with the other nets' wiring held and then checked against the
# routed database over the rerouted area, each in a session of its own)
$(call stamp,eco): flow/scripts/eco.tcl flow/scripts/eco_leads.tcl flow/scripts/clock_arrival.tcl \
	flow/scripts/eco_hold.tcl flow/scripts/eco_check.tcl flow/scripts/eco_compare.tcl flow/scripts/eco_check.sh \
	$(STAGE_INPUTS)

# Where the ECO adds cells, every other net's wiring is held
eco_settings = ECO_HOLD_ROUTING=1
$(FLOW_DIR)/eco.odb: export ECO_HOLD_ROUTING = 1
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.spef $(call stamp,eco) $(STAGE)
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco.log
	flow/scripts/eco_check.sh 2>&1 | tee $(FLOW_DIR)/eco_check.log

# The ECO's DRC check on a bad input: a short laid on the saved database must raise a marker
.PHONY: eco-check-bad-input
eco-check-bad-input: $(FLOW_DIR)/eco.odb
	$(OPENROAD) flow/scripts/eco_check_bad_input.tcl 2>&1 | tee $(FLOW_DIR)/eco_check_bad_input.log

# Fill, final database, DEF, netlists and GDS, then timing of the final database
$(call stamp,finish): flow/scripts/finish.tcl $(STAGE_INPUTS)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb $(call stamp,finish) $(STAGE)
	$(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(FLOW_DIR)/finish.log

$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb $(call stamp,extracted_timing) $(STAGE)
	TIMING_STAGE=final $(OPENROAD) flow/scripts/extracted_timing.tcl 2>&1 | tee $(FLOW_DIR)/final_timing.log

# The project's own checks on the final layout, every one run whatever the others give
own-checks: $(FLOW_DIR)/final.spef
	@status=0; \
	scripts/scan_flush.sh || status=1; \
	$(CHECK) scripts/clock_report.tcl || status=1; \
	$(CHECK) scripts/vt_share.tcl || status=1; \
	$(CHECK) scripts/lane_slack.tcl || status=1; \
	$(CHECK) scripts/unclocked.tcl || status=1; \
	for mode in func shift; do \
	  CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SDC=constraints/$$mode.sdc $(CHECK) scripts/unclocked.tcl || status=1; \
	done; \
	$(CHECK) scripts/check_floorplan.tcl || status=1; \
	scripts/reset_xsim.sh || status=1; \
	exit $$status

# Everything from a clean build folder to GDS and the hand-off views, then the sign-off command, whose
# figures go to the run table, and the own checks whatever its verdict. The sign-off line names no
# $(MAKE), so that make -n prints it rather than runs it.
signoff:
	rm -rf $(FLOW_DIR)
	$(MAKE) finish
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --record || touch $(FLOW_DIR)/signoff.failed
	$(MAKE) own-checks
	test ! -e $(FLOW_DIR)/signoff.failed

# Picture of the final layout for the README
IMAGE_CAPTION ?= final database
.PHONY: layout-image
layout-image: $(FLOW_DIR)/final.odb
	$(OPENROAD) flow/scripts/final_image.tcl 2>&1 | tee $(FLOW_DIR)/final_image.log
	$(PYTHON_EXE) flow/scripts/final_image.py $(FLOW_DIR)/final_image.txt runs/layout.png "$(IMAGE_CAPTION)"
