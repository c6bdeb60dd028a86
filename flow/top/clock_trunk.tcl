# core clock trunk and balance of the register trees
# The tree builder drives the eight root gates from one root buffer beside the clk pin, through
# about eight stages of buffers spread over the die, and hangs each slice's clock pin two buffers
# behind its gate: at SS the slices' clock pins came at 417-448 ps and the top's registers at
# 613-736 ps on placement parasitics, against 595 ps flat insertion delay for every register and
# SRAM clock pin (run record r12). The trunk here is the one that the specification's clock section
# describes: a chain of strong buffers from the clk pin up the middle of the spine to its centre,
# one buffer each for its south and north halves, one buffer per slice pair, whose net carries the
# two root gates' clock inputs, and each slice's clock pin directly on its gate's output. The rest
# of the tree stays as built and hangs on the trunk's first stage, so that the pin drives one input.
# The register trees are then moved along their own delay chains, and their late leaf buffers onto
# earlier tree nets, so that the top's registers meet the mean arrival of the slices' own sinks.

proc trunk_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc trunk_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# 1 when the instance's output net reaches the clk port through buffers only, that is when it is
# a net of the ungated tree. The leaf and chain moves below take only such nets: the tree
# builder names the delay buffers behind the root gates delaybuf_N_core_clk and clkbuf_regs_N_core_clk
# as it names the ungated tree's, and a trial of the local taps (below) moved the counters' leaf
# buffers onto them, behind a slice's root gate (flow/top/clock_gates.tcl found 35 registers).
# Memoised in ::trunk_ungated_cache, which each caller empties first: the moves change only the
# inputs of leaf buffers and clock gates, never the path above a candidate net.
proc trunk_ungated {inst} {
  set name [$inst getName]
  if {[dict exists $::trunk_ungated_cache $name]} {
    return [dict get $::trunk_ungated_cache $name]
  }
  set result 0
  set in [$inst findITerm A]
  if {$in ne "NULL" && [regexp {^BUFx} [[$inst getMaster] getName]]} {
    set net [$in getNet]
    if {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
        set result 1
      } else {
        set driver [trunk_net_driver $net]
        if {$driver ne ""} {
          set result [trunk_ungated $driver]
        }
      }
    }
  }
  dict set ::trunk_ungated_cache $name $result
  return $result
}
set ::trunk_ungated_cache [dict create]

# one trunk buffer at (x, y) in database units, on the row grid, driven by in_net; returns its
# output net, a clock net with the rule of the clock pin's net
proc trunk_buffer {block master name x y in_net rule} {
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $y % $row_height}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  set out [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  if {$rule ne "NULL"} {
    $out setNonDefaultRule $rule
  }
  [$inst findITerm Y] connect $out
  return $out
}

# tree buffers left without a load, back up their chain; returns the count removed
proc trunk_remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads [llength [trunk_net_loads $net]]
    set driver [trunk_net_driver $net]
    if {$loads > 0 || $driver eq "" || ![regexp {^(clkbuf|delaybuf|wire)} [$driver getName]]} {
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
  return $removed
}

