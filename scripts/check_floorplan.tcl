# Floorplan and scan check of a placed level; seen to fail with: make check-floorplan-bad
#
# CHECK_LEVEL (cagg_port or cagg) selects the level. The check reads its placed
# database, its flow settings (config.mk) and its floorplan plan
# (flow/LEVEL/plan.tcl). CAGG_PORT_CONFIG and CAGG_TOP_CONFIG name other
# settings files, CAGG_PORT_ODB and CAGG_TOP_ODB other databases. Utilization
# is the placed cells, taps and macros over the core area of the settings.

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FLOW_PROJECT) $root
source [file join $root flow cagg plan.tcl]

set failures 0
proc fail {level message} {
  global failures
  incr failures
  puts "FAIL $level: $message"
}
proc pass {level message} {
  puts "ok   $level: $message"
}

proc setting_file {variable default} {
  global root
  if {[info exists ::env($variable)]} { return $::env($variable) }
  return [file join $root $default]
}

# 'export NAME = value' lines of a make settings file
proc read_settings {path} {
  set text [read [set channel [open $path]]]
  close $channel
  set text [string map [list "\\\n" " "] $text]
  set settings [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  return $settings
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Utilization and core against the settings
proc check_core {level settings target} {
  set block [ord::get_db_block]
  lassign [dict get $settings CORE_AREA] x0 y0 x1 y1
  set core [$block getCoreArea]
  if {abs([microns [$core xMin]] - $x0) > 0.001 || abs([microns [$core yMin]] - $y0) > 0.001 ||
      abs([microns [$core xMax]] - $x1) > 0.001 || abs([microns [$core yMax]] - $y1) > 0.001} {
    fail $level "core of the database differs from CORE_AREA $x0 $y0 $x1 $y1"
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
  if {$target ne ""} {
    if {abs($utilization - $target) > 5.0} {
      fail $level [format "utilization %.1f%% is more than 5 points off %.0f%%" $utilization $target]
    } else {
      pass $level [format "utilization %.1f%% (target %.0f%%)" $utilization $target]
    }
  }
}

# Pins on their edge, in the planned order
proc check_edge {level edge pins layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set last ""
  set bad 0
  foreach name $pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      fail $level "pin $name is missing or not placed"
      incr bad
      continue
    }
    set box [$bterm getBBox]
    switch $edge {
      south { set on [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
      north { set on [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
      west  { set on [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
      east  { set on [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
    }
    set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {!$on} {
      fail $level "pin $name is not on the $edge edge"
      incr bad
    } elseif {$pin_layer ne $layer} {
      fail $level "pin $name is on $pin_layer, not $layer"
      incr bad
    } elseif {$last ne "" && $along <= $last} {
      fail $level "pin $name is out of order on the $edge edge"
      incr bad
    }
    set last $along
  }
  if {!$bad} {
    pass $level "[llength $pins] pins on the $edge edge in order, on $layer"
  }
}

# Every signal port stands in the plan's pin lists
proc check_planned {level planned} {
  set bad 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $planned} {
      fail $level "pin [$bterm getName] is not in the pin plan"
      incr bad
    }
  }
  if {!$bad} {
    pass $level "every signal pin is in the pin plan"
  }
}

# No pin or supply wire above the top layer; supply pins on it
proc check_layers {level settings top_layer} {
  set block [ord::get_db_block]
  set limit [layer_level $top_layer]
  set setting [dict get $settings MAX_ROUTING_LAYER]
  if {[layer_level $setting] > $limit} {
    fail $level "MAX_ROUTING_LAYER $setting is above $top_layer"
  }
  set high 0
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $limit} { incr high }
        if {[$bterm getSigType] in {POWER GROUND}} {
          dict set supply_layers [$layer getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
          incr high
        }
      }
    }
  }
  if {$high} {
    fail $level "$high pin or supply shapes above $top_layer"
  }
  if {[dict keys $supply_layers] ne [list $top_layer]} {
    fail $level "supply pins on [dict keys $supply_layers], not $top_layer"
  }
  if {!$high && [dict keys $supply_layers] eq [list $top_layer]} {
    pass $level "routing up to $setting, supply pins on $top_layer"
  }
}

proc check_orient {level inst orient} {
  set actual [$inst getOrient]
  if {$actual ne $orient} {
    fail $level "[$inst getName] is $actual, planned $orient"
    return 0
  }
  return 1
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $found]
}

# Scan chains from the scan_in ports that reach a scan flop of this level
proc chain_next {net} {
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set front [lassign $front current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop $inst] }
      if {[string match DLL* $master] && $pin eq "D"} { return [list latch $inst] }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend front [$output getNet] }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list end $bterm]
      }
    }
  }
  return {}
}

