# the slice instances of the routed top: name, lower left corner of the outline in um, orientation
# (make handoff-contexts; TOP_ODB names the database)
if {![info exists ::env(TOP_ODB)] || ![file exists $::env(TOP_ODB)]} {
  puts "slice_contexts: no TOP_ODB"
  exit 1
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dce_slice"} continue
  set box [$inst getBBox]
  lappend rows [list [$inst getName] [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [$inst getOrient]]
}
if {[llength $rows] != 8} {
  puts "slice_contexts: [llength $rows] slice instances, not 8"
  exit 1
}
foreach row [lsort -dictionary -index 0 $rows] {
  puts [format "CTX %s %.3f %.3f %s" {*}$row]
}
