# cagg region: the merge, duplicate check, packer and AXI master in the east column

source $::env(FLOW_LEVEL_DIR)/plan.tcl

# The release and duplicate loops close in three core cycles only if their
# logic stays together. Left free, the placer pulls the merge to the middle of
# the queue band, toward all eight queues, and stretches the release compare
# over 360 um. The region is inclusive: its members must stay inside, and
# the buffers that repair and the clock tree add later may join them, while
# global placement keeps other cells out by density.
#
# Only registers keep their module's name after flat synthesis. The gates
# are shared out by distance: a breadth-first walk from all named registers at
# once (over nets of at most 64 pins, clocks aside) gives each gate the side
# that reaches it first, and a gate that both sides reach in the same step
# stays free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [lindex $top_die 2]
set west [expr {round(($die_width - $top_east_column + 2.16) * $dbu)}]
set core [$block getCoreArea]

# The region's boxes leave out the macros of the column (with a row halo),
# so that global placement finds no room under them.
proc free_boxes {x0 y0 x1 y1 blocked} {
  set cuts [list $y0 $y1]
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    foreach y [list $by0 $by1] {
      if {$y > $y0 && $y < $y1} { lappend cuts $y }
    }
  }
  set cuts [lsort -integer -unique $cuts]
  set boxes {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set start $x0
    foreach box [lsort -integer -index 0 $blocked] {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $low || $by0 >= $high || $bx1 <= $start || $bx0 >= $x1} continue
      if {$bx0 > $start} { lappend boxes [list $start $low $bx0 $high] }
      set start [expr {max($start, $bx1)}]
    }
    if {$start < $x1} { lappend boxes [list $start $low $x1 $high] }
  }
  return $boxes
}

set halo [expr {round(1.08 * $dbu)}]
set blocked {}
set insts [$block getInsts]
foreach inst $insts {
  if {![$inst isBlock]} continue
  set macro($inst) 1
  set box [$inst getBBox]
  if {[$box xMax] <= $west} continue
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set region [odb::dbRegion_create $block east_column]
$region setRegionType INCLUSIVE
foreach box [free_boxes $west [$core yMin] [$core xMax] [$core yMax] $blocked] {
  odb::dbBox_create $region {*}$box
}
set group [odb::dbGroup_create $region east_column]

# Labels: 1 for the region, 0 for elsewhere, -1 for shared logic
set front {}
foreach inst $insts {
  if {[info exists macro($inst)]} continue
  set name [$inst getName]
  if {[regexp {^u_(merge|dedup|packer|axi)[./]} $name]} {
    set label($inst) 1
    lappend front $inst
  } elseif {[regexp {^u_} $name]} {
    set label($inst) 0
    lappend front $inst
  }
}

# Walk graph
# Each gate lists the nets it drives or reads, and each net its gates, with
# the macros left out.
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins [$net getITerms]
  if {[llength $pins] > 64} continue
  incr count
  set gates {}
  foreach pin $pins {
    set inst [$pin getInst]
    if {[info exists macro($inst)]} continue
    lappend gates $inst
    if {[$pin isInputSignal] || [$pin isOutputSignal]} { lappend nets($inst) $count }
  }
  set cells($count) $gates
}

# The walk goes net by net: a net reached from both sides in one step makes
# all its free gates shared. Once walked, a net has no free gates left, so it
# is walked only once.
while {[llength $front]} {
  array unset heads
  foreach inst $front {
    set side $label($inst)
    if {$side < 0 || ![info exists nets($inst)]} continue
    foreach net $nets($inst) {
      if {[info exists walked($net)]} continue
      if {![info exists heads($net)]} {
        set heads($net) $side
      } elseif {$heads($net) != $side} {
        set heads($net) -1
      }
    }
  }
  array unset reached
  foreach {net side} [array get heads] {
    set walked($net) 1
    foreach other $cells($net) {
      if {[info exists label($other)]} continue
      if {[info exists reached($other)] && $reached($other) != $side} {
        set reached($other) -1
      } else {
        set reached($other) $side
      }
    }
  }
  set front [array names reached]
  array set label [array get reached]
}

# TOP_MERGE_ROWS (y0 y1, um) gives the merge's named registers a region of
# their own across the column's west and middle thirds, between those heights.
# Left free, they sit at the column's north end (cagg-23: 2,560 of 2,783
# above y = 200 um), where the merge's inputs from the queue band arrive in
# the rows that the global route overflows (x 400 to 430 um, y 160 to 280
# um), while M6 over partition 7 lower down has room. Unset, the merge stays
# in the column's region.
set merge_group ""
if {[info exists ::env(TOP_MERGE_ROWS)] && $::env(TOP_MERGE_ROWS) ne ""} {
  lassign $::env(TOP_MERGE_ROWS) merge_y0 merge_y1
  set merge_x1 [expr {$west + round(2 * ([$core xMax] - $west) / 3)}]
  set merge_region [odb::dbRegion_create $block merge_rows]
  $merge_region setRegionType INCLUSIVE
  foreach box [free_boxes $west [expr {round($merge_y0 * $dbu)}] $merge_x1 [expr {round($merge_y1 * $dbu)}] $blocked] {
    odb::dbBox_create $merge_region {*}$box
  }
  set merge_group [odb::dbGroup_create $merge_region merge_rows]
}

set members 0
set merge_members 0
foreach {inst side} [array get label] {
  if {$side != 1} continue
  if {$merge_group ne "" && [regexp {^u_merge\.} [$inst getName]] && [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    $merge_group addInst $inst
    incr merge_members
  } else {
    $group addInst $inst
    incr members
  }
}
utl::report "Region east_column: $members cells of the merge, duplicate check, packer and AXI master"
if {$merge_group ne ""} {
  utl::report "Region merge_rows: $merge_members registers of the merge, y $merge_y0 to $merge_y1 um"
}