proc check_chains {level most_chains} {
  set block [ord::get_db_block]
  set chains 0
  set stitched 0
  set bad 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [chain_next $net] kind object
    if {$kind ne "flop"} continue
    incr stitched
    set flops 0
    set steps 0
    while {$kind in {flop latch} && $steps < 100000} {
      incr steps
      if {$kind eq "flop"} {
        incr flops
        set net [[$object findITerm QN] getNet]
      } else {
        set net [[$object findITerm Q] getNet]
      }
      lassign [chain_next $net] kind object
    }
    if {$kind ne "end"} {
      fail $level "chain from [$bterm getName] ends after $flops flops without reaching a scan_out port"
      incr bad
    } elseif {$flops > 1500} {
      fail $level "chain from [$bterm getName] has $flops flops, over 1,500"
      incr bad
    } else {
      puts "     $level: chain [$bterm getName] to [$object getName], $flops flops"
    }
    incr chains
  }
  if {!$stitched} {
    puts "note $level: no scan chain is stitched yet, so chains were not checked"
    return
  }
  if {$chains > $most_chains} {
    fail $level "$chains chains, more than $most_chains"
  } elseif {!$bad} {
    pass $level "$chains scan chains, each at most 1,500 flops"
  }
}

proc open_level {path} {
  if {![file exists $path]} {
    return 0
  }
  read_db $path
  return 1
}

# report_floorplan.tcl takes the procedures and the plan from here.
if {[info exists ::floorplan_procedures_only]} return

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "cagg_port"}]

# Partition
if {$level eq "cagg_port"} {
  set port_settings [read_settings [setting_file CAGG_PORT_CONFIG flow/cagg_port/config.mk]]
  set port_odb [setting_file CAGG_PORT_ODB build/flow/cagg_port/results/asap7/cagg_port/base/3_place.odb]
  if {![open_level $port_odb]} {
    fail $level "no placed database at $port_odb"
  } else {
    check_core $level $port_settings $port_utilization
    foreach edge {south north west} {
      check_edge $level $edge $port_pins($edge) $port_pin_layer($edge)
    }
    check_planned $level [concat $port_pins(south) $port_pins(north) $port_pins(west) $port_pins(east)]
    set files [instances_of $port_macro_master]
    if {[llength $files] != 2} {
      fail $level "[llength $files] $port_macro_master instances, planned 2"
    } elseif {[check_orient $level [lindex $files 0] $port_macro_orient(west)] &&
              [check_orient $level [lindex $files 1] $port_macro_orient(east)]} {
      pass $level "register files $port_macro_orient(west) (west) and $port_macro_orient(east) (east)"
    }
    check_layers $level $port_settings $port_top_layer
    check_chains $level $port_scan_chains
  }
}

# Top
if {$level eq "cagg"} {
  set top_settings [read_settings [setting_file CAGG_TOP_CONFIG flow/cagg/config.mk]]
  set top_odb [setting_file CAGG_TOP_ODB build/flow/cagg/results/asap7/cagg/base/3_place.odb]
  if {![open_level $top_odb]} {
    fail $level "no placed database at $top_odb"
  } else {
    check_core $level $top_settings ""
    set die [[ord::get_db_block] getDieArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    if {abs($ratio - $top_ratio) > 0.1 * $top_ratio} {
      fail $level [format "outline ratio %.2f is more than 10%% off %.1f:1" $ratio $top_ratio]
    } else {
      pass $level [format "outline %.1f x %.1f um, ratio %.2f" [microns [$die dx]] [microns [$die dy]] $ratio]
    }

    # Partitions in port order, channels, each over its receive pins
    set partitions [instances_of cagg_port]
    set order {}
    set widest 0.0
    set previous ""
    foreach inst $partitions {
      lappend order [$inst getName]
      check_orient $level $inst $top_orient(cagg_port)
      set box [$inst getBBox]
      if {$previous ne ""} {
        set widest [expr {max($widest, [microns [expr {[$box xMin] - [$previous xMax]}]])}]
      }
      set previous $box
      regexp {(\d+)$} [$inst getName] -> port
      foreach name $top_pins(rx$port) {
        set pin [[[ord::get_db_block] findBTerm $name] getBBox]
        if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} {
          fail $level "pin $name is not under [$inst getName]"
          break
        }
      }
    }
    if {$order ne {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}} {
      fail $level "partitions from the west are $order"
    }
    if {$widest > $top_max_channel} {
      fail $level [format "a channel between partitions is %.2f um, over %.0f um" $widest $top_max_channel]
    } else {
      pass $level [format "8 partitions in port order over their pins, channels at most %.2f um" $widest]
    }

    foreach edge {south north} {
      check_edge $level $edge $top_pins($edge) $top_pin_layer($edge)
    }
    check_planned $level [concat $top_pins(south) $top_pins(north)]

    # Macro orientations
    set bad 0
    foreach inst [instances_of fakeram_256x128] {
      set side [expr {[string match *low* [$inst getName]] ? "queue_low" : "queue_high"}]
      if {![check_orient $level $inst $top_orient($side)]} { incr bad }
    }
    foreach inst [instances_of fakeram7_2048x39] {
      if {![check_orient $level $inst $top_orient(table)]} { incr bad }
    }
    set buffers [instances_of fakeram7_64x256]
    if {![check_orient $level [lindex $buffers 0] $top_orient(buffer_west)]} { incr bad }
    if {![check_orient $level [lindex $buffers 1] $top_orient(buffer_east)]} { incr bad }
    if {!$bad} {
      pass $level "queue RAMs $top_orient(queue_low)/$top_orient(queue_high), table $top_orient(table), buffers $top_orient(buffer_west)/$top_orient(buffer_east)"
    }

    check_layers $level $top_settings $top_top_layer
    check_chains $level $top_scan_chains
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
