# SRAM clock pins on the register tree
# The tree builder gives macros a tree of their own, which clocks the SRAMs well ahead of the
# registers that feed and sample them. Their clock pins are therefore taken off the clock net
# before the tree is built. Afterwards each gets a buffer of its own on the branch net of the
# nearest leaf, so that it is clocked at about the arrival of its neighbouring registers.

proc sram_clock_masters {} {
  return {fakeram_256x64}
}

proc detach_sram_clocks {} {
  set block [ord::get_db_block]
  set ::sram_clock_roots {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact [sram_clock_masters] [[$inst getMaster] getName]] < 0} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "sram clocks: [$inst getName] has no clock net"
    }
    dict set ::sram_clock_roots [$inst getName] [$net getName]
    $iterm disconnect
  }
  puts "sram clocks: [dict size $::sram_clock_roots] clock pins detached"
}

# leaf nets of the built tree
# A leaf net is driven by a buffer that the tree builder added and reaches register clock pins,
# and no further buffer of the tree.
proc clock_leaf_nets {root_net} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL"} {
      continue
    }
    set net [$out getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers 0
    set branch 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } elseif {[$iterm getInst] ne $inst && [string match clkbuf_* [[$iterm getInst] getName]]} {
        set branch 1
      }
    }
    if {$registers > 0 && !$branch} {
      lappend leaves [list $net $inst $registers]
    }
  }
  return $leaves
}

# a buffer between a branch net and one clock pin, left for detailed placement to legalize
proc add_leaf_buffer {master prefix net_prefix branch iterm x y} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"
      || [$block findNet ${net_prefix}_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master ${prefix}_$index]
  set net [odb::dbNet_create $block ${net_prefix}_$index]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $branch
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  return $inst
}

# An SRAM clock pin loads a net as much as 50 register clock pins. On a shared leaf it made that
# leaf's registers the latest of the tree, by 10 to 14 ps at SS. The SRAM's buffer is of the
# branch buffers' cell, and stands 4 um out from the clock pin, past the halo and the pin
# escape lane.
proc attach_sram_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::sram_clock_roots] || [dict size $::sram_clock_roots] == 0} {
    error "sram clocks: nothing was detached before the tree"
  }
  set leaves [clock_leaf_nets {}]
  if {[llength $leaves] == 0} {
    error "sram clocks: the tree has no leaf nets"
  }
  dict for {name root} $::sram_clock_roots {
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    set location [$iterm getAvgXY]
    if {[lindex $location 0] == 0} {
      error "sram clocks: no location for the clock pin of $name"
    }
    set pin_x [lindex $location 1]
    set pin_y [lindex $location 2]
    set best {}
    set best_distance {}
    foreach leaf $leaves {
      lassign $leaf net buffer registers
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    set branch [[$best findITerm A] getNet]
    set driver [$branch getFirstOutput]
    if {$driver eq "NULL"} {
      error "sram clocks: [$branch getName] has no driving buffer"
    }
    set master [[$driver getInst] getMaster]
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - 4 * $dbu - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + 4 * $dbu}]
    }
    set buffer [add_leaf_buffer $master clkbuf_sram clknet_sram $branch $iterm $x $pin_y]
    puts [format "sram clocks: %s on %s (%s) from %s, beside %s %.1f um away" $name \
      [$buffer getName] [$master getName] [$branch getName] [$best getName] \
      [expr {double($best_distance) / $dbu}]]
  }
}
