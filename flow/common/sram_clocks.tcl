# SRAM clock pins on the register tree
# The tree builder gives macros a tree of their own, which clocks the SRAMs well ahead of the
# registers that feed and sample them. Their clock pins are therefore taken off the clock net
# before the tree is built and joined afterwards to the leaf net whose buffer lies nearest,
# so that each SRAM is clocked at about the arrival of its neighbouring registers.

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
# A leaf net is driven by a buffer that the tree builder added and reaches register clock pins.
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
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves [list $net $inst $registers]
    }
  }
  return $leaves
}

proc attach_sram_clocks {} {
  set block [ord::get_db_block]
  if {![info exists ::sram_clock_roots] || [dict size $::sram_clock_roots] == 0} {
    error "sram clocks: nothing was detached before the tree"
  }
  set leaves [clock_leaf_nets {}]
  if {[llength $leaves] == 0} {
    error "sram clocks: the tree has no leaf nets"
  }
  # at most two SRAMs on one leaf net
  set taken {}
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
      set net_name [$net getName]
      if {[dict exists $taken $net_name] && [dict get $taken $net_name] >= 2} {
        continue
      }
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "sram clocks: no leaf net left for $name"
    }
    $iterm connect $best
    dict incr taken [$best getName]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "sram clocks: %s on %s, buffer %.1f um away" $name [$best getName] \
      [expr {double($best_distance) / $dbu}]]
  }
}
