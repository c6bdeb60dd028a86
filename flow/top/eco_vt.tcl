# timing ECO of the routed top by threshold-voltage swap, one mode and corner a session
# The repair sessions after global routing work on estimated wires, and each sees one corner: the
# sessions at FF put hold cells on paths that the SS session had left with little setup slack,
# and sign-off found 59 setup misses at SS, the worst -68.7 ps (run record r14). This stage mends
# such misses on the routed database without moving a wire: a cell is swapped for its twin of the
# other threshold voltage, which has the same outline and pins. The top links RVT and LVT.
#   extract      the wires, with the platform's rules, to ECO_SPEF; this session writes no database,
#                since the extraction orders every net's wire afresh, and a database written after
#                it lost two M2 shapes that sign-off's LVS found missing from the GDS (run record r15)
#   axi_measure_slow, axi_measure_fast, clock_axi, axi_check_slow, axi_check_fast
#                the AXI registers' clock among the core clock's sinks at SS and FF, by swaps on the
#                clock path that all AXI registers share (flow/top/eco_clock_axi.tcl)
#   slew         (func, SS) in rounds, the driver of each net with a pin over the Liberty's slew
#                limit goes from RVT to LVT: the repair sessions judge slew on global routes with a
#                margin of 40%, and r18's routed top broke the limit of 320 ps at SS on 10 pins near
#                the first station (worst 363.6 ps at sign-off), nets that detailed routing
#                lengthened at the spine's south corner
#   setup        (func, SS) in rounds swaps each RVT cell on the data
#                path of every endpoint under the setup margin for LVT; an endpoint still under it
#                afterwards gets its register's clock leaf buffer in RVT, later by a few ps, where
#                the paths that start at that leaf's registers keep the margin
#   hold_func    (func, FF) in rounds, the LVT cell nearest the endpoint on the data path of each
#   hold_shift   (shift, FF) endpoint under the hold margin goes to RVT, launch register included
#   check_func   (func, SS) slack only, after the hold swaps
#   check_shift  (shift, SS)
#   check_func_fast, check_shift_fast   the same at FF
# Every later session reads the router's wires as extracted (ECO_SPEF) before the constraints:
# the constraints choose the register that the port budgets count from as they are read, and
# sign-off reads them after its parasitics too. Margins are in ps, the Liberty's unit.
foreach name {ECO_STEP ECO_IN ECO_SPEF ECO_SDC_func ECO_SDC_shift ECO_SEQ_LIBERTY ECO_SETUP_MARGIN
  ECO_HOLD_MARGIN PLATFORM_DIR SLICE_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_vt: $name is not set"
    exit 1
  }
}
set step $::env(ECO_STEP)
if {$step eq "extract"} {
  read_db $::env(ECO_IN)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  puts "eco_vt extract: written $::env(ECO_SPEF)"
  exit
}
set steps {axi_measure_slow {func slow} axi_measure_fast {func fast} clock_axi {func fast}
  slew {func slow} setup {func slow} hold_func {func fast} hold_shift {shift fast} check_func {func slow}
  check_shift {shift slow} check_func_fast {func fast} check_shift_fast {shift fast} axi_check_slow {func slow} axi_check_fast {func fast}}
if {![dict exists $steps $step]} {
  puts "eco_vt: unknown step $step"
  exit 1
}
lassign [dict get $steps $step] mode corner
set writes [expr {$step in {clock_axi slew setup hold_func hold_shift}}]
if {$writes && (![info exists ::env(ECO_OUT)] || $::env(ECO_OUT) eq "")} {
  puts "eco_vt: ECO_OUT is not set"
  exit 1
}

# liberty
# The SEQ files are the run-time copies without the condition on the clock gate's enabled clock
# arc, as flat timing reads them: OpenSTA passes no rising edge through an ICG whose SE is held at 1.
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_message STA 1212
foreach flavour {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz]] 0]
  }
  set seq $::env(ECO_SEQ_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  if {![file exists $seq]} {
    puts "eco_vt: no $seq"
    exit 1
  }
  read_liberty $seq
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(SLICE_VIEWS)/dce_slice_${corner}.lib
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# wires
if {![file exists $::env(ECO_SPEF)]} {
  puts "eco_vt: no $::env(ECO_SPEF)"
  exit 1
}
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_$mode)
set_propagated_clock [all_clocks]

proc slack_line {label} {
  puts [format "eco_vt %s (%s, %s) %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $::step $::mode $::corner $label [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
}

# the twin of a master in the other flavour, or ""
proc twin {master from to} {
  if {![regexp "^(.*)_ASAP7_75t_$from\$" $master -> stem]} {
    return ""
  }
  set other ${stem}_ASAP7_75t_$to
  if {[[ord::get_db] findMaster $other] eq "NULL" || [get_lib_cells -quiet */$other] eq ""} {
    return ""
  }
  return $other
}

# the instance behind a path point's pin, if it may be swapped: an output pin off the clock
# network (which also leaves out the clock that leaves as data), not a clock gate, a macro or a slice
proc candidate {pin from to} {
  if {[$pin is_top_level_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
    return ""
  }
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[string match ICG* $master]} {
    return ""
  }
  set other [twin $master $from $to]
  if {$other eq ""} {
    return ""
  }
  return [list [get_full_name $inst] $master $other]
}

set swaps {}
proc swap {name from to why} {
  replace_cell $name $to
  set db_inst [sta::sta_to_db_inst [get_cells $name]]
  if {[[$db_inst getMaster] getName] ne $to} {
    puts "eco_vt: $name is still [[$db_inst getMaster] getName] after the swap to $to"
    exit 1
  }
  lappend ::swaps $name
  puts "eco_vt $::step: $name $from -> $to ($why)"
}

proc endpoint_name {path} {
  return [get_full_name [get_property $path endpoint]]
}

slack_line before
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators -digits 4
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  return [lsort -unique $pins]
}

