# sram clock pins on the register tree
source $::env(COMMON_FLOW_DIR)/sram_clocks.tcl
attach_sram_clocks

# leaves across SRAMs and registers on branch nets
source $::env(SLICE_FLOW_DIR)/clock_leaves.tcl
separate_leaves
buffer_lone_sinks

# port budgets from the built tree
# The SDC is read again now that the tree exists, so that the port delays count from the mean
# clock arrival at the registers. Timing is then repaired against those budgets.
set ::clock_tree_built 1
source $::env(SLICE_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
