# Abstract views of a level: LEF, and Liberty at one corner
# Run once a corner through the flow's 'run' target (VIEW_CORNER, VIEW_SOURCE,
# VIEW_DIR, and VIEW_SPEF to read a routed stage's SPEF instead of extracting
# it here). With several corners loaded, the fast view would get the slow
# clock-to-output and hide hold at the top. The SDC is read without driving
# cells, which write_timing_model would otherwise count into every arc.

set view_corner $::env(VIEW_CORNER)
set view_source $::env(VIEW_SOURCE)
set ::env(CORNERS) $view_corner
set ::env(FLOW_NO_DRIVERS) 1
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$view_source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics by stage: placement estimates before routing, extraction after.
# extract_parasitics does not annotate the timer here (it left 24,534 of the
# partition's drivers without parasitics), so a routed view written without
# VIEW_SPEF is timed on pin capacitance alone.
set built [regexp {^[456]_} $view_source]
set routed [regexp {^[56]_} $view_source]
if {$routed && [info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
if {!$routed} {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
