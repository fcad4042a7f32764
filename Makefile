# Gordes-ULC build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 8
FLOW_DIR ?= build/flow
FLOW_CONFIG ?= flow/config.mk
SIGNOFF_CONFIG ?= signoff/gordes_ulc.toml

export NUM_CORES
export FLOW_DIR
export PROJECT_DIR := $(CURDIR)

OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)
STAGE = flow/scripts/load.tcl $(FLOW_DIR)/libraries.tcl constraints/gordes_ulc.sdc constraints/common.sdc

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_DIR))/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/gordes_ulc/base
ORFS_REPORTS = $(FLOW_DIR)/orfs/reports/asap7/gordes_ulc/base

RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: synth floorplan pdn scan place flow-ci early check-floorplan model clean-flow

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/reports/place_summary.txt

# Synthesis by ORFS, with the cell count by unit
$(FLOW_DIR)/synth.v: $(RTL) $(FLOW_CONFIG) flow/config.mk constraints/gordes_ulc.sdc
	mkdir -p $(FLOW_DIR)
	rm -rf $(FLOW_DIR)/orfs
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/synth_stat.txt

# Libraries and views of both corners, as the ORFS settings give them
$(FLOW_DIR)/libraries.tcl: $(FLOW_CONFIG) flow/config.mk
	mkdir -p $(FLOW_DIR)
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-SLOW_LIB_FILES print-FAST_LIB_FILES \
		print-TAP_CELL_NAME print-DONT_USE_CELLS print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/set flow_setting(\1) {\2}/p' > $@

# Pin order, generated from the top level's ports
flow/pin_order.tcl: rtl/gordes_ulc.v flow/scripts/gen_pin_order.py
	python3 flow/scripts/gen_pin_order.py

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v flow/scripts/floorplan.tcl flow/pin_order.tcl $(STAGE)
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb flow/scripts/pdn.tcl $(STAGE)
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/pdn.odb flow/scripts/scan_replace.tcl $(STAGE)
	$(OPENROAD) flow/scripts/scan_replace.tcl 2>&1 | tee $(FLOW_DIR)/scan.log

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/scan.odb flow/scripts/global_place.tcl $(STAGE)
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(FLOW_DIR)/global_place.log

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/global_place.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(STAGE)
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log

# Timing, area, Vt, channel density and congestion reports, and the layout picture
$(FLOW_DIR)/reports/place_summary.txt: $(FLOW_DIR)/place.odb flow/scripts/place_reports.tcl flow/scripts/place_congestion.tcl flow/scripts/layout_image.py $(STAGE)
	$(OPENROAD) flow/scripts/place_reports.tcl 2>&1 | tee $(FLOW_DIR)/place_reports.log
	$(PYTHON_EXE) flow/scripts/layout_image.py $(FLOW_DIR)/place_boxes.txt $(FLOW_DIR)/reports/place.png

# Through placement, with the floorplan and scan rules
flow-ci: place check-floorplan

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.odb

check-floorplan: $(FLOW_DIR)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_DIR)

# Protocol models, when the project has them
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing"; exit 1
endif

# Back end after placement
ifneq ($(wildcard flow/backend.mk),)
include flow/backend.mk
endif

# Hand-off views of the finished block
ifneq ($(wildcard flow/views.mk),)
include flow/views.mk
endif

# Seven-lane variant: bench and synthesis
ifneq ($(wildcard flow/lanes7.mk),)
include flow/lanes7.mk
endif

# The continuous-integration run: bench, coverage and mutants on the RTL,
# the flow through placement, the early sign-off run and the floorplan rules
.PHONY: ci ci-function
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci: ci-function flow-ci early
