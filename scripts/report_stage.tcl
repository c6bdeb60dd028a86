foreach name {REPORT_ODB REPORT_SDC REPORT_CORNER REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "report_stage: $name is not set"
    exit 1
  }
}
file mkdir $::env(REPORT_OUT)
set corner $::env(REPORT_CORNER)
set tags {slow SS fast FF typical TT}
if {![dict exists $tags $corner]} {
  puts "report_stage: unknown corner $corner"
  exit 1
}
set tag [dict get $tags $corner]

# one corner a session
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
if {[info exists ::env(REPORT_EXTRA_LIBS)]} {
  foreach lib $::env(REPORT_EXTRA_LIBS) {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}
read_db $::env(REPORT_ODB)

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/common/set_rc.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted ($::env(REPORT_SPEF))"
} elseif {[regexp {^5_} [file tail $::env(REPORT_ODB)]]} {
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# clock arrival at every register and SRAM clock pin
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] eq "fakeram_256x64"} {
    set pin [get_pins [get_full_name $inst]/clk]
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
set block_pins {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "dce_slice"} {
    set pin [get_pins [get_full_name $inst]/clk]
    lappend block_pins [format "%.1f %s" [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
if {[llength $arrivals] == 0} {
  puts "report_stage: no clock pins found"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
proc arrival_at {fraction} {
  upvar arrivals arrivals count count
  return [lindex $arrivals [expr {int(($count - 1) * $fraction)}] 0]
}

# summary
set block [ord::get_db_block]
set lines [list \
  "database [file tail $::env(REPORT_ODB)], corner $corner, parasitics $parasitics, clocks propagated" \
  [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]] \
  [format "hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]] \
  [format "clock pins %d: arrival min %.1f, 5%% %.1f, median %.1f, 95%% %.1f, max %.1f ps" $count \
    [arrival_at 0] [arrival_at 0.05] [arrival_at 0.5] [arrival_at 0.95] [arrival_at 1]] \
  "earliest [lindex $arrivals 0 1], latest [lindex $arrivals end 1]" \
  "instances [llength [$block getInsts]]"]
foreach entry $block_pins {
  lappend lines "hardened block clock pin: $entry ps"
}
set summary [open $::env(REPORT_OUT)/summary_$corner.txt w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
set arrival_file [open $::env(REPORT_OUT)/clock_arrivals_$corner.txt w]
foreach entry $arrivals {
  puts $arrival_file [format "%.1f %s" {*}$entry]
}
close $arrival_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORT_OUT)/setup_paths_$corner.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $::env(REPORT_OUT)/hold_paths_$corner.txt
