# ORFS design configuration of the flat block sabie_fca (ASAP7)

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = sabie_fca
export DESIGN_NICKNAME = sabie_fca
export PLATFORM        = asap7
export NUM_CORES      ?= 8

# Sources
# RTL comes from design.json. FCA_RTL_LIST (a file of paths, one a line)
# replaces it when the scripts are tried on another top.
ifeq ($(FCA_RTL_LIST),)
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in d["files"]))' $(PROJECT_DIR)/design.json $(PROJECT_DIR))
else
export VERILOG_FILES = $(shell cat $(FCA_RTL_LIST))
endif
export SDC_FILE      = $(FLOW_DIR)/sdc/func.sdc
export FCA_SDC_FILE  = $(SDC_FILE)
export FCA_SDC_MODE  = flow
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corners: synthesis maps at the slow corner, the back end repairs at both
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_AREA           = 0

# Floorplan
include $(or $(FCA_OUTLINE),$(FLOW_DIR)/outline.mk)
export FOOTPRINT_TCL        = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 0.54
export PDN_TCL              = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/scripts/bumps.tcl
export PRE_TAPCELL_TCL      = $(FLOW_DIR)/scripts/scan_replace.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
# Global-route layer adjustments, set at the floorplan
export FASTROUTE_TCL        = $(FLOW_DIR)/scripts/fastroute.tcl

# Placement. Timing-driven placement costs about seven minutes and is worth
# some 190 ps of worst slack here; the routability mode would double the time
# again at a cell density near 40%. At a target density of 0.60 the cells
# formed dense clusters beside wide empty areas, and detailed routing met
# most of its violations on M2 and M3 there (run hold-repair).
export PLACE_DENSITY        = 0.55
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Scan
export FCA_SCAN_CHAINS = 16
include $(FLOW_DIR)/backend.mk
