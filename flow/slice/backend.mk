# clock tree, routing and finishing of the slice
# The stages up to placement read config.mk alone, so a change here reruns only the stages from
# the clock tree on.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SET_RC_TCL = $(COMMON_FLOW_DIR)/set_rc.tcl

# clock tree
# SLVT buffers of 4 to 12 keep the insertion delay near 230 ps; the SRAM clock pins join the
# register tree after it is built. With the SRAMs as obstructions, the builder hung leaves in the
# channels between them on branches up to 125 um away, and registers spread from 225 to 289 ps.
# Without obstruction awareness, and with clusters of at most 10 sinks within 20 um, they spread
# from 207 to 255 ps with SRAMs included (run r05). post_cts.tcl then gives each SRAM and each
# register left on a branch net a buffer of its own, and moves registers that an SRAM parts from
# their leaf buffer (clock_leaves.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
  -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
