# AXI registers among the core clock's sinks at SS and FF (sourced by flow/top/eco_vt.tcl)
# The specification's Clock tree section counts the AXI registers among the core clock's sinks:
# skew is the spread of arrivals over every register and SRAM clock pin that core_clk reaches,
# directly or through the divider, at SS and at FF. The AXI registers' clock passes a tap of the
# core trunk, the divider's register, its bypass gate and the AXI tree: mostly cells, which shrink
# more from SS to FF than the core clock's path, whose trunk is long wire. Balanced at SS, the AXI
# registers of run r15 came 22 ps before the earliest core register at FF, and the flat skew there
# was 102.5 ps against 100. Cells of the AXI clock's path that every AXI register shares go from
# LVT to RVT, or from RVT to LVT where the registers come late, as in run r20, where the bypass mux
# and the AXI clock's root cell drove long wires; an RVT cell is later by about 2.8 times as much at
# SS as at FF (run r15's trial), so each swap is judged at both corners:
#   axi_measure_slow, axi_measure_fast  (func, SS / FF) the spans of both clocks' sinks and, for
#       each shared cell with a twin of the other Vt, how far the swap alone moves the AXI registers'
#       late and early arrivals; written to ECO_AXI_DIR/axi_SS.tsv and axi_FF.tsv
#   clock_axi  (func, FF) reads both tables and takes the cells in order from the divider while
#       each lowers the larger of the two corners' predicted spans; writes the database
#   axi_check_slow, axi_check_fast  (func, SS / FF) the spans as they stand, after every swap
# The core sinks are the top's registers on core_clk and the slices' registers and SRAMs. The
# slices are Liberty abstracts here, so a slice's sinks are its clk pin's arrival plus the spread
# that the routed slice shows alone from its clk port (flow/top/slice_clock.tcl, ECO_SLICE_CLOCK),
# interpolated at the transition at that pin. Flat timing measures the same sinks on the whole chip.

# interpolated internal arrivals of the slice at a transition, from the slice_clock table
proc slice_internal {tag slew} {
  set file $::env(ECO_SLICE_CLOCK)_$tag.txt
  if {![file exists $file]} {
    puts "eco_vt: no $file"
    exit 1
  }
  set rows {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line corner transition count late_min late_max early_min early_max
    if {$corner ne $tag} {
      puts "eco_vt: $file holds corner $corner, not $tag"
      exit 1
    }
    lappend rows [list $transition $late_min $late_max $early_min $early_max]
  }
  close $channel
  if {[llength $rows] != 2} {
    puts "eco_vt: $file holds [llength $rows] rows, not 2"
    exit 1
  }
  lassign $rows low high
  set t [expr {($slew - [lindex $low 0]) / double([lindex $high 0] - [lindex $low 0])}]
  set result {}
  foreach i {1 2 3 4} {
    lappend result [expr {[lindex $low $i] + $t * ([lindex $high $i] - [lindex $low $i])}]
  }
  return $result
}

# {core_late_min core_late_max core_early_min core_early_max axi_late_min axi_late_max
#  axi_early_min axi_early_max} and the AXI clock pins
proc clock_spans {tag} {
  set core_late {}
  set core_early {}
  set axi_late {}
  set axi_early {}
  set axi_pins {}
  set generators {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      lappend generators [get_full_name $clock]
    }
  }
  if {"axi_clk" ni $generators} {
    puts "eco_vt: no generated clock axi_clk in func ({$generators})"
    exit 1
  }
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master] || $master eq "dce_slice"} continue
    if {[string match u_clock_divider.divide_q* [get_full_name $inst]]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    if {"axi_clk" in $clocks} {
      lappend axi_late $late
      lappend axi_early $early
      lappend axi_pins $pin
    } elseif {"core_clk" in $clocks} {
      lappend core_late $late
      lappend core_early $early
    }
  }
  set slices [get_cells -quiet -filter "ref_name == dce_slice" *]
  if {[llength $slices] != 8} {
    puts "eco_vt: [llength $slices] slice instances, not 8"
    exit 1
  }
  foreach slice $slices {
    set pin [get_pins [get_full_name $slice]/clk]
    lassign [slice_internal $tag [get_property $pin slew_max]] late_min late_max early_min early_max
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend core_late [expr {$late + $late_min}] [expr {$late + $late_max}]
    lappend core_early [expr {$early + $early_min}] [expr {$early + $early_max}]
  }
  if {[llength $axi_pins] < 100 || [llength $core_late] < 1000} {
    puts "eco_vt: [llength $axi_pins] AXI and [llength $core_late] core sinks found"
    exit 1
  }
  set figures {}
  foreach list [list $core_late $core_early $axi_late $axi_early] {
    lappend figures [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]
  }
  return [list $figures $axi_pins]
}

