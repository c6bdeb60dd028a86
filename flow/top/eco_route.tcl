# routing ECO of the routed top, after the threshold-voltage swaps (flow/top/eco_vt.tcl)
# Two kinds of defect need wires to move, which the swaps cannot mend:
#   slew     a net over the Liberty's slew limit at SS (func) whose driver has no faster twin: its
#            driver goes to the next drive strength of its own flavour, a wider cell. On r18's
#            routed top, the net of a station register (SDFHx1, LVT) broke the 320 ps limit on
#            four pins after the slew swaps (run record r18, section Sign-off of the top).
#   markers  the detailed router's rules, checked over the whole routed top by a session of their
#            own (flow/top/route_check.tcl): r18's routed top held one M3 corner-spacing marker that
#            the router's last pass had not reported and sign-off's routing check found.
# The resized drivers are legalised with every other cell locked, after the fillers are taken
# out. The nets of each cell that moved or changed, and the nets of each marker, lose their wires;
# global routing gives them guides incrementally and the detailed router routes them, with every
# other wire left in place. The fillers then go back; sign-off's routing check judges the result.
#   ECO_IN, ECO_OUT   databases
#   ECO_SPEF          the extraction of the routed top (flow/top/eco_vt.tcl, step extract)
#   ECO_SDC_func, ECO_SEQ_LIBERTY, PLATFORM_DIR, SLICE_VIEWS    as for flow/top/eco_vt.tcl
#   FILL_CELLS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, FASTROUTE_TCL
#   ECO_ROUTE_MARKERS the checker's markers on ECO_IN (flow/top/route_check.tcl)
foreach name {ECO_IN ECO_OUT ECO_SPEF ECO_SDC_func ECO_SEQ_LIBERTY PLATFORM_DIR SLICE_VIEWS FILL_CELLS
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FASTROUTE_TCL ECO_ROUTE_MARKERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_route: $name is not set"
    exit 1
  }
}

# liberty at SS, as the slew step of flow/top/eco_vt.tcl reads it
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_message STA 1212
foreach flavour {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]] 0]
  }
  set seq $::env(ECO_SEQ_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  if {![file exists $seq]} {
    puts "eco_route: no $seq"
    exit 1
  }
  read_liberty $seq
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(SLICE_VIEWS)/dce_slice_slow.lib
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
if {![file exists $::env(ECO_SPEF)]} {
  puts "eco_route: no $::env(ECO_SPEF)"
  exit 1
}
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_func)
set_propagated_clock [all_clocks]

proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators -digits 4
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  return [lsort -unique $pins]
}

# the next drive strength of a master in its own flavour, or ""
# ASAP7 names a strength x1, x2, xp33, xp5 and so on; p stands for the decimal point.
proc strength {text} {
  if {[string index $text 0] eq "p"} {
    return [expr {double("0.[string range $text 1 end]")}]
  }
  return [expr {double($text)}]
}
proc stronger {master} {
  if {![regexp {^(.*)x(p?[0-9]+)_ASAP7_75t_([RLS]L?)$} $master -> stem size flavour]} {
    return ""
  }
  set best ""
  set best_size 1e9
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[regexp {^(.*)x(p?[0-9]+)_ASAP7_75t_([RLS]L?)$} $name -> other_stem other_size other_flavour]
          && $other_stem eq $stem && $other_flavour eq $flavour
          && [strength $other_size] > [strength $size] && [strength $other_size] < $best_size
          && [get_lib_cells -quiet */$name] ne ""} {
        set best $name
        set best_size [strength $other_size]
      }
    }
  }
  return $best
}

# nets over the slew limit, and their drivers
set pins [slew_violators]
puts "eco_route slew: [llength $pins] pins over the limit at SS before the ECO[expr {[llength $pins] ? ": [lrange $pins 0 9]" : ""}]"
set resize {}
foreach pin_name $pins {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net -filter "direction==output"] {
    if {[$pin is_top_level_port]} continue
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[dict exists $resize $name] || [string match ICG* $master] || $master eq "dce_slice"
        || [string match fakeram* $master]} continue
    set other [stronger $master]
    if {$other eq ""} {
      puts "eco_route slew: $name ($master) has no stronger master; its net [get_full_name $net] stays"
      continue
    }
    dict set resize $name [list $master $other $pin_name]
  }
}

