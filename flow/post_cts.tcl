# After the clock tree: insertion targets, early macro taps, port budgets
# against the built tree, then repair

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hooks are sourced inside a procedure, and the procedures below share these.
global block dbu clock_buffer trunk_buffer cts_detached start_cache
set start_cache {}

# The port's own arrival is cached between parasitics estimates.
proc refresh_parasitics {} {
  global start_cache
  set start_cache {}
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster $::env(CTS_TAP_BUFFER)]

# Trunk stages are mostly the buffer's own delay (BUFx8_ASAP7_75t_L: 43 of
# 55 ps a stage at SS in cagg-14), so a level may name a faster one.
set trunk_buffer $clock_buffer
if {[info exists ::env(CTS_TRUNK_BUFFER)]} {
  set trunk_buffer [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
  if {$trunk_buffer eq "NULL"} {
    utl::error FLW 33 "CTS_TRUNK_BUFFER $::env(CTS_TRUNK_BUFFER) is not a cell of the platform"
  }
}

# Latency in ps at the slow corner, from the first cell on the clock port.
# The port's own arrival is the driving cell's, which the top replaces by its
# tree.
proc clock_start {clock} {
  global block start_cache
  if {[dict exists $start_cache $clock]} { return [dict get $start_cache $clock] }
  set start [port_arrival $clock]
  dict set start_cache $clock $start
  return $start
}

proc port_arrival {clock} {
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

# A buffer in front of one pin, placed at the pin
proc buffer_pin {iterm name} {
  global block clock_buffer
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_near $buffer [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]
  return $buffer
}

# A chain of buffers from a clock port to one pin, one every step_um along
# the way, up from the port first and then across. Returns the stage count.
proc trunk {iterm port_name name step_um} {
  global block dbu trunk_buffer
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set x0 [[$bterm getBBox] xCenter]
  set y0 [[$bterm getBBox] yCenter]
  set x1 [[$iterm getBBox] xCenter]
  set y1 [[$iterm getBBox] yCenter]
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set step [expr {round($step_um * $dbu)}]
  set stage 0
  for {set along 0} {$along < $length} {incr along $step} {
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set buffer [odb::dbInst_create $block $trunk_buffer ${name}_$stage]
    set output [odb::dbNet_create $block ${name}_${stage}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_near $buffer $x $y
    set net $output
    incr stage
  }
  $iterm connect $net
  return $stage
}

# Delay stages in front of clock pins that arrive early
# Each entry is a dict of iterm, pin, clock, goal (ps) and name. A pin more than
# 12 ps early (about half a stage) gets one stage, which is measured, and then
# in two more rounds as many as fit below its goal at no less than 24 ps a
# stage. The first stage can take load off the net before it and add little,
# so a count from it alone overshot by 70 ps. One parasitics estimate a round.
proc pad_pins {entries} {
  set padding {}
  foreach entry $entries {
    set now [clock_latency [dict get $entry clock] [sta::find_pin [dict get $entry pin]]]
    if {[dict get $entry goal] - $now <= 12.0} continue
    lappend padding [dict merge $entry [dict create before $now now $now stages 0 added 1 step 24.0]]
  }
  for {set round 0} {$round < 3 && [llength $padding]} {incr round} {
    set inserted 0
    set updated {}
    foreach entry $padding {
      dict with entry {
        if {$round > 0} {
          set latest [clock_latency $clock [sta::find_pin $pin]]
          if {$added > 0} { set step [expr {max(24.0, ($latest - $now) / $added)}] }
          set now $latest
          set added [expr {$goal - $now > 12.0 ? max(1, int(($goal - $now) / $step)) : 0}]
        }
        for {set stage $stages} {$stage < $stages + $added} {incr stage} {
          buffer_pin $iterm ${name}_pad_$stage
        }
        incr stages $added
      }
      incr inserted [dict get $entry added]
      lappend updated $entry
    }
    set padding $updated
    if {$inserted} { refresh_parasitics }
  }
  foreach entry $padding {
    puts [format "clock %s: %s padded by %d stages, %.1f -> %.1f ps (goal %.1f)" \
      [dict get $entry clock] [dict get $entry pin] [dict get $entry stages] [dict get $entry before] \
      [clock_latency [dict get $entry clock] [sta::find_pin [dict get $entry pin]]] [dict get $entry goal]]
  }
}

# Insertion targets
# The tree builder gives the shortest tree it can. Each clock listed gets a
# chain of buffers at its port, so that its mean insertion at the slow corner
# meets the level's target. One stage is put in for every clock and measured,
# then the rest in two rounds, since each parasitics estimate of a large level
# takes about 20 s. The first stage drives the whole tree and is slower than
# the later ones, so the second round corrects the first guess.
set chains {}
foreach {clock target} [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : {}}] {
  set bterm [$block findBTerm [get_name [lindex [[sta::find_clock $clock] sources] 0]]]
  set port_net [$bterm getNet]
  set x [[$bterm getBBox] xMin]
  set y [[$bterm getBBox] yMin]
  set before [clock_mean $clock]
  set stages 0
  if {$before < $target - 10.0} {
    buffer_loads $port_net clock_delay_${clock}_0 $x $y
    set stages 1
  }
  dict set chains $clock [dict create target $target net $port_net x $x y $y before $before \
    last $before stages $stages added $stages]
}
for {set round 0} {$round < 2} {incr round} {
  refresh_parasitics
  set updated {}
  dict for {clock chain} $chains {
    dict with chain {
      if {$added > 0} {
        set now [clock_mean $clock]
        set step [expr {max(5.0, ($now - $last) / $added)}]
        set added [expr {max(0, round(($target - $now) / $step))}]
        set last $now
        for {set stage $stages} {$stage < $stages + $added} {incr stage} {
          buffer_loads $net clock_delay_${clock}_$stage $x $y
        }
        incr stages $added
      }
    }
    dict set updated $clock $chain
  }
  set chains $updated
}
refresh_parasitics
dict for {clock chain} $chains {
  puts [format "clock %s: %d delay stages, mean insertion %.1f -> %.1f ps at the slow corner (target %s)" \
    $clock [dict get $chain stages] [dict get $chain before] [clock_mean $clock] [dict get $chain target]]
}

# Clock gates
# The tree builder hangs a clock gate's clock pin on the macro tree, a few
# levels from the root, and balances the short tree behind it only coarsely.
# A gate whose registers' mean runs more than half a stage ahead of the
# clock's mean gets delay stages in front of its clock pin.
proc gated_registers {inst} {
  set pins {}
  set front [list [[$inst findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
          foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
          continue
        }
        set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin ne "NULL" && [get_property $pin is_register_clock]} { lappend pins $pin }
      }
    }
    set front $next
  }
  return $pins
}