# the larger of the late and the early spread with the AXI registers moved by dlate and dearly
proc predicted_span {figures dlate dearly} {
  lassign $figures core_late_min core_late_max core_early_min core_early_max axi_late_min axi_late_max \
    axi_early_min axi_early_max
  set late [expr {max($core_late_max, $axi_late_max + $dlate) - min($core_late_min, $axi_late_min + $dlate)}]
  set early [expr {max($core_early_max, $axi_early_max + $dearly) - min($core_early_min, $axi_early_min + $dearly)}]
  return [expr {max($late, $early)}]
}

proc span_line {tag figures} {
  lassign $figures core_late_min core_late_max core_early_min core_early_max axi_late_min axi_late_max \
    axi_early_min axi_early_max
  return [format "eco_vt %s %s: core late %.1f to %.1f ps, early %.1f to %.1f ps; AXI late %.1f to %.1f ps, early %.1f to %.1f ps; span %.1f ps" \
    $::step $tag $core_late_min $core_late_max $core_early_min $core_early_max $axi_late_min $axi_late_max \
    $axi_early_min $axi_early_max [predicted_span $figures 0 0]]
}

# the driver cell of a pin's net, or ""
proc driver_cell {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

# the cells between the divider's register and a gate input, nearest the divider first, or ""
# when the input does not come from it (the select logic of the bypass gate may stand between)
proc from_divider {input {depth 0}} {
  set inst [driver_cell $input]
  if {$inst eq "" || $depth > 3} {
    return ""
  }
  set name [get_full_name $inst]
  if {[string match u_clock_divider.divide_q* $name]} {
    return [list $name]
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    set cells [from_divider $pin [expr {$depth + 1}]]
    if {$cells ne ""} {
      return [concat $cells [list $name]]
    }
  }
  return ""
}

# the clock path's cells from the divider's own clock buffer to a register, nearest the divider
# first; the buffer counts only when the divider's register is its one load
proc axi_clock_cells {clock_pin} {
  set cells {}
  set pin $clock_pin
  for {set depth 0} {$depth < 40} {incr depth} {
    set inst [driver_cell $pin]
    if {$inst eq ""} break
    set cells [linsert $cells 0 [get_full_name $inst]]
    set next ""
    foreach input [get_pins -of_objects $inst -filter "direction==input"] {
      set divider [from_divider $input]
      if {$divider ne ""} {
        set cells [concat $divider $cells]
        set clock_input [get_pins [lindex $divider 0]/CLK]
        set buffer [driver_cell $clock_input]
        set loads [get_pins -of_objects [get_nets -of_objects $clock_input] -filter "direction==input"]
        if {$buffer ne "" && [llength $loads] == 1} {
          set cells [linsert $cells 0 [get_full_name $buffer]]
        }
        return $cells
      }
      if {[sta::is_clock $input]} {
        set next $input
      }
    }
    if {$next eq ""} break
    set pin $next
  }
  puts "eco_vt: no path from [get_full_name $clock_pin] back to the divider"
  exit 1
}

# the cells with a twin of the other threshold voltage that every AXI register's clock path holds,
# nearest the divider first
proc shared_cells {axi_pins} {
  set shared ""
  foreach pin $axi_pins {
    set cells [axi_clock_cells $pin]
    if {$shared eq ""} {
      set shared $cells
    } else {
      set shared [lmap cell $shared { if {$cell in $cells} { set cell } else continue }]
    }
  }
  set result {}
  foreach name $shared {
    set master [get_property [get_cells $name] ref_name]
    set other [twin $master L R]
    if {$other eq ""} {
      set other [twin $master R L]
    }
    if {$other ne ""} {
      lappend result [list $name $master $other]
    }
  }
  return $result
}

# moves of the AXI registers' latest late and earliest early arrival
proc axi_moves {axi_pins late_max early_min} {
  set late [tcl::mathfunc::max {*}[lmap pin $axi_pins { get_property $pin arrival_max_rise }]]
  set early [tcl::mathfunc::min {*}[lmap pin $axi_pins { get_property $pin arrival_min_rise }]]
  return [list [expr {$late - $late_max}] [expr {$early - $early_min}]]
}

proc read_table {tag} {
  set file $::env(ECO_AXI_DIR)/axi_$tag.tsv
  if {![file exists $file]} {
    puts "eco_vt: no $file"
    exit 1
  }
  set figures ""
  set cells {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
      spans { set figures [lrange $fields 1 end] }
      cell { lappend cells [lrange $fields 1 end] }
      default {
        puts "eco_vt: $file: unparsed line $line"
        exit 1
      }
    }
  }
  close $channel
  if {[llength $figures] != 8} {
    puts "eco_vt: $file holds no spans line"
    exit 1
  }
  return [list $figures $cells]
}

