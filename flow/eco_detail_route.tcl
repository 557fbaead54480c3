# ECO on a routed level, detailed route in a session of its own, on the
# global route that flow/eco_route.tcl wrote (6_eco_guided.odb). Run by
# flow/eco_detail_route.sh, which starts a new session when the router stops
# on a pin without access point (DRT-1231) and lists each such pin in
# 6_eco_drt_pins.txt, one a line. The wires of every net on the cell of a
# listed pin are taken off before the route, so that the router builds that
# pin's access again, and every signal wire once a pin is listed twice; the
# nets keep their guides. Writes 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/6_eco_guided.odb
set block [ord::get_db_block]

# A cell named in the router's message is looked up as printed and, failing
# that, with its escapes removed; a name that matches neither stops the run.
proc find_listed_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

set pin_file $::env(RESULTS_DIR)/6_eco_drt_pins.txt
set freed {}
if {[file exists $pin_file]} {
  set handle [open $pin_file]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $pins {
    if {$pin eq ""} continue
    set cut [string last / $pin]
    set inst [find_listed_inst $block [string range $pin 0 [expr {$cut - 1}]]]
    if {$cut < 1 || $inst eq "NULL"} {
      utl::error FLW 41 "pin $pin from a DRT-1231 message is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set freed [$net getName] $net
    }
  }
  # A pin that stopped the router again after its cell's nets were freed
  # (cagg_port-14) takes every signal wire off: the whole level is routed
  # again from its guides.
  if {[llength [lsort -unique $pins]] < [llength $pins]} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} { dict set freed [$net getName] $net }
    }
  }
  dict for {name net} $freed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco detailed route: [llength $pins] pins without access point in earlier sessions,\
    wires of [dict size $freed] nets taken off[expr {[dict size $freed] < 50 ? ": [dict keys $freed]" : ""}]"
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1

# Nets left with violations are routed once more from their guides, their
# neighbours' wires kept. In cagg_port-09 one write data pin of u_fifo_high
# kept a short to VSS through all 64 iterations of both routes.
set report [open $::env(REPORTS_DIR)/6_eco_route_drc.rpt]
set violating {}
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} { dict set violating $name $net }
}
close $report
if {[dict size $violating]} {
  puts "nets with violations, routed again: [dict keys $violating]"
  dict for {name net} $violating {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc_again.rpt \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend open_nets [$net getName]
}
if {[llength $open_nets]} {
  utl::error FLW 40 "[llength $open_nets] nets without wires after routing: $open_nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
