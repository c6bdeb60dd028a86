# one corner a session
# With several corners loaded, every view gets the slow corner's clock-to-output, so each corner
# is written by a session of its own.
set corner $::env(SLICE_CORNER)
set tags {slow SS fast FF typical TT}
if {![dict exists $tags $corner]} {
  error "unknown corner $corner"
}
set tag [dict get $tags $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz]]
    read_liberty [lindex $files 0]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(SLICE_ODB)

# slice constraints without a driver on the clock
# write_timing_model counts the clock port's driving cell into every arc, which would make the
# top read hold from the slice better than flat timing does.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} {
      lappend ports $port
    }
  }
  set_driving_cell_all {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(SLICE_SDC)

# scan enable
# One view serves both of the top's modes, so scan_en is left free here and its setup and hold
# arcs to clk come into the view, with the station budget of the scan ports. The top's shift
# constraints leave scan_en free and time those arcs; its functional constraints hold scan_en
# at 0, which leaves them untimed there.
unset_case_analysis [get_ports scan_en]
source /opt/signoff/sdc.tcl
set view_outside [at_mean_arrival core_clk]
set_input_delay {*}$view_outside -max 300 [get_ports scan_en]
set_input_delay {*}$view_outside -min 0 [get_ports scan_en]

# parasitics and clock by stage
# A database from the tree onwards has a built clock, and a routed one its own SPEF beside it.
# The clock is propagated before the estimate, which leaves the nets of an ideal clock out.
set stem [file rootname $::env(SLICE_ODB)]
if {[regexp {^[4-6]_} [file tail $stem]]} {
  set_propagated_clock [all_clocks]
}
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/common/set_rc.tcl
if {[file exists $stem.spef]} {
  read_spef $stem.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# views
set views $::env(SLICE_VIEWS)
write_timing_model -library_name dce_slice_$corner -cell_name dce_slice $views/dce_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dce_slice.lef
}
puts "slice views: $corner written from $::env(SLICE_ODB)"
