set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

# scan flops with their placed centres
# Flops of the AXI clock domain get a chain of their own, the last one, so that no shift path
# crosses between clocks in functional timing.
# The divider's register is clocked well ahead of the other core registers, so it goes last in
# that chain, where only the scan_out port follows it.
set domain_pattern $::env(SCAN_DOMAIN_PATTERN)
set last_pattern $::env(SCAN_LAST_PATTERN)
set flops {}
set domain_flops {}
set last_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp $last_pattern [$inst getName]]} {
      lappend last_flops $entry
    } elseif {[regexp $domain_pattern [$inst getName]]} {
      lappend domain_flops $entry
    } else {
      lappend flops $entry
    }
  }
}
set total [expr {[llength $flops] + [llength $domain_flops] + [llength $last_flops]}]
set chain_length [expr {([llength $flops] + $chain_count - 2) / ($chain_count - 1)}]
if {[llength $flops] == 0 || [llength $domain_flops] == 0 || $chain_length > $chain_limit
    || [llength $domain_flops] + [llength $last_flops] > $chain_limit || [llength $last_flops] == 0} {
  error "scan_stitch: [llength $flops] and [llength $domain_flops] flops do not fit $chain_count chains of at most $chain_limit"
}

# port buffer
# The chains are stitched after the flow has buffered the ports, so their ports get a buffer of
# the same kind here.
set buffer_master ""
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    set buffer_master $master
    break
  }
}
if {$buffer_master eq ""} {
  error "scan_stitch: no port buffer to copy"
}
set core [$block getCoreArea]
proc place_by_port {inst port} {
  upvar core core
  lassign [$port getFirstPinLocation] found x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# chain ports from south to north
set chains {}
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan_stitch: no port for chain $chain"
  }
  lassign [$input getFirstPinLocation] found x y
  lappend chains [list $chain $y $input $output]
}
set chains [lsort -integer -index 1 $chains]

# The chains take bands of equal count from south to north. Each runs east through the upper half
# of its band and back west through the lower half, so that both its ends lie at the spine edge.
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set lengths {}
foreach chain_entry $chains {
  lassign $chain_entry chain y input output
  if {[llength $lengths] == $chain_count - 1} {
    set band [lsort -integer -index 2 [lsort -integer -index 1 $domain_flops]]
  } else {
    set first [expr {[llength $lengths] * $chain_length}]
    set band [lrange $flops $first [expr {$first + $chain_length - 1}]]
  }
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $band $half end]]
  set order [concat $upper $lower]
  if {[llength $lengths] == $chain_count - 1} {
    set order [concat $order $last_flops]
  }

  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $input_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $input_net
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous_net
  place_by_port $buffer $input
  foreach entry $order {
    set inst [lindex $entry 0]
    set shift_in [$inst findITerm SI]
    if {[$shift_in getNet] ne "NULL"} {
      $shift_in disconnect
    }
    $shift_in connect $previous_net
    set shift_out [$inst findITerm QN]
    set previous_net [$shift_out getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
      $shift_out connect $previous_net
    }
  }

  # The RTL ties scan_out low. Its net, and the tie or port buffer that drove it, are dropped.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  set output_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $output_net
  place_by_port $buffer $output
  set old_net [$output getNet]
  $output disconnect
  $output connect $output_net
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads > 0} {
      break
    }
    set next_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    if {$next_net ne "NULL" && [llength [$next_net getITerms]] + [llength [$next_net getBTerms]] > 1} {
      break
    }
    set old_net $next_net
  }
  lappend lengths [llength $order]
}

puts "scan_stitch: $total flops in [llength $lengths] chains of [join $lengths {, }]"
