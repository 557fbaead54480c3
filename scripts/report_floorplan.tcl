# Utilization, channels and outline of a database at any stage

set ::floorplan_procedures_only 1
source [file join [file dirname [info script]] check_floorplan.tcl]
source [file join [file dirname [info script]] budgets.tcl]

set utilization_tolerance 5.0
set ratio_tolerance 10.0

set level $::env(LEVEL)
if {$level ni {cagg_port cagg}} {
  error "LEVEL $level is not cagg_port or cagg"
}
if {![open_level $::env(CHECK_ODB)]} {
  error "no database at $::env(CHECK_ODB)"
}
puts "=== floorplan of $level in $::env(CHECK_ODB)"
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]

# Utilization: cells, taps and macros over the core, without fill and decaps
array set area {standard 0.0 physical 0.0 macro 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} [$master getName]]} continue
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    set kind physical
  } else {
    set kind standard
  }
  set area($kind) [expr {$area($kind) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($area(standard) + $area(physical) + $area(macro)) / $core_area}]
puts [format "cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2: utilization %.1f%%" \
  $area(standard) $area(physical) $area(macro) $core_area $utilization]

if {$level eq "cagg_port"} {
  if {abs($utilization - $port_utilization) > $utilization_tolerance} {
    fail $level [format "utilization %.1f%% is more than %.0f points off %.1f%%" \
      $utilization $utilization_tolerance $port_utilization]
  } else {
    pass $level [format "utilization %.1f%% (target %.1f%%)" $utilization $port_utilization]
  }
}

if {$level eq "cagg"} {
  # Channels between neighbouring partitions, west to east
  set partitions [instances_of cagg_port]
  if {[llength $partitions] != 8} {
    fail $level "[llength $partitions] cagg_port instances, planned 8"
  }
  set previous ""
  set widest ""
  foreach inst $partitions {
    set box [$inst getBBox]
    if {$previous ne ""} {
      set width [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      set low [microns [expr {max([$box yMin], [[$previous getBBox] yMin])}]]
      set high [microns [expr {min([$box yMax], [[$previous getBBox] yMax])}]]
      puts [format "channel %s to %s: %.3f um wide, %.3f um alongside" \
        [$previous getName] [$inst getName] $width [expr {$high - $low}]]
      if {$width <= 0.0} {
        fail $level "[$previous getName] and [$inst getName] overlap"
      }
      if {$high <= $low} {
        fail $level "[$previous getName] and [$inst getName] do not stand side by side"
      }
      if {$widest eq "" || $width > $widest} { set widest $width }
    }
    set previous $inst
  }
  if {$widest eq ""} {
    fail $level "no channel between partitions to measure"
  } elseif {$widest > $top_max_channel} {
    fail $level [format "widest channel %.3f um, over %.1f um" $widest $top_max_channel]
  } else {
    pass $level [format "widest channel %.3f um (at most %.1f um)" $widest $top_max_channel]
  }

  # Outline
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - $top_ratio) > $ratio_tolerance / 100.0 * $top_ratio} {
    fail $level [format "outline ratio %.2f is more than %.0f%% off %.1f:1" $ratio $ratio_tolerance $top_ratio]
  } else {
    pass $level [format "outline ratio %.2f (about %.1f:1)" $ratio $top_ratio]
  }
}

if {$failures} {
  puts "FLOORPLAN REPORT FAILED: $failures"
  exit 1
}
puts "FLOORPLAN REPORT PASSED"
