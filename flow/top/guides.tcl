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
# The pull alone piled the cells that the placer had left in the spine along the strip's top edge
# at the spine's two edges, and legalisation packed them into two wedges at 90% cell area, where
# the detailed router did not converge (run record r12). So the cells are spread over the strip:
# each goes to its pulled location if its 5 um bin stays below INPUT_STAGE_DENSITY of the bin's
# area (other cells counted), else to the nearest point of the nearest bin with room. The cells
# that the placer left lowest choose first.
set density [expr {[info exists ::env(INPUT_STAGE_DENSITY)] ? $::env(INPUT_STAGE_DENSITY) : 0.45}]
set bin [expr {round(5.0 * $dbu)}]
set nx [expr {($x1 - $x0 + $bin - 1) / $bin}]
set ny [expr {($y1 - $y0 + $bin - 1) / $bin}]
set capacity [expr {$density * $bin * $bin}]
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set used($i,$j) 0.0
  }
}
proc guides_bin {v v0 step n} {
  return [expr {min(max(($v - $v0) / $step, 0), $n - 1)}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $input_stage [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
    continue
  }
  set key "[guides_bin $x $x0 $bin $nx],[guides_bin $y $y0 $bin $ny]"
  set used($key) [expr {$used($key) + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
set order {}
foreach inst [dict values $input_stage] {
  lassign [$inst getLocation] x y
  lappend order [list $y $x [$inst getName] $inst]
}
set moved 0
set spread 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $order]]] {
  lassign $entry y x name inst
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set area [expr {$width * double($height)}]
  set want_x [expr {min(max($x, $x0), $x1 - $width)}]
  set want_y [expr {min(max($y, $y0), $y1 - $height)}]
  set i [guides_bin $want_x $x0 $bin $nx]
  set j [guides_bin $want_y $y0 $bin $ny]
  set best {}
  if {$used($i,$j) + $area <= $capacity} {
    set best [list 0 $i $j]
  } else {
    # rings of bins around the wanted one; one ring past the first bin with room, since a bin of
    # the next ring can lie nearer
    set found -1
    for {set r 1} {$r < max($nx, $ny) && ($found < 0 || $r <= $found + 1)} {incr r} {
      for {set bi [expr {$i - $r}]} {$bi <= $i + $r} {incr bi} {
        for {set bj [expr {$j - $r}]} {$bj <= $j + $r} {incr bj} {
          if {max(abs($bi - $i), abs($bj - $j)) != $r || $bi < 0 || $bj < 0 || $bi >= $nx || $bj >= $ny} {
            continue
          }
          if {$used($bi,$bj) + $area > $capacity} {
            continue
          }
          set bx0 [expr {$x0 + $bi * $bin}]
          set by0 [expr {$y0 + $bj * $bin}]
          set px [expr {min(max($want_x, $bx0), min($bx0 + $bin, $x1) - $width)}]
          set py [expr {min(max($want_y, $by0), min($by0 + $bin, $y1) - $height)}]
          set distance [expr {hypot($px - $want_x, $py - $want_y)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $bi $bj $px $py]
          }
          if {$found < 0} {
            set found $r
          }
        }
      }
    }
    if {$best eq {}} {
      error "guides: no room in the south strip for $name"
    }
    lassign $best - i j want_x want_y
    incr spread
  }
  set used($i,$j) [expr {$used($i,$j) + $area}]
  if {$want_x != $x || $want_y != $y} {
    $inst setLocation $want_x $want_y
    incr moved
  }
}
puts "guides: input stage, $moved of [dict size $input_stage] cells pulled below [expr {$y1 / double($dbu)}] um, $spread of them spread to bins below [expr {$density * 100}]% cell area"
