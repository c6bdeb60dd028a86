source $::env(TOP_FLOW_DIR)/guides.tcl
source $::env(TOP_SCAN_STITCH)
