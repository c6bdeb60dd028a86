export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(PROJECT_DIR)/flow/top
export SLICE_VIEWS ?= $(PROJECT_DIR)/build/top/views

export DESIGN_NAME = dce_top
export DESIGN_NICKNAME = dce_top
export PLATFORM = asap7
export NUM_CORES = 4

# synthesis
export SYNTH_HDL_FRONTEND = slang
TOP_RTL ?= $(PROJECT_DIR)/rtl/dce_pkg.sv \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
           $(PROJECT_DIR)/build/top/dce_slice_ports.sv \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL)
# The slice is hardened on its own, so only its ports are read here, from a copy of its header
# that top.mk writes.
export SYNTH_BLACKBOXES = dce_slice
export TOP_FUNC_SDC = $(PROJECT_DIR)/constraints/dce_top.sdc
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# corners, with the slice views beside the cells
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/dce_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/dce_slice_fast.lib
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/dce_slice.lef

# floorplan
# The width is 1,180 steps of the slices' 0.432 um placement grid, so that each pair stands
# exactly mirrored about the die's middle (flow/top/macros.tcl).
export DIE_AREA = 0 0 509.76 466
export CORE_AREA = 1.08 1.08 508.68 464.94
export TOP_SOUTH_STRIP = 30
export TOP_SIDE_STRIP = 10
export TOP_CHANNEL = 9.18
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# scan
# The top's own chains are 48 to 55. The lower numbers pass straight through to the slices.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
TOP_SCAN_STITCH ?= $(PROJECT_DIR)/flow/top/scan_stitch.tcl
export SCAN_DOMAIN_PATTERN = ^u_register_port[.]
export SCAN_LAST_PATTERN = ^u_clock_divider[.]
export SCAN_CHAINS = 8
export SCAN_FIRST_CHAIN = 48
export SCAN_CHAIN_LIMIT = 1000

# pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl

# placement
# stations beside their slices and south units in the strip, then the top's scan chains
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export PLACE_DENSITY = 0.55
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/supply_connect.tcl
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
