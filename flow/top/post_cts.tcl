# port budgets against the built tree
# SDC_FILE is unset by this stage, so the constraints come in under their own name.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# divided clock against the core clock
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
balance_divided_clock
balance_bypass_clock

repair_timing_helper
detailed_placement

# clock nets into the slices
# The router finds no access point on a slice's clock pin under the tree's double-spacing rule
# (DRT-0073), so the nets that reach those pins keep the default rule.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "dce_slice"} {
    set net [[$inst findITerm clk] getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "post_cts: [$net getName] into [$inst getName] keeps the default rule"
    }
  }
}
