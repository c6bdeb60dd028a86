# slices by query
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {^u_slice_([0-7])$} [$inst getName] -> index]} {
    error "macro [$inst getName] is not one of the slices"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  error "found [dict size $slices] slices, expected 8"
}

# geometry
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set master [[dict get $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set south $::env(TOP_SOUTH_STRIP)
set side $::env(TOP_SIDE_STRIP)
set channel $::env(TOP_CHANNEL)
set spine [expr {$die_width - 2 * $side - 2 * $slice_width}]
set north [expr {$die_height - $south - 4 * $slice_height - 3 * $channel}]
puts "slice $slice_width x $slice_height um, spine $spine um, channels $channel um, north margin $north um"
if {$north < 0 || $spine < 80} {
  error "the slices do not fit the die"
}

# placement grid
# A slice's pins lie on its own M4 and M6 tracks (horizontal, pitches 48 and 64 nm from the
# slice's origin), so its origin must sit on the top's M4 and M6 tracks: y snaps to 0.192 um,
# the least common multiple of the two pitches. x snaps to 0.432 um (8 sites, 9 M5 tracks).
# Snapped to the rows alone, the clock pins of all eight slices had no access point (DRT-0073).
# Snapped to 2.16 um (rows and M4 only), the four southern slices' M6 pins fell between the
# top's M6 tracks, and detailed routing stopped at 3,232 shorts and jogs on M6 and V6 at their
# edges (run record r08). The slices need not sit on the rows: their blockage covers M1 to M6
# and the rows under them and their halos are cut.
set site_width 0.432
set track_grid 0.192
# pairs from the south, even slice west and mirrored
dict for {index inst} $slices {
  set pair [expr {$index / 2}]
  set y [expr {round(($south + $pair * ($slice_height + $channel)) / $track_grid) * $track_grid}]
  # The east slice is the west one's mirror image about the die's middle, which is on the grid
  # when the die width and the slice width are whole numbers of grid steps.
  set west_x [expr {round($side / $site_width) * $site_width}]
  if {$index % 2 == 0} {
    set x $west_x
    set orientation MY
  } else {
    set x [expr {$die_width - $west_x - $slice_width}]
    set orientation R0
  }
  set location [list [format %.3f $x] [format %.3f $y]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] % round($site_width * $dbu) != 0 || [$box yMin] % round($track_grid * $dbu) != 0} {
    error "[$inst getName] at [$box xMin] [$box yMin] is off the placement grid"
  }
}