proc build_core_trunk {master_name step_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock trunk: no cell $master_name"
  }
  set die [$block getDieArea]
  set x_middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set port_net [[$block findBTerm clk] getNet]
  set rule [$port_net getNonDefaultRule]
  set old_loads [trunk_net_loads $port_net]

  # the root gates in pairs, south to north
  set gates {}
  for {set k 0} {$k < 8} {incr k} {
    set gate [$block findInst u_root_gate_$k.u_cell]
    if {$gate eq "NULL"} {
      error "clock trunk: no root gate u_root_gate_$k.u_cell"
    }
    lappend gates $gate
  }
  set pair_y {}
  for {set p 0} {$p < 4} {incr p} {
    lassign [[lindex $gates [expr {2 * $p}]] getLocation] - y0
    lassign [[lindex $gates [expr {2 * $p + 1}]] getLocation] - y1
    lappend pair_y [expr {($y0 + $y1) / 2}]
  }
  set y_centre [expr {([lindex $pair_y 1] + [lindex $pair_y 2]) / 2}]
  set y_south [expr {([lindex $pair_y 0] + [lindex $pair_y 1]) / 2}]
  set y_north [expr {([lindex $pair_y 2] + [lindex $pair_y 3]) / 2}]

  # chain from the pin to the centre, one buffer every step
  set step [expr {round($step_um * $dbu)}]
  set stages [expr {max(1, int(ceil(double($y_centre) / $step)))}]
  set net $port_net
  set first ""
  for {set i 1} {$i <= $stages} {incr i} {
    set net [trunk_buffer $block $master trunk_chain_$i $x_middle [expr {$y_centre * $i / $stages}] $net $rule]
    if {$first eq ""} {
      set first $net
    }
  }
  foreach iterm $old_loads {
    $iterm disconnect
    $iterm connect $first
  }
  set south [trunk_buffer $block $master trunk_south $x_middle $y_south $net $rule]
  set north [trunk_buffer $block $master trunk_north $x_middle $y_north $net $rule]
  set old_nets {}
  for {set p 0} {$p < 4} {incr p} {
    set pair_net [trunk_buffer $block $master trunk_pair_$p $x_middle [lindex $pair_y $p] \
      [expr {$p < 2 ? $south : $north}] $rule]
    foreach k [list [expr {2 * $p}] [expr {2 * $p + 1}]] {
      set iterm [[lindex $gates $k] findITerm CLK]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $pair_net
    }
  }
  set removed 0
  foreach net [lsort -unique $old_nets] {
    incr removed [trunk_remove_unloaded $net]
  }
  # each slice's clock pin on its gate's output
  for {set k 0} {$k < 8} {incr k} {
    set slice [$block findInst u_slice_$k]
    if {$slice eq "NULL"} {
      error "clock trunk: no slice u_slice_$k"
    }
    set pin [$slice findITerm clk]
    set old [$pin getNet]
    $pin disconnect
    $pin connect [[[lindex $gates $k] findITerm GCLK] getNet]
    incr removed [trunk_remove_unloaded $old]
  }
  puts [format "clock trunk: %d %s, %d tree buffers removed" [expr {$stages + 6}] $master_name $removed]
}

# the slices' own clock tree path from their timing model at SS: the mean of the minimum and the
# maximum rising arrival from the clock pin to the slice's sinks
proc trunk_slice_tree_path {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    # the brace after cell_rise(scalar) matched as any character
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text - value]} {
      error "clock trunk: no $kind in $lib_file"
    }
    lappend values $value
  }
  puts "clock trunk: slice clock tree path $values ps (min, max) in [file tail $lib_file]"
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# register clock pins below a net, through tree buffers
proc trunk_sinks_below {net} {
  set sinks {}
  foreach iterm [trunk_net_loads $net] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(clkbuf|delaybuf|wire|clkload)} [$inst getName]] && $output ne "NULL" \
        && [$output getNet] ne "NULL"} {
      lappend sinks {*}[trunk_sinks_below [$output getNet]]
    } elseif {[regexp {DF} [[$inst getMaster] getName]]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc trunk_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The tree builder balanced the register trees to the slices' sinks with chains of delay buffers.
# Each chain's tail moves to the net inside or before its chain whose arrival brings the mean of
# its registers nearest the target.
proc trunk_rebalance_chains {target} {
  set block [ord::get_db_block]
  set moved 0
  set names {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    set tail 1
    foreach iterm [trunk_net_loads $out] {
      if {[string match delaybuf_* [[$iterm getInst] getName]]} {
        set tail 0
      }
    }
    if {!$tail} {
      continue
    }
    set sinks [trunk_sinks_below $out]
    if {[llength $sinks] == 0} {
      continue
    }
    set mean [trunk_mean_arrival $sinks]
    set shift [expr {$mean - $target}]
    set tail_arrival [get_property [get_pins $name/Y] arrival_max_rise]
    set best $out
    set best_error [expr {abs($shift)}]
    set member $inst
    while {1} {
      set in_net [[$member findITerm A] getNet]
      set driver [trunk_net_driver $in_net]
      set arrival [get_property [get_pins [$member getName]/A] arrival_max_rise]
      set error [expr {abs($tail_arrival - $arrival - $shift)}]
      if {$error < $best_error} {
        set best $in_net
        set best_error $error
      }
      if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
        break
      }
      set member $driver
    }
    if {$best ne $out} {
      foreach iterm [trunk_net_loads $out] {
        $iterm disconnect
        $iterm connect $best
      }
      trunk_remove_unloaded $out
      incr moved
      puts [format "clock trunk: chain of %s, %d registers at mean %.1f ps, onto %s" $name \
        [llength $sinks] $mean [$best getName]]
    }
  }
  return $moved
}

