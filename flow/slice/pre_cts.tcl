# sram clock pins off the tree
source $::env(COMMON_FLOW_DIR)/sram_clocks.tcl
detach_sram_clocks