set tag [dict get {slow SS fast FF} $corner]
lassign [clock_spans $tag] figures axi_pins
puts [span_line $tag $figures]

if {[string match axi_measure_* $step]} {
  set table [open $::env(ECO_AXI_DIR)/axi_$tag.tsv w]
  puts $table "# AXI clock moves at $tag (flow/top/eco_clock_axi.tcl): spans core_late_min core_late_max core_early_min core_early_max axi_late_min axi_late_max axi_early_min axi_early_max; cell name master twin late_move early_move (ps)"
  puts $table [join [concat spans [lmap figure $figures { format %.2f $figure }]] \t]
  set late_max [lindex $figures 5]
  set early_min [lindex $figures 6]
  foreach cell [shared_cells $axi_pins] {
    lassign $cell name master other
    replace_cell $name $other
    # The generated clock's latency is updated only when the clocks are set again.
    set_propagated_clock [all_clocks]
    lassign [axi_moves $axi_pins $late_max $early_min] dlate dearly
    replace_cell $name $master
    set_propagated_clock [all_clocks]
    puts $table [join [list cell $name $master $other [format %.2f $dlate] [format %.2f $dearly]] \t]
    puts [format "eco_vt %s: %s %s -> %s moves the AXI registers %.1f ps late, %.1f ps early" $step $name \
      $master $other $dlate $dearly]
  }
  close $table
  lassign [axi_moves $axi_pins $late_max $early_min] dlate dearly
  if {abs($dlate) > 0.05 || abs($dearly) > 0.05} {
    puts "eco_vt: the AXI arrivals did not return after the trial swaps ($dlate, $dearly ps)"
    exit 1
  }
} elseif {$step eq "clock_axi"} {
  lassign [read_table SS] ss_figures ss_cells
  lassign [read_table FF] ff_figures ff_cells
  if {[lmap cell $ss_cells { lrange $cell 0 2 }] ne [lmap cell $ff_cells { lrange $cell 0 2 }]} {
    puts "eco_vt: the tables of SS and FF list different cells"
    exit 1
  }
  if {[lmap cell $ff_cells { lrange $cell 0 2 }] ne [shared_cells $axi_pins]} {
    puts "eco_vt: the tables list other cells than this database's shared AXI clock path"
    exit 1
  }
  set moves {0 0 0 0}
  set worst [expr {max([predicted_span $ss_figures 0 0], [predicted_span $ff_figures 0 0])}]
  puts [format "eco_vt clock_axi: predicted span before %.1f ps (SS %.1f, FF %.1f)" $worst \
    [predicted_span $ss_figures 0 0] [predicted_span $ff_figures 0 0]]
  foreach ss $ss_cells ff $ff_cells {
    lassign $ss name master other ss_late ss_early
    lassign $ff - - - ff_late ff_early
    lassign $moves a b c d
    set trial [list [expr {$a + $ss_late}] [expr {$b + $ss_early}] [expr {$c + $ff_late}] [expr {$d + $ff_early}]]
    set ss_span [predicted_span $ss_figures [lindex $trial 0] [lindex $trial 1]]
    set ff_span [predicted_span $ff_figures [lindex $trial 2] [lindex $trial 3]]
    set span [expr {max($ss_span, $ff_span)}]
    if {$span < $worst - 0.5} {
      swap $name $master $other [format "predicted span SS %.1f ps, FF %.1f ps" $ss_span $ff_span]
      set_propagated_clock [all_clocks]
      set moves $trial
      set worst $span
    } else {
      puts [format "eco_vt clock_axi: %s left %s (would give SS %.1f ps, FF %.1f ps)" $name $master $ss_span $ff_span]
    }
  }
  lassign [clock_spans $tag] figures axi_pins
  puts [span_line $tag $figures]
  puts [format "eco_vt clock_axi: predicted span after %.1f ps (SS %.1f, FF %.1f); the span at FF as timed here %.1f ps" \
    $worst [predicted_span $ss_figures {*}[lrange $moves 0 1]] [predicted_span $ff_figures {*}[lrange $moves 2 3]] \
    [predicted_span $figures 0 0]]
}
