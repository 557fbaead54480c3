# Timing at a few boundary pins of a hand-off set, for its Liberty check
# LEVEL, CORNER (slow, typical or fast) and HANDOFF_DIR name the set; the top
# also reads the partition's views from PORT_VIEWS. Each measured arc is
# printed as a MEASURE line for scripts/handoff_check_liberty.py.

source [file join [file dirname [info script]] liberty.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set directory $::env(HANDOFF_DIR)
set sta_corner [dict get {slow SS typical TT fast FF} $corner]

# Boundary pins and the clock of each
set boundary_inputs(cagg_port) {rx_data[0] rx_clk rx_valid rx_clk q_ready core_clk}
set boundary_outputs(cagg_port) {q_valid core_clk q_data[0] core_clk port_alive core_clk}
set boundary_inputs(cagg) {rx0_data[0] rx0_clk axi_wready core_clk reg_req cfg_clk}
set boundary_outputs(cagg) {axi_awvalid core_clk axi_wdata[0] core_clk reg_ack cfg_clk}

read_db $directory/$level.odb
read_corner_liberty $sta_corner [expr {$level eq "cagg" ? $::env(PORT_VIEWS) : ""}]
read_spef $directory/${level}_$corner.spef

# Constraints as the views are written: func SDC without driving cells,
# propagated clocks from a source latency of zero
set ::env(FLOW_NO_DRIVERS) 1
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $directory/$level.func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# write_timing_model sets the SDC's derates aside, so they go here too. The
# uncertainties are left out because no arc of the model holds them.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# The view's output tables add an external load to the level's own net, but
# OpenSTA does not add a port's set_load to the SPEF capacitance of its net
# (it took the larger of the two here). So the outputs are timed with their
# own nets alone, and the tables are read at no external load.
set output_load 0.0

puts "=== $level at $corner ($sta_corner), $directory/${level}_$corner.spef"
puts "LOAD $output_load"

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Setup and hold from an input: data arrival from a zero input delay, less
# the capture clock's latency, plus the register's own setup time (or the
# latency less the arrival, plus the hold time)
foreach {pin clock} $boundary_inputs($level) {
  set port [get_ports $pin]
  set_input_delay 0.0 -clock [get_clocks $clock] $port
  foreach rf {rise fall} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -${rf}_from $port -rise_to [get_clocks $clock] -path_delay $delay]
      if {![llength $ends]} {
        puts "NOPATH $pin $check $rf $clock"
        continue
      }
      set end [lindex $ends 0]
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      if {$check eq "setup"} {
        set value [expr {$arrival - $latency + $margin}]
      } else {
        set value [expr {$latency - $arrival + $margin}]
      }
      puts "MEASURE $pin $check $rf $clock [ps $value] to [get_full_name [$end pin]]"
    }
  }
  report_checks -from $port -to [get_clocks $clock] -format full_clock_expanded
}

# Clock to output: the latest arrival at the port from the rising edge, and
# the earliest for information, since the model holds the latest alone. The
# model sets the input delays aside, so its clock-to-output arcs start only at
# registers. Input delays set with a reference pin can't be unset, so the
# paths from the inputs are cut instead.
set_false_path -from [all_inputs -no_clocks]
foreach {pin clock} $boundary_outputs($level) {
  set port [get_ports $pin]
  set_load -pin_load $output_load $port
  set_load -wire_load $output_load $port
  foreach rf {rise fall} {
    set ends [find_timing_paths -rise_from [get_clocks $clock] -${rf}_to $port -path_delay max]
    if {![llength $ends]} {
      puts "NOPATH $pin clock_to_output $rf $clock"
      continue
    }
    set end [lindex $ends 0]
    set latest [$end data_arrival_time]
    set start [get_full_name [get_property $end startpoint]]
    set end [lindex [find_timing_paths -rise_from [get_clocks $clock] -${rf}_to $port -path_delay min] 0]
    puts [format "MEASURE %s clock_to_output %s %s %s from %s (earliest %s)" $pin $rf $clock \
      [ps $latest] $start [ps [$end data_arrival_time]]]
  }
  report_checks -from [get_clocks $clock] -to $port -format full_clock_expanded
}