# Each named driver (clock gate or leaf buffer) whose registers' mean arrival lies more than the
# tolerance off the target moves its clock input to the ungated tree net, near it, whose arrival
# puts them on the target (cost: 1 ps per ps off, 0.2 ps per um of distance, and no net more
# than 100 um away: a wire's delay grows with the square of its length, and leaves moved 133 to
# 241 um had their inputs 35 to 122 ps after their taps in run r18, where the cost had counted
# 27 to 48 ps). The trunk's own nets are left out: the capture gate's wire on a pair's net slowed that pair's slices by 10 ps.
# A driver moves at most twice: between two nets some 20 ps either side of the target the
# capture gate went to and fro (run record r14). A net takes at most
# three moved inputs a round, and a move must at least halve its registers' error: the arrivals
# are estimated again only between rounds, and a trial without these limits hung 60 leaf buffers
# on one net and put its registers at 1,398 ps (run record r14).
proc trunk_balance_drivers {names target tolerance} {
  set ::trunk_ungated_cache [dict create]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set taken [dict create]
  foreach name $names {
    set driver [$block findInst $name]
    if {$driver eq "NULL"} {
      continue
    }
    set out [$driver findITerm GCLK]
    if {$out eq "NULL"} {
      set out [$driver findITerm Y]
    }
    set in [$driver findITerm CLK]
    if {$in eq "NULL"} {
      set in [$driver findITerm A]
    }
    set sinks [trunk_sinks_below [$out getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    set mean [trunk_mean_arrival $sinks]
    if {abs($mean - $target) <= $tolerance
        || ([info exists ::trunk_moves($name)] && $::trunk_moves($name) >= 2)} {
      continue
    }
    set input [get_property [get_pins $name/[[$in getMTerm] getName]] arrival_max_rise]
    set want [expr {$input - ($mean - $target)}]
    lassign [$driver getLocation] driver_x driver_y
    set old [$in getNet]
    set best ""
    set best_cost ""
    foreach inst [$block getInsts] {
      set other [$inst getName]
      if {![regexp {^(clkbuf|delaybuf)_} $other]
          || [regexp {gate|input_clk|capture_clk|axi_clk|net[0-9]|leaf} $other] || $other eq $name} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq $old} {
        continue
      }
      if {[dict exists $taken $other] && [dict get $taken $other] >= 3} {
        continue
      }
      if {![trunk_ungated $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance > 100} {
        continue
      }
      set here [get_property [get_pins $other/Y] arrival_max_rise]
      set cost [expr {abs($here - $want) + 0.2 * $distance}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $inst
        set best_name $other
        set best_cost $cost
      }
    }
    # a move that would not halve the error waits for the next round's arrivals
    if {$best eq "" || abs([get_property [get_pins $best_name/Y] arrival_max_rise] - $want) > abs($mean - $target) / 2} {
      continue
    }
    $in disconnect
    $in connect [[$best findITerm Y] getNet]
    dict incr taken [$best getName]
    incr ::trunk_moves($name)
    set removed [trunk_remove_unloaded $old]
    incr moved
    puts [format "clock trunk: %s, %d registers at mean %.1f ps, input %.1f wanted %.1f, onto %s (%d removed)" \
      $name [llength $sinks] $mean $input $want [$best getName] $removed]
  }
  return $moved
}

# arrivals of the gates, the slices' pins and the core registers (the divider and the AXI
# registers apart), in ps
proc trunk_report {tag} {
  set gates {}
  set pins {}
  for {set k 0} {$k < 8} {incr k} {
    lappend gates [format %.0f [get_property [get_pins u_root_gate_$k.u_cell/CLK] arrival_max_rise]]
    lappend pins [format %.0f [get_property [get_pins u_slice_$k/clk] arrival_max_rise]]
  }
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {![string match {*DF*} [get_property $inst ref_name]]
        || [string match u_clock_divider.* $name] || [string match u_register_port.* $name]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set n [llength $arrivals]
  puts [format "clock trunk %s: gates %s; slice pins %s; core registers min %.0f 5%% %.0f mean %.0f 95%% %.0f max %.0f" \
    $tag $gates $pins [lindex $arrivals 0] [lindex $arrivals [expr {$n / 20}]] \
    [expr {[tcl::mathop::+ {*}$arrivals] / $n}] [lindex $arrivals [expr {$n * 19 / 20}]] [lindex $arrivals end]]
}

# Local taps for stranded leaf buffers
# The tree builder may build the upper levels of the ungated register tree (clk_regs) on one side
# of the spine only: in run r18 its sixteen taps of the fourth level stood between y = 73 and
# 218 um, and the leaf buffers of the registers between y = 240 and 411 um (the counters among
# them) hung on repeated wires 30 to 170 um long, at 632 to 748 ps. The leaf balance below can
# only move a leaf onto an existing net; it moved those leaves onto taps 133 to 241 um away,
# whose wires its cost (0.2 ps a um) underestimates: the leaves' inputs came 35 to 122 ps after
# their taps, and the counters' registers stayed at 698 ps on placement parasitics and 606 ps
# routed, past the 595 ps insertion limit. A leaf is stranded when it lies more than the
# tolerance after the target and no tree net within 60 um arrives near its wanted input. The
# stranded leaves, in groups of at most four within 40 um of each other, get a chain of delay
# buffers each, from one buffer beside the trunk's nearest pair buffer (287 ps) to the group's
# centre, longer than needed; the chain balance that follows moves each group's leaves to the
# net in its chain that brings their registers to the target, and removes the rest.
proc trunk_local_taps {target tolerance} {
  set ::trunk_ungated_cache [dict create]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set near [expr {60 * $dbu}]
  # candidate nets: the ungated tree's buffers, as the leaf balance takes them
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|delaybuf)_} $name] || [regexp {gate|input_clk|capture_clk|axi_clk|net[0-9]|leaf} $name]} {
      continue
    }
    if {[$inst findITerm Y] eq "NULL" || ![trunk_ungated $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list $x $y [get_property [get_pins $name/Y] arrival_max_rise]]
  }
  set stranded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clkbuf_leaf_[0-9]+_clk_regs$} $name]} {
      continue
    }
    set sinks [trunk_sinks_below [[$inst findITerm Y] getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    set mean [trunk_mean_arrival $sinks]
    if {$mean - $target <= $tolerance} {
      continue
    }
    set want [expr {[get_property [get_pins $name/A] arrival_max_rise] - ($mean - $target)}]
    lassign [$inst getLocation] x y
    set served 0
    foreach candidate $candidates {
      lassign $candidate cx cy here
      if {abs($cx - $x) + abs($cy - $y) <= $near && abs($here - $want) <= $tolerance} {
        set served 1
        break
      }
    }
    if {!$served} {
      lappend stranded [list $y $x $name $want]
    }
  }
  if {[llength $stranded] == 0} {
    puts "clock trunk: no stranded leaf buffers"
    return 0
  }
  # groups along the spine, south to north
  set groups {}
  set group {}
  foreach leaf [lsort -integer -index 0 $stranded] {
    lassign $leaf y x
    if {[llength $group] > 0} {
      lassign [lindex $group 0] y0 x0
      if {[llength $group] >= 4 || abs($y - $y0) + abs($x - $x0) > 40 * $dbu} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $leaf
  }
  lappend groups $group
  # one root buffer beside each pair buffer that serves a group
  set pairs {}
  for {set p 0} {$p < 4} {incr p} {
    lappend pairs [$block findInst trunk_pair_$p]
  }
  set roots [dict create]
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set want 0.0
    foreach leaf $group {
      lassign $leaf y x - leaf_want
      incr sum_x $x
      incr sum_y $y
      set want [expr {$want + $leaf_want / [llength $group]}]
    }
    set gx [expr {$sum_x / [llength $group]}]
    set gy [expr {$sum_y / [llength $group]}]
    set best ""
    foreach pair $pairs {
      lassign [$pair getLocation] px py
      set d [expr {abs($px - $gx) + abs($py - $gy)}]
      if {$best eq "" || $d < $best_d} {
        set best $pair
        set best_d $d
      }
    }
    lassign [$best getLocation] px py
    set p [string range [$best getName] end end]
    if {![dict exists $roots $p]} {
      set root_net [trunk_buffer $block $master delaybuf_tap_${p}_core_clk $px [expr {$py + [$master getHeight]}] \
        [[$best findITerm Y] getNet] NULL]
      dict set roots $p $root_net
    }
    set net [dict get $roots $p]
    set start [get_property [get_pins trunk_pair_$p/Y] arrival_max_rise]
    # some 30 ps a stage; two more than the estimate, twelve at most
    set stages [expr {min(12, max(2, int(ceil(($want - $start) / 30.0)) + 2))}]
    for {set i 1} {$i <= $stages} {incr i} {
      set x [expr {$px + ($gx - $px) * $i / $stages}]
      set y [expr {$py + ($gy - $py) * $i / $stages}]
      set net [trunk_buffer $block $master delaybuf_tap_${p}_${index}_${i}_core_clk $x $y $net NULL]
    }
    set removed 0
    foreach leaf $group {
      set iterm [[$block findInst [lindex $leaf 2]] findITerm A]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      incr removed [trunk_remove_unloaded $old]
    }
    puts [format "clock trunk: %d stranded leaf buffers (%s) at %.0f, %.0f um, input wanted %.1f ps, on a chain of %d from trunk_pair_%s (%d removed)" \
      [llength $group] [join [lmap leaf $group {lindex $leaf 2}] " "] [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] \
      $want $stages $p $removed]
    incr index
  }
  return [llength $stranded]
}

