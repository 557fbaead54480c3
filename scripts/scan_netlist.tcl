# Netlist of a placed or routed database for the scan shift simulation

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Cells without signal pins (taps, fill, decaps) have no simulation model.
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
  }
  if {!$signal} { odb::dbInst_destroy $inst }
}

# A case edit changes only the copy in memory. The database is not written.
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}

write_verilog $::env(SCAN_NETLIST)
