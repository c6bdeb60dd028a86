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

foreach name {CHECK_ODB CHECK_SDC CHECK_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report FAIL inputs "$name is not set"
    finish
  }
}

# libraries and database
foreach lib $::env(CHECK_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    report FAIL liberty "cannot read $lib: $message"
    finish
  }
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  report FAIL database "cannot read $::env(CHECK_ODB): $message"
  finish
}
set block [ord::get_db_block]

# constraints
# Every object that the SDC names must exist: a name that matches nothing is only
# a warning in the timer, so the warnings are counted here.
set sdc_warnings 0
rename ::sta::sta_warn ::sta::sta_warn_original
proc ::sta::sta_warn {id message} {
  global sdc_warnings
  incr sdc_warnings
  puts "SDC warning $id: $message"
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  report FAIL sdc_read "$::env(CHECK_SDC): $message"
  finish
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_original ::sta::sta_warn
report [expr {$sdc_warnings == 0 ? "PASS" : "FAIL"}] sdc_matches "$sdc_warnings warnings while reading $::env(CHECK_SDC)"

# unconstrained endpoints
set report_file [file join [file dirname $::env(CHECK_ODB)] check_flow_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report_file
set handle [open $report_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set findings [llength [lsearch -all -not -exact $lines ""]]
report [expr {$findings == 0 ? "PASS" : "FAIL"}] constrained "$findings lines from check_setup ($report_file)"
foreach line [lrange $lines 0 9] {
  if {$line ne ""} {
    puts "     $line"
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    incr macro_faults
    puts "     $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr macro_faults
    puts "     $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      incr macro_faults
      puts "     $name overlaps [$other getName]"
    }
  }
}
report [expr {$macro_faults == 0 && [llength $macros] > 0 ? "PASS" : "FAIL"}] macros \
  "[llength $macros] macros, $macro_faults faults"

# cell placement
if {[catch {check_placement -verbose} message]} {
  report FAIL placement "check_placement: $message"
} else {
  report PASS placement "check_placement is clean"
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "     [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
report [expr {$open_supplies == 0 ? "PASS" : "FAIL"}] supply_pins "$open_supplies supply pins without a net"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    report FAIL grid_$net "check_power_grid: $message"
  } else {
    report PASS grid_$net "one connected grid"
  }
}

finish
