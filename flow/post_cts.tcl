# After the clock tree: insertion targets, early macro taps, port budgets
# against the built tree, then repair

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hooks are sourced inside a procedure, and the procedures below share these.
global block dbu clock_buffer cts_detached
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster $::env(CTS_TAP_BUFFER)]

# Latency in ps at the slow corner, from the first cell on the clock port.
# The port's own arrival is the driving cell's, which the top replaces by its
# tree.
proc clock_start {clock} {
  global block
  set port [get_name [lindex [[sta::find_clock $clock] sources] 0]]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock slow]
    }
  }
  return 0.0
}

proc clock_latency {clock pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {([dict get $arrival $clock slow] - [clock_start $clock]) * 1e12}]
}

proc clock_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {([dict get $means slow] - [clock_start $clock]) * 1e12}]
}

proc clock_spread {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins { lappend times [dict get $corners slow] }
  return [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}]
}

proc clock_of_port {port} {
  foreach clock [all_clocks] {
    if {[get_name [lindex [$clock sources] 0]] eq $port} { return [get_name $clock] }
  }
  utl::error FLW 32 "no clock is defined on $port"
}

proc place_near {inst x y} {
  global block
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A buffer between a net's driver and all of its loads
proc buffer_loads {net name x y} {
  global block clock_buffer
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_near $buffer $x $y
  return $buffer
}

# Insertion targets
# The tree builder gives the shortest tree it can. Each clock listed gets a
# chain of buffers at its port, so that its mean insertion at the slow corner
# meets the level's target. One stage is put in for every clock and measured,
# then the rest at once, since each parasitics estimate of a large level takes
# about 20 s.
set chains {}
foreach {clock target} [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : {}}] {
  set bterm [$block findBTerm [get_name [lindex [[sta::find_clock $clock] sources] 0]]]
  set port_net [$bterm getNet]
  set x [[$bterm getBBox] xMin]
  set y [[$bterm getBBox] yMin]
  set before [clock_mean $clock]
  set stages 0
  if {$before < $target} {
    buffer_loads $port_net clock_delay_${clock}_0 $x $y
    set stages 1
  }
  dict set chains $clock [list $target $port_net $x $y $before $stages]
}
estimate_parasitics -placement
dict for {clock chain} $chains {
  lassign $chain target port_net x y before stages
  if {$stages == 0} continue
  set step [expr {[clock_mean $clock] - $before}]
  set more [expr {$step > 0 ? max(0, round(($target - $before) / $step) - 1) : 0}]
  for {set stage 1} {$stage <= $more} {incr stage} {
    buffer_loads $port_net clock_delay_${clock}_$stage $x $y
  }
  dict set chains $clock [list $target $port_net $x $y $before [expr {1 + $more}]]
}
estimate_parasitics -placement
dict for {clock chain} $chains {
  lassign $chain target port_net x y before stages
  puts [format "clock %s: %d delay stages, mean insertion %.1f -> %.1f ps at the slow corner (target %s)" \
    $clock $stages $before [clock_mean $clock] $target]
}

# Early macro taps
# Each macro clock pin taken off before the tree gets a buffer of its own,
# driven from the tree net whose arrival puts the pin closest to the given
# offset ahead of the registers that drive the macro's inputs. That offset
# covers the macro's hold time, which balanced clocks would leave to hold
# buffers on every input.
#
# A hardened block's clock pin is tapped ahead by the block's own insertion,
# the mean of the rising min and max clock tree paths in its slow Liberty view
# (CTS_BLOCK_VIEWS lists master and file), so that its registers line up with
# the top's.
proc block_insertion {lib_file pin} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { utl::error FLW 33 "$lib_file has no pin $pin" }
  set text [string range $text $start end]
  set figures {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" \
          $text -> value]} {
      utl::error FLW 34 "$lib_file: pin $pin has no $type"
    }
    lappend figures $value
  }
  return [expr {([lindex $figures 0] + [lindex $figures 1]) / 2.0}]
}

