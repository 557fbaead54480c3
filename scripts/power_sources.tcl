# Feed points of the top's supply nets for signoff's [power] table
# The chip's M8 straps are taken to cross the top's M7 supply pins with a
# pitch of PITCH um for each net (VSS offset by half of it), so a feed point
# stands on every M7 strap at every crossing. Writes the TOML lines to OUT.
# Usage: CHECK_ODB=... OUT=... [PITCH=21.6] openroad -no_init -exit scripts/power_sources.tcl

set pitch [expr {[info exists ::env(PITCH)] ? $::env(PITCH) : 21.6}]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

foreach net_name {VDD VSS} offset [list 0.0 [expr {$pitch / 2.0}]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  set points {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      for {set y [expr {$pitch / 2.0 + $offset}]} {$y < $high} {set y [expr {$y + $pitch}]} {
        if {$y > $low} { lappend points [format {["M7", %.3f, %.3f]} $x $y] }
      }
    }
  }
  if {![llength $points]} { error "$net_name has no M7 strap" }
  puts $out "sources.$net_name = \["
  set lines {}
  for {set start 0} {$start < [llength $points]} {incr start 8} {
    lappend lines "  [join [lrange $points $start [expr {$start + 7}]] {, }]"
  }
  puts $out [join $lines ",\n"]
  puts $out "\]"
}
close $out
