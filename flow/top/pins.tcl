# beam pins opposite their slices
# Slice 2p drives the west edge and slice 2p+1 the east edge, within the height of its own row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set beam_pins {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice_$index]
  if {$inst eq "NULL"} {
    error "u_slice_$index not found"
  }
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu) + 1.0}]
  set y1 [expr {[$box yMax] / double($dbu) - 1.0}]
  set names [list beam_valid\[$index\]]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names beam_row\[[expr {8 * $index + $bit}]\]
  }
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend names beam_pixels\[[expr {256 * $index + $bit}]\]
  }
  set edge [expr {$index % 2 == 0 ? "left" : "right"}]
  set_io_pin_constraint -pin_names $names -region $edge:$y0-$y1
  lappend beam_pins {*}$names
}

# every other port on the south edge
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $beam_pins} {
    lappend south_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
puts "pins: [llength $beam_pins] beam pins on the side edges, [llength $south_pins] on the south edge"