set gate_entries {}
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set clock_pin [sta::find_pin [$inst getName]/CLK]
  set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  if {[dict size $arrival] != 1} continue
  set clock [lindex [dict keys $arrival] 0]
  set registers [gated_registers $inst]
  if {![llength $registers]} continue
  set latencies [lmap pin $registers {clock_latency $clock $pin}]
  set lag [expr {[clock_mean $clock] - [tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set gate [clock_latency $clock $clock_pin]
  puts [format "clock %s: gate %s at %.1f ps, its %d registers %.1f ps ahead of the mean" \
    $clock [$inst getName] $gate [llength $latencies] $lag]
  lappend gate_entries [dict create iterm [$inst findITerm CLK] pin [$inst getName]/CLK clock $clock \
    goal [expr {$gate + $lag}] name clock_gate_delay_[string map {. _ / _ \[ _ \] _ \\ {}} [$inst getName]]]
}
pad_pins $gate_entries

# Late leaves
# In a dense corner the tree builder hangs many leaves on one upper net with
# long wires, and those leaves come out late. At the top (cagg-23, slow
# corner) the AXI corner's 30 leaves hung on two nets 55 to 78 um from their
# drivers and ran 50 to 80 ps after the clock's mean, and one leaf there, on
# a 300 um branch through two wire buffers, 133 ps after it. Where the level
# sets CTS_LATE_LEAF_PS, each leaf buffer whose registers' mean runs more than
# that after its clock's mean is tried on up to three earlier tree nets whose
# driver stands within CTS_LATE_LEAF_REACH_UM (80 by default), and keeps the
# net that brings its registers nearest the mean, its own net included. Only
# the leaf buffer's input moves; buffers left without a load are removed.
proc tree_nets {port_net} {
  set nets {}
  set front [list $port_net]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {$net ne $port_net} { lappend nets $net }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {![regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} continue
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  return $nets
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc register_clock_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {$pin ne "NULL" && [get_property $pin is_register_clock]} { lappend pins $pin }
  }
  return $pins
}

proc pins_mean {clock pins} {
  set latencies [lmap pin $pins {clock_latency $clock $pin}]
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

if {[info exists ::env(CTS_LATE_LEAF_PS)]} {
  set late_ps $::env(CTS_LATE_LEAF_PS)
  set reach [expr {[info exists ::env(CTS_LATE_LEAF_REACH_UM)] ? $::env(CTS_LATE_LEAF_REACH_UM) : 80.0}]
  foreach {clock target} $::env(CLOCK_INSERTION_PS) {
    set bterm [$block findBTerm [get_name [lindex [[sta::find_clock $clock] sources] 0]]]
    set nets [tree_nets [$bterm getNet]]
    set mean [clock_mean $clock]
    # Each tree net's driver: location and output latency
    set drivers {}
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set box [$driver getBBox]
      set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      dict set drivers [$net getName] [list $net [$box xCenter] [$box yCenter] [clock_latency $clock $pin]]
    }
    set leaves {}
    foreach net $nets {
      set registers [register_clock_pins $net]
      if {![llength $registers]} continue
      set lag [expr {[pins_mean $clock $registers] - $mean}]
      if {$lag <= $late_ps} continue
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
      set input [[$driver getInst] findITerm A]
      set own [$input getNet]
      set input_pin [sta::find_pin [[$driver getInst] getName]/A]
      set arrival [clock_latency $clock $input_pin]
      set goal [expr {$arrival - $lag}]
      set box [$input getBBox]
      set ranked {}
      dict for {name entry} $drivers {
        lassign $entry other x y latency
        if {$other eq $own || $other eq $net || $latency >= $arrival} continue
        set span [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}]
        if {$span > $reach} continue
        lappend ranked [list [expr {abs($latency + 0.25 * $span - $goal)}] $other]
      }
      set tries [lmap item [lrange [lsort -real -index 0 $ranked] 0 2] {lindex $item 1}]
      if {![llength $tries]} continue
      lappend leaves [dict create input $input own $own tries $tries registers $registers \
        name [[$driver getInst] getName] before $lag best [list [expr {abs($lag)}] $own $lag]]
    }
    puts [format "clock %s: %d leaves more than %.1f ps after the mean of %.1f ps" $clock [llength $leaves] $late_ps $mean]
    for {set round 0} {$round < 3 && [llength $leaves]} {incr round} {
      set tried 0
      foreach leaf $leaves {
        if {$round >= [llength [dict get $leaf tries]]} continue
        set input [dict get $leaf input]
        $input disconnect
        $input connect [lindex [dict get $leaf tries] $round]
        incr tried
      }
      if {!$tried} break
      refresh_parasitics
      set now_mean [clock_mean $clock]
      set updated {}
      foreach leaf $leaves {
        if {$round < [llength [dict get $leaf tries]]} {
          set lag [expr {[pins_mean $clock [dict get $leaf registers]] - $now_mean}]
          if {abs($lag) < [lindex [dict get $leaf best] 0]} {
            dict set leaf best [list [expr {abs($lag)}] [lindex [dict get $leaf tries] $round] $lag]
          }
        }
        lappend updated $leaf
      }
      set leaves $updated
    }
    set moved 0
    foreach leaf $leaves {
      set input [dict get $leaf input]
      lassign [dict get $leaf best] cost net lag
      $input disconnect
      $input connect $net
      if {$net ne [dict get $leaf own]} { incr moved }
      puts [format "clock %s: leaf %s %.1f ps after the mean, %.1f ps from %s" $clock [dict get $leaf name] \
        [dict get $leaf before] $lag [$net getName]]
    }
    # Buffers of the tree that now drive nothing
    set removed 0
    set again 1
    while {$again} {
      set again 0
      foreach net [tree_nets [$bterm getNet]] {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
    refresh_parasitics
    puts [format "clock %s: %d of %d late leaves moved, %d buffers removed; mean %.1f ps, register spread %.1f ps at the slow corner" \
      $clock $moved [llength $leaves] $removed [clock_mean $clock] [clock_spread $clock]]
  }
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
proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list [[$term getBBox] xCenter] [[$term getBBox] yCenter]]
    }
  }
  utl::error FLW 35 "[$net getName] has no driver"
}

