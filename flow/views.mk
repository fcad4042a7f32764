# Gordes-ULC hand-off views

# Every view comes from the finished database, and each timing corner from a session of its own
VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_SESSION = flow/scripts/views_session.tcl $(FLOW_DIR)/libraries.tcl
VIEWS_SDC = constraints/views.sdc constraints/func.sdc constraints/common.sdc

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/gordes_ulc, .gds .lef .v _pg.v _pins.txt _scan_chains.txt .sdc \
	_slow.lib _slow.spef _fast.lib _fast.spef)

# GDS and scan chains, as the flow wrote them
$(VIEWS_DIR)/gordes_ulc.gds: $(FLOW_DIR)/final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.gds $@

$(VIEWS_DIR)/gordes_ulc_scan_chains.txt: $(FLOW_DIR)/final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/scan_chains.txt $@

# Abstract, netlists and pin list
$(VIEWS_DIR)/gordes_ulc.lef $(VIEWS_DIR)/gordes_ulc.v $(VIEWS_DIR)/gordes_ulc_pg.v $(VIEWS_DIR)/gordes_ulc_pins.txt &: \
		$(FLOW_DIR)/final.odb flow/scripts/views.tcl $(VIEWS_SESSION)
	$(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(FLOW_DIR)/views.log

# Liberty and SPEF at SS, and the constraints for integration
$(VIEWS_DIR)/gordes_ulc_slow.lib $(VIEWS_DIR)/gordes_ulc_slow.spef $(VIEWS_DIR)/gordes_ulc.sdc &: \
		$(FLOW_DIR)/final.odb flow/scripts/views_timing.tcl $(VIEWS_SESSION) $(VIEWS_SDC)
	VIEWS_CORNER=slow $(OPENROAD) flow/scripts/views_timing.tcl 2>&1 | tee $(FLOW_DIR)/views_slow.log

# Liberty and SPEF at FF
$(VIEWS_DIR)/gordes_ulc_fast.lib $(VIEWS_DIR)/gordes_ulc_fast.spef &: \
		$(FLOW_DIR)/final.odb flow/scripts/views_timing.tcl $(VIEWS_SESSION) $(VIEWS_SDC)
	VIEWS_CORNER=fast $(OPENROAD) flow/scripts/views_timing.tcl 2>&1 | tee $(FLOW_DIR)/views_fast.log
