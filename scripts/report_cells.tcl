# Hold buffer and SLVT shares of a database

source [file join [file dirname [info script]] budgets.tcl]

set level $::env(LEVEL)
if {![info exists budget($level,hold_area)]} {
  error "LEVEL $level has no budget, use cagg_port or cagg"
}
read_db $::env(CHECK_ODB)

puts "=== cells of $level in $::env(CHECK_ODB)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells, without taps, fill, decaps and macros
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set delay_cells 0
set slvt_cells 0
set slvt_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  if {[string match ENDCAP* [$master getType]] || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }

  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]

  # repair_timing names its hold buffers hold*. A delay cell counts wherever
  # it came from, since only hold fixing uses one.
  set delay [string match HB* $name]
  if {$delay} { incr delay_cells }
  if {[string match hold* [$inst getName]] || $delay} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }

  if {$vt eq "SL"} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $area}]
  }
}

if {[llength $unknown]} {
  error "[llength $unknown] instances of masters that are neither ASAP7 standard cells nor physical cells, such as [lindex $unknown 0]"
}
if {!$cells} {
  error "no standard cells in $::env(CHECK_ODB)"
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
puts [format "%d standard cells, %.1f um2" $cells $cell_area]
puts [format "hold buffers %d (%d delay cells), %.1f um2, %.2f%% of standard-cell area (budget %.1f%%)" \
  $hold_cells $delay_cells $hold_area $hold_share $budget($level,hold_area)]
puts [format "SLVT %d cells, %.2f%% of standard cells and %.2f%% of their area (budget %.1f%% of cells)" \
  $slvt_cells $slvt_share [expr {100.0 * $slvt_area / $cell_area}] $budget($level,slvt_cells)]

set misses 0
if {$hold_share > $budget($level,hold_area)} {
  puts "MISS hold buffer area"
  incr misses
}
if {$slvt_share > $budget($level,slvt_cells)} {
  puts "MISS SLVT share"
  incr misses
}
if {$misses} {
  puts "CELL REPORT FAILED: $misses"
  exit 1
}
puts "CELL REPORT PASSED"
