# Netlist and estimated parasitics of a placed database, for flat timing before routing

source [file join [file dirname [info script]] liberty.tcl]

set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : ""}]
read_corner_liberty SS $views
read_db $::env(CHECK_ODB)
source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  error "$unplaced instances of $::env(CHECK_ODB) are not placed"
}

write_verilog $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
foreach path [list $::env(NETLIST) $::env(SPEF)] {
  if {![file exists $path] || [file size $path] == 0} {
    error "$path was not written"
  }
}
