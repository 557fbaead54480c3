# ECO on a routed level, second session: func hold margin, legalization and
# the global route of the touched nets, on the result of eco_shift.tcl. Their
# wires are taken off and the result is written as 6_eco_guided.odb, which
# flow/eco_detail_route.sh routes.
# A second round (ECO_ROUTE_SOURCE, the first round's final database, with its
# own SPEF and no shift cells) repairs what the first round's estimates missed.
# The level's func SDC is constraints/DESIGN_NAME.func.sdc. ECO_SETUP_MARGIN
# (ps, 50 if unset) sets the setup repair's margin, and ECO_REPAIR_DESIGN = 0
# leaves out the slew repair.

unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set second_round [expr {[info exists ::env(ECO_ROUTE_SOURCE)] && $::env(ECO_ROUTE_SOURCE) ne ""}]
if {$second_round} {
  read_db $::env(ECO_ROUTE_SOURCE)
} else {
  read_db $::env(RESULTS_DIR)/6_eco_shift.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The routed level's parasitics. Nets that the first session split or
# added are left to the resizer's own estimate.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_PROJECT)/constraints/$::env(DESIGN_NAME).func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
if {$second_round} {
  remove_fillers
  set shift_cells {}
} else {
  set cell_list [open $::env(RESULTS_DIR)/6_eco_shift_cells.txt]
  set shift_cells [split [string trim [read $cell_list]] "\n"]
  close $cell_list
}

proc report_slack {title} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      if {$path eq ""} continue
      puts [format "%s: %s %s %.1f ps, %s to %s" $title [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_slack "func before"

global_route -start_incremental

# The first session's cells were added outside this incremental window. Their
# pins are connected again here, which puts their nets on the router's list.
foreach name $shift_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $iterm disconnect
    $iterm connect $net
  }
}

# Slew, second round
# The first round's route can lengthen nets that it did not repair: in
# cagg_port-14 it left 27 of the 58 loads of net4792 up to 8 ps over the
# 320 ps limit at the fast corner. repair_design has no parasitics of its own
# in this session (EST-0027) and left that net as it was, although it counted
# the violation. So each net that the routed parasitics put over a slew limit
# at any corner gets a buffer in front of the half of its loads that lies
# farther from its driver, placed at their centre, before the setup repair
# splits any net.
proc find_named_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  return $inst
}
set repair_slew [expr {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)}]
if {$second_round && $repair_slew} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set over {}
  set lines 0
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    incr lines
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      utl::error FLW 42 "slew report line not understood: $line"
    }
    set inst [find_named_inst $block $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 43 "slew report names $inst_name, which is not in the database" }
    set net [[$inst findITerm $pin_name] getNet]
    dict set over [$net getName] $net
  }
  set split 0
  dict for {name net} $over {
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} { utl::error FLW 44 "$name is over its slew limit and has no driver to split from" }
    set dx [[$driver getBBox] xCenter]
    set dy [[$driver getBBox] yCenter]
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set box [$term getBBox]
      lappend loads [list [expr {abs([$box xCenter] - $dx) + abs([$box yCenter] - $dy)}] $term]
    }
    set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set pins {}
    set sx 0
    set sy 0
    foreach item $far {
      set term [lindex $item 1]
      lappend pins [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
      incr sx [[$term getBBox] xCenter]
      incr sy [[$term getBBox] yCenter]
    }
    set x [expr {$sx / double([llength $far]) / $dbu}]
    set y [expr {$sy / double([llength $far]) / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
      -buffer_name eco_slew_$split -net_name eco_slew_${split}_net
    puts [format "slew: %s (%d loads) over its limit, %d loads moved behind eco_slew_%d at (%.1f, %.1f)" \
      $name [llength $loads] [llength $far] $split $x $y]
    incr split
  }
  puts "slew: $lines pins over their limit on [dict size $over] nets, $split nets split"
  report_slack "func after slew repair"
}

# Setup margin in func
# Sign-off read the q_ready paths into u_fifo_read 44 ps worse than this
# session does (-37.8 ps against +6.6 ps in cagg_port-09), so setup is repaired
# here with a margin that covers the difference. In cagg_port-09c this session
# read +52.7 ps after repair and sign-off -16.3 ps: the repaired nets are timed
# here on estimated wires, and the 128-load net behind q_ready came out 90 ps
# slower once routed. A flow session on the routed result with its SPEF reads
# the same -16.3 ps as sign-off, so the second round repairs from there.
set setup_margin 50
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin -verbose
report_slack "func after setup repair"

# Hold margin in func
# The top costs the partition 4 to 6 ps of hold, so the flow's 15 ps margin
# is restored at the fast corner.
repair_timing -hold -hold_margin 15 -verbose
report_slack "func after repair"

# Slew margin
# The rerouted nets beside the new cells came out up to 3 ps over the slew
# limit at the fast corner, so the limit is repaired here with a margin.
# After the setup repair, repair_design stopped on a net that the repair had
# just split (RSZ-0074, no tree from its global route, cagg_port-10's second
# round), so the second round runs it before the timing repairs (above).
# At the top it took about a minute for every 1,000 nets in the global route
# stage of cagg-09, so the top leaves it out (ECO_REPAIR_DESIGN = 0).
if {!$second_round && $repair_slew} {
  repair_design -slew_margin 20 -cap_margin 10
}

set changed $shift_cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  lappend changed $name
}
set changed [lsort -unique $changed]
puts "eco cells: [llength $changed]"

# Legalization
# Every cell that the ECO did not add or resize is locked, so that only the
# new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new or moved pin are rebuilt.
set touched {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}

# So are the nets of the cells beside them. A new cell can take the access
# point of a neighbour's pin, and the detailed router then stops on that pin
# (DRT-1231) although its net was not touched.
set bin [expr {5 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set margin [expr {$dbu / 2}]
set neighbours 0
foreach name $changed {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} continue
      foreach inst [dict get $bins "$bx,$by"] {
        set other [$inst getBBox]
        if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco nets: [dict size $touched], $neighbours of them on neighbouring cells"

# The top's global route leaves a residue of overflow for the detailed router
# (GLOBAL_ROUTE_ARGS), and without -allow_congestion the incremental route
# stops on it (GRT-0116). Where nothing overflows, the flag changes nothing.
global_route -end_incremental -allow_congestion

# The incremental router gives a net whose pins share one routing cell no
# guide, and the detailed router then leaves it open without a violation.
# A full global route guides every net, and routed wires stay as they are.
set unguided 0
dict for {name net} $touched {
  if {![llength [$net getGuides]]} { incr unguided }
}
puts "eco nets without guides: $unguided"
if {$unguided} {
  global_route -congestion_iterations 30 -allow_congestion
}

# The detailed route runs in sessions of its own (flow/eco_detail_route.tcl),
# since a session whose detailed route has stopped on a pin without access
# point (DRT-1231) does not route well again: in cagg_port-13's second round
# the reroute of every net in the same session stalled at 1,925 markers.
orfs_write_db $::env(RESULTS_DIR)/6_eco_guided.odb