# The tap buffer stands at the tree net's driver, so that the tree sees one
# more pin nearby and the long wire to the macro hangs on the buffer. Placed at
# the macro, it loaded a low tree net with up to 150 um of wire and made every
# register below that net late.
proc tap_from {buffer net} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  place_near $buffer {*}[driver_location $net]
}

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
  set pending {}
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
          if {[string match clock_tap_* [[$term getInst] getName]]} continue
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
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net driver near
      lassign [driver_location $net] driver_x driver_y
      set span [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      set guess [expr {[clock_latency $clock $driver] + 0.25 * $span + 25.0}]
      lappend ranked [list [expr {abs($guess - $goal + 20.0)}] $net]
    }
    set tries [lmap item [lrange [lsort -real -index 0 $ranked] 0 3] {lindex $item 1}]
    lappend pending [list $iterm $pin_name $net_name $clock $tries $goal $registers \
      [llength $latencies] $offset]
  }

  # The buffers go in once every pin's goal and candidates are known: each
  # netlist change makes the next timing query update the whole level, which
  # took about a minute a macro at the top (cagg-08).
  foreach entry $pending {
    lassign $entry iterm pin_name net_name clock tries goal registers count offset
    set name clock_tap_[string map {. _ / _} $pin_name]
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    tap_from $buffer [lindex $tries 0]
    lappend taps [dict create pin $pin_name iterm $iterm port $net_name clock $clock buffer $buffer \
      tries $tries goal $goal \
      registers $registers count $count offset $offset best {}]
  }

  for {set round 0} {$round < 4} {incr round} {
    foreach tap $taps {
      set tries [dict get $tap tries]
      if {$round > 0 && $round < [llength $tries]} {
        tap_from [dict get $tap buffer] [lindex $tries $round]
      }
    }
    refresh_parasitics
    set updated {}
    foreach tap $taps {
      if {$round < [llength [dict get $tap tries]]} {
        set net [lindex [dict get $tap tries] $round]
        set macro [clock_latency [dict get $tap clock] [sta::find_pin [dict get $tap pin]]]
        puts [format "  %s from %s: %.1f ps" [dict get $tap pin] [$net getName] $macro]
        set goal [dict get $tap goal]
        set cost [expr {$macro <= $goal + 5.0 ? $goal - $macro : 1000.0 + $macro - $goal}]
        set best [dict get $tap best]
        if {$best eq "" || $cost < [lindex $best 0]} {
          dict set tap best [list $cost $net $macro]
        }
      }
      lappend updated $tap
    }
    set taps $updated
  }

  foreach tap $taps {
    tap_from [dict get $tap buffer] [lindex [dict get $tap best] 1]
  }

  # Trunks
  # A pin that no tree net within reach serves early enough, such as the core
  # clock pin of a partition far from the clock port, gets a buffer chain of
  # its own from the port, up from the port first and then across.
  set trunks 0
  foreach tap $taps {
    if {[lindex [dict get $tap best] 2] - [dict get $tap goal] <= 25.0} continue
    set buffer [dict get $tap buffer]
    set output [[$buffer findITerm Y] getNet]
    set iterm [dict get $tap iterm]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set name clock_trunk_[string map {. _ / _} [dict get $tap pin]]
    set stages [trunk $iterm [dict get $tap port] $name 80.0]
    puts "clock [dict get $tap clock]: [dict get $tap pin] gets a trunk of $stages buffers from the port"
    incr trunks
  }
  refresh_parasitics

  # Taps that arrive early get delay stages up to their goal.
  set pad_entries {}
  foreach tap $taps {
    lappend pad_entries [dict create iterm [dict get $tap iterm] pin [dict get $tap pin] \
      clock [dict get $tap clock] goal [dict get $tap goal] \
      name clock_tap_delay_[string map {. _ / _} [dict get $tap pin]]]
  }
  pad_pins $pad_entries

  foreach tap $taps {
    set clock [dict get $tap clock]
    set macro [clock_latency $clock [sta::find_pin [dict get $tap pin]]]
    puts [format "clock %s: %s at %.1f ps, %.1f ps ahead of its %d registers (lead wanted %.1f)" \
      $clock [dict get $tap pin] $macro \
      [expr {[dict get $tap registers] - $macro}] [dict get $tap count] [dict get $tap offset]]
  }
}

