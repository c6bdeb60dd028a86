# divided clock against the core clock
# The divider's register is an ordinary sink of the core tree, so the AXI registers receive their
# clock one full insertion delay later than the core registers, plus the divider and the AXI
# tree. The divider's clock pin is moved to the core tree net whose driver switches early enough
# that the AXI registers' mean arrival meets the core registers' mean arrival.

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
    [expr {[tcl::mathop::+ {*}$axi] / [llength $axi]}]]
}

proc balance_divided_clock {} {
  set block [ord::get_db_block]
  set divider [$block findInst {u_clock_divider.divide_q$_DFF_P_}]
  if {$divider eq "NULL"} {
    error "clock balance: no divider register"
  }
  set clock_pin [get_pins {u_clock_divider.divide_q$_DFF_P_/CLK}]
  lassign [register_arrivals] core axi
  set divider_arrival [get_property $clock_pin arrival_max_rise]
  set target [expr {$divider_arrival - ($axi - $core)}]
  puts [format "clock balance: core %.1f ps, AXI %.1f ps, divider clock %.1f ps, target %.1f ps" \
    $core $axi $divider_arrival $target]

  # ungated tree nets only, near the target arrival, the closest one
  lassign [$divider getLocation] divider_x divider_y
  set best ""
  set best_cost ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} {
      continue
    }
    if {[regexp {gate|input_clk|capture_clk|net[0-9]} $name]} {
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
  estimate_parasitics -placement
  lassign [register_arrivals] core axi
  puts [format "clock balance: divider on the net of %s, core %.1f ps, AXI %.1f ps" [$best getName] $core $axi]
}
