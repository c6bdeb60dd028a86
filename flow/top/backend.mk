# clock tree, routing and finishing of the top
# The stages up to placement read config.mk alone, so a change here reruns only the stages from
# the clock tree on.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SET_RC_TCL = $(PROJECT_DIR)/flow/common/set_rc.tcl
export NUM_CORES = 12

# clock tree
# LVT buffers: the top has no SLVT library loaded.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 8

# The clock balance runs after the tree builder in a session of its own (flow/top/clock_stage.tcl,
# called from flow/top_backend.mk), so the builder's session has no hook of its own.
export POST_CTS_TCL =

# routing
# The flow's own repair after global routing is left out. It loads both corners, took an hour
# for hold alone in r14, and the repair sessions of flow/top/hold_eco.tcl, one mode and corner a
# session as sign-off times them, take its place.
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# slew and capacitance margins of the flow's design repair, in percent
# Routed and extracted, long nets of the stripe bus and the output buffers came out up to 35%
# slower in slew than the global routes had estimated them (546 ps against 405, run record r09).
export SLEW_MARGIN = 40
export CAP_MARGIN = 20
