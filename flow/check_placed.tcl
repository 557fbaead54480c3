# Checks of a placed database: constraints, macros and supplies
# Run through the flow's 'run' target (CHECK_ODB, CHECK_SDC). The SDC is read
# as sign-off reads it, with scan_en held by its mode. Warnings printed while
# it is read are judged by flow/scan_log.py.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "CHECK FAIL: $message"
}

unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints
puts "=== SDC begin $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "=== SDC end"
estimate_parasitics -placement

# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA then passes
# no clock edge through the gate (sign-off times those registers itself). An
# endpoint left unconstrained only for that reason is listed, not failed: the
# register sits behind a clock gate, or every path to it starts at one that
# does.
proc behind_clock_gate {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { return 0 }
  set net [$pin getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return 0
}

set block [ord::get_db_block]
set shift [string match *shift* [file tail $::env(CHECK_SDC)]]
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
set gated 0
foreach problem $problems {
  set message [lindex $problem 0]
  set objects [lrange $problem 1 end]
  if {$shift && [string match "*unconstrained endpoints*" $message]} {
    set left {}
    foreach name $objects {
      # An endpoint is a register pin or an output port, such as a
      # scan_out whose chain ends on a gated register.
      set endpoint [get_pins -quiet $name]
      set cause_gate 0
      if {[llength $endpoint]} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        set cause_gate [expr {$inst ne "NULL" && [behind_clock_gate $inst]}]
      } else {
        set endpoint [get_ports $name]
      }
      if {!$cause_gate} {
        set starts [get_fanin -to $endpoint -startpoints_only -flat -only_cells]
        set cause_gate [llength $starts]
        foreach start $starts {
          set start_inst [sta::sta_to_db_inst $start]
          if {$start_inst eq "NULL" || ![behind_clock_gate $start_inst]} { set cause_gate 0 }
        }
      }
      if {$cause_gate} { incr gated } else { lappend left $name }
    }
    set objects $left
    if {![llength $objects]} continue
    set message "There are [llength $objects] unconstrained endpoints not explained by a clock gate."
  }
  fail $message
  foreach name [lrange $objects 0 19] { puts "  $name" }
}
if {$shift} {
  puts "Endpoints left untimed by OpenSTA behind clock gates held open: $gated"
}

# Macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open} {
  fail "$open supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
