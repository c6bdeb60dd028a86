# test mode net
# test_mode is held by case analysis, so repair_design would leave its long net to the root gates
# unbuffered. It is freed for the electrical repair only, which does not time paths.
unset_case_analysis [get_ports test_mode]
