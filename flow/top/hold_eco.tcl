# hold repair of the globally routed top, one corner a session
# The flow repairs in one session with the slow and fast corners loaded. There the divided AXI
# clock gets a latency that mixes the two corners, so the core-to-AXI and AXI port paths were
# left with hold misses (run record r08) that a session with one corner, as sign-off times them,
# shows. This stage repairs them on 5_1_grt.odb before detailed routing:
#   HOLD_ECO_CORNER slow  hold repair at SS, then setup repair at SS (setup is visible here)
#   HOLD_ECO_CORNER fast  hold repair at FF of what is left
# Each session reads the sign-off constraints of mode func and writes the database back.
foreach name {HOLD_ECO_ODB HOLD_ECO_SDC HOLD_ECO_CORNER HOLD_ECO_MARGIN SLICE_VIEWS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_eco: $name is not set"
    exit 1
  }
}
set corner $::env(HOLD_ECO_CORNER)
set tags {slow SS fast FF}
if {![dict exists $tags $corner]} {
  puts "hold_eco: unknown corner $corner"
  exit 1
}
set tag [dict get $tags $corner]

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(SLICE_VIEWS)/dce_slice_${corner}.lib
read_db $::env(HOLD_ECO_ODB)
if {![grt::have_routes]} {
  puts "hold_eco: $::env(HOLD_ECO_ODB) has no global routes"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(HOLD_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/set_rc.tcl
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -global_routing

proc slack_line {label} {
  puts [format "hold_eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $::corner $label [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
}
slack_line before
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# the repair, with the routes of the changed nets redone incrementally
set margin [expr {$::env(HOLD_ECO_MARGIN) / 1000.0}]
set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
if {$corner eq "slow" && [worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -verbose
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set after [llength [[ord::get_db_block] getInsts]]
puts "hold_eco $corner: [expr {$after - $before}] instances added"
slack_line after
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

write_db $::env(HOLD_ECO_ODB)
puts "hold_eco $corner: written $::env(HOLD_ECO_ODB)"
