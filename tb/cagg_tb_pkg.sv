// Shared state of the Lemvig-CAGG testbench
package cagg_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import cagg_model::*;

  // One frame (or stray beat) for a receive driver
  class cagg_tx;
    cagg_frame frame;
    int idle_before;
    int stall_beat;
    int stall_cycles;
    int stall_percent;
    int cut_after;
    bit stray;

    function new(cagg_frame frame);
      this.frame = frame;
      idle_before = 0;
      stall_beat = -1;
      stall_cycles = 0;
      stall_percent = 0;
      cut_after = -1;
      stray = 0;
    endfunction

    function int beats();
      if (stray)
        return 1;
      if (cut_after >= 0)
        return cut_after;
      return (frame.length() + 7) / 8;
    endfunction
  endclass

  // One block whose write response has been given
  class cagg_tb_block;
    int index;
    longint unsigned address;
    longint unsigned beat_cycle[$];
    bit error_response;
  endclass

  // One register access for the requester
  class cagg_tb_access;
    bit write;
    bit [15:0] address;
    bit [31:0] wdata;
    bit abandon_on_reset;
    bit hold_after_ack;
    bit back_to_back;
    bit [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    bit abandoned;

    function new(bit write, bit [15:0] address, bit [31:0] wdata);
      this.write = write;
      this.address = address;
      this.wdata = wdata;
      abandon_on_reset = 0;
      hold_after_ack = 0;
      back_to_back = 0;
      rdata = 0;
      err = 0;
      cycles = 0;
      done = 0;
      abandoned = 0;
    endfunction
  endclass

  cagg_scoreboard scoreboard;

  // resets and clock controls, driven by the runs
  logic core_reset_n = 0;
  logic cfg_reset_n = 0;
  logic [PORTS-1:0] rx_reset_n = 0;
  logic [PORTS-1:0] rx_clock_run = '1;
  logic [PORTS-1:0] rx_clock_hold = '0;
  logic ts_clock_run = 1;
  real rx_half[PORTS] = '{default: 1.28};
  real rx_phase[PORTS] = '{0.11, 0.42, 0.73, 1.04, 1.35, 1.66, 1.97, 2.28};
  bit clocks_configured = 0;
  real budget_ns = 200000.0;

  // register requester
  cagg_tb_access register_queue[$];
  int cfg_rise = 0;
  int cfg_fall = 0;
  int longest_access = 0;

  // time count as time_gray shows it
  longint unsigned time_count = 0;
  longint unsigned core_cycle = 0;

  // receive drivers
  cagg_tx tx_queue[PORTS][$];
  bit rx_idle[PORTS] = '{default: 1};
  longint unsigned rx_cycle[PORTS] = '{default: 0};
  int next_frame_id = 0;

  // AXI slave behaviour
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int b_latency_max = 6;
  int error_response_every = 0;
  real run_stop_ns = -1.0;
  real last_axi_activity_ns = 0.0;

  // host memory, 32 bytes a word
  bit [255:0] host_memory[longint unsigned];

  // AXI slave results since the last core reset
  cagg_tb_block completed_blocks[$];
  int blocks_started = 0;
  int blocks_responded = 0;
  int error_responses = 0;

  // host software: blocks taken from the ring, and RING_READ as last written
  int host_blocks_taken = 0;
  int host_blocks_released = 0;
  bit host_hold_read = 0;

  function automatic void read_block(longint unsigned address, ref byte unsigned bytes[$]);
    bit [255:0] beat;
    bytes.delete();
    for (int b = 0; b < BLOCK_BYTES / 32; b++) begin
      beat = host_memory.exists((address >> 5) + b) ? host_memory[(address >> 5) + b] : 256'd0;
      for (int i = 0; i < 32; i++)
        bytes.push_back(beat[8*i +: 8]);
    end
  endfunction
endpackage