if {[info exists cts_detached]} {
  set taps {}
  set reach [expr {[info exists ::env(CTS_EARLY_TAP_REACH_UM)] ? $::env(CTS_EARLY_TAP_REACH_UM) : 60.0}]
  set block_views [expr {[info exists ::env(CTS_BLOCK_VIEWS)] ? $::env(CTS_BLOCK_VIEWS) : {}}]
  foreach entry $cts_detached {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    set clock [clock_of_port $net_name]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $block_views $master]} {
      set offset [block_insertion [dict get $block_views $master] [[$iterm getMTerm] getName]]
    } else {
      set offset $::env(CTS_EARLY_TAP_PS)
    }
    set x [[$iterm getBBox] xCenter]
    set y [[$iterm getBBox] yCenter]

    # Registers on the macro's inputs in this clock. A hardened block takes
    # inputs from all over the level, so it is lined up with the mean of all
    # the clock's registers.
    if {[dict exists $block_views $master]} {
      set registers [clock_mean $clock]
      set latencies [list $registers]
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        lappend inputs [sta::find_pin [$inst getName]/[[$input getMTerm] getName]]
      }
      set latencies {}
      sta::worst_slack_cmd max
      foreach start [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
        set start [sta::find_pin [get_full_name $start]/CLK]
        if {$start eq "NULL" || ![get_property $start is_register_clock]} continue
        set arrival [::clock_arrival::at_vertex [lindex [$start vertices] 0] rise 1]
        if {![dict exists $arrival $clock]} continue
        lappend latencies [clock_latency $clock $start]
      }
      if {![llength $latencies]} {
        utl::error FLW 30 "$pin_name: no register of $clock drives the macro"
      }
      set registers [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    }
    set goal [expr {$registers - $offset}]

    # Tree nets within reach of the pin, through buffers from the port
    set candidates {}
    set port_net [[$block findBTerm $net_name] getNet]
    set front [list $port_net]
    set seen {}
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set near 1e9
        set driver ""
        foreach term [$net getITerms] {
          set box [$term getBBox]
          set near [expr {min($near, (abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($dbu))}]
          if {[$term isOutputSignal]} {
            set driver [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
          }
          if {![$term isInputSignal]} continue
          if {![regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} continue
          foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
        if {$driver ne "" && $near < $reach && $net ne $port_net} {
          lappend candidates [list $net $driver $near]
        }
      }
      set front $next
    }
    if {![llength $candidates]} {
      utl::error FLW 31 "$pin_name: no $clock tree net within $reach um"
    }

    # The few nets that look best are tried in turn, since the wire to the
    # buffer and the buffer's own delay into the macro pin differ for each.
    # Every pin takes its next candidate in the same round, with one estimate
    # a round.
    set name clock_tap_[string map {. _ / _} $pin_name]
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    place_near $buffer $x $y
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net driver near
      set guess [expr {[clock_latency $clock $driver] + 0.5 * $near + 30.0}]
      lappend ranked [list [expr {abs($guess - $goal)}] $net]
    }
    set tries [lmap item [lrange [lsort -real -index 0 $ranked] 0 3] {lindex $item 1}]
    [$buffer findITerm A] connect [lindex $tries 0]
    lappend taps [dict create pin $pin_name clock $clock buffer $buffer tries $tries goal $goal \
      registers $registers count [llength $latencies] offset $offset best {}]
  }

  for {set round 0} {$round < 4} {incr round} {
    foreach tap $taps {
      set tries [dict get $tap tries]
      if {$round > 0 && $round < [llength $tries]} {
        set buffer [dict get $tap buffer]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex $tries $round]
      }
    }
    estimate_parasitics -placement
    set updated {}
    foreach tap $taps {
      if {$round < [llength [dict get $tap tries]]} {
        set net [lindex [dict get $tap tries] $round]
        set macro [clock_latency [dict get $tap clock] [sta::find_pin [dict get $tap pin]]]
        puts [format "  %s from %s: %.1f ps" [dict get $tap pin] [$net getName] $macro]
        set error [expr {abs($macro - [dict get $tap goal])}]
        set best [dict get $tap best]
        if {$best eq "" || $error < [lindex $best 0]} {
          dict set tap best [list $error $net $macro]
        }
      }
      lappend updated $tap
    }
    set taps $updated
  }

  foreach tap $taps {
    set buffer [dict get $tap buffer]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex [dict get $tap best] 1]
  }
  estimate_parasitics -placement
  foreach tap $taps {
    set clock [dict get $tap clock]
    set macro [clock_latency $clock [sta::find_pin [dict get $tap pin]]]
    puts [format "clock %s: %s tapped from %s, %.1f ps, %.1f ps ahead of its %d registers (lead wanted %.1f)" \
      $clock [dict get $tap pin] [[lindex [dict get $tap best] 1] getName] $macro \
      [expr {[dict get $tap registers] - $macro}] [dict get $tap count] [dict get $tap offset]]
  }
}

# Virtual clocks and clocks that reach no register have nothing to report.
foreach clock [lmap item [all_clocks] {get_name $item}] {
  if {[catch {format "mean insertion %.1f ps, register spread %.1f ps" [clock_mean $clock] [clock_spread $clock]} figures]} continue
  puts "clock $clock: $figures at the slow corner"
}

# Port budgets against the built tree, then repair
# Setup is repaired with scan_en held at 0, since the shift paths run at the
# scan clock's period. Hold is repaired with scan_en free, so that the shift
# paths between trees get their buffers too, and the later stages keep that.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
set ::env(FLOW_SCAN_EN_FREE) 1
source $::env(FLOW_SDC)
repair_timing_helper -hold
detailed_placement {*}[expr {[info exists ::env(FLOW_DETAIL_PLACEMENT_ARGS)] ? $::env(FLOW_DETAIL_PLACEMENT_ARGS) : {}}]
check_placement -verbose
global_connect
