# Timing, clock tree and cell budgets of a database after the clock tree
# Run through the flow's 'run' target (CHECK_ODB, CHECK_SDC). A routed
# database is extracted, an earlier one estimated from placement.

set ::env(CORNERS) "slow typical fast"
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
# Extracted once and read back for each corner, since extraction in a
# session of several corners annotates only one of them.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(REPORTS_DIR)/[file rootname [file tail $::env(CHECK_ODB)]].spef
  write_spef $spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {!$routed} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "parasitics: [expr {$routed ? {extracted} : {placement estimate}}]"

source $::env(FLOW_PROJECT)/flow/report_slack.tcl

puts "=== slack"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [group_slack $name max slow] worst total count
  puts [format "clock %-9s setup slow   WNS %8s ps TNS %9.1f ps (%d)" $name $worst $total $count]
  foreach corner {slow typical fast} {
    lassign [group_slack $name min $corner] worst total count
    puts [format "clock %-9s hold  %-7s WNS %8s ps TNS %9.1f ps (%d)" $name $corner $worst $total $count]
  }
}

# Insertion from the first cell on the port, so without the driving cell
# that the SDC puts on the port
puts "=== clock trees"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set port [get_name [lindex [$clock sources] 0]]
  set first ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set first [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set start [dict get [::clock_arrival::at_vertex [lindex [$first vertices] 0] rise 1] $name]
  lassign [::clock_arrival::measure $name] clock_name pins means
  foreach corner {slow typical fast} {
    set times {}
    set latches 0
    dict for {pin corners} $pins {
      if {[regexp {^DLL|^DHL} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr latches
        continue
      }
      if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] }
    }
    set origin [dict get $start $corner]
    set low [expr {([tcl::mathfunc::min {*}$times] - $origin) * 1e12}]
    set high [expr {([tcl::mathfunc::max {*}$times] - $origin) * 1e12}]
    set mean [expr {([dict get $means $corner] - $origin) * 1e12}]
    puts [format "clock %-9s %-7s insertion min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps, %d flops (%d lock-up latches apart)" \
      $name $corner $low $mean $high [expr {$high - $low}] [llength $times] $latches]
  }

  # Macro clock pins against the registers that drive their inputs
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || ![get_property $pin is_clock]} continue
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrival $name]} continue
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [sta::find_pin [$inst getName]/[[$input getMTerm] getName]]
        }
      }
      set drivers {}
      foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
        set clock_pin [sta::find_pin [get_full_name $cell]/CLK]
        if {$clock_pin eq "NULL" || ![dict exists $pins $clock_pin]} continue
        lappend drivers $clock_pin
      }
      foreach corner {slow typical fast} {
        set sum 0.0
        foreach driver $drivers { set sum [expr {$sum + [dict get $pins $driver $corner]}] }
        set ahead [expr {($sum / max(1, [llength $drivers]) - [dict get $arrival $name $corner]) * 1e12}]
        puts [format "clock %-9s %-7s %s %.1f ps ahead of its %d registers" \
          $name $corner [get_full_name $pin] $ahead [llength $drivers]]
      }
    }
  }
}

# Cells: hold buffers by the repair's own names, threshold voltages by suffix
puts "=== cells"
set dbu [$block getDbUnitsPerMicron]
array set flavor {L 0 R 0 SL 0}
set area 0.0
set hold_area 0.0
set hold_count 0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} continue
  incr instances
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { incr flavor($vt) }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
set logic [expr {$flavor(L) + $flavor(R) + $flavor(SL)}]
puts [format "standard cells %d, area %.0f um2 | LVT %d RVT %d SLVT %d (SLVT %.1f%% of cells)" \
  $instances $area $flavor(L) $flavor(R) $flavor(SL) [expr {100.0 * $flavor(SL) / $logic}]]
puts [format "hold buffers %d, %.1f um2, %.2f%% of standard-cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
  }
}
puts [format "utilization %.1f%% of the core (standard cells and macros)" \
  [expr {100.0 * ($area + $macro_area) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]

puts "=== worst paths"
foreach clock [get_clocks *] {
  report_checks -path_group [get_name $clock] -path_delay max -corner slow -fields {fanout cap slew} -digits 1
  report_checks -path_group [get_name $clock] -path_delay min -corner fast -digits 1
}
