export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SLICE_FLOW_DIR = $(PROJECT_DIR)/flow/slice
export COMMON_FLOW_DIR = $(PROJECT_DIR)/flow/common
export SLICE_PACKAGE ?= $(PROJECT_DIR)/rtl/dce_pkg.sv

export DESIGN_NAME = dce_slice
export DESIGN_NICKNAME = dce_slice
export PLATFORM = asap7
export NUM_CORES = 6

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(SLICE_PACKAGE) \
                       $(PROJECT_DIR)/rtl/common/dce_sram_256x64.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
export SLICE_FUNC_SDC = $(PROJECT_DIR)/constraints/dce_slice.sdc
export SLICE_FLOW_SDC = $(SLICE_FLOW_DIR)/flow.sdc
export SDC_FILE = $(SLICE_FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners, with the typical-only SRAM view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA = 0 0 201.744 101.52
export CORE_AREA = 1.08 1.08 200.664 100.44
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export SLICE_STRAP_PITCH = 5.4
export SLICE_M6_STRAP_OFFSET = 0.513

# scan
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 6
export SCAN_CHAIN_LIMIT = 1000

# placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/supply_connect.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SKIP_REPORT_METRICS = 1
