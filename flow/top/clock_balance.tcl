# divided clock against the core clock
# The divider's register is an ordinary sink of the core tree, so the AXI registers receive their
# clock one full insertion delay later than the core registers, plus the divider and the AXI
# tree. The divider's clock pin is moved to the core tree net whose driver switches early enough
# that the AXI registers' mean arrival at SS lies halfway between the core registers' mean and
# latest arrivals. The AXI path is mostly cells (the divider's clock-to-output, the bypass gate,
# the output buffer and the AXI tree) and shrinks more at FF than the core trunk's wires do:
# balanced to the core mean at SS, the AXI registers came 58 ps before the core mean at FF and
# 22 ps before the earliest core register, which took the flat skew at FF to 102.5 ps (run r15).
# Halfway to the latest arrival keeps them inside the core registers' spread at both corners.

proc register_arrivals {} {
  set core {}
  set axi {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    if {![string match {*DF*} [get_property $inst ref_name]]} {
      continue
    }
    set name [get_full_name $inst]
    if {[string match u_clock_divider.* $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string match u_register_port.* $name]} {
      lappend axi $arrival
    } else {
      lappend core $arrival
    }
  }
  if {[llength $core] == 0 || [llength $axi] == 0} {
    error "clock balance: no core or no AXI registers found"
  }
  return [list [expr {[tcl::mathop::+ {*}$core] / [llength $core]}] \
    [expr {[tcl::mathop::+ {*}$axi] / [llength $axi]}] [tcl::mathfunc::max {*}$core]]
}

proc balance_divided_clock {} {
  set block [ord::get_db_block]
  set divider [$block findInst {u_clock_divider.divide_q$_DFF_P_}]
  if {$divider eq "NULL"} {
    error "clock balance: no divider register"
  }
  set clock_pin [get_pins {u_clock_divider.divide_q$_DFF_P_/CLK}]
  lassign [register_arrivals] core axi core_latest
  set divider_arrival [get_property $clock_pin arrival_max_rise]
  set axi_target [expr {($core + $core_latest) / 2}]
  set target [expr {$divider_arrival + $axi_target - $axi}]
  puts [format "clock balance: core %.1f ps (latest %.1f ps), AXI %.1f ps, AXI target %.1f ps, divider clock %.1f ps, target %.1f ps" \
    $core $core_latest $axi $axi_target $divider_arrival $target]

  # ungated tree nets only, near the target arrival, the closest one
  # With the core clock trunk the core registers come some 170 ps earlier than the tree builder
  # put them, and the target lies before the trunk's first stage (46 ps against 549 ps for the
  # core registers, run record r14); on that stage's net the divider's wire slowed the whole
  # trunk by 23 ps. So a buffer of the divider's own, beside it on the clock pin's net, is one
  # of the candidates, and it goes again if another net is chosen.
  lassign [$divider getLocation] divider_x divider_y
  set port_net [[$block findBTerm clk] getNet]
  set own [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] trunk_divider]
  $own setLocation $divider_x $divider_y
  $own setPlacementStatus PLACED
  [$own findITerm A] connect $port_net
  set own_net [odb::dbNet_create $block trunk_divider_clk]
  $own_net setSigType CLOCK
  [$own findITerm Y] connect $own_net
  estimate_parasitics -placement
  set ::trunk_ungated_cache [dict create]
  set best ""
  set best_cost ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|delaybuf|trunk)_} $name]} {
      continue
    }
    if {[regexp {gate|input_clk|capture_clk|net[0-9]} $name] || ![trunk_ungated $inst]} {
      continue
    }
    set output [get_pins -quiet $name/Y]
    if {$output eq ""} {
      continue
    }
    set arrival [get_property $output arrival_max_rise]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $divider_x) + abs($y - $divider_y)) / double([$block getDbUnitsPerMicron])}]
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "clock balance: no tree net to move the divider to"
  }
  set iterm [$divider findITerm CLK]
  $iterm disconnect
  $iterm connect [[$best findITerm Y] getNet]
  if {$best ne $own} {
    odb::dbInst_destroy $own
    odb::dbNet_destroy $own_net
  }
  estimate_parasitics -placement
  lassign [register_arrivals] core axi core_latest
  puts [format "clock balance: divider on the net of %s, core %.1f ps (latest %.1f ps), AXI %.1f ps" \
    [$best getName] $core $core_latest $axi]
}

