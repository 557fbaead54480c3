# Hold buffers of a database by the class of path they sit on
# The count, area and budget verdict are the cell report's (report_cells.tcl),
# whose log CELL_LOG names; this report splits the same buffers by class and
# fails if its total differs from that count.

set level $::env(LEVEL)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The cell report's figures
set cell_log [open $::env(CELL_LOG)]
set cell_text [read $cell_log]
close $cell_log
if {![regexp {(\d+) standard cells, ([\d.]+) um2} $cell_text -> cells cell_area] ||
    ![regexp {hold buffers (\d+) \((\d+) delay cells\), ([\d.]+) um2} $cell_text -> hold_count delay_count hold_area]} {
  puts "FAIL hold classes: no standard-cell or hold buffer line in $::env(CELL_LOG)"
  exit 1
}

# The cell report's rule: repair_timing names its buffers hold*, and a delay
# cell counts wherever it came from.
proc is_hold_cell {inst} {
  expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      return $iterm
    }
  }
  return ""
}

# Loads at the end of a chain of hold cells: instance pins or output ports
proc chain_loads {inst} {
  set output [signal_iterm $inst OUTPUT]
  if {$output eq "" || [set net [$output getNet]] eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[is_hold_cell $load]} {
      lappend loads {*}[chain_loads $load]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Driver at the start of the chain: an instance pin or an input port
proc chain_driver {inst} {
  while {1} {
    set input [signal_iterm $inst INPUT]
    if {$input eq "" || [set net [$input getNet]] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    if {$driver eq "" || ![is_hold_cell [$driver getInst]]} {
      return $driver
    }
    set inst [$driver getInst]
  }
}

# Classes, first match wins: SRAM and register file pins, scan links (SI
# pins and lock-up latches), crossings (synchronizer first stages and, at the
# top, the partitions' pins), the level's own ports, and the rest
proc pin_class {pin} {
  if {[string match *BTerm* $pin]} {
    return port
  }
  set inst [$pin getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "cagg_port" ? "crossing" : "macro"}]
  }
  if {[[$pin getMTerm] getName] eq "SI" || [string match scan_lockup* [$inst getName]]} {
    return scan
  }
  if {[regexp {stage1_q|reset[^.]*\.sync_q} [$inst getName]]} {
    return crossing
  }
  return other
}

proc pin_unit {pin} {
  if {[string match *BTerm* $pin]} {
    return [regsub {\[\d+\]$} [$pin getName] {}]
  }
  set name [[$pin getInst] getName]
  if {[[[$pin getInst] getMaster] isBlock] && ![string match *.* $name]} {
    return $name
  }
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return "(top level)"
}

set classes {macro scan crossing port other}
set titles {macro "SRAM and macro pins" scan "scan links" crossing "crossings" port "ports" other "other"}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}

set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  set master [$inst getMaster]
  set cell_um2 [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]

  set pins [chain_loads $inst]
  set driver [chain_driver $inst]
  if {$driver ne ""} {
    lappend pins $driver
  }
  set found other
  set deciding ""
  foreach class $classes {
    foreach pin $pins {
      if {[pin_class $pin] eq $class} {
        set found $class
        set deciding $pin
        break
      }
    }
    if {$deciding ne ""} break
  }

  # Unit (or port) of the pin that decided the class, else of any other pin
  # on the chain
  set unit [expr {$deciding eq "" ? "(unconnected)" : [pin_unit $deciding]}]
  if {$unit eq "(top level)"} {
    foreach pin $pins {
      if {[pin_unit $pin] ne "(top level)"} {
        set unit [pin_unit $pin]
        break
      }
    }
  }

  incr count($found)
  set area($found) [expr {$area($found) + $cell_um2}]
  dict incr units($found) $unit
  incr total
  set total_area [expr {$total_area + $cell_um2}]
}

puts "=== hold buffers of $level by class of path in $::env(CHECK_ODB)"
puts [format "%-22s %8s %10s %9s %9s  %s" class buffers "area um2" "of hold" "of cells" "units with most"]
foreach class $classes {
  set busiest {}
  if {[info exists units($class)]} {
    foreach {unit number} [lrange [lsort -stride 2 -index 1 -integer -decreasing [dict get $units($class)]] 0 5] {
      lappend busiest "$unit $number"
    }
  }
  puts [format "%-22s %8d %10.1f %8.1f%% %8.2f%%  %s" [dict get $titles $class] $count($class) $area($class) \
    [expr {$total_area > 0 ? 100.0 * $area($class) / $total_area : 0.0}] \
    [expr {100.0 * $area($class) / $cell_area}] [join $busiest ", "]]
}
puts [format "%-22s %8d %10.1f %8.1f%% %8.2f%%" total $total $total_area 100.0 [expr {100.0 * $total_area / $cell_area}]]

# The cell report prints its area to 0.1 um2.
if {$total != $hold_count || abs($total_area - $hold_area) > 0.06} {
  puts [format "FAIL hold classes: %d buffers (%.1f um2) classified, the cell report counts %d (%.1f um2)" \
    $total $total_area $hold_count $hold_area]
  exit 1
}
puts "HOLD CLASSES PASSED"
