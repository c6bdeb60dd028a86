# clock balance of the top, in a session of one corner (SS)
# Run after the tree builder, on its database. In the builder's own session, with the slow and
# fast corners loaded, the clock arrivals read some 80-90 ps later than in a session of SS alone
# (root gates at 399 ps against 317 ps on the same tree), and a balance against those figures
# put the top's registers at up to 1,398 ps (run record r14). Sign-off times one corner a session,
# so the balance does too, with the functional constraints, in this order:
#   trunk     the core clock trunk up the spine, the slices' pins on their root gates, the
#             register trees against the slices' sinks (flow/top/clock_trunk.tcl)
#   divider   the divider's register against the core and AXI registers' mean arrivals
#   bypass    the divider's bypass input, which clocks the AXI registers in shift mode
#   leaves    the register tree's leaf buffers once more
# then legalisation of the moved and new cells.
foreach name {CLOCK_STAGE_IN CLOCK_STAGE_OUT CLOCK_STAGE_SDC SLICE_VIEWS PLATFORM_DIR PROJECT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_stage: $name is not set"
    exit 1
  }
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(SLICE_VIEWS)/dce_slice_slow.lib
read_db $::env(CLOCK_STAGE_IN)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/set_rc.tcl
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/top/clock_gates.tcl
set gates_before [clock_gates_map]
source $::env(PROJECT_DIR)/flow/top/clock_trunk.tcl
source $::env(PROJECT_DIR)/flow/top/clock_balance.tcl
set target [balance_core_trunk BUFx16f_ASAP7_75t_L 125 $::env(SLICE_VIEWS)/dce_slice_slow.lib]
balance_divided_clock
balance_bypass_clock
# the two moves change the tree's load (the bypass chain's buffers go), so the leaves once more
trunk_balance_leaves $target 3

detailed_placement
check_placement
estimate_parasitics -placement
trunk_report "legalised"

# clock nets into the slices
# The router finds no access point on a slice's clock pin under the tree's double-spacing rule
# (DRT-0073), so the nets that reach those pins keep the default rule.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "dce_slice"} {
    set net [[$inst findITerm clk] getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "clock_stage: [$net getName] into [$inst getName] keeps the default rule"
    }
  }
}
# every clock pin behind the same gate as in the tree builder's result
if {[clock_gates_compare $gates_before [clock_gates_map]] > 0} {
  puts "clock_stage: the balance changed the clock gating of some clock pins"
  exit 1
}
write_db $::env(CLOCK_STAGE_OUT)
puts "clock_stage: written $::env(CLOCK_STAGE_OUT)"
