set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out $env(FLAT_OUT)
file mkdir $out
set facts [open $out/facts.tsv w]
set report [open $out/report.txt w]
set started [clock seconds]

proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc say {line} {
  puts $::report $line
  flush $::report
  puts $line
}

proc ps {seconds} {
  if {abs($seconds) > 1e-3} { return inf }
  format %.1f [expr {$seconds * 1e12}]
}

proc elapsed {} { expr {[clock seconds] - $::started} }

proc scope_of {name} {
  if {[regexp {^(u_slice_[0-9]+)/} $name -> instance]} { return $instance }
  return top
}

# every worst path per endpoint, as {endpoint {slack startpoint}}
proc worst_by_endpoint {side args} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    set slack [$end slack]
    set endpoint [get_full_name [[$end vertex] pin]]
    if {[dict exists $found $endpoint] && [lindex [dict get $found $endpoint] 0] <= $slack} continue
    dict set found $endpoint [list $slack [get_full_name [get_property $end startpoint]]]
  }
  return $found
}

# wns, tns, endpoints, violating endpoints and the worst endpoint of one group
proc summarize {ends} {
  set worst 1.0
  set total 0.0
  set failing 0
  set worst_end -
  dict for {endpoint value} $ends {
    set slack [lindex $value 0]
    if {$slack < $worst} {
      set worst $slack
      set worst_end "[lindex $value 1] -> $endpoint"
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {![dict size $ends]} { return [list - - 0 0 -] }
  list [ps $worst] [ps $total] [dict size $ends] $failing $worst_end
}

proc group_fact {group setup hold} {
  lassign [summarize $setup] setup_wns setup_tns setup_count setup_failing setup_worst
  lassign [summarize $hold] hold_wns hold_tns hold_count hold_failing hold_worst
  fact group $group $setup_wns $setup_tns $setup_count $setup_failing $hold_wns $hold_tns $hold_count $hold_failing
  say [format "%-18s setup %9s ps  tns %11s  %6d ends %5d failing   hold %9s ps  tns %11s  %6d ends %5d failing" \
    $group $setup_wns $setup_tns $setup_count $setup_failing $hold_wns $hold_tns $hold_count $hold_failing]
  if {$setup_failing} { say "    worst setup: $setup_worst" }
  if {$hold_failing} { say "    worst hold: $hold_worst" }
}

if {[catch {

# inputs
set parasitics $env(FLAT_PARASITICS)
if {$parasitics ni {spef estimate none}} { error "FLAT_PARASITICS must be spef, estimate or none, not $parasitics" }
set inputs {TOP_NETLIST SLICE_NETLIST FLAT_SDC}
if {$parasitics ne "none"} { lappend inputs TOP_SPEF SLICE_SPEF }
foreach name $inputs {
  if {![info exists env($name)] || $env($name) eq "" || ![file readable $env($name)]} {
    error "input $name is missing: [expr {[info exists env($name)] ? $env($name) : {unset}}]"
  }
}
fact session $mode $corner $parasitics
if {$parasitics eq "none"} {
  say "no parasitics, development only: these figures never count as a pass"
}
if {$parasitics eq "estimate"} {
  say "parasitics estimated from placement, development only: these figures never count as a pass"
}
say "flat timing, mode $mode, corner $corner"
foreach name $inputs { say "  $name $env($name)" }

# liberty
# Every flavour is read, so that any cell of the flow links. The SEQ files come from run-time
# copies, because OpenSTA passes no rising edge through an ICG whose SE is held at 1.
set library $env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach flavour {RVT LVT SLVT SRAM} {
  read_liberty $library/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $env(FLAT_SEQ_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $library/fakeram_256x64.lib

# netlists
read_verilog $env(SLICE_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design dce_top

# Taps, fillers and decaps have no Liberty and link as empty boxes. Any other unknown cell is an error.
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ni {NULL {}}} continue
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  dict incr unknown $master
}
if {[dict size $unknown]} { error "cells without Liberty: $unknown" }

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dce_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} { error "expected eight dce_slice instances, found [llength $slices]: $slices" }
fact slices {*}$slices
say "linked at [elapsed] s: [llength $slices] slice instances"

# parasitics
# The report lists unannotated drivers, then partly annotated drivers, each followed by the load
# pins that lack parasitics. A missing piece is charged to the level that holds its pins.
if {$parasitics ne "none"} {
  read_spef $env(TOP_SPEF)
  foreach instance $slices { read_spef -path $instance $env(SLICE_SPEF) }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  set floating {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    set pin [string trim $line]
    if {$pin eq ""} continue
    set load [string match "  *" $line]
    # A driver that reaches no load (the tree builder's dummy loads, clkload*) has no net to
    # annotate. It is counted, not charged.
    if {$section eq "unannotated" && !$load} {
      set object [get_pins -quiet $pin]
      if {$object ne ""} {
        set net [get_nets -quiet -of_objects $object]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
          dict incr floating [scope_of $pin]
          continue
        }
      }
    }
    if {$section eq "unannotated" || $load} { dict lappend missing [scope_of $pin] $pin }
  }
  dict for {scope count} $floating {
    fact floating_drivers $scope $count
    say "  $scope: $count drivers without a load, not charged"
  }
  set incomplete 0
  foreach scope [concat top $slices] {
    set pins [expr {[dict exists $missing $scope] ? [dict get $missing $scope] : {}}]
    fact annotation $scope [llength $pins] [lindex $pins 0]
    if {[llength $pins]} {
      say "  $scope: [llength $pins] pins without parasitics, first [lindex $pins 0]"
      incr incomplete
    }
  }
  if {$incomplete} { error "the SPEF files leave nets of $incomplete levels unannotated" }
  say "parasitics read and complete at [elapsed] s"
}

# constraints
# The SDC takes its port budgets from the mean arrival of the propagated clock.
set ::clock_tree_built 1
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]
say "constraints read at [elapsed] s"

# one sink made late
# Only the bad-input target sets FLAT_SINK_DELAY (a clock pin and a time in ps). An SDF wire delay
# into that pin makes the sink later by the time, late and early. The derates scale an annotated
# delay too, so a first annotation of 100 ps measures their factor.
if {[info exists env(FLAT_SINK_DELAY)] && $env(FLAT_SINK_DELAY) ne ""} {
  lassign $env(FLAT_SINK_DELAY) name extra
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "FLAT_SINK_DELAY names no pin: $name" }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} { error "FLAT_SINK_DELAY: $name has [llength $driver] drivers" }
  set sdf_pins [lmap object [list $driver $pin] { regsub -all {[^A-Za-z0-9_/]} [get_full_name $object] {\\&} }]
  set late_before [get_property $pin arrival_max_rise]
  set early_before [get_property $pin arrival_min_rise]
  set late_wire [expr {$late_before - [get_property $driver arrival_max_rise]}]
  set early_wire [expr {$early_before - [get_property $driver arrival_min_rise]}]
  set late_scale ""
  foreach step {measure delay} {
    if {$step eq "measure"} {
      lassign {100 100} early_delay late_delay
    } else {
      set early_delay [expr {($early_wire + $extra) / $early_scale}]
      set late_delay [expr {($late_wire + $extra) / $late_scale}]
    }
    set channel [open $out/sink_delay.sdf w]
    puts $channel "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"dce_top\") (DIVIDER /) (TIMESCALE 1ps)"
    puts $channel "  (CELL (CELLTYPE \"dce_top\") (INSTANCE) (DELAY (ABSOLUTE"
    puts $channel [format "    (INTERCONNECT %s %s (%.4f:%.4f:%.4f) (%.4f:%.4f:%.4f))))))" {*}$sdf_pins \
      $early_delay $late_delay $late_delay $early_delay $late_delay $late_delay]
    close $channel
    read_sdf $out/sink_delay.sdf
    set late_shift [expr {[get_property $pin arrival_max_rise] - $late_before}]
    set early_shift [expr {[get_property $pin arrival_min_rise] - $early_before}]
    set late_scale [expr {($late_shift + $late_wire) / $late_delay}]
    set early_scale [expr {($early_shift + $early_wire) / $early_delay}]
  }
  fact sink_delay $name [format %.1f $late_shift] [format %.1f $early_shift]
  say [format "test input: %s made %.1f ps later, late, and %.1f ps, early" $name $late_shift $early_shift]
}

# The mean is taken over every register of the chip here, slices included, so the reference can
# differ from the top's own sign-off run, which sees the slices as macros.
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock reference
    fact reference $clock $reference
    say "  port budgets on $clock count from $reference"
  }
}

