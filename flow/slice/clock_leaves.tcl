# clock leaves after the tree
# Uses clock_leaf_nets and add_leaf_buffer from sram_clocks.tcl.

# a path that must pass a macro sideways: the macro lies across part of the way and stands over
# both ends
proc across_macro {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box west south east north
    if {$west < max($x1, $x2) && $east > min($x1, $x2)
        && $south < min($y1, $y2) && $north > max($y1, $y2)} {
      return 1
    }
  }
  return 0
}

# registers across an SRAM from their leaf buffer
# Without obstruction awareness the builder clusters registers on both sides of an SRAM into one
# leaf. M4 is blocked over the SRAMs, so the router takes such a leaf round the SRAM, and those
# registers came out about 6 ps after the rest of their leaf. Each moves to the nearest leaf
# buffer on its own side.
proc separate_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set leaves {}
  foreach leaf [clock_leaf_nets {}] {
    lassign $leaf net buffer registers
    if {[string match clkbuf_leaf_* [$buffer getName]]} {
      lappend leaves [list $net {*}[lrange [[$buffer findITerm Y] getAvgXY] 1 2]]
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net x y
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] ok sink_x sink_y
      if {![across_macro $boxes $x $y $sink_x $sink_y]} {
        continue
      }
      set best {}
      set best_distance {}
      foreach other $leaves {
        lassign $other other_net other_x other_y
        if {$other_net eq $net || [across_macro $boxes $other_x $other_y $sink_x $sink_y]} {
          continue
        }
        set distance [expr {abs($other_x - $sink_x) + abs($other_y - $sink_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "clock leaves: %s from %s to %s, %.1f um away" [[$iterm getInst] getName] \
        [$net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    }
  }
  puts "clock leaves: $moved registers moved to a leaf on their side of an SRAM"
}

# registers on branch nets
# The builder hangs a register with no other sink within the cluster diameter straight on a
# branch net, one buffer short of all others; two output registers so came 7 to 13 ps before the
# rest at SS. Each such register gets a leaf buffer of its own, of the cell that most leaves use.
proc buffer_lone_sinks {} {
  set block [ord::get_db_block]
  set lone {}
  set masters {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set branch 0
    set registers {}
    foreach iterm [[$out getNet] getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $inst} {
        continue
      }
      if {[string match clkbuf_* [$sink getName]]} {
        set branch 1
      } elseif {[[$sink getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {$branch} {
      lappend lone {*}$registers
    } elseif {[llength $registers] > 0} {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  if {[dict size $masters] == 0} {
    error "clock leaves: the tree has no leaf buffers"
  }
  set master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
  set master [[ord::get_db] findMaster $master]
  foreach iterm $lone {
    set inst [$iterm getInst]
    set branch [$iterm getNet]
    lassign [$inst getLocation] x y
    set buffer [add_leaf_buffer $master clkbuf_lone clknet_lone $branch $iterm $x $y]
    puts "clock leaves: [$inst getName] on [$buffer getName] ([$master getName])\
      from [$branch getName]"
  }
  puts "clock leaves: [llength $lone] registers given a leaf buffer of their own"
}
