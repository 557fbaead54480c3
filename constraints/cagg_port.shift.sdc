# cagg_port, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# scan_clk
# The tester drives every clock pin from one source, so one clock is defined
# on both ports and the chains see the real insertion of each tree.
create_clock -name scan_clk -period 10000.0 [get_ports {core_clk rx_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

# Scan enable held at 1 while shifting
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
if {![info exists ::env(FLOW_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

set scan_reference [at_mean_arrival scan_clk]

# Scan ports (west edge)
# At the top, scan_in and scan_out run straight between the north edge pins
# and the partition, over 100 um or more of buffered wire. 3,000 ps of the
# 10,000 ps cycle is left to that route each way, and at least 50 ps of it
# remains at the fast corner.
set_input_delay {*}$scan_reference -max 3000.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -min 50.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max 3000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds them still while shifting. They keep their functional
# budgets against scan_clk, so that their hold checks remain.
set rx_inputs [get_ports {rx_data[*] rx_keep[*] rx_valid rx_sop rx_eop rx_err}]
set_input_delay {*}$scan_reference -max 500.0 $rx_inputs
set_input_delay {*}$scan_reference -min 20.0 $rx_inputs
set queue_outputs [get_ports {q_data[*] q_valid port_alive port_in_reset}]
set_output_delay {*}$scan_reference -max 340.0 $queue_outputs
set_output_delay {*}$scan_reference -min 0.0 $queue_outputs
set_input_delay {*}$scan_reference -max 300.0 [get_ports q_ready]
set_input_delay {*}$scan_reference -min 20.0 [get_ports q_ready]

# Resets, time input and register handshake
# Asynchronous in both modes, with the same bounds as in func and a zero delay
# on scan_clk so that the timer follows them.
set reset_inputs [get_ports {rx_rst_n core_rst_n}]
set_input_delay -clock scan_clk 0.0 $reset_inputs
set_max_delay -ignore_clock_latency -from $reset_inputs 1000.0
set_false_path -hold -from $reset_inputs
set_input_delay -clock scan_clk 0.0 [get_ports {time_gray[*]}]
set_max_delay -ignore_clock_latency -from [get_ports {time_gray[*]}] 1000.0
set_false_path -hold -from [get_ports {time_gray[*]}]
set handshake_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock scan_clk 0.0 $handshake_inputs
set_max_delay -ignore_clock_latency -from $handshake_inputs 1000.0
set_false_path -hold -from $handshake_inputs
set handshake_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay -clock scan_clk 0.0 $handshake_outputs
set_max_delay -ignore_clock_latency -to $handshake_outputs 1000.0
set_false_path -hold -to $handshake_outputs

# Hold exceptions inside scan_clk
# Each hold false path in this file leaves an input or a pin whose value no
# chain may depend on while shifting. The scan shift run holds every such input
# and pin at X through a full shift of every chain, and passes only if each
# chain still returns its sequence; the outputs named here are not observed
# while shifting.

# FIFO crossing
# In shift the rx_clk and core_clk trees carry the same clock, so the
# functional crossings become paths inside scan_clk. Their first stages are
# cagg_sync registers, which are kept out of the chains and whose value is
# never observed while shifting: a hold miss there only lets a synchronizer
# sample one cycle early. The scan flops capture SI with scan_en at 1.
set_false_path -hold -to [get_pins {*.stage1_q*/D}]

# The committed write pointer is held in rx_clk while its request toggle is
# synchronized, and commit_q in core_clk loads it only after that. In shift
# commit_q is a scan flop that captures SI.
set_false_path -hold -to [get_pins {u_fifo_read.commit_q*/D}]