# slack by level
say ""
say "slack (ps), worst path per endpoint"
set setup [worst_by_endpoint max]
set hold [worst_by_endpoint min]
say "all endpoints timed at [elapsed] s"
foreach instance $slices {
  set inside_setup [dict filter $setup script {endpoint value} { expr {[scope_of $endpoint] eq $instance} }]
  set inside_hold [dict filter $hold script {endpoint value} { expr {[scope_of $endpoint] eq $instance} }]
  group_fact $instance $inside_setup $inside_hold

  # Only registers that reach the instance's outputs can start a path into the top, and the
  # search from them alone is a fraction of the search from every register of the instance.
  set outputs [get_pins -filter "direction == output" $instance/*]
  set from {}
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[scope_of [get_full_name $pin]] eq $instance} { lappend from $pin }
  }
  set outward_setup {}
  set outward_hold {}
  if {[llength $from]} {
    set outward_setup [dict filter [worst_by_endpoint max -from $from] script {endpoint value} { expr {[scope_of $endpoint] eq "top"} }]
    set outward_hold [dict filter [worst_by_endpoint min -from $from] script {endpoint value} { expr {[scope_of $endpoint] eq "top"} }]
  }
  group_fact $instance>top $outward_setup $outward_hold
  puts "$instance timed at [elapsed] s"
}

# Clock ports are left out as startpoints, because the search from them runs through the whole tree.
set from [all_inputs -no_clocks]
foreach pin [all_registers -clock_pins] {
  if {[scope_of [get_full_name $pin]] eq "top"} { lappend from $pin }
}
set own_setup [dict filter [worst_by_endpoint max -from $from] script {endpoint value} { expr {[scope_of $endpoint] eq "top"} }]
set own_hold [dict filter [worst_by_endpoint min -from $from] script {endpoint value} { expr {[scope_of $endpoint] eq "top"} }]
group_fact top $own_setup $own_hold
say "groups timed at [elapsed] s"

# clock generators
# A register whose output makes a generated clock passes the core clock on, as a clock gate does.
# Its clock pin is a point on the core clock's path and no sink. A generated clock whose source is
# reached from the core clock is the core clock's, and its registers are sinks.
set register_clocks {}
foreach pin [all_registers -clock_pins] { dict set register_clocks [get_full_name $pin] 1 }
set reached {}
set generators {}
if {[llength [get_clocks -quiet core_clk]]} {
  set reached core_clk
  set core_sources [lmap source [get_property [get_clocks core_clk] sources] { get_full_name $source }]
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set traced 0
    foreach source [get_property $clock sources] {
      foreach start [get_fanin -to $source -startpoints_only -flat] {
        set name [get_full_name $start]
        if {$name in $core_sources} {
          set traced 1
        } elseif {[dict exists $register_clocks $name] && "core_clk" in [lmap each [get_property $start clocks] { get_full_name $each }]} {
          set traced 1
          if {$name ni $generators} { lappend generators $name }
        }
      }
    }
    if {!$traced} { error "generated clock [get_full_name $clock] is not reached from core_clk" }
    lappend reached [get_full_name $clock]
  }
}

# clock sinks
# Every register and SRAM clock pin that core_clk reaches, directly or through a generator. Clock
# gates and generators pass the clock on and are no sinks. A sink without a clock leaves its
# register untimed, in either mode.
set late {}
set early {}
set slew {}
set sink_clock {}
set other 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  if {$name in $generators} continue
  set clock [lindex [lmap each $clocks { if {$each in $reached} { set each } else continue }] 0]
  if {$clock eq ""} {
    incr other
    continue
  }
  dict set late $name [get_property $pin arrival_max_rise]
  dict set early $name [get_property $pin arrival_min_rise]
  dict set slew $name [get_property $pin slew_max]
  dict set sink_clock $name $clock
}
fact unclocked [llength $unclocked] [lindex $unclocked 0]
if {[llength $unclocked]} {
  say ""
  say "[llength $unclocked] register and SRAM clock pins get no clock, first [lindex $unclocked 0]"
}

if {$mode eq "func"} {
  if {![dict size $late]} { error "no register or SRAM clock pin on core_clk" }
  set by_late [lsort -real -stride 2 -index 1 $late]
  set by_early [lsort -real -stride 2 -index 1 $early]
  set by_slew [lsort -real -stride 2 -index 1 $slew]
  lassign [lrange $by_late 0 1] late_first late_min
  lassign [lrange $by_late end-1 end] late_last late_max
  lassign [lrange $by_early 0 1] early_first early_min
  lassign [lrange $by_early end-1 end] early_last early_max
  lassign [lrange $by_slew end-1 end] slew_pin slew_max
  set late_skew [expr {$late_max - $late_min}]
  set early_skew [expr {$early_max - $early_min}]
  set derived [llength [lsearch -all -not -exact [dict values $sink_clock] core_clk]]

  say ""
  say "core_clk at [dict size $late] register and SRAM clock pins, $derived of them through [llength $generators] clock generator ($other pins on other clocks left out)"
  say [format "  insertion, late   %7.1f ps at %s" $late_max $late_last]
  say [format "  earliest, late    %7.1f ps at %s" $late_min $late_first]
  say [format "  skew, late        %7.1f ps" $late_skew]
  say [format "  insertion, early  %7.1f ps at %s" $early_max $early_last]
  say [format "  earliest, early   %7.1f ps at %s" $early_min $early_first]
  say [format "  skew, early       %7.1f ps" $early_skew]
  say [format "  worst clock-pin slew %.1f ps at %s" $slew_max $slew_pin]
  fact insertion $late_max $late_last
  if {$late_skew >= $early_skew} {
    fact skew $late_skew $late_first $late_last
  } else {
    fact skew $early_skew $early_first $early_last
  }
  fact clock_slew $slew_max $slew_pin

  # spans by clock and the generators, for information
  foreach clock $reached {
    set pins [dict keys [dict filter $sink_clock value $clock]]
    if {![llength $pins]} continue
    set late_times [lsort -real [lmap pin $pins { dict get $late $pin }]]
    set early_times [lsort -real [lmap pin $pins { dict get $early $pin }]]
    set late_span [expr {[lindex $late_times end] - [lindex $late_times 0]}]
    set early_span [expr {[lindex $early_times end] - [lindex $early_times 0]}]
    fact span $clock [llength $pins] [format %.1f $late_span] [format %.1f $early_span]
    say [format "  %-11s %5d pins, late %7.1f to %7.1f ps, span %5.1f; early %7.1f to %7.1f ps, span %5.1f" \
      $clock [llength $pins] [lindex $late_times 0] [lindex $late_times end] $late_span \
      [lindex $early_times 0] [lindex $early_times end] $early_span]
  }
  foreach name $generators {
    set pin [get_pins $name]
    set paths {}
    foreach side {max min} {
      set ends [dict merge [worst_by_endpoint $side -from $pin] [worst_by_endpoint $side -to [get_cells -of_objects $pin]]]
      set worst [lsort -real -stride 2 -index {1 0} $ends]
      lappend paths [expr {[llength $worst] ? [ps [lindex $worst 1 0]] : "-"}] \
        [expr {[llength $worst] ? "[lindex $worst 1 1] -> [lindex $worst 0]" : "-"}]
    }
    lassign $paths setup setup_path hold hold_path
    set generator_late [get_property $pin arrival_max_rise]
    set generator_early [get_property $pin arrival_min_rise]
    fact generator $name [format %.1f $generator_late] [format %.1f $generator_early] $setup $hold
    say [format "  clock generator %s, arrival late %.1f ps, early %.1f ps" $name $generator_late $generator_early]
    say "    its own paths: setup $setup ps ($setup_path), hold $hold ps ($hold_path)"
  }

  foreach instance [concat top $slices] {
    set times [dict values [dict filter $late script {pin time} { expr {[scope_of $pin] eq $instance} }]]
    set times [lsort -real $times]
    fact latency $instance [llength $times] [lindex $times 0] [lindex $times end]
    say [format "  %-10s %5d pins, late arrival %7.1f to %7.1f ps" $instance [llength $times] [lindex $times 0] [lindex $times end]]
  }
}

# port budgets used in place
# For each slice port, the part of the cycle that the top takes, counted from the mean late clock
# arrival at that instance's own registers, as the slice's budgets are: arrival at an input pin
# less the mean, and for an output the mean plus the period less the required time at the pin.
if {$mode eq "func"} {
  set period [get_property [get_clocks core_clk] period]
  set budget_file [open $out/budgets.tsv w]
  foreach instance $slices {
    set times [dict values [dict filter $late script {pin time} { expr {[scope_of $pin] eq $instance} }]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach pin [get_pins $instance/*] {
      set port [get_property $pin lib_pin_name]
      if {$port in {clk test_mode scan_en} || [string match scan_* $port]} continue
      set direction [get_property $pin direction]
      # The port is a hierarchical pin without timing, so the leaf pins on its net inside the
      # instance stand in: the loads of an input, the driver of an output.
      set net [get_nets -quiet $instance/$port]
      if {$net eq ""} continue
      set arrival ""
      set slack ""
      foreach leaf [get_pins -quiet -of_objects $net] {
        set leaf_direction [get_property $leaf direction]
        if {($direction eq "input") != ($leaf_direction eq "input")} continue
        foreach edge {rise fall} {
          set time [get_property $leaf arrival_max_$edge]
          if {$time ne "" && ($arrival eq "" || $time > $arrival)} { set arrival $time }
        }
        set leaf_slack [get_property $leaf slack_max]
        if {$leaf_slack ne "" && ($slack eq "" || $leaf_slack < $slack)} { set slack $leaf_slack }
      }
      if {$arrival eq "" || $slack eq "" || $slack > 1e6} continue
      if {$direction eq "input"} {
        set used [expr {$arrival - $mean}]
      } else {
        set used [expr {$mean + $period - ($arrival + $slack)}]
      }
      puts $budget_file [format "%s\t%s\t%s\t%.1f" $instance $direction $port $used]
    }
  }
  close $budget_file
  say "port budgets used in place: budgets.tsv"
}

# clock slew limit
set sdc_text [read [set channel [open $env(FLAT_SDC)]]]
close $channel
if {[regexp -line {^\s*set_max_transition\b.*} $sdc_text limit_line]} {
  fact slew_limit set $limit_line
  say "the SDC sets a max transition ($limit_line), which this script does not compare"
} else {
  fact slew_limit none
  say "the SDC sets no max transition, so clock-pin slew has no limit to meet"
}

fact complete [elapsed]
say "session complete in [elapsed] s"

} message]} {
  fact error $message
  say "error: $message"
  close $facts
  close $report
  exit 1
}

close $facts
close $report
exit 0
