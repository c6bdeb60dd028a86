# slew and setup repair on the routed database
# The slew limit of Liberty is judged with extracted parasitics, which the repair before routing
# could only estimate. A driver whose net breaks the limit is swapped to the next faster Vt of
# the same cell. Setup is then repaired the same way: the repair before routing has no setup
# margin, and the rebuilt slice of run r18 missed setup at sign-off by 4.3 ps on one path, so
# each cell on the data path of an endpoint under the margin goes to its next faster Vt. The
# flavours share one layout, so the routing stays as it is and only the GDS is written again.
foreach name {ECO_RESULTS ECO_SDC ECO_EXTRA_LIBS ECO_SETUP_MARGIN} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
set results $::env(ECO_RESULTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}
foreach lib $::env(ECO_EXTRA_LIBS) {
  read_liberty $lib
}
read_db $results/6_final.odb
# parasitics before the constraints, which choose the port budgets' reference register as they
# are read, as sign-off does
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# faster flavour of each driver on a net over the limit
set block [ord::get_db_block]
set faster {_R _L _L _SL}
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  with_output_to_variable report {
    report_check_types -max_slew -violators -digits 4
  }
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]]] {
      if {[get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name [get_cells -of_objects $pin]] [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  set swapped 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $master -> stem flavour] || $flavour eq "_SL"} {
      puts "eco: $name ($master) has no faster flavour"
      continue
    }
    set new_master [[ord::get_db] findMaster $stem[dict get $faster $flavour]]
    if {$new_master eq "NULL"} {
      puts "eco: $name ($master) has no faster flavour in this design's libraries"
      continue
    }
    $inst swapMaster $new_master
    puts "eco: round $round, $name from $master to [$new_master getName]"
    incr swapped
  }
  if {$swapped == 0} {
    break
  }
}
with_output_to_variable report {
  report_check_types -max_slew -violators
}
set remaining [llength [regexp -all -inline {VIOLATED} $report]]
puts "eco: $remaining slew violations remain at SS"

# setup at SS
set margin $::env(ECO_SETUP_MARGIN)
puts [format "eco: setup WNS %.1f ps before the setup rounds" [worst_slack -max]]
for {set round 1} {$round <= 4} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 \
    -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      dict set cells [$inst getName] $inst
    }
  }
  set swapped 0
  dict for {name inst} $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)(_R|_L)$} $master -> stem flavour] || [string match ICG* $master]} {
      continue
    }
    set new_master [[ord::get_db] findMaster $stem[dict get $faster $flavour]]
    if {$new_master eq "NULL"} {
      continue
    }
    $inst swapMaster $new_master
    puts "eco: setup round $round, $name from $master to [$new_master getName]"
    incr swapped
  }
  puts [format "eco: setup WNS %.1f ps after round %d (%d cells)" [worst_slack -max] $round $swapped]
  if {$swapped == 0 || [worst_slack -max] >= $margin} {
    break
  }
}
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps at SS" [worst_slack -max] [worst_slack -min]]

# results in place of the final ones
write_db $results/6_final.odb
# The netlist leaves out cells without signal pins (taps, fillers), as the final report does.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $results/6_final.v -remove_cells $physical
puts "eco: written"
