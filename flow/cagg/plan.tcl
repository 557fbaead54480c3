# cagg floorplan plan, read by the floorplan hooks and scripts/check_floorplan.tcl

# Hooks source this inside a procedure, so the plan's names are global.
global top_die top_core top_partition_size top_channel top_partition_y top_east_column
global top_queue_y top_pins top_pin_layer top_orient top_ratio top_max_channel
global top_top_layer top_scan_chains

source [file join [file dirname [info script]] .. cagg_port plan.tcl]

# Partition size, from the partition's own settings
set settings [open [file join [file dirname [info script]] .. cagg_port config.mk]]
regexp -line {^export DIE_AREA = 0 0 (\S+) (\S+)$} [read $settings] -> width height
close $settings
set top_partition_size [list $width $height]

# Outline, in um
# Eight partitions of 45.36 x 162 um stand in a row with 8.208 um channels,
# one more channel on each side of the row, and a 123.12 um east column for
# the merge, duplicate check, packer and AXI master: 559.872 um wide, and
# 280.8 um high for about 2:1. All steps are multiples of 0.432 um across and
# 2.16 um up, so partitions and macros land on track.
set top_die {0 0 559.872 280.8}
set top_core {1.08 1.08 558.792 279.72}
set top_channel 8.208
set top_partition_y 6.48
set top_east_column 123.12

# West edge of partition N
proc top_partition_x {port} {
  global top_channel top_partition_size
  return [expr {$top_channel + $port * ([lindex $top_partition_size 0] + $top_channel)}]
}

# The pieces of a list of x spans ({x0 x1} each) left once the span from x0
# to x1 is taken out, for the hooks that cut rows and straps
proc cut_span {pieces x0 x1} {
  set kept {}
  foreach piece $pieces {
    lassign $piece px0 px1
    if {$x1 <= $px0 || $x0 >= $px1} {
      lappend kept $piece
      continue
    }
    if {$x0 > $px0} { lappend kept [list $px0 $x0] }
    if {$x1 < $px1} { lappend kept [list $x1 $px1] }
  }
  return $kept
}

# Queue band, its foot 4.32 um above the partitions (a spine of 15.12 um
# routed worse in detail: run cagg-31)
set top_queue_y 172.8

# South edge: each receive port right under its partition, at the same
# positions as the partition's own pins, then the core clock and reset in the
# channel east of partition 7, then AXI across the east column.
for {set port 0} {$port < 8} {incr port} {
  set top_pins(rx$port) [string map [list rx_ rx${port}_] $port_pins(south)]
}
set top_pins(core) {core_clk core_rst_n}
set top_pins(axi) [concat \
  [bus_bits axi_awaddr 0 63] [bus_bits axi_awlen 0 7] [bus_bits axi_awsize 0 2] \
  [bus_bits axi_awburst 0 1] [bus_bits axi_awcache 0 3] [bus_bits axi_awprot 0 2] \
  axi_awvalid axi_awready \
  [bus_bits axi_wdata 0 255] [bus_bits axi_wstrb 0 31] axi_wlast axi_wvalid axi_wready \
  [bus_bits axi_bresp 0 1] axi_bvalid axi_bready]
set top_pins(south) {}
for {set port 0} {$port < 8} {incr port} {
  lappend top_pins(south) {*}$top_pins(rx$port)
}
lappend top_pins(south) {*}$top_pins(core) {*}$top_pins(axi)

# North edge, west to east: register port, time and scan
set top_pins(north) [concat \
  cfg_clk cfg_rst_n reg_req reg_write [bus_bits reg_addr 0 15] [bus_bits reg_wdata 0 31] \
  reg_ack reg_err [bus_bits reg_rdata 0 31] \
  ts_clk [bus_bits time_gray 0 63] \
  scan_en [bus_bits scan_in 0 47] [bus_bits scan_out 0 47]]

set top_pin_layer(south) M3
set top_pin_layer(north) M3

# Macro orientations
# Each queue's low RAM is R0 with its pins on the west channel, the high one
# MY with its pins on the east channel. The duplicate table faces west from the
# east edge. The two block buffers face each other across the packer's channel.
set top_orient(cagg_port) R0
set top_orient(queue_low) R0
set top_orient(queue_high) MY
set top_orient(table) R0
set top_orient(buffer_west) MY
set top_orient(buffer_east) R0

set top_ratio 2.0
set top_max_channel 12.0
set top_top_layer M7
set top_scan_chains 16
