# ECO on the routed top, one corner a session
# Sign-off of the routed top (run record r09) left three kinds of misses that this stage mends on
# the routed database, each in a session of its own (ECO_STEP):
#   clock  (shift, SS) The divider's bypass input, which carries the clock to the AXI registers in
#          shift mode, was balanced by the tree builder as if it were a register: 20 delay
#          buffers put the AXI registers 650 ps after the core registers, and hold missed by up
#          to 725 ps in shift. The input moves to the core-tree net whose arrival puts the AXI
#          registers' mean on the core registers' mean, and the buffers left without a load go.
#   shift  (shift, SS) hold repair of what the move leaves in shift
#   fast   (func, FF) hold repair
#   slow   (func, SS) slew repair (208 pins over the 320 ps limit), setup and hold repair
# Hold at FF is repaired before the slew repair reroutes the long nets of the stripe bus, since a
# net without wires times too fast for hold.
#   route  detailed routing of the nets that changed, then the filler cells again
# The first step starts from the router's own database (5_3_fillcell.odb, fillers removed), each
# later one from the previous step's, and each removes the wires of every net whose pins changed
# or moved. The routing step did not converge (run record r09), so finishing does not read it.
foreach name {ECO_STEP ECO_IN ECO_OUT PLATFORM_DIR PROJECT_DIR SLICE_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_final: $name is not set"
    exit 1
  }
}
set step $::env(ECO_STEP)
set steps {clock {shift slow} shift {shift slow} slow {func slow} fast {func fast} route {none none}}
if {![dict exists $steps $step]} {
  puts "eco_final: unknown step $step"
  exit 1
}
lassign [dict get $steps $step] mode corner

if {$corner ne "none"} {
  set tag [dict get {slow SS fast FF} $corner]
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_*.lib]
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $::env(SLICE_VIEWS)/dce_slice_${corner}.lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

proc write_out {} {
  write_db $::env(ECO_OUT)
  puts "eco_final $::step: written $::env(ECO_OUT)"
}

# detailed routing of what changed
# The router does not take the routed nets as they stand: with their wires in place it routed every
# net again against its own old wires, and stopped at 978,800 markers in its first pass (run record
# r09). So every signal wire goes, the global routes (guides) that each step kept up to date stay,
# and the nets are routed afresh along them.
if {$step eq "route"} {
  set_thread_count $::env(ECO_THREADS)
  set_routing_layers -signal M2-M7
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco_final route: wires of $removed signal nets removed, routed again along their guides"
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  write_out
  exit
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_$mode)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/set_rc.tcl
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# snapshot of every net's pins and every instance's place and master
proc snapshot {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set insts [dict create]
  foreach inst [$::block getInsts] {
    dict set insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return [list $nets $insts]
}

# the wires of nets whose pins changed or whose instances moved or changed master
proc destroy_changed_wires {before} {
  lassign $before nets insts
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      lappend changed $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {![dict exists $insts $name] || [dict get $insts $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend changed $net
        }
      }
    }
  }
  set count 0
  foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco_final $::step: wires of $count changed nets removed"
}

# only new and resized cells move in legalisation
proc legalise {} {
  lassign $::before nets insts
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts $name]} continue
    if {[lindex [dict get $insts $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc slack_line {label} {
  puts [format "eco_final %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $::step $label [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
}

if {$step eq "clock"} {
  remove_fillers
}
# extracted parasitics, as the finishing stage extracts them
# Estimates from the global routes missed the slew misses that sign-off found and showed 1,656
# hold misses at FF where sign-off found 34. The nets that an earlier step rerouted have no wires
# yet and time without parasitics, which is why hold at FF is repaired before the slew repair.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(ECO_OUT)].spef
read_spef [file rootname $::env(ECO_OUT)].spef

set before [snapshot]
global_route -start_incremental
slack_line before

if {$step eq "clock"} {
  # the bypass input of the divider's output mux (times and margins here are in ps, the Liberty's unit)
  set out_buffer [$block findInst u_clock_divider.u_clock_out]
  if {$out_buffer eq "NULL"} {
    puts "eco_final: no u_clock_divider.u_clock_out"
    exit 1
  }
  set mux ""
  foreach iterm [[[$out_buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set mux [$iterm getInst] }
  }
  set bypass ""
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^(clkbuf|delaybuf)_} [[$other getInst] getName]]} {
        set bypass $iterm
      }
    }
  }
  if {$bypass eq ""} {
    puts "eco_final: no clock-tree net on the divider mux [$mux getName]"
    exit 1
  }
  set bypass_pin [get_pins [$mux getName]/[[$bypass getMTerm] getName]]

  # mean arrivals of core and AXI registers in shift
  proc means {} {
    set core {}
    set axi {}
    foreach pin [get_pins -hierarchical */CLK] {
      set inst [get_cells -of_objects $pin]
      if {![string match {*DF*} [get_property $inst ref_name]]} continue
      set name [get_full_name $inst]
      if {[string match u_clock_divider.* $name]} continue
      set arrival [get_property $pin arrival_max_rise]
      # registers without a clock arrival in this mode do not count
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      if {[string match u_register_port.* $name]} { lappend axi $arrival } else { lappend core $arrival }
    }
    return [list [expr {[tcl::mathop::+ {*}$core] / [llength $core]}] \
      [expr {[tcl::mathop::+ {*}$axi] / [llength $axi]}]]
  }
  lassign [means] core axi
  set arrival [get_property $bypass_pin arrival_max_rise]
  set target [expr {$arrival - ($axi - $core)}]
  puts [format "eco_final clock: core %.1f ps, AXI %.1f ps, bypass input %.1f ps, target %.1f ps" \
    $core $axi $arrival $target]

  # ungated core-tree nets, the one nearest the target arrival and the mux
  lassign [$mux getLocation] mux_x mux_y
  set dbu [$block getDbUnitsPerMicron]
  set old_net [$bypass getNet]
  set best ""
  set best_cost ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|delaybuf)_} $name] || [regexp {gate|input_clk|capture_clk|axi_clk|net[0-9]} $name]} continue
    set output [get_pins -quiet $name/Y]
    if {$output eq ""} continue
    if {[[$inst findITerm Y] getNet] eq $old_net} continue
    set here [get_property $output arrival_max_rise]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / double($dbu)}]
    set cost [expr {abs($here - $target) + 0.2 * $distance}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts "eco_final: no tree net for the bypass input"
    exit 1
  }
  $bypass disconnect
  $bypass connect [[$best findITerm Y] getNet]
  puts "eco_final clock: bypass input [$mux getName]/[[$bypass getMTerm] getName] moved from [$old_net getName] to [[[$best findITerm Y] getNet] getName]"

  # buffers left driving nothing, back up the chain
  set removed 0
  set net $old_net
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] getName] ni {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
    set net $upstream
  }
  puts "eco_final clock: $removed buffers without a load removed"
  lassign [means] core axi
  puts [format "eco_final clock: after the move, core %.1f ps, AXI %.1f ps" $core $axi]
} elseif {$step eq "slow"} {
  repair_design -slew_margin 5
  legalise
  repair_timing -setup -setup_margin 5
  legalise
  repair_timing -hold -hold_margin 5
  legalise
} else {
  # shift and fast
  repair_timing -hold -hold_margin 10
  legalise
}

destroy_changed_wires $before
global_route -end_incremental
slack_line after
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
write_out
