# Seven-lane build check

LANES7_DIR ?= build/lanes7

.PHONY: lanes7

# The bench runs at seven lanes through the variant sign-off configuration.
# Synthesis at six and seven lanes uses the flow's own settings in separate
# work folders, so the main flow run is never touched.
lanes7:
	mkdir -p $(LANES7_DIR)
	signoff run signoff/gordes_ulc_lanes7.toml --only design,bench --out $(abspath $(LANES7_DIR))/bench
	for lanes in 6 7; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	    WORK_HOME=$(abspath $(LANES7_DIR))/lanes$$lanes NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	    VERILOG_DEFINES=-DULC_LANES=$$lanes do-yosys-canonicalize do-yosys || exit 1; \
	done
	for lanes in 6 7; do \
	  awk -v lanes=$$lanes '/=== design hierarchy ===/ { top = 1 } top && / cells$$/ { print "lanes7: " lanes " lanes, " $$1 " cells"; exit }' \
	    $(LANES7_DIR)/lanes$$lanes/reports/asap7/gordes_ulc/base/synth_stat.txt; \
	done