# Lock-up latches
# A lock-up latch launches on the falling edge, and at the slow corner the
# fall comes through the tree later than the rise, by about 30 ps in the
# partition (cagg_port-11: scan_lockup_0_0 at 330.2 ps, the latest flop on its
# leaf at 303.1 ps) and by 60 to 120 ps at the top's deeper trees (cagg-19).
# Each latch that falls after its clock's mean moves up its branch one buffer
# a round, for as long as that brings it nearer the mean. It moves to the new
# net's driver as well: left at its leaf, it hung at the far end of an upper
# tree net (cagg_port-13: 69.8 ps of clock slew at TT against 60 ps, 28 um
# from the driver, behind eleven leaf buffers).
proc fall_latency {clock pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] fall 1]
  return [expr {([dict get $arrival $clock slow] - [clock_start $clock]) * 1e12}]
}

proc branch_parent {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
      return [[[$term getInst] findITerm A] getNet]
    }
  }
  return "NULL"
}

set moving {}
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL"} continue
  set pin [sta::find_pin [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  lappend moving [list $inst $iterm $pin [get_name $clocks]]
}

for {set round 1} {$round <= 6 && [llength $moving]} {incr round} {
  set means {}
  set tried {}
  foreach entry $moving {
    lassign $entry inst iterm pin clock
    if {![dict exists $means $clock]} { dict set means $clock [clock_mean $clock] }
    set mean [dict get $means $clock]
    set before [fall_latency $clock $pin]
    set leaf [$iterm getNet]
    set parent [branch_parent $leaf]
    if {$before <= $mean || $parent eq "NULL"} continue
    set origin [$inst getLocation]
    $iterm disconnect
    $iterm connect $parent
    place_near $inst {*}[driver_location $parent]
    lappend tried [list $inst $iterm $pin $clock $leaf $parent $before $mean $origin]
  }
  if {![llength $tried]} break
  refresh_parasitics

  set moving {}
  set moved_back 0
  foreach entry $tried {
    lassign $entry inst iterm pin clock leaf parent before mean origin
    set after [fall_latency $clock $pin]
    if {abs($after - $mean) >= abs($before - $mean)} {
      $iterm disconnect
      $iterm connect $leaf
      $inst setLocation {*}$origin
      incr moved_back
      set kept "stays on [$leaf getName]"
    } else {
      lappend moving [list $inst $iterm $pin $clock]
      set kept "moves to [$parent getName]"
    }
    puts [format "clock %s: lock-up latch %s falls at %.1f ps, %.1f ps one buffer up (mean %.1f ps): %s" \
      $clock [$inst getName] $before $after $mean $kept]
  }
  if {$moved_back} { refresh_parasitics }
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
refresh_parasitics
repair_timing_helper -setup
set ::env(FLOW_SCAN_EN_FREE) 1
source $::env(FLOW_SDC)
repair_timing_helper -hold
detailed_placement {*}[expr {[info exists ::env(FLOW_DETAIL_PLACEMENT_ARGS)] ? $::env(FLOW_DETAIL_PLACEMENT_ARGS) : {}}]
check_placement -verbose
global_connect
