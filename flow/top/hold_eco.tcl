# repair of the globally routed top, one mode and corner a session
# The flow repairs in one session with the slow and fast corners loaded. There the divided AXI
# clock gets a latency that mixes the two corners, so the core-to-AXI and AXI port paths were
# left with hold misses (run record r08) that a session with one corner, as sign-off times them,
# shows. This stage repairs them on 5_1_grt.odb before detailed routing, in this order:
#   func slow   slew and capacitance with a margin for the routed wires (sign-off found 208 slew
#               misses, the worst 546 ps where the global routes gave 405, run record r09),
#               then setup, then hold at SS (hold last: a setup repair that ran after it undid
#               some of its buffers on the stripe inputs, run record r11)
#   func fast   hold at FF
#   shift slow  hold at SS in shift mode, where the AXI registers take the core clock through the
#               divider's bypass and the AXI clock leaves on s_axi_aclk as data
#   shift fast  hold at FF in shift mode
# Each session reads the sign-off constraints of its mode and writes the database back.
# Margins are in ps, the Liberty's and the SDC's unit.
foreach name {HOLD_ECO_ODB HOLD_ECO_SDC HOLD_ECO_MODE HOLD_ECO_CORNER HOLD_ECO_MARGIN HOLD_ECO_SLEW_MARGIN
  SLICE_VIEWS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_eco: $name is not set"
    exit 1
  }
}
set corner $::env(HOLD_ECO_CORNER)
set mode $::env(HOLD_ECO_MODE)
if {$mode ni {func shift}} {
  puts "hold_eco: unknown mode $mode"
  exit 1
}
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
  puts [format "hold_eco %s %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $::mode $::corner $label [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
}
slack_line before
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# the repairs, with the routes of the changed nets redone incrementally after each round
# Hold is repaired in a round of its own on the new routes: repaired in the same round as the
# slew buffers, whose nets had no routes yet, it left the stripe inputs 22 ps short once they were
# routed (run record r11).
set margin $::env(HOLD_ECO_MARGIN)
set before [llength [[ord::get_db_block] getInsts]]
if {$mode eq "func" && $corner eq "slow"} {
  global_route -start_incremental
  repair_design -slew_margin $::env(HOLD_ECO_SLEW_MARGIN) -cap_margin $::env(HOLD_ECO_SLEW_MARGIN) -verbose
  if {[worst_slack -max] < $margin} {
    repair_timing -setup -setup_margin $margin -verbose
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  slack_line "after design and setup repair"
}
# Hold buffers that legalisation moved, and the routes of their new nets, left two stripe inputs
# 14 and 18 ps short at FF after one round (run record r11), so the round repeats, three times at
# most, while the rerouted database still misses hold.
for {set round 1} {$round <= 3} {incr round} {
  set count [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  slack_line "after hold round $round"
  if {[worst_slack -min] >= 0 || [llength [[ord::get_db_block] getInsts]] == $count} break
}


# s_axi_aclk in shift mode
# In shift the AXI clock leaves on s_axi_aclk as data against the scan clock's mean arrival at the
# registers. The port's path is part of the clock network, which the hold repair leaves alone, and
# it reaches the port before the AXI tree reaches the registers (-23.8 ps at SS, -47.6 ps at FF in
# run r11). Delay cells go in front of the port, one at a time, until its hold slack has the
# margin. In func mode they delay the forwarded clock by the same amount: the func sessions that
# follow see that on the AXI ports' hold. This comes after the hold rounds, since the resizer
# stops on the hand-made cells (EST-0104, inconsistent parasitics state).
proc port_hold_slack {port} {
  set paths [find_timing_paths -path_delay min -to [get_ports $port]]
  if {![llength $paths]} {
    error "hold_eco: no timed hold path to $port"
  }
  return [get_property [lindex $paths 0] slack]
}
if {$mode eq "shift"} {
  set port s_axi_aclk
  set slack [port_hold_slack $port]
  set cells 0
  while {$slack < $margin && $cells < 8} {
    global_route -start_incremental
    # The port is the only load of its net, behind the port's output buffer. The cell goes in
    # between by hand: insert_buffer stopped in the placer here (SIGFPE in pointOffMacro).
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
      error "hold_eco: the net of $port has other loads"
    }
    set driver [lindex [$net getITerms] 0]
    set name port_hold_${corner}_$cells
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] $name]
    set inner [odb::dbNet_create $block ${name}_in]
    $driver disconnect
    $driver connect $inner
    [$cell findITerm A] connect $inner
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[[$driver getInst] getLocation]
    $cell setPlacementStatus PLACED
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    incr cells
    set slack [port_hold_slack $port]
    puts [format "hold_eco %s %s: delay cell %d before %s, hold slack %.1f ps" $mode $corner $cells $port $slack]
  }
  if {$slack < 0} {
    puts [format "hold_eco %s %s: %s still misses hold by %.1f ps" $mode $corner $port [expr {-$slack}]]
  }
}
set after [llength [[ord::get_db_block] getInsts]]
puts "hold_eco $mode $corner: [expr {$after - $before}] instances added"
slack_line after
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

write_db $::env(HOLD_ECO_ODB)
puts "hold_eco $mode $corner: written $::env(HOLD_ECO_ODB)"
