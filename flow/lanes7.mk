# Lane count variants

LANES_DIR ?= build/lanes
LANES7_DIR ?= build/lanes7

.PHONY: lanes6 lanes7 check-lanes

# Write a variant's design file from design.json, with its lane define and claimed rate
# (32 cycles for each of the ceil(48 / lanes) rounds). The JSON cannot carry a comment,
# so this rule is the generator of signoff/gordes_ulc_lanes6.json and _lanes7.json.
signoff/gordes_ulc_lanes%.json: design.json flow/lanes7.mk
	python3 -c 'import json, sys; lanes = int(sys.argv[1]); design = json.load(open("design.json")); \
	  design.pop("defines", None); keys = list(design); at = keys.index("more_resets") + 1; \
	  items = list(design.items()); variant = dict(items[:at] + [("defines", {"ULC_LANES": lanes})] + items[at:]); \
	  variant["goal"]["claimed"] = 32 * -(-48 // lanes); \
	  open(sys.argv[2], "w").write(json.dumps(variant, indent=2) + "\n")' $* $@

# Run the bench at six lanes
lanes6: signoff/gordes_ulc_lanes6.json
	mkdir -p $(LANES_DIR)
	signoff run signoff/gordes_ulc_lanes6.toml --only design,bench --out $(abspath $(LANES_DIR))/bench6

# Run the bench at seven lanes, then synthesize at six and seven lanes in
# separate work folders, so the main flow run is never touched
lanes7: signoff/gordes_ulc_lanes7.json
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

# Count the MAC lane instances of the top level in the synthesis report
LANES ?= $(shell sed -n 's/^`define ULC_LANES \([0-9]*\)$$/\1/p' rtl/gordes_ulc.v)
SYNTH_STAT ?= $(FLOW_DIR)/synth_stat.txt

check-lanes:
	awk -v lanes=$(LANES) '/^=== gordes_ulc ===/ { top = 1; next } /^===/ { top = 0 } \
	  top && $$NF ~ /\\ulc_mac_lane$$/ { found += $$1 } \
	  END { printf "check-lanes: %d MAC lane instances in %s, %d expected\n", found, FILENAME, lanes; \
	        if (lanes < 5 || lanes > 7 || found != lanes) { print "check-lanes: FAIL"; exit 1 } \
	        print "check-lanes: PASS" }' $(SYNTH_STAT)
