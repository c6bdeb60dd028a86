set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_west [expr {double([$die xMin]) / $dbu}]
set die_east [expr {double([$die xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

# edge position of each port
# A key is the fraction of the edge from the south end. Pixel bits follow their column, so a
# column's input and output pins are at the same height on the two edges. The fault-map data
# bits are spread beside the pixel columns, and single controls gather at the middle, where the
# clock pin is.
proc edge_key {name} {
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set singles {in_valid in_start ctl_repair_enable fm_write fm_read fm_word fm_rvalid rst_n clk
      test_mode scan_en stat_error out_valid}
    return [expr {0.47 + 0.005 * [lsearch $singles $name]}]
  }
  switch -- $bus {
    in_pixels - out_pixels { return [expr {($bit / 4 + 0.25 + 0.1 * ($bit % 4)) / 64.0}] }
    fm_wdata { return [expr {($bit + 0.3) / 64.0}] }
    fm_rdata { return [expr {($bit + 0.7) / 64.0}] }
    scan_in { return [expr {($bit + 0.45) / 6.0}] }
    scan_out { return [expr {($bit + 0.55) / 6.0}] }
    in_row - out_row - stat_row - fm_addr { return [expr {($bit + 0.3) / 8.0}] }
    stat_dead { return [expr {($bit + 0.4) / 7.0}] }
    stat_repaired { return [expr {($bit + 0.6) / 7.0}] }
  }
  error "pins: no edge position for $name"
}

set west {}
set east {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  if {[string match out_* $name]} {
    lappend east [list $name [edge_key $name]]
  } else {
    lappend west [list $name [edge_key $name]]
  }
}

# M6 power straps
# The grid's offset places the centre of the first M6 strap, and each VDD and VSS pair spans
# 0.672 um. No M6 pin may lie within 0.1 um of a pair, so that its wire can run inward on M6.
set strap_pitch $::env(SLICE_STRAP_PITCH)
set strap_start [expr {$core_south + $::env(SLICE_M6_STRAP_OFFSET) - 0.144}]
proc on_strap {y} {
  upvar strap_pitch pitch strap_start start
  set clearance 0.1
  set phase [expr {fmod($y - $start + $clearance + $pitch, $pitch)}]
  return [expr {$phase < 0.672 + 2 * $clearance}]
}

# Pins are spread evenly over the core height, alternately on M4 and M6, each on a track of its
# layer. An M6 slot over a strap moves to M4.
set margin 0.5
foreach side {west east} {
  set pins [lsort -real -index 1 [set $side]]
  set count [llength $pins]
  set step [expr {($core_north - $core_south - 2 * $margin) / $count}]
  set edge [expr {$side eq "west" ? $die_west : $die_east}]
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $pins $index 0]
    set y [expr {$core_south + $margin + ($index + 0.5) * $step}]
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    if {$layer eq "M6" && [on_strap $y]} {
      set layer M4
    }
    if {$layer eq "M4"} {
      set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
      set size {0.24 0.024}
    } else {
      set y [expr {0.016 + 0.064 * round(($y - 0.016) / 0.064)}]
      set size {0.24 0.032}
    }
    place_pin -pin_name $name -layer $layer -location [list $edge $y] -pin_size $size \
      -force_to_die_boundary
  }
}
