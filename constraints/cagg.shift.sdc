# cagg, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# scan_clk
# The tester drives every clock pin from one source, so one clock is defined
# on all eleven ports and the chains see the real insertion of each tree.
set clock_ports [get_ports {core_clk rx*_clk ts_clk cfg_clk}]
create_clock -name scan_clk -period 10000.0 $clock_ports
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
foreach sram {fakeram_256x128 fakeram7_2048x39 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

set scan_reference [at_mean_arrival scan_clk]

# Scan ports (north edge)
# A tester-side budget of 3,000 ps each way of the 10,000 ps cycle, and at
# least 50 ps of the input's route at the fast corner.
set_input_delay {*}$scan_reference -max 3000.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -min 50.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max 3000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds them still while shifting. They keep their functional
# budgets against scan_clk, so that their hold checks remain.
set rx_inputs [get_ports {rx*_data[*] rx*_keep[*] rx*_valid rx*_sop rx*_eop rx*_err}]
set_input_delay {*}$scan_reference -max 1150.0 $rx_inputs
set_input_delay {*}$scan_reference -min 60.0 $rx_inputs
set axi_inputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid}]
set_input_delay {*}$scan_reference -max 430.0 $axi_inputs
set_input_delay {*}$scan_reference -min 0.0 $axi_inputs
set axi_outputs [get_ports {axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awcache[*]
  axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready}]
set_output_delay {*}$scan_reference -max 430.0 $axi_outputs
set_output_delay {*}$scan_reference -min 0.0 $axi_outputs
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$scan_reference -max 4000.0 $reg_inputs
set_input_delay {*}$scan_reference -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$scan_reference -max 4000.0 $reg_outputs
set_output_delay {*}$scan_reference -min 0.0 $reg_outputs
set_input_delay {*}$scan_reference -max 1800.0 [get_ports {time_gray[*]}]
set_input_delay {*}$scan_reference -min 0.0 [get_ports {time_gray[*]}]

# Resets
# Asynchronous in both modes, with a zero delay on scan_clk so that the timer
# follows them, and each reset's functional bound: its own clock's period.
# cfg_rst_n gates reg_ack and reg_err, whose 4,000 ps output budget left the
# shortest bound (853.333 ps, core_clk's) 3.3 ns short on those two paths.
set reset_inputs [get_ports {core_rst_n cfg_rst_n rx*_rst_n}]
set_input_delay -clock scan_clk 0.0 $reset_inputs
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 853.333
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 10000.0
set_max_delay -ignore_clock_latency -from [get_ports {rx*_rst_n}] 2560.0
set_false_path -hold -from $reset_inputs

# Functional crossings
# In shift every tree carries scan_clk, so the crossings of func become paths
# inside one clock, between trees of very different insertion. Their first
# stages are cagg_sync registers, kept out of the chains, whose value is never
# observed while shifting: a hold miss there only lets a synchronizer sample a
# cycle early.
set_false_path -hold -to [get_pins {*.stage1_q*/D}]

# Held data of the register handshakes is loaded only after its synchronized
# toggle: address and data into cagg_core_regs and into the partitions, read
# data back into cagg_regs. With scan_en at 1 the scan flops there capture SI
# and not D, and the partitions time their handshake pins without hold.
set_false_path -hold -from [get_cells {u_regs.*}] -to [get_cells {u_core_regs.*}]
set_false_path -hold -from [get_cells {u_core_regs.*}] -to [get_cells {u_regs.*}]
set_false_path -hold -through [get_pins {u_port*/cfg_rdata[*] u_port*/cfg_ack u_port*/port_in_reset}]
set_false_path -hold -through [get_pins {u_port*/cfg_req u_port*/cfg_write u_port*/cfg_addr[*] u_port*/cfg_wdata[*]}]

# The time base Gray count enters each partition's synchronizer.
set_false_path -hold -through [get_pins {u_port*/time_gray[*]}]