# divider bypass against the core clock
# In shift mode the AXI registers take the core clock through the bypass input of the divider's
# output gate. The tree builder balanced that input as if it were a register, with a chain of
# about 20 delay buffers, and in the routed top the AXI registers were clocked 650 ps after the
# core registers in shift (hold -725 ps at sign-off, run record r09). The input moves to the
# ungated core-tree net whose arrival equals that of the gate's functional input plus the
# difference of the core and AXI registers' mean arrivals, so that the AXI registers meet the
# core registers in shift as they do in func. The buffers left without a load are removed.
proc balance_bypass_clock {} {
  set block [ord::get_db_block]
  set out_buffer [$block findInst u_clock_divider.u_clock_out]
  if {$out_buffer eq "NULL"} {
    error "bypass balance: no u_clock_divider.u_clock_out"
  }
  set gate ""
  foreach iterm [[[$out_buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq ""} {
    error "bypass balance: no driver of the divider's output buffer"
  }
  set bypass ""
  set others {}
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} continue
    set tree 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^(clkbuf|delaybuf)_} [[$other getInst] getName]]} {
        set tree 1
      }
    }
    if {$tree} { set bypass $iterm } else { lappend others $iterm }
  }
  if {$bypass eq ""} {
    error "bypass balance: no clock-tree net on [$gate getName]"
  }
  # the functional input: the other input with the latest defined arrival (the select is constant)
  set functional_arrival ""
  foreach iterm $others {
    set pin [get_pins [$gate getName]/[[$iterm getMTerm] getName]]
    foreach edge {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      if {$functional_arrival eq "" || $arrival > $functional_arrival} { set functional_arrival $arrival }
    }
  }
  if {$functional_arrival eq ""} {
    error "bypass balance: no arrival at the functional input of [$gate getName]"
  }
  lassign [register_arrivals] core axi
  set target [expr {$functional_arrival + $core - $axi}]
  set bypass_pin [get_pins [$gate getName]/[[$bypass getMTerm] getName]]
  puts [format "bypass balance: %s/%s at %.1f ps, functional input at %.1f ps, core %.1f ps, AXI %.1f ps, target %.1f ps" \
    [$gate getName] [[$bypass getMTerm] getName] [get_property $bypass_pin arrival_max_rise] \
    $functional_arrival $core $axi $target]

  # ungated core-tree nets, the one nearest the target arrival and the gate
  set ::trunk_ungated_cache [dict create]
  lassign [$gate getLocation] gate_x gate_y
  set dbu [$block getDbUnitsPerMicron]
  set old_net [$bypass getNet]
  set best ""
  set best_cost ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|delaybuf)_} $name] || [regexp {gate|input_clk|capture_clk|axi_clk|net[0-9]} $name]} continue
    if {![trunk_ungated $inst]} continue
    set output [get_pins -quiet $name/Y]
    if {$output eq ""} continue
    if {[[$inst findITerm Y] getNet] eq $old_net} continue
    set here [get_property $output arrival_max_rise]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    set cost [expr {abs($here - $target) + 0.2 * $distance}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "bypass balance: no tree net for the bypass input"
  }
  $bypass disconnect
  $bypass connect [[$best findITerm Y] getNet]
  puts "bypass balance: moved from [$old_net getName] to [[[$best findITerm Y] getNet] getName]"

  # buffers left driving nothing, back up the chain
  set removed 0
  set net $old_net
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(clkbuf|delaybuf)_} [$driver getName]]} {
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
  estimate_parasitics -placement
  puts [format "bypass balance: %d buffers without a load removed, bypass input now at %.1f ps" $removed \
    [get_property $bypass_pin arrival_max_rise]]
}
