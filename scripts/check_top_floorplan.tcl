set passed 0
set failed 0

proc check {condition message} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
  } else {
    incr failed
    puts "FAIL: $message"
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# flow settings
proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $file
  return $settings
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "the flow configuration sets no $name"
  }
  return [dict get $settings $name]
}

# pin side from its location on the die edge
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] <= [$die yMin]} {
    return [list bottom $x $y]
  }
  if {[$box yMax] >= [$die yMax]} {
    return [list top $x $y]
  }
  if {[$box xMin] <= [$die xMin]} {
    return [list left $x $y]
  }
  if {[$box xMax] >= [$die xMax]} {
    return [list right $x $y]
  }
  return [list inside $x $y]
}

# next scan element along a chain, through buffers that repair added
# Inverters are not followed, since they belong to the functional logic on QN. Macro pins count
# only where a slice chain is traced.
proc chain_loads {net with_macros} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] $with_macros]
        }
      }
    } elseif {$with_macros && [$master isBlock]} {
      lappend found [list macro $inst $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

proc trace_chain {start_net {with_macros 0}} {
  set net $start_net
  set length 0
  while {1} {
    set loads [chain_loads $net $with_macros]
    if {[llength $loads] != 1} {
      return [list $length "" [llength $loads]]
    }
    lassign [lindex $loads 0] kind object pin
    if {$kind eq "port"} {
      return [list $length $object 1]
    }
    if {$kind eq "macro"} {
      return [list $length "[$object getName]/$pin" 1]
    }
    incr length
    if {$length > 100000} {
      return [list $length "" 0]
    }
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $length "" 0]
    }
  }
}

