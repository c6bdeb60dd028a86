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
# A slice's pins lie on its own M4 tracks, so its origin must sit on the top's tracks as well as
# on the rows and sites. y snaps to 2.16 um (8 rows, 45 tracks of 48 nm) and x to 0.432 um
# (8 sites, 9 tracks). Snapped to the rows alone, the clock pins of all eight slices had no
# access point (DRT-0073).
set site_width 0.432
set row_height 2.16

# pairs from the south, even slice west and mirrored
dict for {index inst} $slices {
  set pair [expr {$index / 2}]
  set y [expr {round(($south + $pair * ($slice_height + $channel)) / $row_height) * $row_height}]
  if {$index % 2 == 0} {
    set x [expr {round($side / $site_width) * $site_width}]
    set orientation MY
  } else {
    set x [expr {round(($die_width - $side - $slice_width) / $site_width) * $site_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
