# Global route of the top, in place of the flow's stage
#
# The stock stage follows its global route with an incremental route, antenna
# repair and parasitics, and writes its database only at the end. With the
# top's residue of overflow (163 in cagg-09, 158 in cagg-10) it stopped twice
# after its 40-minute route: first with GRT-0116 in the incremental route, and
# with -allow_congestion there, with EST-0005 (no global routes) when the
# parasitics were estimated after the antenna step. This script runs the same
# pin access and global route with the same hook and arguments, and writes
# 5_1_grt.odb, its SDC and the guides after the route (and the routes before
# its repair as 5_1_grt_unrepaired.odb); it skips the stock
# repair (SKIP_INCREMENTAL_REPAIR = 1, no power recovery) and may run a setup
# repair of its own, and the platform has no antenna diode. Slack on the
# global routes is reported before and after that repair.
# Run through the flow's 'run' target with RUN_LOG_NAME_STEM=5_1_grt.
#
# As a probe (PROBE_STAGE set to a stage stem such as 3_place or 4_cts, make
# grt-probe-top), it routes that stage's database with five extra rounds
# after the same hook and pin access, to judge a placement or a tree in
# minutes, and writes only its log and congestion report.

source $::env(SCRIPTS_DIR)/load.tcl
set probe [expr {[info exists ::env(PROBE_STAGE)] && $::env(PROBE_STAGE) ne ""}]
# GRT_REPAIR_ONLY = 1 takes the saved routes of an earlier run of this stage
# (5_1_grt_unrepaired.odb) and runs only the repair after them.
set repair_only [env_var_equals GRT_REPAIR_ONLY 1]
if {$probe && $repair_only} {
  utl::error FLW 44 "PROBE_STAGE and GRT_REPAIR_ONLY exclude each other"
}
# With CLOCK_ROUTE_FIRST = 1 the route starts from the clock nets' own
# routes (5_0_clock_routed.odb, flow/cagg/clock_route.tcl). The router then
# leaves those nets out and gives them no parasitics in this session (a clock
# net read 0 fF of wire after it), so the session ends with the saved routes
# and the repair runs in a session of its own (GRT_REPAIR_ONLY = 1), where
# the clock nets' guides from their own global route give them their wires.
set clock_first [expr {!$probe && [env_var_equals CLOCK_ROUTE_FIRST 1]}]
if {$probe} {
  set stage $::env(PROBE_STAGE)
} elseif {$repair_only} {
  set stage 5_1_grt_unrepaired
} elseif {$clock_first} {
  set stage 5_0_clock_routed
} else {
  set stage 4_cts
}
load_design $stage.odb $stage.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
if {!$repair_only} {
  log_cmd pin_access {*}$access_args
}
if {$probe} {
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_probe_$stage.rpt \
    -congestion_iterations 5 -allow_congestion -verbose
  if {![grt::have_routes]} {
    utl::error FLW 42 "global route probe left no routes"
  }
} else {
  if {!$repair_only} {
    log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
      {*}$::env(GLOBAL_ROUTE_ARGS)
  }

  if {![grt::have_routes]} {
    utl::error FLW 41 "global route left no routes"
  }

  # The routes are saved before the repair, so that a repair that is stopped
  # leaves a database to read (cagg-21 and cagg-23 left none).
  if {!$repair_only} {
    write_guides $::env(RESULTS_DIR)/route_unrepaired.guide
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_unrepaired.sdc
  }
  if {$clock_first && !$repair_only} {
    utl::report "Clock nets routed first: the repair runs in a session of its own (GRT_REPAIR_ONLY = 1)"
  } else {
    set_propagated_clock [all_clocks]
    log_cmd estimate_parasitics -global_routing
    report_tns
    report_wns
    report_worst_slack -min

    # Repair on the global routes (FLOW_GRT_REPAIR_TIMING = 1): slew and
    # capacitance, then the flow's repair for setup and for hold with the
    # flow's margins, and the moved and new cells' nets routed again.
    #
    # The incremental route runs no congestion rounds while the repair edits
    # the netlist. With overflow left, each update of the routes otherwise ran
    # the router's rounds again over the whole top: the repair of cagg-21 and
    # cagg-23 printed no iteration after its first in 36 minutes, and a stack of
    # the stalled repair on cagg-24's routes stood in
    # FastRouteCore::getOverflow2Dmaze under GlobalRouter::updateDirtyRoutes.
    # Without rounds, the setup repair on those routes went from -415.0 to
    # -203.3 ps in 208 s. The design repair buffers the nets that the routes'
    # detours put over their slew and capacitance limits (307 and 4 there, one
    # read-bus bit at 92.6 fF and 1,206 ps), and routes its changes in an
    # incremental session of its own. The timing repair then runs without
    # buffer removal: its first removal after the design repair stopped the
    # router with GRT-0228 (an edge's usage at 65535), in one session or two.
    # With both (probe on cagg-24's routes): setup -415.0 -> -216.9 ps after the
    # design repair (90 s) and -143.2 ps, TNS -2.09 ns at 81 endpoints, after
    # the setup repair (224 s). The last incremental route runs
    # GRT_END_CONGESTION_ITERATIONS rounds (default 3) over the changed nets.
    if {[env_var_equals FLOW_GRT_REPAIR_TIMING 1]} {
      # Routed clock nets are flagged special while the router works
      # incrementally. An incremental route replaced their guides with routes
      # taken from their wires, which miss pins (EST-0026 on about 500 clock
      # pins): after a start and an end with no edit, hold on cagg-29's routes
      # read -124.5 ps instead of -74.9 ps, and the repair buffered for that.
      set wired_clock_nets {}
      foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
          lappend wired_clock_nets $net
        }
      }
      utl::report "Routed clock nets kept out of the incremental routes: [llength $wired_clock_nets]"

      set_dont_use $::env(DONT_USE_CELLS)
      foreach net $wired_clock_nets { $net setSpecial }
      log_cmd global_route -start_incremental -congestion_iterations 0 -allow_congestion
      repair_design_helper
      log_cmd global_route -end_incremental -congestion_iterations 0 -allow_congestion
      foreach net $wired_clock_nets { $net clearSpecial }
      if {![grt::have_routes]} {
        utl::error FLW 45 "global route after the design repair left no routes"
      }
      log_cmd estimate_parasitics -global_routing
      report_tns
      report_wns
      report_worst_slack -min
      foreach net $wired_clock_nets { $net setSpecial }
      log_cmd global_route -start_incremental -congestion_iterations 0 -allow_congestion
      set ::env(SKIP_BUFFER_REMOVAL) 1
      repair_timing_helper -setup
      repair_timing_helper -hold
      # The cells on routed clock nets (the tree's buffers and gates, the
      # registers, latches and taps) are locked while the repair's cells are
      # legalized: a cell that moves sets its clock net dirty, and the
      # incremental route then takes the net's wires away and routes it again
      # among the signal nets.
      set locked {}
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
          }
        }
      }
      utl::report "Cells on routed clock nets locked for legalization: [llength $locked]"
      log_cmd detailed_placement {*}$::env(FLOW_DETAIL_PLACEMENT_ARGS)
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      set end_rounds [expr {[info exists ::env(GRT_END_CONGESTION_ITERATIONS)] ? $::env(GRT_END_CONGESTION_ITERATIONS) : 3}]
      log_cmd global_route -end_incremental -congestion_iterations $end_rounds -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
      foreach net $wired_clock_nets { $net clearSpecial }
      if {![grt::have_routes]} {
        utl::error FLW 43 "global route after the timing repair left no routes"
      }
      log_cmd estimate_parasitics -global_routing
      report_tns
      report_wns
      report_worst_slack -min
    }

    set clock_nets 0
    set clock_routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
        incr clock_nets
        if {[$net getWire] ne "NULL"} {
          incr clock_routed
        }
      }
    }
    utl::report "Clock nets with detailed wires: $clock_routed of $clock_nets"

    write_guides $::env(RESULTS_DIR)/route.guide
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  }
}
