# the detailed router's rules over the routed top, for the routing ECO (flow/top/eco_route.tcl)
# The router judges its rules inside its workers, whose edges lie on its gcell grid. Its last pass
# on r18's top reported no marker where one M3 corner-spacing marker lay, which sign-off's routing
# check and the DRC deck both found (run record r18, section Sign-off of the top). This session
# runs the router's checker again on a gcell grid four times as coarse as the router's (2.28 um
# against 0.57 um), in strips across the die: on a 70 um strip the router's own grid had taken more
# than 18 GB when it was stopped, the coarse one 12 GB in 130 s at four threads, and found that
# marker. The checker also reports shapes that are not defects (45 markers on that strip, where
# sign-off found one); the ECO routes each marker's nets again, which costs little. The session
# writes no database: the coarse grid is its own.
#   CHECK_ODB     the routed database, read only
#   CHECK_REPORT  the markers, in the checker's report format
#   CHECK_BOXES   boxes to check, in um, four numbers each; empty or unset: the whole die
#   CHECK_STRIPS  strips across the die when no boxes are given
foreach name {CHECK_ODB CHECK_REPORT CHECK_STRIPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "route_check: $name is not set"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "route_check: the database has no gcell grid"
  exit 1
}
set die [$block getDieArea]
set step [expr {570 * 4 * $dbu / 1000}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

set boxes {}
if {[info exists ::env(CHECK_BOXES)] && [string trim $::env(CHECK_BOXES)] ne ""} {
  set numbers $::env(CHECK_BOXES)
  if {[llength $numbers] % 4} {
    puts "route_check: CHECK_BOXES holds [llength $numbers] numbers, not four a box"
    exit 1
  }
  foreach {x0 y0 x1 y1} $numbers {
    lappend boxes [list [expr {max([$die xMin], round($x0 * $dbu))}] [expr {max([$die yMin], round($y0 * $dbu))}] \
      [expr {min([$die xMax], round($x1 * $dbu))}] [expr {min([$die yMax], round($y1 * $dbu))}]]
  }
} else {
  set strips $::env(CHECK_STRIPS)
  for {set i 0} {$i < $strips} {incr i} {
    set x0 [expr {[$die xMin] + [$die dx] * $i / $strips}]
    set x1 [expr {[$die xMin] + [$die dx] * ($i + 1) / $strips}]
    lappend boxes [list $x0 [$die yMin] $x1 [$die yMax]]
  }
}

set out [open $::env(CHECK_REPORT).part w]
set total 0
set index 0
foreach box $boxes {
  incr index
  set part $::env(CHECK_REPORT).box$index
  file delete $part
  set t0 [clock seconds]
  drt::check_drc -box $box -output_file $part -marker_name route_check_$index
  set category [$block findMarkerCategory route_check_$index]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  if {$count > 0 && ![file exists $part]} {
    puts "route_check: $count markers in box $index but no report"
    exit 1
  }
  if {[file exists $part]} {
    set fh [open $part]
    puts -nonewline $out [read $fh]
    close $fh
    file delete $part
  }
  incr total $count
  puts [format "route_check: box %d (%.1f %.1f %.1f %.1f um) %d markers in %d s" $index \
    [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}] \
    [expr {[lindex $box 2] / double($dbu)}] [expr {[lindex $box 3] / double($dbu)}] $count \
    [expr {[clock seconds] - $t0}]]
}
close $out
file rename -force $::env(CHECK_REPORT).part $::env(CHECK_REPORT)
puts "route_check: $total markers in [llength $boxes] boxes, written $::env(CHECK_REPORT)"
