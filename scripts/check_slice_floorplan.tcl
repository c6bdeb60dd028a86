set failures 0
proc report {result item detail} {
  global failures
  if {$result ne "PASS"} {
    incr failures
  }
  puts [format "%-4s %-24s %s" $result $item $detail]
}

proc finish {} {
  global failures
  puts "$failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# flow settings
set settings {}
if {![info exists ::env(SLICE_CONFIG)] || [catch {open $::env(SLICE_CONFIG)} handle]} {
  report FAIL settings "cannot read the flow settings (SLICE_CONFIG)"
  finish
}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    report FAIL settings "$name is not set"
    finish
  }
  return [dict get $settings $name]
}

# targets
set utilization_target 53.0
set utilization_band 1.0
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set chain_count [setting SCAN_CHAINS]
set chain_limit [setting SCAN_CHAIN_LIMIT]

# routing layers
set lowest [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
report [expr {$lowest eq "M2" && $highest eq "M6" ? "PASS" : "FAIL"}] routing_layers \
  "signal layers $lowest to $highest, required M2 to M6"

# placed database
if {![info exists ::env(SLICE_ODB)] || [catch {read_db $::env(SLICE_ODB)} message]} {
  report FAIL database "cannot read the placed database (SLICE_ODB): [expr {[info exists message] ? $message : {}}]"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization
# Standard cells with taps, and SRAMs, over the core area. Fillers and decaps are left out, so the
# routed figure counts the tree and repair buffers and nothing that only fills rows.
proc utilization {block} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  list [expr {100.0 * $used / ([$core dx] * double([$core dy]))}] [expr {[$core dx] * double([$core dy]) / $units / $units}]
}

lassign [utilization $block] placed core_area
report [expr {abs($placed - $utilization_target) <= $utilization_band ? "PASS" : "FAIL"}] utilization \
  [format "%.2f%% of %.0f um2 at placement, target %.0f%% +- %.0f" $placed $core_area $utilization_target $utilization_band]

# The routed figure, from the final database beside the placed one, is given and not judged.
set routed_odb [file join [file dirname $::env(SLICE_ODB)] 6_final.odb]
if {[info exists ::env(SLICE_ROUTED_ODB)]} {
  set routed_odb $::env(SLICE_ROUTED_ODB)
}
if {![file exists $routed_odb]} {
  puts [format "%-4s %-24s %s" N/A utilization_routed "no routed database"]
} elseif {[catch {odb::read_db [odb::dbDatabase_create] $routed_odb} routed_db] || $routed_db eq "NULL"} {
  report FAIL utilization_routed "cannot read $routed_odb"
} else {
  lassign [utilization [[$routed_db getChip] getBlock]] routed routed_core
  puts [format "%-4s %-24s %s" N/A utilization_routed \
    [format "%.2f%% of %.0f um2 after routing, not judged (%s)" $routed $routed_core $routed_odb]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# macros, orientation and grid
set expected {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {^u_fault_map\.u_(mask|field)\.} $name]} {
    set orient MY
  } elseif {[regexp {^u_buffer\.gen_bank\\?\[(\d)\\?\]\.} $name -> bank]} {
    set orient [expr {$bank == 0 ? "MY" : "R0"}]
  } else {
    report FAIL macro_orientation "$name is not a planned SRAM"
    continue
  }
  dict set expected $inst $orient
}
set wrong {}
set off_grid {}
set core [$block getCoreArea]
foreach inst [dict keys $expected] {
  if {[$inst getOrient] ne [dict get $expected $inst]} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  set site_offset [expr {([$box xMin] - [$core xMin]) % round(0.054 * $dbu)}]
  set track_offset [expr {[$box yMin] % round(2.16 * $dbu)}]
  if {$site_offset || $track_offset || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend off_grid [$inst getName]
  }
}
report [expr {[llength $macros] == 10 && ![llength $wrong] ? "PASS" : "FAIL"}] macro_orientation \
  "[llength $macros] SRAMs, [llength $wrong] not as planned [join $wrong {, }]"
report [expr {![llength $off_grid] ? "PASS" : "FAIL"}] macro_grid \
  "[llength $off_grid] SRAMs off the site or 2.16 um grid or not fixed [join $off_grid {, }]"

# keep-outs
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
report [expr {![llength $intruders] ? "PASS" : "FAIL"}] macro_keepout \
  "[llength $intruders] cells within $halo_x x $halo_y um of an SRAM [join [lrange $intruders 0 4] {, }]"

# pin sides
set die [$block getDieArea]
set misplaced {}
set pins 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$port getName]
  set bpins [$port getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[string match out_* $name]} {
        set on_edge [expr {[$shape xMax] == [$die xMax]}]
      } else {
        set on_edge [expr {[$shape xMin] == [$die xMin]}]
      }
      if {!$on_edge || $layer ni {M4 M6}} {
        lappend misplaced "$name $layer"
      }
    }
  }
}
report [expr {$pins && ![llength $misplaced] ? "PASS" : "FAIL"}] pin_sides \
  "$pins pins, [llength $misplaced] off their edge or layer [join [lrange $misplaced 0 4] {, }]"

# M6 pins clear of the M6 straps
set bands {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend bands [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set spacing [expr {round(0.032 * $dbu)}]
set crowded {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$port getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] ne "M6"} {
        continue
      }
      foreach band $bands {
        if {[$shape yMax] + $spacing > [lindex $band 0] && [$shape yMin] - $spacing < [lindex $band 1]} {
          lappend crowded [$port getName]
          break
        }
      }
    }
  }
}
report [expr {[llength $bands] && ![llength $crowded] ? "PASS" : "FAIL"}] pin_strap_clearance \
  "[llength $crowded] M6 pins in line with an M6 strap [join [lrange $crowded 0 4] {, }]"

# scan chains
# A chain is followed from its scan_in port through SI and QN, passing through buffers only.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name] || [string match HB* $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend loads {*}[net_loads [$output getNet]]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set chain_report {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$input getNet]
  set length 0
  set closed 0
  while {$length <= [dict size $flops]} {
    set next ""
    foreach load [net_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {$load eq $output} {
          set closed 1
        }
      } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$closed || $next eq ""} {
      break
    }
    dict incr flops [$next getName]
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  lappend chain_report $length
  if {!$closed} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length > $chain_limit} {
    lappend chain_faults "chain $chain holds $length"
  }
}
set unchained 0
set twice 0
dict for {name count} $flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr twice
  }
}
report [expr {![llength $chain_faults] && !$unchained && !$twice && [dict size $flops] ? "PASS" : "FAIL"}] \
  scan_chains "[llength $chain_report] of $chain_count chains, lengths [join $chain_report {, }] (limit $chain_limit),\
 $unchained flops unchained, $twice twice [join $chain_faults {, }]"

# scan enable on every SE pin
set enable_port [$block findBTerm scan_en]
set enabled 0
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  foreach load [net_loads [$enable_port getNet]] {
    if {![string match *dbBTerm* $load] && [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SE"} {
      incr enabled
    }
  }
}
report [expr {$enabled == [dict size $flops] && $enabled ? "PASS" : "FAIL"}] scan_enable \
  "$enabled of [dict size $flops] SE pins on scan_en"

finish