proc balance_core_trunk {master step_um lib_file} {
  trunk_report "as built"
  build_core_trunk $master $step_um
  estimate_parasitics -placement
  set path [trunk_slice_tree_path $lib_file]
  set sum 0.0
  for {set k 0} {$k < 8} {incr k} {
    set sum [expr {$sum + [get_property [get_pins u_slice_$k/clk] arrival_max_rise]}]
  }
  set target [expr {$sum / 8 + $path}]
  trunk_report [format "trunk (target %.1f ps)" $target]
  if {[trunk_local_taps $target 25] > 0} {
    estimate_parasitics -placement
    trunk_report "local taps"
  }
  for {set round 0} {$round < 3} {incr round} {
    set moved [trunk_rebalance_chains $target]
    estimate_parasitics -placement
    if {$moved == 0} {
      break
    }
  }
  trunk_report "delay chains"
  trunk_balance_drivers {u_capture_gate.u_cell u_input_gate.u_cell} $target 0
  estimate_parasitics -placement
  trunk_balance_leaves $target 6
  return $target
}

# the leaf buffers of the ungated register tree and the two clock gates of the input stage, in
# rounds
# Only the ungated tree's leaves (clkbuf_leaf_N_clk_regs): the candidate nets are ungated, and a
# leaf of a root gate's register tree (clkbuf_leaf_N_u_root_gate_K.gated_clk_regs, which the
# earlier pattern clkbuf_leaf_*_clk_regs also matched) moved onto one would lose its gate.
proc trunk_balance_leaves {target rounds} {
  set leaves {u_capture_gate.u_cell u_input_gate.u_cell}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_clk_regs$} [$inst getName]]} {
      lappend leaves [$inst getName]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set moved [trunk_balance_drivers $leaves $target 25]
    estimate_parasitics -placement
    if {$moved == 0} {
      break
    }
  }
  trunk_report "leaves"
}
