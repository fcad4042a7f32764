# Gordes-ULC hand-off views

# Every view comes from the finished database, and each timing corner from a session of its own
VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_SESSION = flow/scripts/views_session.tcl
HANDOFF_DIR = handoff

.PHONY: views views-compare handoff
views: $(addprefix $(VIEWS_DIR)/gordes_ulc, .gds .lef .v _pg.v _pins.txt _scan_chains.txt \
	_func.sdc _shift.sdc _slow.lib _slow.spef _fast.lib _fast.spef)

# GDS and scan chains, as the flow wrote them
$(VIEWS_DIR)/gordes_ulc.gds: $(FLOW_DIR)/final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.gds $@

$(VIEWS_DIR)/gordes_ulc_scan_chains.txt: $(FLOW_DIR)/final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/scan_chains.txt $@

# Abstract, netlists and pin list
$(call stamp,views): flow/scripts/views.tcl $(VIEWS_SESSION)
$(VIEWS_DIR)/gordes_ulc.lef $(VIEWS_DIR)/gordes_ulc.v $(VIEWS_DIR)/gordes_ulc_pg.v $(VIEWS_DIR)/gordes_ulc_pins.txt &: \
		$(FLOW_DIR)/final.odb $(call stamp,views) $(STAGE)
	$(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(FLOW_DIR)/views.log

# Liberty and SPEF of each corner
$(call stamp,views_timing): flow/scripts/views_timing.tcl $(VIEWS_SESSION) constraints/views.sdc \
	constraints/func.sdc constraints/common.sdc

$(VIEWS_DIR)/gordes_ulc_slow.lib $(VIEWS_DIR)/gordes_ulc_slow.spef &: \
		$(FLOW_DIR)/final.odb $(call stamp,views_timing) $(STAGE)
	VIEWS_CORNER=slow $(OPENROAD) flow/scripts/views_timing.tcl 2>&1 | tee $(FLOW_DIR)/views_slow.log

$(VIEWS_DIR)/gordes_ulc_fast.lib $(VIEWS_DIR)/gordes_ulc_fast.spef &: \
		$(FLOW_DIR)/final.odb $(call stamp,views_timing) $(STAGE)
	VIEWS_CORNER=fast $(OPENROAD) flow/scripts/views_timing.tcl 2>&1 | tee $(FLOW_DIR)/views_fast.log

# Constraints of each mode as sign-off reads them, written flat
$(call stamp,views_sdc): flow/scripts/views_sdc.tcl $(VIEWS_SESSION) constraints/func.sdc \
	constraints/shift.sdc constraints/common.sdc

$(VIEWS_DIR)/gordes_ulc_%.sdc: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/gordes_ulc_slow.spef $(call stamp,views_sdc) $(STAGE)
	VIEWS_MODE=$* $(OPENROAD) flow/scripts/views_sdc.tcl 2>&1 | tee $(FLOW_DIR)/views_$*.log

# Model arcs against the block's own timing at each corner
views-compare: $(addprefix $(VIEWS_DIR)/gordes_ulc_, slow.lib slow.spef fast.lib fast.spef)
	for corner in slow fast; do \
	  VIEWS_CORNER=$$corner $(OPENROAD) flow/scripts/views_compare.tcl 2>&1 \
	    | tee $(FLOW_DIR)/views_compare_$$corner.log | grep -v STA-1212 || exit 1; \
	done

# Copy the abstract and the models to the committed hand-off folder
handoff: $(addprefix $(VIEWS_DIR)/gordes_ulc, .lef _slow.lib _fast.lib)
	mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/
