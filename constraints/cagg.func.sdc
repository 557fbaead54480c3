# cagg, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 853.333 [get_ports core_clk]
set_clock_uncertainty -setup 25.6 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# rx0_clk to rx7_clk
for {set port 0} {$port < 8} {incr port} {
  create_clock -name rx${port}_clk -period 2560.0 [get_ports rx${port}_clk]
  set_clock_uncertainty -setup 76.8 [get_clocks rx${port}_clk]
  set_clock_uncertainty -hold 10.0 [get_clocks rx${port}_clk]
}

# ts_clk
create_clock -name ts_clk -period 4000.0 [get_ports ts_clk]
set_clock_uncertainty -setup 120.0 [get_clocks ts_clk]
set_clock_uncertainty -hold 10.0 [get_clocks ts_clk]

# cfg_clk
create_clock -name cfg_clk -period 10000.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 300.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10.0 [get_clocks cfg_clk]

# Scan enable and chain inputs
# Held at 0 in sign-off, since scan_in is ignored in functional operation. The
# flow sets FLOW_SCAN_EN_FREE to leave scan_en free, so that placement and hold
# repair also see the shift paths between scan flops.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drivers and loads
if {![info exists ::env(FLOW_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# OCV
# The SRAMs have only a typical view, so they get 10%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach sram {fakeram_256x128 fakeram7_2048x39 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Receive ports (south edge), registered by cagg_rx_stage
for {set port 0} {$port < 8} {incr port} {
  set inputs [get_ports [list rx${port}_data[*] rx${port}_keep[*] rx${port}_valid \
    rx${port}_sop rx${port}_eop rx${port}_err]]
  set reference [at_mean_arrival rx${port}_clk]
  set_input_delay {*}$reference -max 1150.0 $inputs
  set_input_delay {*}$reference -min 60.0 $inputs
}

# AXI4 write master (south edge, east end)
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 430.0 [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid}]
set axi_outputs [get_ports {axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awcache[*]
  axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready}]
set_output_delay {*}$core_reference -max 430.0 $axi_outputs
set_output_delay {*}$core_reference -min 0.0 $axi_outputs

# Register port (north edge)
set cfg_reference [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_reference -max 4000.0 $reg_inputs
set_input_delay {*}$cfg_reference -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$cfg_reference -max 4000.0 $reg_outputs
set_output_delay {*}$cfg_reference -min 0.0 $reg_outputs

# Time input (north edge)
set ts_reference [at_mean_arrival ts_clk]
set_input_delay {*}$ts_reference -max 1800.0 [get_ports {time_gray[*]}]
set_input_delay {*}$ts_reference -min 0.0 [get_ports {time_gray[*]}]

# Scan outputs
# They carry no information in functional operation, and the chains end on
# registers of every clock. A delay on core_clk keeps them in the timer, and
# the paths to them are false in this mode only.
set_output_delay {*}$core_reference -max 430.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# Assertion is asynchronous and release is synchronized in cagg_reset_sync, at
# the top and in the partitions. A zero delay on the receiving clock lets the
# timer follow the raw reset, and a bound replaces the clocked check. Each
# bound is its clock's period, well inside the minimum reset lengths.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 853.333
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 10000.0
for {set port 0} {$port < 8} {incr port} {
  set_input_delay -clock rx${port}_clk 0.0 [get_ports rx${port}_rst_n]
  set_max_delay -ignore_clock_latency -from [get_ports rx${port}_rst_n] 2560.0
}
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n rx*_rst_n}]

# Clock crossings
# Every crossing goes through a cagg_sync first stage (toggles, Gray counts,
# status levels) or is data held steady until such a toggle has been seen.
# Each bound is the period of the faster clock of the pair, so a Gray count
# never shows two steps at once and held data settles before its toggle.

# ts_clk: the time base Gray count into core_clk and into every partition
set_max_delay -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk] 853.333
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
for {set port 0} {$port < 8} {incr port} {
  set_max_delay -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks rx${port}_clk] 2560.0
  set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks rx${port}_clk]
}

# cfg_clk and core_clk: the top register handshake, held address and data,
# read data, and the ports' reset status
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] 853.333
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] 853.333
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# cfg_clk and each rx clock: the port register handshake and its read data
for {set port 0} {$port < 8} {incr port} {
  set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks rx${port}_clk] 2560.0
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks rx${port}_clk]
  set_max_delay -ignore_clock_latency -from [get_clocks rx${port}_clk] -to [get_clocks cfg_clk] 2560.0
  set_false_path -hold -from [get_clocks rx${port}_clk] -to [get_clocks cfg_clk]
}

# Scan chain crossings
# The top's eight chains run through the trees in the order cfg_clk,
# core_clk, rx0_clk to rx7_clk, ts_clk. At each change a lock-up latch on the
# launching clock drives the first SI of the next tree, and these latches are
# the only paths between the pairs below. They matter only in shift, where all
# trees carry scan_clk, so here they take the bound of the faster clock and no
# hold check. cfg_clk to core_clk is bounded above. The latches exist only once
# the chains are stitched after placement, and so do these exceptions.
if {[llength [get_cells -quiet {scan_lockup_*}]]} {
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx0_clk] 853.333
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx0_clk]
  for {set port 0} {$port < 7} {incr port} {
    set next [expr {$port + 1}]
    set_max_delay -ignore_clock_latency -from [get_clocks rx${port}_clk] -to [get_clocks rx${next}_clk] 2560.0
    set_false_path -hold -from [get_clocks rx${port}_clk] -to [get_clocks rx${next}_clk]
  }
  set_max_delay -ignore_clock_latency -from [get_clocks rx7_clk] -to [get_clocks ts_clk] 2560.0
  set_false_path -hold -from [get_clocks rx7_clk] -to [get_clocks ts_clk]
}
