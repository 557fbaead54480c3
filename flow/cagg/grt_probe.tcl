# Global route probe of the top: judges a placement or a clock tree without
# the full stage. The same hook (layer derating, no non-default rules) and
# pin access as the stage, then a global route with five extra rounds that
# allows congestion; the overflow left by layer is in the router's summary,
# and the congestion report lists each routing cell still over. Nothing is
# written back. Run through the flow's 'run' target with PROBE_STAGE set to
# a stage stem such as 3_place or 4_cts.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_STAGE).odb $::env(PROBE_STAGE).sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_probe_$::env(PROBE_STAGE).rpt \
  -congestion_iterations 5 -allow_congestion -verbose
if {![grt::have_routes]} {
  utl::error FLW 42 "global route probe left no routes"
}
