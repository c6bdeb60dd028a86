# stations beside their slices
# After global placement each station's cells are pulled into the half of the spine next to its
# slice's spine edge, within the slice's row, so that its 256 pixel bits leave over a short, equal
# hop. The cells that share a small net with the slice's spine-edge pins (the inverters behind
# the scan flops' QN, mostly) go along, or the placer leaves them where the station first landed
# and the bits run back and forth along the spine. Legalisation follows in the flow. Placement
# regions were tried first, but with the spine split into eight regions the global placer stalled
# at an overflow of 0.8.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set margin [expr {round(3.0 * $dbu)}]

foreach inst [$block getInsts] {
  if {[regexp {^u_slice_([0-7])$} [$inst getName] -> index]} {
    set slice($index) [$inst getBBox]
  }
}

foreach inst [$block getInsts] {
  if {[regexp {^u_station_([0-7])[./]} [$inst getName] -> index]} {
    dict set members($index) [$inst getName] $inst
  }
}

# cells on the small nets of the slice's spine edge
for {set index 0} {$index < 8} {incr index} {
  foreach iterm [[$block findInst u_slice_$index] getITerms] {
    set net [$iterm getNet]
    if {[regexp {^(out_|clk$|scan_)} [[$iterm getMTerm] getName]]} {
      continue
    }
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 4} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        dict set members($index) [$inst getName] $inst
      }
    }
  }
}

for {set index 0} {$index < 8} {incr index} {
  if {![info exists members($index)] || ![info exists slice($index)]} {
    error "guides: u_station_$index or u_slice_$index not found"
  }
  set box $slice($index)
  if {$index % 2 == 0} {
    set x0 [expr {[$box xMax] + $margin}]
    set x1 [expr {$spine_middle - $margin}]
  } else {
    set x0 [expr {$spine_middle + $margin}]
    set x1 [expr {[$box xMin] - $margin}]
  }
  set y0 [expr {[$box yMin] + $margin}]
  set y1 [expr {[$box yMax] - $margin}]
  set moved 0
  foreach inst [dict values $members($index)] {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set new_x [expr {min(max($x, $x0), $x1 - $width)}]
    set new_y [expr {min(max($y, $y0), $y1 - $height)}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr moved
    }
  }

  # The root gate stands at the slice's clock pin, in the station's half of the spine.
  set gate [$block findInst u_root_gate_$index.u_cell]
  if {$gate eq "NULL"} {
    error "guides: u_root_gate_$index.u_cell not found"
  }
  set pin [[[$block findInst u_slice_$index] findITerm clk] getBBox]
  set gate_x [expr {$index % 2 == 0 ? $x0 : $x1 - [[$gate getMaster] getWidth]}]
  $gate setLocation $gate_x [expr {[$pin yMin]}]
  puts "guides: u_station_$index, $moved of [dict size $members($index)] cells pulled into ([expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]) ([expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}])"
}

# input stage in the south strip
# The input stage sits at the stripe pins, so that the whole cycle after it is left for the bus up
# the spine. Its registers go with the cells on their small nets (the zeroing gates and the
# inverters behind QN). The control units stay where the placer puts them, because their logic
# carries no unit name and would be left behind in the spine.
set x0 [expr {[$die xMin] + $margin}]
set x1 [expr {[$die xMax] - $margin}]
set y0 [expr {[$die yMin] + $margin}]
set y1 [expr {[$slice(0) yMin] - $margin}]
set input_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match u_input_stage.* [$inst getName]]} {
    continue
  }
  dict set input_stage [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 4} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {![[$neighbour getMaster] isBlock] && ![$neighbour isFixed]} {
        dict set input_stage [$neighbour getName] $neighbour
      }
    }
  }
}
if {[dict size $input_stage] == 0} {
  error "guides: no cells of u_input_stage found"
}
set moved 0
foreach inst [dict values $input_stage] {
  lassign [$inst getLocation] x y
  set new_x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
  set new_y [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts "guides: input stage, $moved of [dict size $input_stage] cells pulled below [expr {$y1 / double($dbu)}]"