if {$step eq "slew"} {
  # the driver of each net over the limit, RVT to LVT
  for {set round 1} {$round <= 3} {incr round} {
    set found {}
    set pins [slew_violators]
    foreach pin_name $pins {
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]]] {
        set cand [candidate $pin R L]
        if {$cand ne "" && ![dict exists $found [lindex $cand 0]]} {
          dict set found [lindex $cand 0] [list [lrange $cand 1 2] $pin_name]
        }
      }
    }
    puts "eco_vt slew: round $round, [llength $pins] pins over the limit, [dict size $found] drivers to swap"
    if {![dict size $found]} break
    dict for {name entry} $found {
      lassign $entry masters pin_name
      swap $name {*}$masters "slew at $pin_name"
    }
    slack_line "after slew round $round ([dict size $found] cells)"
  }
  set left [slew_violators]
  puts "eco_vt slew: [llength $left] pins over the limit after the swaps[expr {[llength $left] ? ": [lrange $left 0 9]" : ""}]"
} elseif {$step eq "setup"} {
  # data paths, RVT to LVT
  for {set round 1} {$round <= 6} {incr round} {
    set found {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
      foreach point [get_property $path points] {
        set cand [candidate [get_property $point pin] R L]
        if {$cand ne "" && ![dict exists $found [lindex $cand 0]]} {
          dict set found [lindex $cand 0] [list [lrange $cand 1 2] [endpoint_name $path]]
        }
      }
    }
    if {![dict size $found]} break
    dict for {name entry} $found {
      lassign $entry masters endpoint
      swap $name {*}$masters "data path to $endpoint"
    }
    slack_line "after data round $round ([dict size $found] cells)"
  }

  # capture clock leaves, LVT to RVT
  # The leaf buffer of an endpoint's register goes to RVT if every register on the leaf keeps the
  # margin on the paths that it starts and the endpoint gains.
  # Swaps re-time the design and end the paths found, so the endpoints are listed by name first.
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [endpoint_name $path]
  }
  set tried {}
  foreach end_name $ends {
    set end [get_pins -quiet $end_name]
    if {$end eq "" || [$end is_top_level_port]} continue
    set inst [get_cells -of_objects $end]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq ""} continue
    set net [get_nets -of_objects $clock_pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set leaf [get_cells -of_objects $driver]
    set leaf_name [get_full_name $leaf]
    if {[dict exists $tried $leaf_name]} continue
    dict set tried $leaf_name 1
    set master [get_property $leaf ref_name]
    if {![string match BUF* $master]} continue
    set other [twin $master L R]
    if {$other eq ""} continue
    set starts {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set reg [get_cells -of_objects $load]
      foreach output [get_pins -quiet -of_objects $reg -filter "direction==output"] {
        lappend starts $output
      }
    }
    set before [get_property $end slack_max]
    replace_cell $leaf_name $other
    set after [get_property $end slack_max]
    set worst_start 1e9
    foreach output $starts {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack] && $slack < $worst_start} {
        set worst_start $slack
      }
    }
    replace_cell $leaf_name $master
    if {$after > $before && $worst_start >= $setup_margin} {
      swap $leaf_name $master $other [format "clock leaf of %s, %.1f to %.1f ps; paths from its registers %.1f ps" \
        [get_full_name $end] $before $after $worst_start]
    } else {
      puts [format "eco_vt setup: leaf %s of %s left (%.1f to %.1f ps; paths from its registers %.1f ps)" \
        $leaf_name [get_full_name $end] $before $after $worst_start]
    }
  }
} elseif {$step eq "clock_axi" || [string match axi_* $step]} {
  foreach name {ECO_SLICE_CLOCK ECO_AXI_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "eco_vt: $name is not set"
      exit 1
    }
  }
  source [file join [file dirname [info script]] eco_clock_axi.tcl]
} elseif {[string match hold_* $step]} {
  # data paths, LVT to RVT, the cell nearest the endpoint, launch register included
  for {set round 1} {$round <= 6} {incr round} {
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
      set points [get_property $path points]
      for {set i [expr {[llength $points] - 1}]} {$i >= 0} {incr i -1} {
        set cand [candidate [get_property [lindex $points $i] pin] L R]
        if {$cand ne ""} {
          if {![dict exists $found [lindex $cand 0]]} {
            dict set found [lindex $cand 0] [list [lrange $cand 1 2] [endpoint_name $path]]
          }
          break
        }
      }
    }
    if {![dict size $found]} break
    dict for {name entry} $found {
      lassign $entry masters endpoint
      swap $name {*}$masters "hold to $endpoint"
    }
    slack_line "after hold round $round ([dict size $found] cells)"
  }
}

puts "eco_vt $step: [llength $swaps] cells swapped"
slack_line after
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
if {$writes} {
  write_db $::env(ECO_OUT)
  puts "eco_vt $step: written $::env(ECO_OUT)"
} else {
  puts "eco_vt $step: checked"
}
