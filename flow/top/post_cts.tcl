# port budgets against the built tree
# SDC_FILE is unset by this stage, so the constraints come in under their own name.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# divided clock against the core clock
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
balance_divided_clock

repair_timing_helper
detailed_placement
