// Runs of the Lemvig-CAGG testbench and the host software
//
// The runs are methods of a class in a package and reach the bench only through the
// shared package. Verilator inlines every module task at each call, which made a C++
// file that took the compiler most of an hour, and class methods that drive module
// signals directly are not settled correctly by Verilator 5.046.
package cagg_tb_tests;
  timeunit 1ns;
  timeprecision 1ps;
  import cagg_model::*;
  import cagg_tb_pkg::*;

  class cagg_tb_bench;
    cagg_host_ring host_ring;
    bit host_enabled;
    int core_resets;
    int record_spans;
    bit measuring;
    int measure_port;
    longint unsigned measure_from_cycle;
    longint unsigned measure_cycle[$];
    longint unsigned measure_time[$];
    longint unsigned measure_position[$];
    real core_release_ns;
    bit first_done;
    bit [31:0] first_data;
    bit first_error;
    longint unsigned carry_count;
    int last_rule[PORTS];
    cagg_frame watched;
    bit watching;
    bit watched_seen;
    bit watched_duplicate;

    function new();
      core_release_ns = 0;
      host_ring = new();
      host_enabled = 0;
      core_resets = 0;
      record_spans = 0;
      measuring = 0;
      measure_port = -1;
      measure_from_cycle = 0;
      first_done = 0;
      first_data = 0;
      first_error = 0;
      carry_count = 0;
      watched = null;
      watching = 0;
      watched_seen = 0;
      watched_duplicate = 0;
    endfunction

    // register accesses go through the requester's queue
    task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output int cycles,
                              input bit abandon_on_reset = 0, input bit hold_after_ack = 0);
      cagg_tb_access item = new(write, address, wdata);
      item.abandon_on_reset = abandon_on_reset;
      item.hold_after_ack = hold_after_ack;
      register_queue.push_back(item);
      while (!item.done)
        @(cfg_fall);
      rdata = item.rdata;
      error = item.err || item.abandoned;
      cycles = item.abandoned ? -1 : item.cycles;
    endtask

    // two reads, the second raising reg_req straight after the first acknowledge
    task automatic reg_access_pair(input bit [15:0] first_address, input bit [15:0] second_address,
                                   output bit [31:0] first_rdata, output bit [31:0] second_rdata,
                                   output bit first_failed, output bit second_failed);
      cagg_tb_access first = new(0, first_address, 0);
      cagg_tb_access second = new(0, second_address, 0);
      second.back_to_back = 1;
      register_queue.push_back(first);
      register_queue.push_back(second);
      while (!second.done)
        @(cfg_fall);
      first_rdata = first.rdata;
      first_failed = first.err || first.abandoned;
      second_rdata = second.rdata;
      second_failed = second.err || second.abandoned;
    endtask

    // software hands the blocks it has copied back through RING_READ
    task automatic software();
      bit [31:0] data;
      bit error;
      int cycles;
      int target;
      int resets;
      int blocks;
      forever begin
        #100;
        blocks = scoreboard.top.ring_blocks;
        if (host_enabled && !host_hold_read && blocks >= 2 && host_blocks_taken != host_blocks_released) begin
          target = host_blocks_taken;
          host_blocks_released = target;
          resets = core_resets;
          reg_access(1, ADDR_RING_READ, 32'(target % blocks), data, error, cycles);
          if (resets == core_resets && core_reset_n) begin
            if (error)
              mismatch($sformatf("write of RING_READ %0d failed with reg_err", target % blocks));
            else
              scoreboard.top.ring_read = target % blocks;
          end
        end
      end
    endtask

    function automatic void take_record(cagg_record record);
      if (record.kind == RECORD_FRAME && int'(record.position % BLOCK_BYTES) + record.size() > BLOCK_BYTES)
        record_spans++;
      if (measuring && record.kind == RECORD_FRAME && record.header_cycle >= measure_from_cycle &&
          (measure_port < 0 || record.port == measure_port)) begin
        measure_cycle.push_back(record.header_cycle);
        measure_time.push_back(record.timestamp);
        measure_position.push_back(record.position);
      end
      if (watching && record.kind == RECORD_FRAME && record.port == watched.port && !watched_seen &&
          scoreboard.same_content(watched, record)) begin
        watched_seen = 1;
        watched_duplicate = record.duplicate;
      end
      scoreboard.check_record(record);
    endfunction

    // Software walks every block as soon as its write response is in.
    function automatic void take_blocks();
      cagg_tb_block block;
      byte unsigned bytes[$];
      while (completed_blocks.size() > 0) begin
        block = completed_blocks.pop_front();
        read_block(block.address, bytes);
        host_ring.add_block(bytes, block.beat_cycle);
        host_blocks_taken++;
        while (host_ring.records.size() > 0)
          take_record(host_ring.records.pop_front());
      end
    endfunction

    // ---------------------------------------------------------------------------
    // registers

    task automatic write_register(bit [15:0] address, bit [31:0] data);
      bit [31:0] rdata;
      bit error;
      int cycles;
      // the design may start writing as soon as RUN reaches the core, before the acknowledge
      if (address == ADDR_CTRL && data[0])
        scoreboard.top.run = 1;
      reg_access(1, address, data, rdata, error, cycles);
      if (error)
        mismatch($sformatf("write of %h to register %h ended with reg_err (%0.1f ns after the last core reset ended)",
                           data, address, $realtime - core_release_ns));
      else
        scoreboard.register_written(address, data);
    endtask

    task automatic read_register(bit [15:0] address, output bit [31:0] data);
      bit error;
      int cycles;
      reg_access(0, address, 0, data, error, cycles);
      if (error)
        mismatch($sformatf("read of register %h ended with reg_err", address));
    endtask

    task automatic expect_register(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] data;
      read_register(address, data);
      if ((data & mask) != (expected & mask))
        mismatch($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    // expected value from the model's copy of the configuration
    task automatic expect_config(bit [15:0] address);
      bit [31:0] expected;
      int port;
      if (address >= PORT_BASE) begin
        port = (address - PORT_BASE) / PORT_STRIDE;
        void'(scoreboard.port_config[port].read((address - PORT_BASE) % PORT_STRIDE, expected));
      end else
        void'(scoreboard.top.read(address, expected));
      expect_register(address, expected);
    endtask

    task automatic expect_error(bit write, bit [15:0] address, bit [31:0] wdata, int max_cycles, string what);
      bit [31:0] rdata;
      bit error;
      int cycles;
      reg_access(write, address, wdata, rdata, error, cycles);
      if (!error)
        mismatch($sformatf("%s: access to %h completed, expected reg_err", what, address));
      else if (cycles > max_cycles)
        mismatch($sformatf("%s: reg_err after %0d cfg_clk cycles, expected within %0d", what, cycles, max_cycles));
    endtask

    // ---------------------------------------------------------------------------
    // frames

    function automatic void add_fcs(cagg_frame frame);
      bit [31:0] fcs;
      int length = frame.length();
      if (length < 5)
        return;
      fcs = crc32(frame.data, length - 4);
      for (int i = 0; i < 4; i++)
        frame.data[length - 4 + i] = fcs[8*i +: 8];
    endfunction

    // A random frame with a good FCS. With match set, the bytes of one enabled rule are
    // made to match before the FCS is added.
    function automatic cagg_tx make_tx(int port, int length, bit error = 0, bit match = 0);
      cagg_frame frame = new(port, next_frame_id);
      cagg_port_config settings = scoreboard.port_config[port];
      cagg_tx tx;
      bit [63:0] field;
      int rule;
      int offset;
      next_frame_id++;
      for (int i = 0; i < length; i++)
        frame.data.push_back(8'($urandom()));
      if (match && settings.rule_enable != 0) begin
        do rule = $urandom_range(RULES - 1); while (!settings.rule_enable[rule]);
        offset = settings.rule_offset[rule];
        if (length >= offset + 8) begin
          field = {$urandom(), $urandom()};
          field = (settings.rule_value[rule] & settings.rule_mask[rule]) | (field & ~settings.rule_mask[rule]);
          for (int b = 0; b < 8; b++)
            frame.data[offset + b] = field[63 - 8*b -: 8];
        end
      end
      add_fcs(frame);
      frame.error = error;
      tx = new(frame);
      return tx;
    endfunction

    function automatic cagg_tx copy_tx(int port, cagg_frame original);
      cagg_frame frame = new(port, next_frame_id);
      cagg_tx tx;
      next_frame_id++;
      frame.data = original.data;
      frame.error = original.error;
      tx = new(frame);
      return tx;
    endfunction

    // a frame whose signature falls on a given duplicate table index
    function automatic cagg_tx make_indexed(int port, int length, int index);
      cagg_tx tx;
      do tx = make_tx(port, length); while (signature(tx.frame.data) % TABLE_ENTRIES != index);
      return tx;
    endfunction

    function automatic void send(cagg_tx tx);
      tx_queue[tx.frame.port].push_back(tx);
    endfunction

    // Frames of one length at line rate: each takes length + 20 bytes of the line.
    function automatic void line_rate(int port, int count, int length, int first_gap = 0);
      longint line_bytes = 0;
      longint next_start = 0;
      longint previous_end = 0;
      int beats = (length + 7) / 8;
      cagg_tx tx;
      for (int i = 0; i < count; i++) begin
        tx = make_tx(port, length);
        next_start = line_bytes / 8;
        tx.idle_before = i == 0 ? first_gap : int'(next_start - previous_end);
        if (tx.idle_before < 0)
          tx.idle_before = 0;
        previous_end = next_start + beats;
        line_bytes += length + 20;
        send(tx);
      end
    endfunction

    function automatic int random_length(int max_length);
      int choice = $urandom_range(99);
      int length;
      if (choice < 30) length = $urandom_range(64, 1);
      else if (choice < 90) length = $urandom_range(2000, 60);
      else if (choice < 97) length = $urandom_range(1920, 1500);
      else length = $urandom_range(6000, 2001);
      return length > max_length ? $urandom_range(max_length, 1) : length;
    endfunction

    function automatic void random_traffic(int port, int count, int max_gap, int error_percent = 5, int stall_percent = 0,
                                           int max_length = 6000);
      cagg_tx tx;
      for (int i = 0; i < count; i++) begin
        tx = make_tx(port, random_length(max_length), $urandom_range(99) < error_percent, $urandom_range(99) < 40);
        tx.idle_before = $urandom_range(max_gap);
        if ($urandom_range(99) < 20)
          tx.stall_percent = stall_percent;
        send(tx);
      end
    endfunction

    function automatic bit ports_busy();
      for (int p = 0; p < PORTS; p++)
        if (rx_clock_run[p] && (tx_queue[p].size() > 0 || !rx_idle[p]))
          return 1;
      return 0;
    endfunction

    task automatic wait_sent(real timeout_ns = 100000.0);
      real start = $realtime;
      while (ports_busy()) begin
        if ($realtime - start > timeout_ns) begin
          mismatch("the receive drivers did not finish their frames");
          return;
        end
        #20;
      end
    endtask

    // Wait until every frame sent is in host memory, then settle the model. The last
    // records may have been packed just after the last block went out, so the writes
    // must stay quiet for a whole FLUSH_TIMEOUT and some.
    task automatic drain(string phase);
      real sent_ns;
      real flush_ns;
      wait_sent();
      sent_ns = $realtime;
      flush_ns = scoreboard.top.flush_timeout * 0.853;
      while ($realtime < sent_ns + flush_ns + 800.0 || $realtime - last_axi_activity_ns < flush_ns + 500.0 || completed_blocks.size() > 0) begin
        if ($realtime > sent_ns + flush_ns + 100000.0) begin
          mismatch($sformatf("%s: host memory writes did not settle", phase));
          break;
        end
        #50;
      end
      take_blocks();
      scoreboard.settle(phase);
    endtask

    task automatic rx_edges(int port, int count);
      longint unsigned target = rx_cycle[port] + count;
      wait (rx_cycle[port] >= target);
    endtask

    // ---------------------------------------------------------------------------
    // counters

    task automatic check_counters(bit [7:0] ports = 8'hFF);
      bit [31:0] value[PORT_COUNTERS];
      bit [31:0] top_value[TOP_COUNTERS];
      bit [31:0] ring_write;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p])
          continue;
        for (int c = 0; c < PORT_COUNTERS; c++)
          read_register(port_address(p, OFFSET_FRAMES + 16'(4 * c)), value[c]);
        scoreboard.check_port_counters(p, value);
      end
      take_blocks();
      scoreboard.top_low[BLOCKS] = blocks_responded;
      scoreboard.top_high[BLOCKS] = blocks_responded;
      scoreboard.top_low[AXI_ERRORS] = error_responses;
      scoreboard.top_high[AXI_ERRORS] = error_responses;
      for (int c = 0; c < TOP_COUNTERS; c++)
        read_register(ADDR_RELEASED + 16'(4 * c), top_value[c]);
      scoreboard.check_top_counters(top_value);
      if (scoreboard.top.ring_blocks >= 2) begin
        read_register(ADDR_RING_WRITE, ring_write);
        if (ring_write != blocks_responded % scoreboard.top.ring_blocks)
          mismatch($sformatf("RING_WRITE is %0d after %0d blocks in a ring of %0d", ring_write, blocks_responded,
                             scoreboard.top.ring_blocks));
      end
    endtask

    function automatic int dropped_total(bit [31:0] value[PORTS]);
      int total = 0;
      for (int p = 0; p < PORTS; p++)
        total += value[p];
      return total;
    endfunction

    // ---------------------------------------------------------------------------
    // resets and set-up

    function automatic longint unsigned sweep_end_time();
      // the duplicate table sweep lasts 2,048 core cycles after the release
      return time_count + 64'(2048 * 0.853 / 4.0) + 64;
    endfunction

    task automatic power_up(real core_ns = 120.0, real cfg_ns = 120.0, real rx_ns = 120.0);
      core_reset_n = 0;
      cfg_reset_n = 0;
      for (int p = 0; p < PORTS; p++)
        rx_reset_n[p] = 0;
      scoreboard.core_reset_begin(0.0);
      fork
        begin
          #(rx_ns);
          for (int p = 0; p < PORTS; p++)
            rx_reset_n[p] = 1;
        end
        begin
          #(cfg_ns);
          cfg_reset_n = 1;
        end
        begin
          #(core_ns);
          core_reset_n = 1;
          scoreboard.core_reset_end($realtime, sweep_end_time());
          run_stop_ns = $realtime;
        end
      join
      #40;
    endtask

    task automatic start_ring(bit [63:0] base, int blocks, int flush_timeout = 1172, bit dup_drop = 0);
      if (scoreboard.top.ring_base[31:0] != base[31:0])
        write_register(ADDR_RING_BASE_LO, base[31:0]);
      if (scoreboard.top.ring_base[63:32] != base[63:32])
        write_register(ADDR_RING_BASE_HI, base[63:32]);
      write_register(ADDR_RING_BLOCKS, blocks);
      if (scoreboard.top.ring_read != 0)
        write_register(ADDR_RING_READ, 0);
      if (flush_timeout != scoreboard.top.flush_timeout)
        write_register(ADDR_FLUSH_TIMEOUT, flush_timeout);
      host_blocks_taken = 0;
      host_blocks_released = 0;
      host_enabled = 1;
      write_register(ADDR_CTRL, {30'd0, dup_drop, 1'b1});
    endtask

    task automatic core_reset_pulse(real length_ns);
      host_enabled = 0;
      take_blocks();
      core_resets++;
      core_reset_n = 0;
      scoreboard.core_reset_begin($realtime);
      scoreboard.open_window(WINDOW_RELAXED, -1, $realtime, $realtime + length_ns + 1000.0);
      host_ring.restart();
      host_blocks_taken = 0;
      host_blocks_released = 0;
      run_stop_ns = $realtime;
      #(length_ns);
      core_reset_n = 1;
      core_release_ns = $realtime;
      scoreboard.core_reset_end($realtime, sweep_end_time());
    endtask

    task automatic rx_reset_pulse(int port, real length_ns);
      note($sformatf("receive reset of port %0d for %0.1f ns", port, length_ns));
      rx_reset_n[port] = 0;
      scoreboard.rx_reset(port, $realtime);
      scoreboard.open_window(WINDOW_RELAXED, port, $realtime, $realtime + length_ns + 300.0);
      #(length_ns);
      rx_reset_n[port] = 1;
    endtask

    function automatic void hold_axi(bit hold);
      aw_ready_percent = hold ? 0 : 100;
      w_ready_percent = hold ? 0 : 100;
    endfunction

    function automatic bit [63:0] random_base();
      return {32'($urandom_range(255)), $urandom() & 32'hFFFF_F800};
    endfunction

    // ---------------------------------------------------------------------------
    // tests

    // The count starts a few microseconds before a carry, so that the table ages across
    // the wrap of bits 24:0 and the merge compares stamps that differ first in a high bit.
    // The carry runs into bit 28, and in the capture runs into bit 56 while their traffic
    // flows, so that a release just after it is compared with one just before.
    function automatic longint unsigned start_count(string name);
      if (name == "capture") begin
        carry_count = 64'h0100_0000_0000_0000;
        return carry_count - $urandom_range(6000, 2000);
      end
      carry_count = 64'h0000_1234_1000_0000;
      if (name == "clocks")
        return carry_count - $urandom_range(550, 450);
      return carry_count - $urandom_range(8000, 1000);
    endfunction

    // Runs and their clocks. The workload keeps every clock at its nominal period.
    task automatic configure_run(string name);
      case (name)
        "workload": budget_ns = 60000.0;
        "capture": begin
          budget_ns = 80000.0;
          for (int p = 0; p < PORTS; p++)
            rx_phase[p] = 0.11 + 0.37 * (p / 2);
        end
        "duplicates": begin
          budget_ns = 70000.0;
          for (int p = 0; p < PORTS; p++)
            rx_phase[p] = 0.53;
        end
        "clocks": begin
          budget_ns = 60000.0;
          for (int p = 0; p < PORTS; p++)
            rx_half[p] = 1.277 + 0.001 * p;
        end
        "reset_receive": begin
          budget_ns = 80000.0;
          rx_clock_run[2] = 0;
          rx_clock_run[6] = 0;
        end
        "reset_core": budget_ns = 100000.0;
        "registers": budget_ns = 120000.0;
        default: budget_ns = 70000.0;
      endcase
    endtask

    task automatic run_test(string name);
      case (name)
        "workload": test_workload();
        "capture": test_capture();
        "long_frames": test_long_frames();
        "duplicates": test_duplicates();
        "reset_receive": test_reset_receive();
        "reset_core": test_reset_core();
        "registers": test_registers();
        "clocks": test_clocks();
        "framing": test_framing();
        "ring": test_ring();
        default: mismatch($sformatf("unknown test %s", name));
      endcase
    endtask

    // Eight ports at line rate, then a backlog built by holding the AXI slave. The
    // release rate is the number of core cycles between the write beats that carry
    // the headers of the 100th and the 1,100th frame after the slave lets go.
    task automatic test_workload();
      bit [31:0] dropped[PORTS];
      int counted_drops;
      int line_rate_drops;
      real release_ns;
      longint unsigned release_time;
      longint unsigned kiloframe;
      int backlog;
      int first;
      int last;
      cagg_window overflow;
      cagg_tx tx;

      power_up();
      start_ring(random_base(), 256);

      // line rate with 64-byte frames
      for (int p = 0; p < PORTS; p++)
        line_rate(p, 520, 64, $urandom_range(10));
      #5000;
      for (int p = 0; p < PORTS; p++)
        read_register(port_address(p, OFFSET_DROPPED), dropped[p]);
      counted_drops = dropped_total(dropped);

      // backlog behind a held AXI slave
      overflow = scoreboard.open_window(WINDOW_OVERFLOW, -1, $realtime);
      hold_axi(1);
      #3000;
      measure_cycle.delete();
      measure_time.delete();
      measure_position.delete();
      measure_port = -1;
      measure_from_cycle = core_cycle + 1;
      measuring = 1;
      release_time = time_count;
      release_ns = $realtime;
      hold_axi(0);
      while (measure_cycle.size() < 1200 && $realtime < release_ns + 20000.0)
        #100;
      measuring = 0;
      overflow.until_ns = release_ns + 1000.0;
      drain("line rate and backlog");

      backlog = 0;
      foreach (measure_time[i])
        if (measure_time[i] < release_time)
          backlog++;
      first = block_start(100);
      last = block_start(1100);
      if (last < 0)
        mismatch($sformatf("only %0d frames were written in the 20 us after the release", measure_cycle.size()));
      else begin
        kiloframe = (measure_cycle[last] - measure_cycle[first]) * 1000 / (last - first);
        note($sformatf("drain after the release: %0d frames were held back, frames %0d to %0d took %0d core cycles",
                       backlog, first, last, measure_cycle[last] - measure_cycle[first]));
        $display("FIGURE release_cycles_per_kiloframe %0d", kiloframe);
        if (kiloframe > 3000)
          mismatch($sformatf("the backlog drains at %0d core cycles per 1000 frames, above 3000", kiloframe));
      end

      // a backlog on port 0 alone, so that every release comes from the same port
      hold_axi(1);
      overflow = scoreboard.open_window(WINDOW_OVERFLOW, 0, $realtime);
      line_rate(0, 200, 64);
      wait_sent();
      measure_cycle.delete();
      measure_time.delete();
      measure_position.delete();
      measure_port = 0;
      measure_from_cycle = core_cycle + 1;
      measuring = 1;
      release_time = time_count;
      release_ns = $realtime;
      hold_axi(0);
      #2500;
      measuring = 0;
      overflow.until_ns = release_ns;
      drain("backlog on port 0");
      backlog = 0;
      foreach (measure_time[i])
        if (measure_time[i] < release_time)
          backlog++;
      // skip the two blocks that were packed before the release, and the tail of the backlog
      first = block_start(52);
      // A block's start waits for the last record of the block, so the end point
      // keeps clear of the records still in the port FIFO (up to 20) and one block.
      last = last_block_start(backlog - 52);
      if (first < 0 || last - first < 40)
        mismatch($sformatf("the backlog on port 0 held only %0d frames, too few to measure its drain", backlog));
      else begin
        kiloframe = (measure_cycle[last] - measure_cycle[first]) * 1000 / (last - first);
        note($sformatf("port 0 backlog of %0d frames: frames %0d to %0d took %0d core cycles", backlog, first, last,
                       measure_cycle[last] - measure_cycle[first]));
        $display("FIGURE single_port_cycles_per_kiloframe %0d", kiloframe);
        if (kiloframe > 3000)
          mismatch($sformatf("a backlog on port 0 alone drains at %0d core cycles per 1000 frames, above 3000", kiloframe));
      end
      check_counters();

      // frames sent at line rate and never written, by the model and by the counters
      line_rate_drops = scoreboard.missing_total;
      if (counted_drops > line_rate_drops)
        line_rate_drops = counted_drops;
      $display("FIGURE line_rate_drops %0d", line_rate_drops);
    endtask

    // The first record whose header starts a new block, from a given record on. Block
    // starts are used so that the figure does not depend on where a header sits in its burst.
    function automatic int block_start(int from);
      if (from < 1)
        return -1;
      for (int i = from; i < measure_position.size(); i++)
        if (measure_position[i] / BLOCK_BYTES != measure_position[i - 1] / BLOCK_BYTES)
          return i;
      return -1;
    endfunction

    // the last block start at or before a given record
    function automatic int last_block_start(int limit);
      for (int i = limit; i >= 1; i--)
        if (i < measure_position.size() && measure_position[i] / BLOCK_BYTES != measure_position[i - 1] / BLOCK_BYTES)
          return i;
      return -1;
    endfunction

    // rule, snap and filter settings for some ports
    task automatic randomize_ports(int first_port, int count);
      bit [7:0] enable;
      bit [63:0] mask;
      int snap;
      int port;
      for (int i = 0; i < count; i++) begin
        port = (first_port + i) % PORTS;
        enable = 0;
        for (int rule = 0; rule < 2; rule++) begin
          int index = $urandom_range(RULES - 1);
          case ($urandom_range(3))
            0: mask = '1;
            1: mask = {$urandom(), $urandom()};
            2: mask = 64'hFF << (8 * $urandom_range(7));
            default: mask = 0;
          endcase
          write_register(rule_address(port, index, RULE_OFFSET), $urandom_range(63));
          write_register(rule_address(port, index, RULE_VALUE), $urandom());
          write_register(rule_address(port, index, RULE_MASK), mask[31:0]);
          if (rule == 0) begin
            write_register(rule_address(port, index, RULE_VALUE_HI), $urandom());
            write_register(rule_address(port, index, RULE_MASK_HI), mask[63:32]);
          end
          enable[index] = 1;
        end
        write_register(port_address(port, OFFSET_RULE_ENABLE), enable);
        case ($urandom_range(5))
          0: snap = 64;
          1: snap = 1920;
          2: snap = 20;
          3: snap = 2047;
          default: snap = $urandom_range(1920, 64);
        endcase
        write_register(port_address(port, OFFSET_SNAP), snap);
        write_register(port_address(port, OFFSET_CTRL), {30'd0, 1'($urandom_range(2) == 0), 1'b1});
      end
    endtask

    // frames that start on several ports in the same cycle; the pairs of ports share a clock phase
    task automatic equal_time_frames(int rounds);
      cagg_tx tx;
      for (int r = 0; r < rounds; r++) begin
        wait_sent();
        #($urandom_range(40));
        for (int p = 0; p < PORTS; p++)
          if ($urandom_range(3) != 0) begin
            tx = make_tx(p, $urandom_range(200, 40), 0, $urandom_range(1));
            send(tx);
          end
        #150;
      end
    endtask

    task automatic test_capture();
      power_up();
      aw_ready_percent = 85;
      w_ready_percent = 90;
      b_latency_max = 12;
      start_ring(random_base(), 64, 400);
      for (int round = 0; round < 3; round++) begin
        randomize_ports(round * 3, 3);
        for (int p = 0; p < PORTS; p++)
          random_traffic(p, 11, 24, 5, 10);
        wait_sent();
        equal_time_frames(6);
        drain($sformatf("capture round %0d", round));
      end

      // a disabled port ignores its frames and holds nobody back
      write_register(port_address(7, OFFSET_CTRL), 0);
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 6, 24, 5, 10, 600);
      drain("port 7 disabled");
      write_register(port_address(7, OFFSET_CTRL), 1);
      check_counters();
    endtask

    // one long frame on port 0 while the other ports run 64-byte frames at line rate
    task automatic long_frame(int length, bit losses_allowed);
      cagg_window overflow[$];
      cagg_tx tx;
      int others = int'((length / 8 + 60) * 2.56 / 26.88) + 10;
      if (losses_allowed)
        for (int p = 1; p < PORTS; p++)
          overflow.push_back(scoreboard.open_window(WINDOW_OVERFLOW, p, $realtime));
      for (int p = 1; p < PORTS; p++)
        line_rate(p, others, 64, $urandom_range(10));
      tx = make_tx(0, length);
      tx.idle_before = 40;
      send(tx);
      wait_sent();
      foreach (overflow[i])
        overflow[i].until_ns = $realtime;
    endtask

    task automatic test_long_frames();
      int lost_before;
      int spans_before;
      power_up();
      start_ring(random_base(), 128, 300);

      // 1,518, 1,920 and 2,000 bytes at line rate on every port, snap 1,920
      for (int p = 0; p < PORTS; p++)
        line_rate(p, 3, 1518, $urandom_range(20));
      wait_sent();
      for (int p = 0; p < PORTS; p++)
        line_rate(p, 3, 1920, $urandom_range(20));
      wait_sent();
      for (int p = 0; p < PORTS; p++)
        line_rate(p, 3, 2000, $urandom_range(20));
      drain("long frames at line rate");

      long_frame(8000, 0);
      drain("8,000-byte frame");
      lost_before = scoreboard.lost_total;
      long_frame(9000, 1);
      drain("9,000-byte frame");
      note($sformatf("with a 9,000-byte frame on port 0, %0d frames of the other ports found no FIFO room",
                     scoreboard.lost_total - lost_before));

      // back-to-back 1,518-byte frames with the shortest idle timeout
      write_register(ADDR_IDLE_TIMEOUT, 100);
      expect_register(ADDR_IDLE_TIMEOUT, 586);
      line_rate(3, 8, 1518);
      for (int p = 0; p < PORTS; p++)
        if (p != 3)
          line_rate(p, 8 * 1538 / 84 + 4, 64, $urandom_range(10));
      drain("back-to-back 1,518-byte frames");
      write_register(ADDR_IDLE_TIMEOUT, 1172);

      // 1,009-byte records run across block ends
      spans_before = record_spans;
      for (int p = 0; p < PORTS; p++)
        line_rate(p, 6, 1009, $urandom_range(20));
      drain("1,009-byte frames");
      if (record_spans == spans_before)
        mismatch("no record of a 1,009-byte frame ran across a block end");

      // FILTER and SNAP written while a frame of port 0 is received, with a rule that no frame matches
      write_register(rule_address(0, 0, RULE_VALUE), 32'h0F1E_2D3C);
      write_register(rule_address(0, 0, RULE_MASK), 32'hFFFF_FFFF);
      write_register(port_address(0, OFFSET_RULE_ENABLE), 1);
      write_during_frame(0, port_address(0, OFFSET_CTRL), 3);
      write_during_frame(0, port_address(0, OFFSET_CTRL), 1);
      write_register(port_address(0, OFFSET_SNAP), 64);
      write_during_frame(0, port_address(0, OFFSET_SNAP), 1920);
      write_during_frame(0, port_address(0, OFFSET_SNAP), 200);
      write_register(port_address(0, OFFSET_SNAP), 1920);
      write_register(port_address(0, OFFSET_RULE_ENABLE), 0);
      drain("FILTER and SNAP written during a frame");
      check_counters();
    endtask

    // A register write that reaches the port in the middle of a 1,518-byte frame. The
    // frame keeps the settings of its first beat, so the model learns of the write only
    // once the frame has ended.
    task automatic write_during_frame(int port, bit [15:0] address, bit [31:0] value);
      cagg_tx tx = make_tx(port, 1518);
      bit [31:0] rdata;
      bit error;
      int cycles;
      send(tx);
      while (tx.frame.start_ns == 0)
        rx_edges(port, 1);
      #40;
      reg_access(1, address, value, rdata, error, cycles);
      if (error)
        mismatch($sformatf("write of %h to register %h during a frame ended with reg_err", value, address));
      if (tx.frame.end_ns != 0)
        mismatch($sformatf("write of %h to register %h ended after the frame it should meet", value, address));
      while (tx.frame.end_ns == 0)
        rx_edges(port, 1);
      if (!error)
        scoreboard.register_written(address, value);
    endtask

    function automatic void send_pool(ref cagg_tx pool[$], input int events, input int min_gap, input int max_gap);
      cagg_tx tx;
      for (int i = 0; i < events; i++) begin
        tx = copy_tx($urandom_range(PORTS - 1), pool[$urandom_range(pool.size() - 1)].frame);
        tx.idle_before = $urandom_range(max_gap, min_gap);
        send(tx);
      end
    endfunction

    task automatic test_duplicates();
      cagg_tx pool[$];
      cagg_tx original;
      int index;
      power_up();
      start_ring(random_base(), 64, 300);
      write_register(ADDR_DUP_WINDOW, 2);

      // different 64-byte frames are not duplicates, a copy is
      for (int i = 0; i < 12; i++) begin
        original = make_tx(0, 64);
        send(original);
        send(make_tx(1, 64));
        send(copy_tx(2 + i % 6, original.frame));
        #150;
      end
      drain("64-byte frames and their copies");

      // back-to-back frames on one table index, with and without the same tag
      index = $urandom_range(TABLE_ENTRIES - 1);
      for (int i = 0; i < 3; i++)
        pool.push_back(make_indexed(0, $urandom_range(200, 60), index));
      for (int round = 0; round < 10; round++) begin
        for (int p = 0; p < PORTS; p++)
          send(copy_tx(p, pool[$urandom_range(2)].frame));
        #($urandom_range(150, 60));
      end
      for (int i = 0; i < 4; i++) begin
        original = make_tx(4, 64);
        send(original);
        send(copy_tx(4, original.frame));
        #100;
      end
      drain("one table index");

      // copies spread over idle time while entries age out
      write_register(ADDR_DUP_WINDOW, 1);
      pool.delete();
      for (int i = 0; i < 48; i++)
        pool.push_back(make_tx(0, $urandom_range(128, 60)));
      send_pool(pool, 200, 20, 150);
      drain("copies while the table clears");
      cleared_entry_kept_clear();

      // a copy held behind AXI back-pressure for longer than the window
      write_register(ADDR_DUP_WINDOW, 2);
      original = make_tx(0, 64);
      send(original);
      #300;
      hold_axi(1);
      for (int p = 2; p < PORTS; p++)
        line_rate(p, 12, 64);
      #200;
      send(copy_tx(1, original.frame));
      #5000;
      hold_axi(0);
      drain("copy behind back-pressure");

      // duplicates dropped
      write_register(ADDR_CTRL, 3);
      pool.delete();
      for (int i = 0; i < 16; i++)
        pool.push_back(make_tx(0, $urandom_range(128, 60)));
      send_pool(pool, 80, 20, 100);
      drain("duplicates dropped");
      write_register(ADDR_CTRL, 1);

      // the check turned off
      write_register(ADDR_DUP_WINDOW, 0);
      for (int i = 0; i < 8; i++) begin
        original = make_tx(0, 64);
        send(original);
        send(copy_tx(3, original.frame));
        #100;
      end
      drain("duplicate check off");
      write_register(ADDR_DUP_WINDOW, 10);
      check_counters();
    endtask

    // An entry that the clearing removed under a 1.024 us window stays removed when the
    // window grows. The ports stay idle for 10 us, so the entry is past the window for
    // more than one pass of the clearing (6,144 core cycles) before the window changes.
    task automatic cleared_entry_kept_clear();
      cagg_tx original;
      cagg_tx copy;
      original = make_tx(0, 64);
      send(original);
      drain("frame before the window grows");
      #10000;
      write_register(ADDR_DUP_WINDOW, 100);
      copy = copy_tx(5, original.frame);
      watched = copy.frame;
      watched_seen = 0;
      watching = 1;
      send(copy);
      drain("copy after the window grew");
      watching = 0;
      if (!watched_seen)
        mismatch($sformatf("%s, a copy sent after DUP_WINDOW grew, was not written", copy.frame.describe()));
      else if (watched_duplicate)
        mismatch($sformatf("%s is flagged as a duplicate of a frame 10 us older whose entry the clearing had removed under a window of 1",
                           copy.frame.describe()));
    endtask

    // An access whose reg_req is high in the first cfg_clk cycle after a receive reset ends
    task automatic first_cycle_access(int port, bit write, bit [15:0] address, bit [31:0] wdata,
                                      output bit [31:0] data, output bit error);
      int cycles;
      rx_reset_n[port] = 0;
      scoreboard.rx_reset(port, $realtime);
      scoreboard.open_window(WINDOW_RELAXED, port, $realtime, $realtime + 400.0);
      #60;
      @(cfg_rise);
      #1;
      first_done = 0;
      fork
        begin
          reg_access(write, address, wdata, first_data, first_error, cycles);
          first_done = 1;
        end
      join_none
      @(cfg_fall);
      #1;
      rx_reset_n[port] = 1;
      while (!first_done)
        @(cfg_fall);
      data = first_data;
      error = first_error;
    endtask

    task automatic first_cycle_core_access(bit write, bit [15:0] address, bit [31:0] wdata,
                                           output bit [31:0] data, output bit error);
      int cycles;
      host_enabled = 0;
      take_blocks();
      core_resets++;
      core_reset_n = 0;
      scoreboard.core_reset_begin($realtime);
      scoreboard.open_window(WINDOW_RELAXED, -1, $realtime, $realtime + 1000.0);
      host_ring.restart();
      host_blocks_taken = 0;
      host_blocks_released = 0;
      run_stop_ns = $realtime;
      #60;
      @(cfg_rise);
      #1;
      first_done = 0;
      fork
        begin
          reg_access(write, address, wdata, first_data, first_error, cycles);
          first_done = 1;
        end
      join_none
      @(cfg_fall);
      #1;
      core_reset_n = 1;
      core_release_ns = $realtime;
      scoreboard.core_reset_end($realtime, sweep_end_time());
      while (!first_done)
        @(cfg_fall);
      data = first_data;
      error = first_error;
    endtask

    // A write in the first cycle after a reset either took effect or failed with no effect.
    task automatic first_cycle_write_outcome(bit [15:0] address, bit [31:0] value, bit error, string what);
      if (!error)
        scoreboard.register_written(address, value);
      #100;
      expect_config(address);
      if (error)
        note($sformatf("%s: the write in the first cycle ended with reg_err", what));
    endtask

    // A one-beat frame with rxN_err whose beat comes 0 to 10 cycles after a receive reset
    // ends is either ignored and counted nowhere, or received and counted in both FRAMES
    // and ERRORS. The reset clears the counters, so each try reads 0 and 0 or 1 and 1.
    task automatic first_beats_after_reset(int port);
      bit [31:0] frames;
      bit [31:0] errors;
      for (int cycle = 0; cycle <= 10; cycle++) begin
        rx_reset_pulse(port, 50.0);
        rx_edges(port, cycle);
        send(make_tx(port, 8, 1));
        #100;
        read_register(port_address(port, OFFSET_FRAMES), frames);
        read_register(port_address(port, OFFSET_ERRORS), errors);
        if (frames != errors || frames > 1)
          mismatch($sformatf("port %0d counts FRAMES %0d and ERRORS %0d for one error frame %0d cycles after its reset",
                             port, frames, errors, cycle));
      end
      drain("one-beat frames after a receive reset");
    endtask

    task automatic test_reset_receive();
      bit [31:0] status;
      bit [31:0] data;
      bit error;
      int order[$];
      int beats;
      int shift;
      cagg_tx tx;

      // power-up at the minimum reset lengths, with the clocks of ports 2 and 6 stopped
      power_up(50.0, 80.0, 50.0);
      start_ring(random_base(), 64, 300);
      #300;
      read_register(ADDR_STATUS, status);
      if (status[31:24] != 8'b0100_0100)
        mismatch($sformatf("STATUS.PORT_IN_RESET is %b with the clocks of ports 2 and 6 stopped since power-up", status[31:24]));
      expect_error(0, port_address(2, OFFSET_CTRL), 0, 300, "port 2 without a clock since power-up");
      for (int p = 0; p < PORTS; p++)
        if (p != 2 && p != 6)
          random_traffic(p, 8, 20, 5, 10, 800);
      wait_sent();
      scoreboard.open_window(WINDOW_RELAXED, 2, $realtime, $realtime + 1500.0);
      scoreboard.open_window(WINDOW_RELAXED, 6, $realtime, $realtime + 1500.0);
      rx_clock_run[2] = 1;
      rx_clock_run[6] = 1;
      #300;
      expect_register(ADDR_STATUS, 0, 32'hFF00_0000);
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 5, 20, 5, 10, 800);
      drain("clocks of ports 2 and 6 started after power-up");

      // each receive reset alone, at 50 ns, in mid-traffic
      for (int p = 0; p < PORTS; p++) begin
        write_register(port_address(p, OFFSET_SNAP), 100 + 40 * p);
        write_register(port_address(p, OFFSET_RULE_ENABLE), 1);
        order.push_back(p);
      end
      order.shuffle();
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 14, 30, 5, 10, 500);
      foreach (order[i]) begin
        #($urandom_range(400, 150));
        rx_reset_pulse(order[i], 50.0);
      end
      drain("each receive reset alone");
      for (int p = 0; p < PORTS; p++) begin
        expect_config(port_address(p, OFFSET_SNAP));
        expect_config(port_address(p, OFFSET_RULE_ENABLE));
      end
      check_counters();

      // receive reset asserted in each cycle around the end and the commit of a frame
      for (int p = 0; p < PORTS; p++)
        if (p != 1)
          random_traffic(p, 10, 200, 5, 0, 300);
      for (int i = 0; i < 30; i++) begin
        while (tx_queue[1].size() > 0 || !rx_idle[1])
          #5;
        rx_edges(1, 1);
        tx = make_tx(1, $urandom_range(120, 9));
        send(tx);
        beats = (tx.frame.length() + 7) / 8;
        shift = beats + i - 4;
        rx_edges(1, shift < 1 ? 1 : shift);
        #($urandom_range(2500) / 1000.0);
        rx_reset_pulse(1, 50.0);
        // a frame whose first beat comes 0 to 12 cycles after the release
        rx_edges(1, i % 13);
        send(make_tx(1, $urandom_range(64, 9)));
        #100;
      end
      drain("receive reset sweep");
      first_beats_after_reset(0);

      // committed frames survive a receive reset
      hold_axi(1);
      for (int i = 0; i < 6; i++) begin
        tx = make_tx(4, $urandom_range(300, 60));
        tx.idle_before = 4;
        send(tx);
      end
      wait_sent();
      #400;
      rx_reset_pulse(4, 200.0);
      #100;
      hold_axi(0);
      drain("committed frames and a receive reset");

      // a long reset: frames inside it are ignored, accesses fail, PORT_IN_RESET is set
      rx_reset_n[6] = 0;
      scoreboard.rx_reset(6, $realtime);
      scoreboard.open_window(WINDOW_RELAXED, 6, $realtime, $realtime + 2000.0);
      #60;
      send(make_tx(6, 100));
      read_register(ADDR_STATUS, status);
      if (!status[30])
        mismatch("STATUS.PORT_IN_RESET bit 6 is clear while rx6_rst_n is low");
      expect_error(0, port_address(6, OFFSET_SNAP), 0, 300, "port 6 in reset");
      expect_error(1, port_address(6, OFFSET_SNAP), 200, 300, "port 6 in reset");
      wait_sent();
      send(make_tx(6, 400));
      rx_edges(6, 12);
      rx_reset_n[6] = 1;
      wait_sent();
      rx_edges(6, 12);
      send(make_tx(6, 80));
      drain("frames inside a receive reset");
      expect_config(port_address(6, OFFSET_SNAP));

      // an access in the first cycle after a receive reset ends
      write_register(rule_address(3, 0, RULE_VALUE), 32'h5A5A_1234);
      first_cycle_access(3, 0, rule_address(3, 0, RULE_VALUE), 0, data, error);
      if (!error && data != 0)
        mismatch($sformatf("RULE_VALUE of port 3 reads %h in the first cycle after its reset, expected 0", data));
      first_cycle_access(3, 1, port_address(3, OFFSET_SNAP), 700, data, error);
      first_cycle_write_outcome(port_address(3, OFFSET_SNAP), 700, error, "port 3 SNAP");
      expect_config(rule_address(3, 0, RULE_VALUE));

      // receive resets of random length at random times
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 10, 60, 5, 10, 600);
      repeat (8) begin
        int port = $urandom_range(PORTS - 1);
        int length = $urandom_range(200, 50);
        #($urandom_range(600, 100));
        rx_reset_pulse(port, length);
      end
      drain("random receive resets");
      check_counters();
    endtask

    // any set of resets at once
    task automatic reset_pulse(bit core, bit cfg, bit [7:0] receive, real length_ns);
      note($sformatf("resets for %0.1f ns: core %0d, cfg %0d, receive %b", length_ns, core, cfg, receive));
      if (core) begin
        host_enabled = 0;
        take_blocks();
        core_resets++;
        core_reset_n = 0;
        scoreboard.core_reset_begin($realtime);
        scoreboard.open_window(WINDOW_RELAXED, -1, $realtime, $realtime + length_ns + 1000.0);
        host_ring.restart();
        host_blocks_taken = 0;
        host_blocks_released = 0;
        run_stop_ns = $realtime;
      end
      if (cfg)
        cfg_reset_n = 0;
      for (int p = 0; p < PORTS; p++)
        if (receive[p]) begin
          rx_reset_n[p] = 0;
          scoreboard.rx_reset(p, $realtime);
          scoreboard.open_window(WINDOW_RELAXED, p, $realtime, $realtime + length_ns + 300.0);
        end
      #(length_ns);
      for (int p = 0; p < PORTS; p++)
        rx_reset_n[p] = 1;
      cfg_reset_n = 1;
      if (core) begin
        core_reset_n = 1;
        core_release_ns = $realtime;
        scoreboard.core_reset_end($realtime, sweep_end_time());
      end
    endtask

    task automatic cfg_reset_in_access(int cycle, bit abandon, bit [15:0] address, bit [31:0] value);
      bit [31:0] data;
      bit [31:0] old_value;
      int cycles;
      if (address >= PORT_BASE)
        void'(scoreboard.port_config[(address - PORT_BASE) / PORT_STRIDE].read((address - PORT_BASE) % PORT_STRIDE, old_value));
      else
        void'(scoreboard.top.read(address, old_value));
      @(cfg_rise);
      #1;
      first_done = 0;
      fork
        begin
          reg_access(1, address, value, first_data, first_error, cycles, abandon);
          first_done = 1;
        end
      join_none
      @(cfg_fall);
      repeat (cycle)
        @(cfg_rise);
      #($urandom_range(9000) / 1000.0);
      cfg_reset_n = 0;
      #80;
      cfg_reset_n = 1;
      while (!first_done)
        @(cfg_fall);
      if (!abandon) begin
        if (first_error)
          mismatch($sformatf("a write held through a cfg reset in cycle %0d of the access failed", cycle));
        else
          scoreboard.register_written(address, value);
        expect_config(address);
      end else begin
        #100;
        read_register(address, data);
        if (data == value)
          scoreboard.register_written(address, value);
        else if (data != old_value)
          mismatch($sformatf("register %h reads %h after an abandoned write of %h, expected %h or %h", address, data, value, value, old_value));
      end
    endtask

    // After a core reset with the port's clock stopped, the clock is given one rising edge
    // at a time and held high while STATUS is read. A frame is sent as soon as the port
    // reads out of reset, so that its first beat is taken at the very next edge.
    task automatic stepped_clock_after_core_reset(int port);
      bit [31:0] status;
      longint unsigned stop_count;
      int edges;
      cagg_tx tx;

      // committed records in the FIFO, then the clock stops
      hold_axi(1);
      for (int i = 0; i < 4; i++)
        send(make_tx(port, 100));
      wait_sent();
      #300;
      rx_clock_run[port] = 0;
      #20;
      stop_count = time_count;
      core_reset_pulse(50.0);
      hold_axi(0);
      start_ring(0, 32, 300);
      read_register(ADDR_STATUS, status);
      if (!status[24 + port])
        mismatch($sformatf("STATUS.PORT_IN_RESET bit %0d is clear after a core reset with its receive clock stopped", port));

      // step the clock until the port reads out of reset
      scoreboard.open_window(WINDOW_RELAXED, port, $realtime, $realtime + 5000.0);
      rx_clock_hold[port] = 1;
      rx_clock_run[port] = 1;
      edges = 0;
      while (edges < 8) begin
        rx_edges(port, 1);
        edges++;
        read_register(ADDR_STATUS, status);
        if (!status[24 + port])
          break;
        // release for one falling edge, held again before the next rising one
        rx_clock_hold[port] = 0;
        #0.5;
        rx_clock_hold[port] = 1;
      end

      if (!status[24 + port]) begin
        note($sformatf("port %0d out of reset after %0d receive edges", port, edges));
        tx = make_tx(port, 100);
        send(tx);
        rx_clock_hold[port] = 0;
        rx_edges(port, 1);
        // The frame starts within 8 cycles of a stop, so it may carry the count from before it.
        tx.frame.time_low = stop_count;
      end else begin
        rx_clock_run[port] = 0;
        rx_clock_hold[port] = 0;
        #20;
        read_register(ADDR_STATUS, status);
        if (status[24 + port])
          mismatch($sformatf("port %0d still reads in reset after its clock ran for 8 cycles after a core reset", port));
      end
      rx_clock_run[port] = 1;
      drain($sformatf("core reset with the clock of port %0d stepped", port));
    endtask

    // Frames checked while the table is swept after a core reset are never duplicates and
    // leave no entry, so a copy sent after the sweep (2,048 core cycles) is not one either.
    // The sweep clears the entries in index order, so the frame takes an index that the
    // sweep has passed before the frame is checked.
    task automatic copies_during_sweep();
      cagg_tx original = make_indexed(0, 64, $urandom_range(200));
      int flagged = scoreboard.duplicate_records;
      core_reset_pulse(50.0);
      fork
        start_ring(0, 32, 300);
        begin
          #400;
          send(original);
          #400;
          send(copy_tx(1, original.frame));
        end
      join
      #3000;
      send(copy_tx(2, original.frame));
      drain("copies while the table is swept after a core reset");
      if (scoreboard.duplicate_records != flagged)
        mismatch($sformatf("%0d of a frame and two copies sent around the table sweep after a core reset were flagged as duplicates",
                           scoreboard.duplicate_records - flagged));
    endtask

    task automatic test_reset_core();
      bit [31:0] frames_before;
      bit [31:0] frames_after;
      bit [31:0] data;
      bit error;
      int beats;
      int shift;
      cagg_tx tx;

      power_up(50.0, 80.0, 50.0);
      start_ring(0, 32, 300);
      write_register(port_address(2, OFFSET_SNAP), 300);
      write_register(rule_address(5, 1, RULE_OFFSET), 12);
      write_register(rule_address(5, 1, RULE_MASK), 32'h0000_00FF);
      write_register(rule_address(5, 1, RULE_VALUE), 32'h0000_0042);
      write_register(port_address(5, OFFSET_RULE_ENABLE), 2);
      write_register(port_address(5, OFFSET_CTRL), 3);

      // core reset alone, at 50 ns, in mid-traffic
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 10, 60, 5, 10, 400);
      #1500;
      read_register(port_address(0, OFFSET_FRAMES), frames_before);
      core_reset_pulse(50.0);
      #20;
      expect_config(ADDR_CTRL);
      expect_config(ADDR_FLUSH_TIMEOUT);
      expect_config(ADDR_RING_BLOCKS);
      expect_config(ADDR_DUP_WINDOW);
      expect_register(ADDR_BLOCKS, 0);
      expect_register(ADDR_RING_WRITE, 0);
      expect_config(port_address(2, OFFSET_SNAP));
      expect_config(port_address(5, OFFSET_CTRL));
      expect_config(rule_address(5, 1, RULE_VALUE));
      read_register(port_address(0, OFFSET_FRAMES), frames_after);
      if (frames_after < frames_before)
        mismatch($sformatf("port 0 FRAMES went from %0d to %0d over a core reset", frames_before, frames_after));
      start_ring(0, 32, 300);
      drain("core reset in mid-traffic");

      // core reset asserted in each cycle around the end and the commit of a frame
      for (int p = 0; p < PORTS; p++)
        if (p != 1)
          random_traffic(p, 8, 200, 5, 0, 300);
      for (int i = 0; i < 28; i++) begin
        while (tx_queue[1].size() > 0 || !rx_idle[1])
          #5;
        rx_edges(1, 1);
        tx = make_tx(1, $urandom_range(120, 16));
        send(tx);
        beats = (tx.frame.length() + 7) / 8;
        shift = beats + i - 3;
        rx_edges(1, shift < 1 ? 1 : shift);
        #($urandom_range(2500) / 1000.0);
        core_reset_pulse(50.0);
        start_ring(0, 32, 300);
        send(make_tx(1, $urandom_range(200, 9)));
      end
      drain("core reset sweep");

      // core reset while the receive clock of port 5 is stopped
      hold_axi(1);
      for (int i = 0; i < 6; i++)
        send(make_tx(5, 100));
      send(make_tx(0, 100));
      wait_sent();
      #300;
      rx_clock_run[5] = 0;
      #20;
      core_reset_pulse(50.0);
      hold_axi(0);
      start_ring(0, 32, 300);
      for (int p = 0; p < PORTS; p++)
        if (p != 5)
          random_traffic(p, 6, 60, 0, 0, 300);
      #1500;
      scoreboard.open_window(WINDOW_RELAXED, 5, $realtime, $realtime + 1500.0);
      rx_clock_run[5] = 1;
      #100;
      for (int i = 0; i < 6; i++)
        send(make_tx(5, 100));
      drain("core reset with the clock of port 5 stopped");
      stepped_clock_after_core_reset(3);

      // top registers fail during a core reset; an access right after it completes or fails
      fork
        core_reset_pulse(400.0);
        begin
          #100;
          expect_error(0, ADDR_DUP_WINDOW, 0, 300, "top register in core reset");
          expect_error(1, ADDR_DUP_WINDOW, 33, 300, "top register in core reset");
        end
      join
      #50;
      expect_config(ADDR_DUP_WINDOW);
      first_cycle_core_access(1, ADDR_DUP_WINDOW, 7, data, error);
      first_cycle_write_outcome(ADDR_DUP_WINDOW, 7, error, "DUP_WINDOW after a core reset");
      start_ring(0, 32, 300);
      copies_during_sweep();

      // cfg reset in each cycle of a register access
      for (int cycle = 0; cycle < 16; cycle++)
        cfg_reset_in_access(cycle, 0, cycle % 2 ? ADDR_IDLE_TIMEOUT : port_address(0, OFFSET_SNAP), cycle % 2 ? 700 + cycle : 600 + cycle);
      for (int cycle = 0; cycle < 16; cycle += 3)
        cfg_reset_in_access(cycle, 1, cycle % 2 ? ADDR_IDLE_TIMEOUT : rule_address(1, RULES - 1, RULE_MASK), 900 + cycle);
      expect_config(port_address(2, OFFSET_SNAP));
      expect_config(rule_address(5, 1, RULE_VALUE));
      expect_config(ADDR_RING_BLOCKS);
      expect_config(ADDR_FLUSH_TIMEOUT);

      // every reset together at 80 ns in mid-traffic
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 8, 60, 5, 10, 500);
      #1000;
      reset_pulse(1, 1, 8'hFF, 80.0);
      #100;
      for (int p = 0; p < PORTS; p++)
        expect_config(port_address(p, OFFSET_SNAP));
      expect_config(port_address(5, OFFSET_CTRL));
      start_ring(0, 32, 300);
      drain("all resets together");
      check_counters();

      // resets of random choice and length from random traffic states
      repeat (4) begin
        bit core = $urandom_range(2) == 0;
        bit cfg = $urandom_range(2) == 0;
        bit [7:0] receive = $urandom_range(3) == 0 ? 8'($urandom()) : 8'd0;
        for (int p = 0; p < PORTS; p++)
          random_traffic(p, 4, 80, 5, 10, 600);
        #($urandom_range(1500, 200));
        reset_pulse(core, cfg, receive, $urandom_range(200, 80));
        if (core)
          start_ring(0, 32, 300);
      end
      drain("random resets");
      check_counters();
    endtask

    task automatic test_registers();
      bit [31:0] data;
      bit [31:0] first;
      bit [31:0] second;
      bit first_failed;
      bit second_failed;
      bit error;
      int cycles;
      bit [15:0] unmapped[$] = '{16'h0018, 16'h001C, 16'h0034, 16'h003C, 16'h0058, 16'h0FFC, 16'h1028, 16'h10FC,
                                  16'h1114, 16'h1200, 16'h13FC, 16'h3000, 16'h7FFC, 16'hFFFC};
      bit [15:0] top_config[$] = '{ADDR_CTRL, ADDR_IDLE_TIMEOUT, ADDR_DUP_WINDOW, ADDR_FLUSH_TIMEOUT, ADDR_RING_BASE_LO,
                                   ADDR_RING_BASE_HI, ADDR_RING_BLOCKS, ADDR_RING_READ};

      power_up();
      #400;

      // reset values
      expect_register(ADDR_ID, ID_VALUE);
      foreach (top_config[i])
        expect_config(top_config[i]);
      expect_register(ADDR_STATUS, 32'h00FF_0000);
      expect_register(ADDR_RING_WRITE, 0);
      for (int c = 0; c < TOP_COUNTERS; c++)
        expect_register(ADDR_RELEASED + 16'(4 * c), 0);
      for (int offset = 0; offset < 16'h028; offset += 4)
        expect_config(port_address(0, offset));
      for (int rule = 0; rule < RULES; rule += 3)
        for (int field = 0; field < 16'h014; field += 4)
          expect_config(rule_address(0, rule, field));
      for (int p = 1; p < PORTS; p++)
        for (int offset = 0; offset < 16'h014; offset += 4)
          expect_config(port_address(p, offset));

      // every writable field of the top and of port 0, then a few of every port
      write_register(ADDR_CTRL, 32'hFFFF_FFFE);
      write_register(ADDR_IDLE_TIMEOUT, 2000);
      write_register(ADDR_DUP_WINDOW, 32'hFFFF_ABCD);
      write_register(ADDR_FLUSH_TIMEOUT, 32'h0001_1234);
      write_register(ADDR_RING_BASE_LO, 32'hFFFF_FFFF);
      write_register(ADDR_RING_BASE_HI, 32'hA5A5_5A5A);
      write_register(ADDR_RING_BLOCKS, 32'hFFFF_FFFF);
      write_register(ADDR_RING_READ, 32'h1234_5678);
      foreach (top_config[i])
        expect_config(top_config[i]);
      write_register(port_address(0, OFFSET_CTRL), 32'hFFFF_FFFE);
      write_register(port_address(0, OFFSET_SNAP), 1234);
      write_register(port_address(0, OFFSET_RULE_ENABLE), 32'hFFFF_FF5A);
      for (int rule = 0; rule < RULES; rule += 3)
        for (int field = 0; field < 16'h014; field += 4)
          write_register(rule_address(0, rule, field), $urandom());
      for (int p = 1; p < PORTS; p++) begin
        write_register(port_address(p, OFFSET_SNAP), 100 + p);
        write_register(rule_address(p, p, RULE_VALUE_HI), $urandom());
      end
      for (int offset = 0; offset < 16'h00C; offset += 4)
        expect_config(port_address(0, offset));
      for (int rule = 0; rule < RULES; rule += 3)
        for (int field = 0; field < 16'h014; field += 4)
          expect_config(rule_address(0, rule, field));
      for (int p = 1; p < PORTS; p++) begin
        expect_config(port_address(p, OFFSET_SNAP));
        expect_config(rule_address(p, p, RULE_VALUE_HI));
      end
      write_register(ADDR_CTRL, 0);
      write_register(ADDR_RING_BLOCKS, 0);
      rule_banks_kept();

      // clamps
      write_register(ADDR_IDLE_TIMEOUT, 100);
      expect_config(ADDR_IDLE_TIMEOUT);
      write_register(ADDR_IDLE_TIMEOUT, 4095);
      expect_config(ADDR_IDLE_TIMEOUT);
      write_register(ADDR_IDLE_TIMEOUT, 585);
      expect_config(ADDR_IDLE_TIMEOUT);
      write_register(ADDR_IDLE_TIMEOUT, 2931);
      expect_config(ADDR_IDLE_TIMEOUT);
      write_register(port_address(1, OFFSET_SNAP), 10);
      expect_config(port_address(1, OFFSET_SNAP));
      write_register(port_address(1, OFFSET_SNAP), 2047);
      expect_config(port_address(1, OFFSET_SNAP));
      write_register(port_address(1, OFFSET_SNAP), 63);
      expect_config(port_address(1, OFFSET_SNAP));
      write_register(port_address(1, OFFSET_SNAP), 1921);
      expect_config(port_address(1, OFFSET_SNAP));
      write_register(rule_address(1, 2, RULE_OFFSET), 63);
      expect_config(rule_address(1, 2, RULE_OFFSET));
      write_register(rule_address(1, 2, RULE_OFFSET), 57);
      expect_config(rule_address(1, 2, RULE_OFFSET));
      write_register(rule_address(1, 2, RULE_OFFSET), 56);
      expect_config(rule_address(1, 2, RULE_OFFSET));
      // a value beyond the field: the clamp may act on the field or on the whole value
      clamp_either(ADDR_IDLE_TIMEOUT, 32'h0000_1000, 586, 2930);
      clamp_either(port_address(1, OFFSET_SNAP), 32'h0000_0864, 100, 1920);
      clamp_either(rule_address(1, 2, RULE_OFFSET), 32'h0000_0047, 7, 56);

      // STATUS.TIME_STOPPED and its sticky copy, which a clear cannot take while time is stopped
      ts_clock_run = 0;
      #400;
      expect_register(ADDR_STATUS, 3, 3);
      write_register(ADDR_STATUS, 2);
      expect_register(ADDR_STATUS, 3, 3);
      ts_clock_run = 1;
      #200;
      expect_register(ADDR_STATUS, 2, 3);
      write_register(ADDR_STATUS, 32'hFFFF_FFFD);
      expect_register(ADDR_STATUS, 2, 3);
      write_register(ADDR_STATUS, 2);
      expect_register(ADDR_STATUS, 32'h00FF_0000);

      // read-only registers ignore writes
      read_only_write(ADDR_ID);
      read_only_write(ADDR_RING_WRITE);
      read_only_write(ADDR_RELEASED);
      read_only_write(ADDR_AXI_ERRORS);
      read_only_write(port_address(2, OFFSET_RULE_COUNT));
      read_only_write(port_address(2, OFFSET_FRAMES));
      read_only_write(port_address(2, OFFSET_ABORTED));

      // unlisted addresses read 0 and ignore writes
      foreach (unmapped[i]) begin
        expect_register(unmapped[i], 0);
        write_register(unmapped[i], 32'hFFFF_FFFF);
      end
      foreach (top_config[i])
        expect_config(top_config[i]);
      for (int offset = 0; offset < 16'h00C; offset += 4)
        expect_config(port_address(0, offset));
      expect_config(rule_address(0, 7, RULE_MASK_HI));

      // reg_addr[1:0] is ignored
      expect_register(ADDR_ID + 1, ID_VALUE);
      expect_register(ADDR_ID + 2, ID_VALUE);
      expect_register(ADDR_ID + 3, ID_VALUE);
      reg_access(1, ADDR_IDLE_TIMEOUT + 3, 1500, data, error, cycles);
      if (error)
        mismatch("write to IDLE_TIMEOUT + 3 failed");
      scoreboard.register_written(ADDR_IDLE_TIMEOUT, 1500);
      expect_config(ADDR_IDLE_TIMEOUT);

      // reg_req held into the cycle after reg_ack starts no second access
      reg_access(1, ADDR_DUP_WINDOW, 33, data, error, cycles, 0, 1);
      scoreboard.register_written(ADDR_DUP_WINDOW, 33);
      #50;
      expect_config(ADDR_DUP_WINDOW);
      // a new access straight after an acknowledge
      reg_access_pair(ADDR_ID, port_address(4, OFFSET_RULE_COUNT), first, second, first_failed, second_failed);
      if (first_failed || second_failed || first != ID_VALUE || second != RULES)
        mismatch($sformatf("back-to-back reads gave %h and %h (errors %0d %0d)", first, second, first_failed, second_failed));
      reg_access_pair(port_address(4, OFFSET_SNAP), ADDR_DUP_WINDOW, first, second, first_failed, second_failed);
      if (first_failed || second_failed || first != 104 || second != 33)
        mismatch($sformatf("back-to-back reads gave %h and %h, expected 104 and 33", first, second));

      access_history();

      // a port in reset
      rx_reset_n[2] = 0;
      scoreboard.rx_reset(2, $realtime);
      #100;
      expect_error(0, port_address(2, OFFSET_SNAP), 0, 300, "port 2 in reset");
      expect_error(1, port_address(2, OFFSET_SNAP), 500, 300, "port 2 in reset");
      expect_register(ADDR_STATUS, 32'h0400_0000, 32'h0400_0000);
      rx_reset_n[2] = 1;
      #200;
      expect_config(port_address(2, OFFSET_SNAP));
      expect_register(ADDR_STATUS, 0, 32'hFF00_0000);

      // reads that meet a receive reset, the reset swept over the access
      reads_meeting_reset(2, OFFSET_SNAP, '{1222, 700});
      reads_meeting_reset(6, OFFSET_CTRL, '{3, 2});

      // a stopped receive clock: timeout, stale, and the late acknowledge
      write_register(rule_address(3, 2, RULE_VALUE), 32'h3333_0002);
      write_register(rule_address(4, 1, RULE_VALUE), 32'h4444_0001);
      rx_clock_run[3] = 0;
      #50;
      reg_access(1, rule_address(3, 1, RULE_VALUE), 32'h1111_2222, data, error, cycles);
      if (!error)
        mismatch("a write to port 3 with its clock stopped completed");
      else if (cycles < 250 || cycles > 300)
        mismatch($sformatf("reg_err for port 3 with a stopped clock after %0d cfg_clk cycles, expected after 256", cycles));
      expect_error(0, rule_address(3, 2, RULE_VALUE), 0, 16, "stale port 3");
      write_register(rule_address(4, 2, RULE_VALUE), 32'hAAAA_5555);
      expect_config(rule_address(4, 2, RULE_VALUE));
      expect_config(rule_address(4, 1, RULE_VALUE));
      expect_config(port_address(4, OFFSET_SNAP));
      rx_clock_run[3] = 1;
      #300;
      read_register(rule_address(3, 1, RULE_VALUE), data);
      if (data == 32'h1111_2222)
        scoreboard.register_written(rule_address(3, 1, RULE_VALUE), data);
      expect_config(rule_address(3, 1, RULE_VALUE));
      expect_config(rule_address(3, 2, RULE_VALUE));
      expect_config(rule_address(4, 1, RULE_VALUE));
      expect_config(rule_address(4, 2, RULE_VALUE));

      // a reset ends the stale state; the timed-out write is not replayed
      rx_clock_run[3] = 0;
      #50;
      reg_access(1, port_address(3, OFFSET_SNAP), 900, data, error, cycles);
      if (!error)
        mismatch("a write to port 3 with its clock stopped completed");
      expect_error(0, port_address(3, OFFSET_SNAP), 0, 16, "stale port 3");
      rx_reset_n[3] = 0;
      scoreboard.rx_reset(3, $realtime);
      #100;
      expect_error(0, port_address(3, OFFSET_SNAP), 0, 300, "port 3 in reset with its clock stopped");
      rx_reset_n[3] = 1;
      #100;
      expect_error(0, port_address(3, OFFSET_SNAP), 0, 300, "port 3 after its reset, clock still stopped");
      rx_clock_run[3] = 1;
      #300;
      expect_config(port_address(3, OFFSET_SNAP));
      expect_config(rule_address(3, 1, RULE_VALUE));

      // the first access after a receive reset does not replay the last write
      write_register(rule_address(3, 0, RULE_VALUE), 32'hDEAD_0003);
      first_cycle_access(3, 0, rule_address(3, 0, RULE_VALUE), 0, data, error);
      if (!error && data != 0)
        mismatch($sformatf("RULE_VALUE of port 3 reads %h in the first cycle after its reset, expected 0", data));
      #200;
      expect_config(rule_address(3, 0, RULE_VALUE));

      // top registers during and after a core reset; port registers are kept
      write_register(ADDR_DUP_WINDOW, 44);
      fork
        core_reset_pulse(400.0);
        begin
          #100;
          expect_error(0, ADDR_DUP_WINDOW, 0, 300, "top register in core reset");
          expect_error(1, ADDR_FLUSH_TIMEOUT, 55, 300, "top register in core reset");
        end
      join
      #50;
      expect_config(ADDR_DUP_WINDOW);
      expect_config(ADDR_FLUSH_TIMEOUT);
      first_cycle_core_access(1, ADDR_FLUSH_TIMEOUT, 777, data, error);
      first_cycle_write_outcome(ADDR_FLUSH_TIMEOUT, 777, error, "FLUSH_TIMEOUT after a core reset");
      expect_config(rule_address(4, 2, RULE_VALUE));
      expect_config(port_address(1, OFFSET_SNAP));
      note($sformatf("the longest register access took %0d cfg_clk cycles", longest_access));
    endtask

    // A write to a port that has just left its reset may end with reg_err, which means
    // that it had no effect, so it is tried again.
    task automatic write_after_reset(bit [15:0] address, bit [31:0] value);
      bit [31:0] rdata;
      bit error;
      int cycles;
      for (int tries = 0; tries < 20; tries++) begin
        reg_access(1, address, value, rdata, error, cycles);
        if (!error) begin
          scoreboard.register_written(address, value);
          return;
        end
      end
      mismatch($sformatf("write of %h to register %h still ended with reg_err after 20 tries following a receive reset",
                         value, address));
    endtask

    // Reads of a port register while the port's receive reset falls 0 to 80 ns after
    // reg_req rises, one read for each nanosecond, so that the reset meets every cycle of
    // the access. A read must give the value from before the reset or the reset value, or
    // end with reg_err. The value written before each read alternates between two values
    // other than 0 and the reset value, so that cleared read data, or data left over from
    // the read before, would show.
    task automatic reads_meeting_reset(int port, bit [15:0] offset, bit [31:0] values[2]);
      cagg_port_config fresh = new();
      bit [15:0] address = port_address(port, offset);
      bit [31:0] reset_value;
      bit [31:0] previous;
      bit [31:0] data;
      bit error;
      int cycles;
      int longest = 0;
      int kept = 0;
      int cleared = 0;
      int failed = 0;

      void'(fresh.read(offset, reset_value));
      for (int delay = 0; delay <= 80; delay++) begin
        write_after_reset(address, values[delay % 2]);
        void'(scoreboard.port_config[port].read(offset, previous));
        @(cfg_rise);
        #1;
        fork
          reg_access(0, address, 0, data, error, cycles);
          begin
            // reg_req rises at the next falling edge
            @(cfg_fall);
            #(delay);
            rx_reset_n[port] = 0;
            scoreboard.rx_reset(port, $realtime);
            #(50 + 13 * delay % 21);
            rx_reset_n[port] = 1;
          end
        join
        if (cycles > longest)
          longest = cycles;
        if (error) begin
          failed++;
          if (data != 0)
            mismatch($sformatf("read of %h (port %0d) with rx%0d_rst_n falling %0d ns after reg_req rose ended with reg_err and reg_rdata %h",
                               address, port, port, delay, data));
        end else if (data == previous)
          kept++;
        else if (data == reset_value)
          cleared++;
        else
          mismatch($sformatf("read of %h (port %0d) with rx%0d_rst_n falling %0d ns after reg_req rose gave %0d (%h), expected %0d from before the reset, the reset value %0d, or reg_err",
                             address, port, port, delay, data, data, previous, reset_value));
      end
      write_after_reset(address, reset_value);
      note($sformatf("reads of %h meeting a receive reset: %0d gave the value from before it, %0d the reset value, %0d reg_err (longest %0d cfg_clk cycles)",
                     address, kept, cleared, failed, longest));
    endtask

    // Every read of a port must return that port's own data, whatever the accesses to
    // the other ports have been. The RULE_VALUE registers hold a value unique to port
    // and rule, and each read of a port goes to another rule than the read before, so
    // an answer from another port or an old answer shows. Some reads are made while the
    // port's clock pauses for 20 cfg_clk cycles, well inside the 256-cycle timeout, so
    // they must wait for the port and then complete.
    task automatic access_history();
      int counts[PORTS] = '{3, 6, 1, 4, 0, 5, 2, 7};

      // distinct values
      for (int p = 0; p < PORTS; p++)
        for (int rule = 0; rule < RULES; rule++)
          write_register(rule_address(p, rule, RULE_VALUE), {4'hA, 4'(p), 4'(rule), 20'($urandom())});

      // odd counts on port 0, none on port 4, then the reverse
      history_reads(0, 3);
      paused_read(0);
      paused_read(4);
      history_reads(4, 3);
      paused_read(4);
      paused_read(0);
      history_reads(0, 1);
      paused_read(4);

      // a different count on every port, interleaved
      for (int round = 0; round < PORTS; round++)
        for (int p = 0; p < PORTS; p++)
          if (round < counts[p])
            history_reads(p, 1);
      for (int p = 0; p < PORTS; p++)
        paused_read(p);
      for (int p = PORTS - 1; p >= 0; p--) begin
        history_reads(p, p + 1);
        paused_read(p);
      end
      for (int p = 0; p < PORTS; p++)
        paused_read(p ^ 4);
    endtask

    task automatic history_reads(int port, int count);
      for (int k = 0; k < count; k++) begin
        last_rule[port] = (last_rule[port] + 1) % RULES;
        expect_config(rule_address(port, last_rule[port], RULE_VALUE));
      end
    endtask

    task automatic paused_read(int port);
      bit [31:0] expected;
      bit [31:0] data;
      bit error;
      int cycles;
      bit [15:0] address;

      last_rule[port] = (last_rule[port] + 1) % RULES;
      address = rule_address(port, last_rule[port], RULE_VALUE);
      void'(scoreboard.port_config[port].read((address - PORT_BASE) % PORT_STRIDE, expected));
      rx_clock_run[port] = 0;
      #20;
      fork
        reg_access(0, address, 0, data, error, cycles);
        begin
          #200;
          rx_clock_run[port] = 1;
        end
      join
      if (error)
        mismatch($sformatf("read of %h with port %0d's clock paused for 200 ns ended with reg_err", address, port));
      else if (data != expected)
        mismatch($sformatf("read of %h with port %0d's clock paused for 200 ns gave %h, expected %h", address, port, data, expected));
      #50;
    endtask

    // A rule bank keeps its values while other registers of its port are written and read.
    task automatic rule_banks_kept();
      bit [31:0] snap;
      for (int p = 0; p < PORTS; p++) begin
        for (int rule = 0; rule < RULES; rule++)
          write_register(rule_address(p, rule, RULE_VALUE), $urandom());
        void'(scoreboard.port_config[p].read(OFFSET_SNAP, snap));
        write_register(port_address(p, OFFSET_SNAP), snap);
        for (int rule = 0; rule < RULES; rule++)
          expect_config(rule_address(p, rule, RULE_VALUE));
      end
    endtask

    task automatic clamp_either(bit [15:0] address, bit [31:0] value, bit [31:0] field_clamp, bit [31:0] value_clamp);
      bit [31:0] data;
      write_register(address, value);
      read_register(address, data);
      if (data != field_clamp && data != value_clamp)
        mismatch($sformatf("register %h reads %0d after a write of %h, expected %0d or %0d", address, data, value, field_clamp, value_clamp));
      scoreboard.register_written(address, data);
    endtask

    task automatic read_only_write(bit [15:0] address);
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] data;
      bit error;
      int cycles;
      read_register(address, old_value);
      reg_access(1, address, ~old_value, data, error, cycles);
      read_register(address, new_value);
      if (new_value != old_value)
        mismatch($sformatf("read-only register %h went from %h to %h new_value a write", address, old_value, new_value));
    endtask

    // Ports 1 to 7 start frames in port order just before the carry into bit 28 and end
    // them after it, while port 0 stays idle. Each frame must then leave while the ports
    // below it already show keys past the carry, so every pair of ports compares keys
    // that differ first in bit 28.
    task automatic carry_staircase();
      cagg_tx tx;
      if (time_count >= carry_count - 80) begin
        mismatch($sformatf("the count reached %0d before the frames across the carry were sent", time_count));
        return;
      end
      wait (time_count >= carry_count - 80);
      for (int p = 1; p < PORTS; p++) begin
        tx = make_tx(p, 1200);
        tx.idle_before = 8 * p;
        send(tx);
      end
      drain("frames across a carry into bit 28");
    endtask

    // The receive clocks of one half of the ports stop while the other half sends, first
    // the odd ports and then the even ones. No frame can leave until the merge has
    // advanced every stopped port, so the frames of the running ports must be written
    // while the clocks are still stopped.
    task automatic stopped_halves();
      bit [7:0] stopped;
      cagg_window relaxed[PORTS];
      cagg_tx sent[$];
      cagg_tx tx;
      write_register(ADDR_IDLE_TIMEOUT, 586);
      for (int half = 0; half < 2; half++) begin
        stopped = half == 0 ? 8'hAA : 8'h55;
        note($sformatf("receive clocks of ports %b stop", stopped));
        for (int p = 0; p < PORTS; p++)
          if (stopped[p]) begin
            relaxed[p] = scoreboard.open_window(WINDOW_RELAXED, p, $realtime - COMMIT_NS);
            rx_clock_run[p] = 0;
          end
        #1000;
        sent.delete();
        for (int p = 0; p < PORTS; p++)
          if (!stopped[p])
            for (int i = 0; i < 3; i++) begin
              tx = make_tx(p, $urandom_range(200, 60));
              tx.idle_before = $urandom_range(20);
              send(tx);
              sent.push_back(tx);
            end
        wait_sent();
        #1500;
        take_blocks();
        foreach (sent[i])
          if (!sent[i].frame.seen)
            mismatch($sformatf("%s was not written while the receive clocks of ports %b were stopped",
                               sent[i].frame.describe(), stopped));
        for (int p = 0; p < PORTS; p++)
          if (stopped[p]) begin
            rx_clock_run[p] = 1;
            relaxed[p].until_ns = $realtime + 1500.0;
          end
        #300;
      end
      write_register(ADDR_IDLE_TIMEOUT, 1172);
      drain("half of the receive clocks stopped");
    endtask

    // A frame that ended 16 receive cycles before its clock stops is written while the
    // clock stays stopped. The port's idle markers run on a 16-cycle timer, so the frame's
    // end is moved through all 16 phases of the receive cycle count, one try each.
    task automatic stop_after_end(int port);
      cagg_tx tx;
      for (int phase = 0; phase < 16; phase++) begin
        while (rx_cycle[port] % 16 != phase)
          rx_edges(port, 1);
        tx = make_tx(port, 128);
        send(tx);
        while (tx.frame.end_ns == 0)
          rx_edges(port, 1);
        rx_edges(port, 16);
        rx_clock_run[port] = 0;
        #600;
        take_blocks();
        if (!tx.frame.seen)
          mismatch($sformatf("%s ended 16 receive cycles before its clock stopped, and was not written within 600 ns",
                             tx.frame.describe()));
        rx_clock_run[port] = 1;
        #50;
      end
      drain($sformatf("receive clock of port %0d stopped after a frame", port));
    endtask

    task automatic test_clocks();
      bit [31:0] status;
      cagg_window relaxed;
      power_up();
      start_ring(random_base(), 64, 300);
      carry_staircase();

      // detuned receive clocks sweep every first beat across the time base
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 12, 40, 5, 10, 800);
      drain("detuned receive clocks");

      // a receive clock stops in mid-frame; the others keep flowing after IDLE_TIMEOUT
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 16, 40, 0, 0, 400);
      #800;
      relaxed = scoreboard.open_window(WINDOW_RELAXED, 2, $realtime - COMMIT_NS);
      note("rx2_clk stops");
      rx_clock_run[2] = 0;
      #400;
      read_register(ADDR_STATUS, status);
      if (status[31:16] != 16'h00FF && status[31:16] != 16'h00FB)
        mismatch($sformatf("STATUS bits 31:16 are %h shortly after the clock of port 2 stopped", status[31:16]));
      #1200;
      expect_register(ADDR_STATUS, 32'h00FB_0000, 32'hFFFF_0000);
      #1000;
      rx_clock_run[2] = 1;
      note("rx2_clk runs again");
      relaxed.until_ns = $realtime + 1500.0;
      #500;
      expect_register(ADDR_STATUS, 32'h00FF_0000, 32'hFFFF_0000);
      drain("receive clock of port 2 stopped");
      stopped_halves();
      stop_after_end(0);

      // the time base stops in mid-traffic
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 16, 40, 0, 0, 400);
      #600;
      relaxed = scoreboard.open_window(WINDOW_RELAXED, -1, $realtime - 200.0);
      note("ts_clk stops");
      ts_clock_run = 0;
      #400;
      expect_register(ADDR_STATUS, 3, 3);
      #1200;
      note("ts_clk runs again");
      ts_clock_run = 1;
      relaxed.until_ns = $realtime + 1000.0;
      #300;
      expect_register(ADDR_STATUS, 2, 3);
      write_register(ADDR_STATUS, 2);
      expect_register(ADDR_STATUS, 0, 3);
      drain("time base stopped");
      check_counters();
    endtask

    function automatic cagg_tx make_stray(int port);
      cagg_frame frame = new(port, next_frame_id);
      cagg_tx tx;
      next_frame_id++;
      frame.kind = FRAME_STRAY;
      tx = new(frame);
      tx.stray = 1;
      return tx;
    endfunction

    function automatic cagg_tx make_cut(int port, int length, int beats);
      cagg_tx tx = make_tx(port, length);
      tx.frame.kind = FRAME_ABORTED;
      tx.cut_after = beats;
      return tx;
    endfunction

    // Every 16-byte word of the frame reads as a record descriptor. The queue drops words
    // of unknown type between records, so part of a cut frame that wrongly reached it
    // would show only if its words look like descriptors.
    function automatic void descriptor_like(cagg_frame frame);
      for (int i = 15; i < frame.length(); i += 16)
        frame.data[i] = 8'h03;
    endfunction

    task automatic test_framing();
      cagg_tx tx;
      power_up();
      start_ring(random_base(), 64, 300);

      // a frame on port 3 that never ends holds the others only for the abort gap
      for (int p = 0; p < PORTS; p++)
        if (p != 3)
          line_rate(p, 60, 64, $urandom_range(10));
      tx = make_cut(3, 200, 5);
      descriptor_like(tx.frame);
      tx.idle_before = 30;
      send(tx);
      tx = make_tx(3, 100);
      tx.idle_before = 500;
      send(tx);
      drain("frame without an end on port 3");

      // a start of frame inside a frame, on every port
      for (int p = 0; p < PORTS; p++) begin
        tx = make_cut(p, 300, 10);
        descriptor_like(tx.frame);
        send(tx);
        tx = make_tx(p, 150);
        send(tx);
        tx = make_cut(p, 300, 4);
        descriptor_like(tx.frame);
        send(tx);
        tx = make_tx(p, 90);
        tx.idle_before = 20;
        send(tx);
      end

      // 63 idle cycles inside a frame are allowed, the 64th aborts it
      tx = make_tx(4, 200);
      tx.stall_beat = 6;
      tx.stall_cycles = 63;
      send(tx);
      tx = make_cut(4, 200, 6);
      descriptor_like(tx.frame);
      tx.idle_before = 10;
      send(tx);
      tx = make_stray(4);
      tx.idle_before = 64;
      send(tx);
      tx = make_tx(4, 64);
      tx.idle_before = 20;
      send(tx);

      // stray beats
      for (int i = 0; i < 5; i++) begin
        tx = make_stray(5);
        tx.idle_before = $urandom_range(30, 2);
        send(tx);
      end
      tx = make_tx(5, 70);
      tx.idle_before = 3;
      send(tx);

      // every byte count of the last beat, with and without the error flag
      for (int length = 1; length <= 24; length++) begin
        tx = make_tx(6, length, length % 5 == 0);
        tx.idle_before = 10;
        send(tx);
      end
      drain("framing cases");

      // frames of 16,383 bytes and more; the others may fill up meanwhile
      over_length_frames('{0, 0, 0, 0, 16383, 16384, 20000, 0});
      drain("over-length frames");

      // the length limit of the other ports
      over_length_frames('{16384, 20000, 16384, 20000, 0, 0, 0, 16384});
      drain("over-length frames on the other ports");
      check_counters();
    endtask

    // One long frame on each port with a nonzero length, then a short frame that must
    // be received normally. The other ports send 64-byte frames and may find no room.
    task automatic over_length_frames(int length[PORTS]);
      cagg_tx tx;
      cagg_window overflow[$];
      for (int p = 0; p < PORTS; p++)
        if (length[p] == 0)
          overflow.push_back(scoreboard.open_window(WINDOW_OVERFLOW, p, $realtime));
      for (int p = 0; p < PORTS; p++)
        if (length[p] == 0) begin
          for (int i = 0; i < 20; i++) begin
            tx = make_tx(p, 64);
            tx.idle_before = 300;
            send(tx);
          end
        end else begin
          send(make_tx(p, length[p]));
          tx = make_tx(p, 100);
          tx.idle_before = 20;
          send(tx);
        end
      wait_sent();
      foreach (overflow[i])
        overflow[i].until_ns = $realtime;
    endtask

    task automatic test_ring();
      int blocks_before;
      cagg_window overflow;
      power_up();
      aw_ready_percent = 60;
      w_ready_percent = 70;
      b_latency_max = 20;
      start_ring({32'h0000_0012, 32'h3456_7800}, 4, 300);

      // a ring of four blocks wraps many times
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 10, 40, 5, 10, 700);
      drain("ring of four blocks");
      if (host_blocks_taken < 9)
        mismatch($sformatf("only %0d blocks were written to a ring of 4, so it did not wrap twice", host_blocks_taken));

      // software holds RING_READ: the writer waits and overwrites nothing
      host_hold_read = 1;
      overflow = scoreboard.open_window(WINDOW_OVERFLOW, -1, $realtime);
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 10, 40, 0, 0, 700);
      wait_sent();
      #1000;
      if (blocks_started - host_blocks_released != 3)
        mismatch($sformatf("%0d blocks written beyond RING_READ in a ring of 4, expected 3 while software holds it",
                           blocks_started - host_blocks_released));
      host_hold_read = 0;
      overflow.until_ns = $realtime;
      drain("RING_READ held back");

      // error responses are counted and the blocks still count as written
      error_response_every = 3;
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 6, 40, 5, 0, 700);
      drain("error responses");
      error_response_every = 0;

      // a part block is padded after FLUSH_TIMEOUT, and not before
      write_register(ADDR_FLUSH_TIMEOUT, 5000);
      blocks_before = blocks_responded;
      send(make_tx(2, 100));
      #2500;
      if (blocks_responded != blocks_before)
        mismatch("a part block was written before FLUSH_TIMEOUT had passed");
      #3500;
      if (blocks_responded == blocks_before)
        mismatch("a part block was not written 6 us after its last record with FLUSH_TIMEOUT at 5000 cycles");
      write_register(ADDR_FLUSH_TIMEOUT, 300);
      drain("flush");

      // a shorter FLUSH_TIMEOUT applies to the time that a part block has already waited
      write_register(ADDR_FLUSH_TIMEOUT, 60000);
      blocks_before = blocks_responded;
      send(make_tx(6, 100));
      #2500;
      if (blocks_responded != blocks_before)
        mismatch("a part block was written before FLUSH_TIMEOUT had passed");
      write_register(ADDR_FLUSH_TIMEOUT, 2000);
      #1000;
      if (blocks_responded == blocks_before)
        mismatch("a part block that had waited 2.4 us was not written within 1 us of FLUSH_TIMEOUT falling to 2,000 cycles");
      write_register(ADDR_FLUSH_TIMEOUT, 300);
      drain("FLUSH_TIMEOUT lowered while a part block waits");

      // RUN cleared in mid-traffic stops writing
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 10, 40, 0, 0, 600);
      #1000;
      overflow = scoreboard.open_window(WINDOW_OVERFLOW, -1, $realtime);
      write_register(ADDR_CTRL, 0);
      run_stop_ns = $realtime;
      #2000;
      write_register(ADDR_CTRL, 1);
      overflow.until_ns = $realtime;
      drain("RUN cleared");
      check_counters();

      // RING_BLOCKS of 1 writes nothing
      core_reset_pulse(50.0);
      start_ring(random_base(), 1, 300);
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 2, 40, 0, 0, 300);
      wait_sent();
      #2000;
      if (blocks_started != 0)
        mismatch($sformatf("%0d blocks written with RING_BLOCKS at 1", blocks_started));

      // a ring of two blocks
      core_reset_pulse(50.0);
      aw_ready_percent = 100;
      w_ready_percent = 100;
      start_ring(random_base(), 2, 300);
      for (int p = 0; p < PORTS; p++)
        random_traffic(p, 6, 40, 5, 0, 1200);
      drain("ring of two blocks");
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // run control

    task automatic finish_run();
      take_blocks();
      note($sformatf("%0d frames sent; %0d frame records (%0d with rule matches, %0d truncated, %0d with errors, %0d duplicates, %0d late) and %0d pad records checked; %0d frames lost where allowed; %0d mismatches",
                     scoreboard.frames_added, scoreboard.frame_records, scoreboard.matched_records, scoreboard.truncated_records,
                     scoreboard.error_records, scoreboard.duplicate_records, scoreboard.late_records,
                     scoreboard.pad_records, scoreboard.lost_total, mismatches));
      if (mismatches == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d mismatches", mismatches);
      $finish;
    endtask
    function automatic bit [31:0] crc32_check();
      byte unsigned text[$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      return crc32(text, 9);
    endfunction
  endclass
endpackage
