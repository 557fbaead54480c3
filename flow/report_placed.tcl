# Timing and cell summary of a placed database, with the committed SDC
# Run through the flow's 'run' target (CHECK_ODB, CHECK_SDC).

unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement

source $::env(FLOW_PROJECT)/flow/report_slack.tcl

puts "=== summary"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [group_slack $name max slow] setup_worst setup_total setup_count
  lassign [group_slack $name min fast] hold_worst hold_total hold_count
  puts [format "clock %-10s setup WNS %8s ps TNS %10.1f ps (%d) | hold WNS %8s ps TNS %10.1f ps (%d)" \
    $name $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
}

set block [ord::get_db_block]
set cells 0
set placed 0
array set flavor {L 0 R 0 SL 0}
set area 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  if {[$inst isPlaced]} { incr placed }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr flavor($vt)
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set logic [expr {$flavor(L) + $flavor(R) + $flavor(SL)}]
puts [format "instances %d placed %d | LVT %d RVT %d SLVT %d (SLVT %.1f%% of cells) | area %.0f um2" \
  $cells $placed $flavor(L) $flavor(R) $flavor(SL) [expr {100.0 * $flavor(SL) / $logic}] $area]
set core [$block getCoreArea]
puts [format "utilization %.1f%% of the core" [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]

puts "=== worst setup path of each clock (slow)"
foreach clock [get_clocks *] {
  report_checks -path_group [get_name $clock] -path_delay max -corner slow -fields {fanout cap slew} -digits 1
}
puts "=== worst hold path of each clock (fast)"
foreach clock [get_clocks *] {
  report_checks -path_group [get_name $clock] -path_delay min -corner fast -digits 1
}
