# repair of the globally routed top, one mode a session
# The flow's own repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR): it loads the
# slow and fast corners, where the divided AXI clock gets a latency that mixes the two, so the
# core-to-AXI and AXI port paths were left with hold misses (run record r08) that a session with
# one corner, as sign-off times them, shows. This stage repairs 5_1_grt.odb before detailed
# routing, one step a session (HOLD_ECO_STEP):
#   design  slew and capacitance with a margin for the routed wires (sign-off found 208 slew
#           misses, the worst 546 ps where the global routes gave 405, run record r09), then
#           setup
#   hold    hold, and in shift mode the delay cells before s_axi_aclk
#   setup   setup without removing buffers, so that the hold cells stay, then hold
#   slew    slew and capacitance again with the design step's margin, after the hold cells and
#           on the fresh global routes that detailed routing follows, then setup without removing
#           buffers: the hold sessions change the nets that the design step repaired, and the
#           fresh routes differ from the sessions' incremental ones, so that r18's fresh routes
#           read 271 to 277 ps at SS on the four pins that broke the 320 ps limit once routed (up
#           to 363.6 ps), and 334 ps on another, where the margin aims at 192 ps
#   report  slack only, and the pins whose slew at this corner is over the limit less the margin
# A hold session with both corners (HOLD_ECO_CORNER both) inserts no cell that breaks setup at
# either corner, which a session of the fast corner alone cannot see: in r14 such a session put
# hold cells on the stripe control inputs that took setup at SS from +22.5 to -68.7 ps. The
# sessions of one corner that follow repair what the mixed AXI latency hid. The order of the
# sessions is flow/top_backend.mk's. Each session reads the sign-off constraints of its mode and
# writes the database back. Margins are in ps, the Liberty's and the SDC's unit.
# The SEQ Liberty is the run-time copy of flat timing (HOLD_ECO_SEQ_LIBERTY, flow/flat.mk), without
# the condition on the clock gate's enabled clock arc: OpenSTA passes no rising edge through an ICG
# whose SE is held at 1, and in shift mode test_mode holds every clock gate so. With the kit's own
# files the shift sessions left every register behind a gate untimed, and r18's routed top missed
# hold by 34.6 ps at FF in shift on the capture registers' scan enables (from scan_en), which those
# sessions had not seen: timed with the copies on the same global routes, -39.2 ps.
foreach name {HOLD_ECO_ODB HOLD_ECO_SDC HOLD_ECO_MODE HOLD_ECO_CORNER HOLD_ECO_STEP HOLD_ECO_MARGIN
  HOLD_ECO_SLEW_MARGIN HOLD_ECO_SEQ_LIBERTY SLICE_VIEWS PLATFORM_DIR} {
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
if {$corner eq "both"} {
  set corners {slow fast}
} elseif {[dict exists $tags $corner]} {
  set corners [list $corner]
} else {
  puts "hold_eco: unknown corner $corner"
  exit 1
}
set step $::env(HOLD_ECO_STEP)
if {$step ni {design hold setup slew report}} {
  puts "hold_eco: unknown step $step"
  exit 1
}

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view $corners {
  set tag [dict get $tags $view]
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz]] 0]
    }
    set seq $::env(HOLD_ECO_SEQ_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    if {![file exists $seq]} {
      puts "hold_eco: no $seq"
      exit 1
    }
    lappend files $seq
  }
  lappend files $lib_dir/fakeram_256x64.lib $::env(SLICE_VIEWS)/dce_slice_${view}.lib
  foreach file $files {
    if {[llength $corners] > 1} {
      read_liberty -corner $view $file
    } else {
      read_liberty $file
    }
  }
}
read_db $::env(HOLD_ECO_ODB)
if {![grt::have_routes]} {
  puts "hold_eco: $::env(HOLD_ECO_ODB) has no global routes"
  exit 1
}

