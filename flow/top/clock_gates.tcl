# clock gating kept by the clock stage
# Every clock pin (CLK of the registers, clock gates and latches, clk of the SRAMs and the slices)
# is traced up its clock net through buffers to the first cell that is not a buffer (a clock
# gate, the divider's output gate) or to the port. The clock stage moves leaf buffers and
# delay chains between tree nets; a move onto a net behind another gate would change what the
# register's clock is gated by. The stage takes this map of its input and compares it with the
# map of its result, and stops on any difference.

proc clock_gates_is_buffer {inst} {
  return [regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]
}

# dict: "instance/pin" -> first driver that is not a buffer, "instance/pin" or "port:name"
proc clock_gates_map {} {
  set block [ord::get_db_block]
  set map [dict create]
  foreach inst [$block getInsts] {
    if {[clock_gates_is_buffer $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ne "CLK" && $pin ne "clk"} {
        continue
      }
      set net [$iterm getNet]
      set source "unconnected"
      set hops 0
      while {$net ne "NULL" && $hops < 200} {
        incr hops
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
        if {$driver eq ""} {
          set source "undriven:[$net getName]"
          foreach bterm [$net getBTerms] {
            set source "port:[$bterm getName]"
          }
          break
        }
        set up [$driver getInst]
        if {![clock_gates_is_buffer $up]} {
          set source "[$up getName]/[[$driver getMTerm] getName]"
          break
        }
        set net [[$up findITerm A] getNet]
      }
      dict set map "[$inst getName]/$pin" $source
    }
  }
  return $map
}

# returns the number of clock pins whose source changed, after printing up to twenty of them
proc clock_gates_compare {before after} {
  set changed 0
  dict for {pin source} $before {
    if {![dict exists $after $pin]} {
      continue
    }
    set now [dict get $after $pin]
    if {$now ne $source} {
      if {$changed < 20} {
        puts "clock gates: $pin was behind $source, now behind $now"
      }
      incr changed
    }
  }
  puts [format "clock gates: %d clock pins traced, %d changed source" [dict size $before] $changed]
  return $changed
}