# the checker's markers, read from its report:
#   violation type: Corner Spacing
#       srcs: net:_03698_ net:net8847
#       bbox = (293.4270, 358.4970) - (293.4510, 358.5210) on Layer M3
proc router_markers {report} {
  if {![file exists $report]} {
    puts "eco_route: no $report"
    exit 1
  }
  set found {}
  set type ""
  set fh [open $report]
  foreach line [split [read $fh] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      # the names as written, escapes included: the text is not read as a Tcl list
      foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
        -> x0 y0 x1 y1 layer]} {
      lappend found [list $type $layer $x0 $y0 $nets]
    } else {
      close $fh
      puts "eco_route: unparsed line in $report: $line"
      exit 1
    }
  }
  close $fh
  return $found
}
# a net of a marker by its reported name, with or without the escapes of its brackets
proc marker_net {name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  puts "eco_route: no net $name"
  exit 1
}
set markers [router_markers $::env(ECO_ROUTE_MARKERS)]
puts "eco_route markers: [llength $markers] of the checker's markers before the ECO"
set reroute {}
foreach marker $markers {
  lassign $marker type layer x y nets
  puts "eco_route marker: $type on $layer at $x $y um, nets $nets"
  foreach name $nets {
    set net [marker_net $name]
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set reroute [$net getName] "marker $type"
  }
}

if {![dict size $resize] && ![dict size $reroute]} {
  puts "eco_route: nothing to mend"
  write_db $::env(ECO_OUT)
  puts "eco_route: written $::env(ECO_OUT)"
  exit
}

# resize and legalise, every other cell locked
source $::env(FASTROUTE_TCL)
global_route -start_incremental
remove_fillers
set status {}
set where {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set where [$inst getName] [$inst getLocation]
}
# the resized cells by their names in the database, whose brackets are escaped
set resized {}
dict for {name entry} $resize {
  lassign $entry from to pin_name
  replace_cell $name $to
  set inst [sta::sta_to_db_inst [get_cells $name]]
  dict set resized [$inst getName] 1
  if {[[$inst getMaster] getName] ne $to} {
    puts "eco_route: $name is still [[$inst getMaster] getName] after the resize to $to"
    exit 1
  }
  puts "eco_route slew: $name $from -> $to (slew at $pin_name)"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $resized $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [$inst getPlacementStatus] ne [dict get $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $where $name]} {
    puts "eco_route: $name was added by the legaliser"
    exit 1
  }
  if {[$inst getLocation] ne [dict get $where $name] || [dict exists $resized $name]} {
    if {![dict exists $resized $name]} {
      incr moved
      puts "eco_route: $name moved from [dict get $where $name] to [$inst getLocation]"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] "pin of $name"
      }
    }
  }
}
if {$moved} {
  puts "eco_route: $moved cells other than the resized ones moved"
  exit 1
}

# wires of the changed nets, then incremental guides and detailed routing
dict for {name why} $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_route: wires of $name removed ($why)"
}
global_route -end_incremental

# The router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did not
# touch, once its passes rip that net up: on r18's top, u_slice_3/in_pixels[217] stopped the second
# pass. The wires of such a net are removed too and the routing starts again, at most four times.
proc remove_wires {net why} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set ::reroute [$net getName] $why
  puts "eco_route: wires of [$net getName] removed ($why)"
}
for {set attempt 1} {1} {incr attempt} {
  set t0 [clock seconds]
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter 64 -verbose 1} message]
  set text [utl::teeStringEnd]
  puts "eco_route: detailed routing, attempt $attempt, [expr {[clock seconds] - $t0}] s[expr {$failed ? ": $message" : ""}]"
  if {!$failed} break
  set pins [lsort -unique [lmap {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] { set pin }]]
  if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt >= 5} {
    puts "eco_route: detailed routing failed: $message"
    exit 1
  }
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco_route: no net on $pin"
      exit 1
    }
    remove_wires [$iterm getNet] "no access point at $pin"
  }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_OUT)
puts "eco_route: [dict size $resize] cells resized, [dict size $reroute] nets routed again"
puts "eco_route: written $::env(ECO_OUT)"