if {[catch {
  set settings [read_settings $::env(TOP_CONFIG)]
  read_db $::env(TOP_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $::env(TOP_ODB)"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]

  # slices and their orientation
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getName]
    }
  }
  check {[llength $slices] == 8} "[llength $slices] macros placed, expected the 8 slices"
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_slice_$index]
    if {$inst eq "NULL"} {
      error "u_slice_$index not found"
    }
    set box($index) [$inst getBBox]
    check {[[$inst getMaster] getName] eq "dce_slice"} "u_slice_$index is a [[$inst getMaster] getName]"
    check {[$inst isPlaced]} "u_slice_$index is not placed"
    set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    check {[$inst getOrient] eq $expected} "u_slice_$index is [$inst getOrient], expected $expected"
  }

  # pairs mirrored about the spine
  set tolerance [expr {round(0.1 * $dbu)}]
  for {set pair 0} {$pair < 4} {incr pair} {
    set west $box([expr {2 * $pair}])
    set east $box([expr {2 * $pair + 1}])
    check {[$west xMax] < $die_middle && [$east xMin] > $die_middle} "pair $pair is not split by the spine"
    check {abs([$west yMin] - [$east yMin]) <= $tolerance} "pair $pair slices stand at different heights"
    set west_gap [expr {$die_middle - [$west xMax]}]
    set east_gap [expr {[$east xMin] - $die_middle}]
    check {abs($west_gap - $east_gap) <= $tolerance} "pair $pair is not mirrored about the spine ([microns $west_gap] and [microns $east_gap] um)"
    set spine [microns [expr {[$east xMin] - [$west xMax]}]]
    check {$spine >= 80 && $spine <= 100} "pair $pair spine is $spine um, expected about 90"
    set west_strip [microns [expr {[$west xMin] - [$die xMin]}]]
    set east_strip [microns [expr {[$die xMax] - [$east xMax]}]]
    check {$west_strip >= 8 && $west_strip <= 12} "pair $pair west strip is $west_strip um, expected about 10"
    check {$east_strip >= 8 && $east_strip <= 12} "pair $pair east strip is $east_strip um, expected about 10"
  }

  # south strip and channels
  set south [microns [expr {[$box(0) yMin] - [$die yMin]}]]
  check {$south >= 25 && $south <= 35} "south strip is $south um, expected about 30"
  for {set pair 1} {$pair < 4} {incr pair} {
    set channel [microns [expr {[$box([expr {2 * $pair}]) yMin] - [$box([expr {2 * $pair - 2}]) yMax]}]]
    check {$channel > 0 && $channel <= 12} "channel below pair $pair is $channel um, limit 12"
  }
  check {[$box(6) yMax] <= [$die yMax]} "pair 3 reaches beyond the die"

  # rows in the strips
  foreach {name x0 y0 x1 y1} [list \
      south [$die xMin] [$die yMin] [$die xMax] [$box(0) yMin] \
      west [$die xMin] [$box(0) yMin] [$box(0) xMin] [$box(6) yMax] \
      east [$box(1) xMax] [$box(1) yMin] [$die xMax] [$box(7) yMax]] {
    set rows 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] >= $y0 && [$row_box yMax] <= $y1} {
        incr rows
      }
    }
    check {$rows > 0} "the $name strip has no cell rows"
  }

  # pin sides by port group
  set port_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr port_count
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      check 0 "port $name is not placed"
      continue
    }
    lassign [pin_side $bterm] side x y
    if {[regexp {^beam_(valid|row|pixels)\[(\d+)\]$} $name -> group bit]} {
      set index [dict get {valid 1 row 8 pixels 256} $group]
      set index [expr {$bit / $index}]
      set expected [expr {$index % 2 == 0 ? "left" : "right"}]
      check {$side eq $expected} "port $name is on the $side edge, expected $expected"
      check {$y >= [$box($index) yMin] && $y <= [$box($index) yMax]} "port $name is not opposite u_slice_$index"
    } else {
      check {$side eq "bottom"} "port $name is on the $side edge, expected the south edge"
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        check {$layer in {M2 M3 M4 M5 M6 M7}} "port $name has a pin on $layer"
      }
    }
  }
  check {$port_count == 4395} "$port_count signal ports, expected 4395"

  # routing layers
  check {[setting MIN_ROUTING_LAYER] eq "M2"} "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER], expected M2"
  check {[setting MAX_ROUTING_LAYER] eq "M7"} "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], expected M7"
  # Every path start, junction and via of each signal net's wire, read with the wire decoder.
  set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set routed_nets 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed_nets
    $decoder begin $wire
    set layers {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in $path_codes} {
        lappend layers [[$decoder getLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend layers [[[$decoder getTechVia] getTopLayer] getName] [[[$decoder getTechVia] getBottomLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        lappend layers [[[$decoder getVia] getTopLayer] getName] [[[$decoder getVia] getBottomLayer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      check {$layer in {M1 M2 M3 M4 M5 M6 M7}} "net [$net getName] is routed on $layer"
    }
  }
  if {[info exists ::env(TOP_ROUTED)] && $::env(TOP_ROUTED)} {
    check {$routed_nets > 0} "the database is said to be routed, but no signal net has a wire"
  }
  puts "routing layers: $routed_nets routed signal nets read"

  # scan chains of the top
  set chain_first [setting SCAN_FIRST_CHAIN]
  set chain_count [setting SCAN_CHAINS]
  set chain_limit [setting SCAN_CHAIN_LIMIT]
  check {$chain_first == 48 && $chain_count == 8} "the top has chains $chain_first to [expr {$chain_first + $chain_count - 1}], expected 48 to 55"
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set chained 0
  for {set chain $chain_first} {$chain < $chain_first + $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      check 0 "scan_in\[$chain\] drives nothing"
      continue
    }
    lassign [trace_chain [$input getNet]] length end loads
    check {$end eq "scan_out\[$chain\]"} "chain $chain from scan_in\[$chain\] ends at '$end' after $length flops ($loads loads)"
    check {$length > 0 && $length <= $chain_limit} "chain $chain holds $length flops, limit $chain_limit"
    incr chained $length
  }
  check {$chained == $scan_flops} "the top's chains hold $chained of its $scan_flops scan flops"

  # slice chains through the top
  for {set index 0} {$index < 8} {incr index} {
    for {set chain 0} {$chain < 6} {incr chain} {
      set bit [expr {6 * $index + $chain}]
      set input [$block findBTerm "scan_in\[$bit\]"]
      lassign [trace_chain [$input getNet] 1] length end loads
      check {$length == 0 && $end eq "u_slice_$index/scan_in\[$chain\]"} "scan_in\[$bit\] reaches '$end', expected u_slice_$index/scan_in\[$chain\]"
      set output [[$block findInst u_slice_$index] findITerm "scan_out\[$chain\]"]
      lassign [trace_chain [$output getNet]] length end loads
      check {$length == 0 && $end eq "scan_out\[$bit\]"} "u_slice_$index/scan_out\[$chain\] reaches '$end', expected scan_out\[$bit\]"
    }
  }
} message]} {
  incr failed
  puts "FAIL: $message"
}

puts "check_top_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
