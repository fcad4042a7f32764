# Gordes-ULC build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

# Runs repeat exactly at a fixed thread count
NUM_CORES ?= 12
FLOW_DIR ?= build/flow
FLOW_CONFIG ?= flow/config.mk
SIGNOFF_CONFIG ?= signoff/gordes_ulc.toml

export NUM_CORES
export FLOW_DIR
export PROJECT_DIR := $(CURDIR)

OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)

# Stages rebuild when the content of their committed inputs changes, not their dates, because a fresh
# checkout dates every file anew while the build folder keeps its products. Each stage depends on a
# stamp of its inputs' checksums, which is rewritten only when they change. The stamp recipe runs under
# make -n too, so that a dry run lists exactly the stages that would run. Products chain by date.
STAMPS = $(FLOW_DIR)/stamps
stamp = $(STAMPS)/$(1).md5

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/%.md5
$(STAMPS)/%.md5: FORCE
	+@mkdir -p $(@D); { md5sum $(sort $(filter-out FORCE,$^)); $(if $($*_settings),echo '$($*_settings)';) } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# Inputs of every stage that loads the design through load.tcl
STAGE_INPUTS = flow/scripts/load.tcl constraints/gordes_ulc.sdc constraints/common.sdc
STAGE = $(FLOW_DIR)/libraries.tcl

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_DIR))/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/gordes_ulc/base
ORFS_REPORTS = $(FLOW_DIR)/orfs/reports/asap7/gordes_ulc/base

RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: synth floorplan pdn scan global_place place flow-ci early check-floorplan model clean-flow

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
global_place: $(FLOW_DIR)/global_place.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/reports/place_summary.txt

# Synthesis by ORFS, with the cell count by unit. Yosys reads the RTL by absolute path and writes that
# path into src attributes and into the names of nets that it makes from functions, and the later
# stages' order of work follows the names. The checkout's path is taken out of the netlist, so that a
# checkout anywhere builds the same layout.
$(call stamp,synth): $(RTL) $(FLOW_CONFIG) flow/config.mk flow/scripts/synth_state_encoding.tcl \
	constraints/gordes_ulc.sdc constraints/common.sdc
synth_settings = DONT_USE_CELLS=$(DONT_USE) NETLIST_PATHS=relative-to-checkout
$(FLOW_DIR)/synth.v: $(call stamp,synth)
	mkdir -p $(FLOW_DIR)
	rm -rf $(FLOW_DIR)/orfs
	$(ORFS) do-yosys-canonicalize do-yosys
	sed 's#$(CURDIR)/##g' $(ORFS_RESULTS)/1_2_yosys.v > $@
	! grep -q -F '$(CURDIR)/' $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/synth_stat.txt

# Libraries and views of both corners, as the ORFS settings give them
$(call stamp,libraries): $(FLOW_CONFIG) flow/config.mk
libraries_settings = DONT_USE_CELLS=$(DONT_USE)
$(FLOW_DIR)/libraries.tcl: $(call stamp,libraries)
	mkdir -p $(FLOW_DIR)
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-SLOW_LIB_FILES print-FAST_LIB_FILES \
		print-TAP_CELL_NAME print-DONT_USE_CELLS print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/set flow_setting(\1) {\2}/p' > $@

# Pin order, generated from the top level's ports
$(call stamp,pin_order): rtl/gordes_ulc.v flow/scripts/gen_pin_order.py
flow/pin_order.tcl: $(call stamp,pin_order)
	python3 flow/scripts/gen_pin_order.py

$(call stamp,floorplan): flow/scripts/floorplan.tcl flow/pin_order.tcl $(STAGE_INPUTS)
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v $(call stamp,floorplan) $(STAGE)
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log

$(call stamp,pdn): flow/scripts/pdn.tcl $(STAGE_INPUTS)
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb $(call stamp,pdn) $(STAGE)
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log

$(call stamp,scan): flow/scripts/scan_replace.tcl $(STAGE_INPUTS)
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/pdn.odb $(call stamp,scan) $(STAGE)
	$(OPENROAD) flow/scripts/scan_replace.tcl 2>&1 | tee $(FLOW_DIR)/scan.log

$(call stamp,global_place): flow/scripts/global_place.tcl $(STAGE_INPUTS)
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/scan.odb $(call stamp,global_place) $(STAGE)
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(FLOW_DIR)/global_place.log

$(call stamp,place): flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(STAGE_INPUTS)
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/global_place.odb $(call stamp,place) $(STAGE)
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log

# Timing, area, Vt, channel density and congestion reports, and the layout picture
$(call stamp,place_reports): flow/scripts/place_reports.tcl flow/scripts/place_congestion.tcl \
	flow/scripts/layout_image.py $(STAGE_INPUTS)
$(FLOW_DIR)/reports/place_summary.txt: $(FLOW_DIR)/place.odb $(call stamp,place_reports) $(STAGE)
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

ci: ci-function counter-wrap flow-ci check-lanes early

.PHONY: counter-wrap
counter-wrap:
	tests/counter_wrap/counter_wrap.sh
