# Gordes-ULC flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = gordes_ulc
export PLATFORM = asap7

# Sources in the order of design.json
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/gordes_ulc.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Macros, typical-only views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Synthesis
# Map for speed at the slow corner. The stock half and full adder cells give slow multipliers, so the
# adder map is left empty and ABC maps the arithmetic. LVT comes first and gives the flip-flops and
# clock buffers. DONT_USE_CELLS is set on make's command line, because the platform overwrites it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# State machines stay in their RTL encoding
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_state_encoding.tcl

# Later stages, repaired at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
