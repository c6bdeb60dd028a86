foreach name {REPORT_ODB REPORT_SDC REPORT_LIBS REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "report_placed: $name is not set"
    exit 1
  }
}
file mkdir $::env(REPORT_OUT)

# slow corner with placement parasitics
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set summary [open $::env(REPORT_OUT)/summary.txt w]
foreach line [list \
    "setup WNS [format %.1f [worst_slack -max]] ps" \
    "setup TNS [format %.1f [total_negative_slack -max]] ps" \
    "hold WNS [format %.1f [worst_slack -min]] ps" \
    "instances [llength [$block getInsts]]" \
    "clocks ideal, SS, placement parasitics"] {
  puts $line
  puts $summary $line
}
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(REPORT_OUT)/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $::env(REPORT_OUT)/hold_paths.txt

# boxes for the layout picture
if {[info exists ::env(REPORT_IMAGE)]} {
  set boxes [open $::env(REPORT_OUT)/boxes.txt w]
  set die [$block getDieArea]
  puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match {TAP*} $name] || [string match {FILL*} $name] || [string match {DECAP*} $name]} {
      continue
    } elseif {[string match {*DF*} $name] || [string match {ICG*} $name]} {
      set kind register
    } elseif {[string match {BUF*} $name] || [string match {HB*} $name] || [string match {INV*} $name]} {
      set kind buffer
    } else {
      set kind logic
    }
    set box [$inst getBBox]
    puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $boxes
}
