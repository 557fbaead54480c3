# Scan chain stitching by location

# The chains take the scan_in bits that drive nothing yet and the scan_out
# bits that are still tied, in bit order. Flops are grouped by the clock port
# at the root of their tree, ordered along a serpentine over the placement,
# and cut into chains of equal length. Where a chain passes from one tree to
# another, a lock-up latch (DLLx1, open while the launching clock is low) holds
# the shifted bit for half a cycle, so skew between the trees can't break
# hold. SDFH has only QN, so every chain inverts at each flop.

# The driver of a net as {iterm PIN} or {bterm PORT}, or empty
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
  }
  return {}
}

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc scan_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc scan_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock port at the root of a register's tree, through buffers,
# inverters and clock gates. Roots are kept by clock net, since a net's
# driver search walks all of its sinks.
proc scan_clock_root {inst} {
  global scan_roots
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {![dict exists $scan_roots $key]} {
    dict set scan_roots $key [scan_net_root $net]
  }
  return [dict get $scan_roots $key]
}

proc scan_net_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    lassign [scan_driver $net] kind driver
    if {$kind eq ""} { return "" }
    if {$kind eq "bterm"} { return [$driver getName] }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[scan_is_buffer $source] || [scan_is_inverter $source]} {
      set net [[scan_input_pin $source] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The net behind an input port that chain logic may load: the port's own
# net, or the output of the buffer that the flow put on the port
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[scan_is_buffer $inst]} {
      set net [[scan_output_pin $inst] getNet]
    }
  }
  return $net
}

proc scan_input_free {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 1 }
  set loads [$net getITerms]
  if {[llength $loads] == 0} { return 1 }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[scan_is_buffer $inst]} {
      set buffered [[scan_output_pin $inst] getNet]
      return [expr {$buffered eq "NULL" || [llength [$buffered getITerms]] == 0}]
    }
  }
  return 0
}

# For an output port that is still tied: the pin that hangs on the tie cell's
# net, as {bterm PORT} or {iterm BUFFER_INPUT}, else empty
proc scan_output_tied {bterm} {
  set load_kind bterm
  set load $bterm
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    lassign [scan_driver $net] kind driver
    if {$kind eq ""} { return [list $load_kind $load] }
    if {$kind eq "bterm"} { return {} }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match TIE* $master]} { return [list $load_kind $load] }
    if {![scan_is_buffer $source]} { return {} }
    set load_kind iterm
    set load [scan_input_pin $source]
    set net [$load getNet]
  }
  return {}
}

proc scan_bit {name} {
  regexp {\\?\[(\d+)\\?\]$} $name -> bit
  return $bit
}

proc scan_serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Free scan ports
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^scan_in\\?\[} $name] && [scan_input_free $bterm]} {
      lappend inputs [list [scan_bit $name] $bterm]
    }
    if {[regexp {^scan_out\\?\[} $name]} {
      set load [scan_output_tied $bterm]
      if {[llength $load]} {
        lappend outputs [list [scan_bit $name] $bterm {*}$load]
      }
    }
  }
  set inputs [lsort -integer -index 0 $inputs]
  set outputs [lsort -integer -index 0 $outputs]
  set chains [expr {min([llength $inputs], [llength $outputs])}]
  if {$chains == 0} {
    utl::error FLW 30 "no free scan_in and tied scan_out ports to stitch"
  }

  # Scan flops by tree
  set trees [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [scan_clock_root $inst]
    if {$root eq ""} {
      utl::error FLW 31 "no clock port found at the root of [$inst getName]"
    }
    dict lappend trees $root $inst
  }
  set band [expr {round(2.7 * $dbu)}]
  set sequence {}
  foreach root [lsort [dict keys $trees]] {
    foreach inst [scan_serpentine [dict get $trees $root] $band] {
      lappend sequence [list $inst $root]
    }
  }
  set total [llength $sequence]
  set length [expr {($total + $chains - 1) / $chains}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $sequence [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    lassign [lindex $inputs $chain] in_bit in_bterm
    lassign [lindex $outputs $chain] out_bit out_bterm out_kind out_load
    set net [scan_input_net $in_bterm]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$in_bit"]
      $in_bterm connect $net
    }
    set previous_root ""
    set previous ""
    set latches 0
    foreach member $members {
      lassign $member inst root
      if {$previous ne "" && $root ne $previous_root} {
        set vt [lindex [split [[$previous getMaster] getName] _] end]
        set latch [odb::dbInst_create $block [$db findMaster "DLLx1_ASAP7_75t_$vt"] \
          "scan_lockup_${chain}_$latches"]
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $net
        incr latches
      }
      scan_connect [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
      set previous $inst
      set previous_root $root
    }

    # Chain end onto scan_out, and the tie that held it goes
    if {$out_kind eq "bterm"} {
      set old [$out_load getNet]
      $out_load disconnect
      $out_load connect $net
    } else {
      set old [$out_load getNet]
      scan_connect $out_load $net
    }
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    utl::report "Scan chain $chain: scan_in\[$in_bit\] to scan_out\[$out_bit\], [llength $members] flops, $latches lock-up latches"
  }
}

set ::scan_roots [dict create]
scan_stitch
global_connect
