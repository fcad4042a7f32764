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
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb flow/scripts/cts.tcl flow/scripts/cts_reports.tcl \
		flow/scripts/clock_arrival.tcl $(STAGE)
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log

# Global and detailed routing, then timing with extracted parasitics
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/cts.odb flow/scripts/route.tcl $(STAGE)
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(FLOW_DIR)/route.log

$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route.odb flow/scripts/extracted_timing.tcl
	TIMING_STAGE=route $(OPENROAD) flow/scripts/extracted_timing.tcl 2>&1 | tee $(FLOW_DIR)/route_timing.log

# Timing ECO on the extracted routes, a copy of the routed database when nothing fails
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.spef flow/scripts/eco.tcl $(STAGE)
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco.log

# Fill, final database, DEF, netlists and GDS, then timing of the final database
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb flow/scripts/finish.tcl $(STAGE)
	$(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(FLOW_DIR)/finish.log

$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb flow/scripts/extracted_timing.tcl
	TIMING_STAGE=final $(OPENROAD) flow/scripts/extracted_timing.tcl 2>&1 | tee $(FLOW_DIR)/final_timing.log

# The project's own checks on the final layout, every one run whatever the others give
own-checks: $(FLOW_DIR)/final.spef
	@status=0; \
	scripts/scan_flush.sh || status=1; \
	$(CHECK) scripts/clock_report.tcl || status=1; \
	$(CHECK) scripts/vt_share.tcl || status=1; \
	$(CHECK) scripts/lane_slack.tcl || status=1; \
	$(CHECK) scripts/unclocked.tcl || status=1; \
	$(CHECK) scripts/check_floorplan.tcl || status=1; \
	scripts/reset_xsim.sh || status=1; \
	exit $$status

# Everything from a clean build folder to GDS and the hand-off views, then the sign-off command and
# the own checks
signoff:
	rm -rf $(FLOW_DIR)
	$(MAKE) finish
	$(MAKE) views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
