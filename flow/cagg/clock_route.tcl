# Clock nets of the top routed first, alone: global and detailed route
#
# Balanced on the placement's estimate, the top's tree came apart on its
# global routes when the clock nets were routed among the signal nets: on
# cagg-27's and cagg-28's routes core_clk's skew was 272.3 and 260.8 ps at
# SS, and a two-pin tree net of 134 um was given 246 um of guides. Routed
# alone, the same nets kept the balance (90.4 ps). This stage routes the
# clock nets (signal type CLOCK, which the tree builder and the taps give
# their nets) with every other signal net held out as special, in a global
# route and then a detailed route, and writes 5_0_clock_routed.odb with the
# clock wires in place. The global route of all nets (global_route_stage.tcl)
# then counts those wires as used tracks and leaves the clock nets as they
# are: on cagg-28's tree (cagg-29) it routed 115,805 signal nets around 1,781 routed
# clock nets without overflow.
# Run through the flow's 'run' target with RUN_LOG_NAME_STEM=5_0_clock_route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

proc clock_net_count {block} {
  set nets 0
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
      incr nets
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
  }
  return [list $nets $routed]
}

set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
    $net setSpecial
    lappend held $net
  }
}
lassign [clock_net_count $block] clock_nets routed
if {$clock_nets == 0 || $routed != 0} {
  utl::error FLW 46 "clock route: $clock_nets clock nets, $routed of them already routed"
}
utl::report "Clock route: $clock_nets clock nets, [llength $held] signal nets held out"

set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
log_cmd detailed_route {*}$access_args -output_drc $::env(REPORTS_DIR)/clock_route_drc.rpt -verbose 1

foreach net $held {
  $net clearSpecial
}
lassign [clock_net_count $block] clock_nets routed
if {$routed != $clock_nets} {
  utl::error FLW 47 "clock route: [expr {$clock_nets - $routed}] of $clock_nets clock nets left without wires"
}
utl::report "Clock route: $routed of $clock_nets clock nets routed"
orfs_write_db $::env(RESULTS_DIR)/5_0_clock_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_0_clock_routed.sdc
