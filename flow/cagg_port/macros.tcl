# cagg_port macro placement

source $::env(FLOW_LEVEL_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FIFO register files
# The one whose read data reaches q_data[63:0] goes west, under the low half of
# the queue stream pins. The walk follows the read data forward through logic
# and registers for a few levels.
proc queue_bits_reached {inst} {
  set front [list [[$inst findITerm {rdata_out[0]}] getNet]]
  set seen [dict create]
  set bits {}
  for {set level 0} {$level < 8 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^q_data\\?\[(\d+)} [$bterm getName] -> bit]} { lappend bits $bit }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  if {![llength $bits]} {
    utl::error FLW 11 "read data of [$inst getName] reaches no q_data bit"
  }
  return [expr {[tcl::mathop::+ {*}$bits] / double([llength $bits])}]
}

set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $port_macro_master} {
    lappend files [list [queue_bits_reached $inst] $inst]
  }
}
if {[llength $files] != 2} {
  utl::error FLW 10 "expected two $port_macro_master instances, found [llength $files]"
}
set files [lmap item [lsort -real -index 0 $files] {lindex $item 1}]

set master [[lindex $files 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set site_width [expr {round(0.054 * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]

# Backs together on the centre line, tops 4.32 um under the core's north edge
set middle [expr {([$core xMin] + [$core xMax]) / 2 / $site_width * $site_width}]
set top [expr {([$core yMax] - round($port_macro_north_gap * $dbu)) / $track_pitch * $track_pitch}]
set bottom [expr {$top - $height}]

# The pins are on the M4 tracks of the unflipped macro. Both orientations
# flip it in y, which puts every pin half a track off and out of the
# router's reach, so the pair is lowered onto the track grid.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set tracks [$grid getGridY]
set m4_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    break
  }
}
set flipped_y [expr {$bottom + $height - $pin_y}]
set bottom [expr {$bottom - ($flipped_y - [lindex $tracks 0]) % $m4_pitch}]

foreach inst $files side {west east} x [list [expr {$middle - $width}] $middle] {
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$bottom / double($dbu)}]] \
    -orientation $port_macro_orient($side) -exact
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] $side $port_macro_orient($side) at [expr {$x / double($dbu)}] [expr {$bottom / double($dbu)}]"
}
