source $::env(FLOW_LEVEL_DIR)/plan.tcl
place_pins -hor_layers M4 -ver_layers M5
