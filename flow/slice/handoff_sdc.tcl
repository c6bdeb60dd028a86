set mode $::env(HANDOFF_MODE)
set modes {
  func {constraints/dce_slice.sdc {constraints/dce_slice_budgets.tcl, frozen after the one rebudget}}
  shift {constraints/dce_slice_shift.sdc constraints/dce_slice_shift.sdc}
}
if {![dict exists $modes $mode]} {
  error "unknown mode $mode"
}
lassign [dict get $modes $mode] source budgets

# slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib

# routed slice
# The parasitics go in before the constraints, because at_mean_arrival picks its reference
# register on the propagated tree while the constraints are read.
set odb $::env(HANDOFF_ODB)
read_db $odb
read_spef [file rootname $odb].spef
set ::clock_tree_built 1
read_sdc $source

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# constraints as read
set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $sdc
set written [open $sdc]
set lines [split [string trimright [read $written] \n] \n]
close $written
set lines [lsearch -all -inline -not -regexp $lines {^#+$|^# Created by write_sdc$}]

set out [open $sdc w]
puts $out "# written by make slice-handoff (flow/slice/handoff_sdc.tcl), run $::env(HANDOFF_RUN)"
puts $out "# mode $mode, read from $source at SS"
puts $out "# port budgets from $budgets (Slice budgets and floorplan, Port budgets)"
puts $out "# input and output delays count from the named register's clock pin, as the budgets count"
puts $out "# from the mean clock arrival at the port registers"
puts $out "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
puts $out [join $lines \n]
close $out
puts "handoff: $mode written"
