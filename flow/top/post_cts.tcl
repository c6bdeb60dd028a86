# port budgets against the built tree
# SDC_FILE is unset by this stage, so the constraints come in under their own name.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
repair_timing_helper
detailed_placement
