set window $::env(WINDOW)
set report $::env(REPORT)

# libraries and netlists
suppress_msg 1212
set lib_list [open $::env(LIBS)]
foreach lib [split [string trim [read $lib_list]] "\n"] {
  read_liberty $lib
}
close $lib_list

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dce_top

read_sdc $::env(SDC)

# parasitics
# Each placed slice takes the slice's own SPEF under its instance path.
set parasitics "none"
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach instance [get_cells u_slice_*] {
    read_spef -path [get_full_name $instance] $::env(SLICE_SPEF)
  }
  set parasitics "spef"
}

# activity of the window
read_vcd -scope power_tb/dut $::env(VCD)

report_activity_annotation > $report.annotation
report_activity_annotation -report_unannotated > $report.unannotated
report_power -digits 6 > $report.power
report_power -digits 6 -format json > $report.json

# root gates, clock in and gated clock out
set gate_report [open $report.gates w]
foreach pin [get_pins {u_root_gate_*.u_cell/CLK u_root_gate_*.u_cell/GCLK}] {
  puts $gate_report "[get_full_name $pin] [get_property $pin activity]"
}
close $gate_report

set summary [open $report w]
puts $summary "window $window"
puts $summary "parasitics $parasitics"
puts $summary "activity $::env(VCD)"
close $summary