# divider to AXI clock root
# The divider's register drives the AXI clock through the scan bypass mux, and it can also end a
# scan chain. Run r20a's sessions put three hold cells and a slew buffer on its output net for the
# chain's path to scan_out[55], in front of the mux as well, and the routed AXI registers then
# came 150 ps after the core registers at SS. The nets from the register to the clock's root cell
# are left alone, so the chain's hold cells go on the nets after them. Left alone with the chain
# on it, the output net still carried the wire to the south pin (20.7 fF, 131 ps at SS in run
# r20b), so the design step first gives every load of that net that is neither on the clock's
# way nor the register's own toggle a buffer beside the register, which detailed placement then
# legalizes.
proc divider_nets {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[string match {u_clock_divider.divide_q*} [$inst getName]]} {
    return [list [$net getName]]
  }
  if {$depth == 0} {
    return {}
  }
  set nets {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend nets {*}[divider_nets $input [expr {$depth - 1}]]
    }
  }
  if {[llength $nets]} {
    lappend nets [$net getName]
  }
  return $nets
}
set clock_root [[ord::get_db_block] findITerm u_clock_divider.u_clock_out/A]
if {$clock_root eq "NULL"} {
  puts "hold_eco: no u_clock_divider.u_clock_out/A"
  exit 1
}
set divider_path [lsort -unique [divider_nets $clock_root 3]]
if {![llength $divider_path]} {
  puts "hold_eco: no path from the divider's register to the AXI clock's root"
  exit 1
}
proc divider_isolate {path} {
  set block [ord::get_db_block]
  foreach name $path {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {[string match {u_clock_divider.divide_q*} [[$driver getInst] getName]]} {
      break
    }
  }
  set register [$driver getInst]
  set toggle [[$register findITerm D] getNet]
  set loads {}
  set load_iterms {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set keep 0
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set load_net [$output getNet]
        if {$load_net eq $toggle || [$load_net getName] in $path} {
          set keep 1
        }
      }
    }
    if {!$keep} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend load_iterms $iterm
    }
  }
  if {![llength $loads]} {
    return
  }
  # by odb: insert_buffer with a single load legalizes the new cell at once and crashed there
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] divider_branch]
  set branch [odb::dbNet_create $block divider_branch_net]
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  puts "hold_eco: divider loads behind divider_branch: $loads"
}
if {$step eq "design"} {
  global_route -start_incremental
  divider_isolate $divider_path
  detailed_placement
  global_route -end_incremental
}

# parasitics before the constraints
# The port budgets count from the mean clock arrival at the port registers, which the SDC
# measures when it is read. Sign-off reads its parasitics first; read the other way round, the
# input stage's pixel registers read 5.4 ps less hold slack at FF on r14's global routes.
source $::env(PROJECT_DIR)/flow/common/set_rc.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(HOLD_ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# With both corners loaded the divided clock's latency mixes them, and the AXI registers' inputs
# read up to 177 ps of hold misses that no session of one corner sees. Paths of the AXI clocks are
# therefore left out of this session alone and repaired by the sessions of one corner after it.
if {[llength $corners] > 1} {
  set axi_clocks [get_clocks -quiet {axi_clk axi_clk_fwd}]
  if {[llength $axi_clocks]} {
    set_false_path -from $axi_clocks
    set_false_path -to $axi_clocks
  }
}

set_dont_touch [get_nets $divider_path]
puts "hold_eco: divider nets left alone: $divider_path"

proc slack_line {label} {
  puts [format "hold_eco %s %s %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $::mode $::corner $::step $label [worst_slack -max] [total_negative_slack -max] \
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
if {$step eq "design"} {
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
if {$step eq "slew"} {
  global_route -start_incremental
  repair_design -slew_margin $::env(HOLD_ECO_SLEW_MARGIN) -cap_margin $::env(HOLD_ECO_SLEW_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  slack_line "after slew repair"
}
if {$step in {setup slew} && [worst_slack -max] < $margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  slack_line "after setup repair"
}
# Hold buffers that legalisation moved, and the routes of their new nets, left two stripe inputs
# 14 and 18 ps short at FF after one round (run record r11), so the round repeats, three times at
# most, while the rerouted database still misses hold.
for {set round 1} {$round <= 3 && $step in {hold setup}} {incr round} {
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
if {$mode eq "shift" && $step eq "hold"} {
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
puts "hold_eco $mode $corner $step: [expr {$after - $before}] instances added"
slack_line after
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# pins of cells whose slew is over the Liberty's limit less the slew margin, as detailed routing
# gets them: the design's limit, tightened by the margin, then the timer's own check. The top's
# ports carry no Liberty limit and are left out. Only the report session does this, since it
# writes no database.
proc slew_over_margin {} {
  set limit [sta::max_slew_check_limit]
  set_max_transition [expr {(1.0 - $::env(HOLD_ECO_SLEW_MARGIN) / 100.0) * $limit}] [current_design]
  with_output_to_variable report {
    report_check_types -max_slew -violators -digits 1
  }
  set over {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
      lappend over [list $slew $pin $limit]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}
if {$step eq "report"} {
  set over [slew_over_margin]
  puts [format "hold_eco %s %s %s: %d pins over the slew limit less %s%%" $mode $corner $step \
    [llength $over] $::env(HOLD_ECO_SLEW_MARGIN)]
  foreach row [lrange $over 0 9] {
    puts [format "hold_eco slew %.1f ps at %s (limit less the margin %.1f ps)" {*}$row]
  }
  puts "hold_eco $mode $corner $step: done"
} else {
  write_db $::env(HOLD_ECO_ODB)
  puts "hold_eco $mode $corner $step: done, written $::env(HOLD_ECO_ODB)"
}
