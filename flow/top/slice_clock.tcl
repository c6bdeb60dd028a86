# clock arrivals inside the routed slice, one corner a session
# The top's ECO stage (flow/top/eco_vt.tcl, step clock_axi) places the AXI registers' clock among
# the core clock's sinks, and most of those sinks sit inside the slices, which the top sees only as
# Liberty abstracts. This session times the routed slice alone, on its own extracted wires and its
# functional constraints, and writes the earliest and latest arrival over its register and SRAM
# clock pins (clock gates pass the clock on and are no sinks), counted from its clk port, at two
# transitions on that port. The top adds them, interpolated at the transition that it sees at each
# slice instance's clk pin, to that pin's arrival. The constraints are the top's as they bear on
# the slice's clock: the period, the functional case of test_mode and scan_en, and the derates
# (5% on cells and wires, 10% on the SRAM). Flat timing (make flat-timing) measures the same sinks
# on the whole chip; this is the estimate that the ECO steers by.
#   SLICE_ODB, SLICE_SPEF             the routed slice and its wires
#   CLOCK_CORNER                      slow or fast
#   ECO_SEQ_LIBERTY                   the run-time SEQ copies of flat timing
#   CLOCK_OUT                         the file written, one line of figures in ps
foreach name {SLICE_ODB SLICE_SPEF CLOCK_CORNER ECO_SEQ_LIBERTY CLOCK_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "slice_clock: $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  puts "slice_clock: unknown corner $corner"
  exit 1
}
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_message STA 1212
foreach flavour {RVT LVT SLVT SRAM} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz]] 0]
  }
  set seq $::env(ECO_SEQ_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  if {![file exists $seq]} {
    puts "slice_clock: no $seq"
    exit 1
  }
  read_liberty $seq
}
read_liberty $lib_dir/fakeram_256x64.lib
foreach file [list $::env(SLICE_ODB) $::env(SLICE_SPEF)] {
  if {![file exists $file]} {
    puts "slice_clock: no $file"
    exit 1
  }
}
read_db $::env(SLICE_ODB)
read_spef $::env(SLICE_SPEF)
create_clock -name core_clk -period 889 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_propagated_clock [all_clocks]

set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} continue
  lappend sinks $pin
}
if {[llength $sinks] < 1000} {
  puts "slice_clock: only [llength $sinks] sinks on core_clk"
  exit 1
}
set out [open $::env(CLOCK_OUT) w]
puts $out "# corner port_transition sinks late_min late_max early_min early_max (ps from the clk port; flow/top/slice_clock.tcl)"
foreach slew {10 60} {
  set_input_transition $slew [get_ports clk]
  set late {}
  set early {}
  foreach pin $sinks {
    set late_time [get_property $pin arrival_max_rise]
    set early_time [get_property $pin arrival_min_rise]
    if {![string is double -strict $late_time] || ![string is double -strict $early_time]} {
      puts "slice_clock: no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend late [list $late_time [get_full_name $pin]]
    lappend early [list $early_time [get_full_name $pin]]
  }
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  puts $out [format "%s %d %d %.2f %.2f %.2f %.2f" $tag $slew [llength $late] [lindex $late 0 0] [lindex $late end 0] \
    [lindex $early 0 0] [lindex $early end 0]]
  puts [format "slice_clock %s, %d ps at clk: %d sinks, late %.1f (%s) to %.1f ps (%s), early %.1f to %.1f ps" $tag \
    $slew [llength $late] [lindex $late 0 0] [lindex $late 0 1] [lindex $late end 0] [lindex $late end 1] \
    [lindex $early 0 0] [lindex $early end 0]]
}
close $out
puts "slice_clock $tag: written $::env(CLOCK_OUT)"
