// Block packer. Records from the read bus wait in a short skid queue until
// their duplicate verdict arrives, then a 16-byte header and the captured bytes
// are packed back to back, in 16-byte units, into a ring of two 2 KB blocks.
// Even words go to one SRAM and odd words to the other, so the AXI master can
// read behind the packer at full rate. Space is reserved at release and given
// back word by word as the AXI master fetches, so the record stream never has
// to wait. A block left partly filled for the flush timeout is closed with a
// pad record whose zero tail is produced by the AXI master, not written.
module cagg_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_valid,
  input  logic [7:0]   release_units,
  input  logic [2:0]   release_port,
  input  logic         release_late,
  output logic [8:0]   pack_free_units,
  input  logic         record_valid,
  input  logic         record_first,
  input  logic         record_last,
  input  logic [255:0] record_data,
  input  logic         verdict_valid,
  input  logic         verdict_duplicate,
  input  logic         dup_drop,
  input  logic [15:0]  flush_timeout,
  output logic [10:0]  placed_units,
  output logic [10:0]  committed_units,
  output logic [6:0]   fill_limit0,
  output logic [6:0]   fill_limit1,
  input  logic         fetch_request,
  input  logic [6:0]   fetch_address,
  output logic         fetch_grant,
  output logic [255:0] fetch_data,
  input  logic         fetch_done,
  input  logic [6:0]   fetch_done_word,
  output logic         written,
  output logic         duplicate
);

  // Assertions hold from the first reset on. Nothing else reads this flag,
  // so synthesis drops it.
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  localparam int SKID_DEPTH    = 8;
  localparam int RELEASE_DEPTH = 16;
  localparam int VERDICT_DEPTH = 4;

  // Skid queue of record words
  logic [255:0] skid_data_q  [0:SKID_DEPTH-1];
  logic         skid_first_q [0:SKID_DEPTH-1];
  logic         skid_last_q  [0:SKID_DEPTH-1];
  logic [2:0]   skid_write_q;
  logic [2:0]   skid_read_q;
  logic [3:0]   skid_count_q;
  logic         head_valid_q;
  logic         head_first_q;
  logic         head_last_q;
  logic [255:0] head_data_q;
  logic         consume;
  logic         head_load;
  logic         skid_pop;
  logic         skid_push;

  assign head_load = ~head_valid_q | consume;
  assign skid_pop  = head_load & (skid_count_q != 4'd0);
  assign skid_push = record_valid & ~(head_load & (skid_count_q == 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_q <= '0;
      skid_read_q  <= '0;
      skid_count_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      skid_write_q <= skid_write_q + {2'd0, skid_push};
      skid_read_q  <= skid_read_q + {2'd0, skid_pop};
      skid_count_q <= skid_count_q + {3'd0, skid_push} - {3'd0, skid_pop};
      if (head_load) begin
        head_valid_q <= (skid_count_q != 4'd0) | record_valid;
      end
    end
  end

  // Every record word is written at the write pointer, and only a push moves
  // the pointer on. A word that goes straight to the head leaves a copy in a
  // free entry, and a full queue always pops in the cycle that it takes a word.
  always_ff @(posedge clk) begin
    if (record_valid) begin
      skid_data_q[skid_write_q]  <= record_data;
      skid_first_q[skid_write_q] <= record_first;
      skid_last_q[skid_write_q]  <= record_last;
    end
  end

  // Head word source, decoded a cycle ahead
  // Bits 0 to 7 of each select pick a skid entry and bit 8 the word on the read
  // bus. There is one copy per 64-bit slice to keep the fanout low, side by
  // side in one vector that Icarus can index with a variable; registers
  // named *_copy_q are kept apart by the synthesis flow. No reset is needed,
  // because the queue is empty from the first reset cycle on.
  logic [4*(SKID_DEPTH+1)-1:0] head_source_copy_q;
  logic [2:0]   skid_read_next;
  logic [3:0]   skid_count_next;
  logic [255:0] head_next;
  logic         head_first_next;
  logic         head_last_next;

  assign skid_read_next  = skid_read_q + {2'd0, skid_pop};
  assign skid_count_next = skid_count_q + {3'd0, skid_push} - {3'd0, skid_pop};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        head_source_copy_q[k*(SKID_DEPTH+1) + i] <= (skid_count_next != 4'd0) & (skid_read_next == 3'(i));
      end
      head_source_copy_q[k*(SKID_DEPTH+1) + SKID_DEPTH] <= (skid_count_next == 4'd0);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_next[64*k +: 64] = {64{head_source_copy_q[k*(SKID_DEPTH+1) + SKID_DEPTH]}} & record_data[64*k +: 64];
      for (int i = 0; i < SKID_DEPTH; i++) begin
        head_next[64*k +: 64] = head_next[64*k +: 64] | ({64{head_source_copy_q[k*(SKID_DEPTH+1) + i]}} & skid_data_q[i][64*k +: 64]);
      end
    end
    head_first_next = head_source_copy_q[SKID_DEPTH] & record_first;
    head_last_next  = head_source_copy_q[SKID_DEPTH] & record_last;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      head_first_next = head_first_next | (head_source_copy_q[i] & skid_first_q[i]);
      head_last_next  = head_last_next | (head_source_copy_q[i] & skid_last_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data_q  <= head_next;
      head_first_q <= head_first_next;
      head_last_q  <= head_last_next;
    end
  end

  // Verdict queue, with bypass when empty
  logic [VERDICT_DEPTH-1:0] verdict_entry_q;
  logic [1:0]               verdict_write_q;
  logic [1:0]               verdict_read_q;
  logic [2:0]               verdict_count_q;
  logic                     verdict_available;
  logic                     verdict_value;
  logic                     verdict_pop;
  logic                     verdict_push;

  assign verdict_available = (verdict_count_q != 3'd0) | verdict_valid;
  assign verdict_value     = (verdict_count_q != 3'd0) ? verdict_entry_q[verdict_read_q] : verdict_duplicate;
  assign verdict_push      = verdict_valid & ~(verdict_pop & (verdict_count_q == 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_write_q <= '0;
      verdict_read_q  <= '0;
      verdict_count_q <= '0;
    end else begin
      verdict_write_q <= verdict_write_q + {1'b0, verdict_push};
      verdict_read_q  <= verdict_read_q + {1'b0, verdict_pop & (verdict_count_q != 3'd0)};
      verdict_count_q <= verdict_count_q + {2'd0, verdict_push}
                       - {2'd0, verdict_pop & (verdict_count_q != 3'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_push) begin
      verdict_entry_q[verdict_write_q] <= verdict_duplicate;
    end
  end

  // Release queue: units, port and late flag of every record in flight
  logic [7:0] release_units_q [0:RELEASE_DEPTH-1];
  logic [2:0] release_port_q  [0:RELEASE_DEPTH-1];
  logic       release_late_q  [0:RELEASE_DEPTH-1];
  logic [3:0] release_write_q;
  logic [3:0] release_read_q;
  logic [4:0] release_count_q;
  logic       release_pop;
  logic [7:0] head_units;
  logic [2:0] head_port;
  logic       head_late;

  assign head_units = release_units_q[release_read_q];
  assign head_port  = release_port_q[release_read_q];
  assign head_late  = release_late_q[release_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_write_q <= '0;
      release_read_q  <= '0;
      release_count_q <= '0;
    end else begin
      release_write_q <= release_write_q + {3'd0, release_valid};
      release_read_q  <= release_read_q + {3'd0, release_pop};
      release_count_q <= release_count_q + {4'd0, release_valid} - {4'd0, release_pop};
    end
  end

  // The entry at the write pointer is free, since the queue never fills, so it
  // is written in every cycle and only the pointer waits for a release.
  always_ff @(posedge clk) begin
    release_units_q[release_write_q] <= release_units;
    release_port_q[release_write_q]  <= release_port;
    release_late_q[release_write_q]  <= release_late;
  end

  // Packing state
  logic [10:0]  unit_pointer_q;
  logic [127:0] half_q;
  logic         in_record_q;
  logic [6:0]   remaining_q;
  logic         remaining_two_q;

  // Flush decision
  // A flush and a release must never meet in one cycle, since both take space.
  // Once the block has been quiet for the flush timeout, the free count shown
  // to the merge is held at zero for four cycles. Any release granted before
  // that arrives in the first two, and if all is still quiet in the fourth,
  // the flush goes out in the fifth cycle from a register. A quiet block
  // receives no record words, so it is still quiet then, and the unit pointer
  // has not moved, so the pad size taken from the previous cycle is exact.
  logic [15:0] idle_cycles_q;
  logic        timed_out_q;
  logic [1:0]  flush_wait_q;
  logic [1:0]  flush_wait_next;
  logic        flush_hold;
  logic        flush_q;
  logic        pad_fits_q;
  logic [7:0]  pad_units_q;
  logic [8:0]  free_q;
  logic        partial_block;
  logic        quiet;
  logic        flush;
  logic [7:0]  pad_units;

  assign partial_block = (unit_pointer_q[6:0] != 7'd0);
  assign quiet         = (release_count_q == 5'd0) & ~head_valid_q;
  assign flush         = flush_q;
  assign flush_hold    = (flush_wait_next != 2'd0) | (flush_wait_q == 2'd3);
  assign pad_units     = {1'b0, ~unit_pointer_q[6:0]} + 8'd1;

  always_comb begin
    if (!quiet || flush_q || flush_wait_q == 2'd3) begin
      flush_wait_next = 2'd0;
    end else if (flush_wait_q != 2'd0) begin
      flush_wait_next = flush_wait_q + 2'd1;
    end else if (partial_block && pad_fits_q && timed_out_q) begin
      flush_wait_next = 2'd1;
    end else begin
      flush_wait_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles_q <= '0;
      timed_out_q   <= 1'b0;
      flush_wait_q  <= '0;
      flush_q       <= 1'b0;
    end else begin
      if (!quiet || !partial_block) begin
        idle_cycles_q <= '0;
      end else if (idle_cycles_q != 16'hFFFF) begin
        idle_cycles_q <= idle_cycles_q + 16'd1;
      end
      timed_out_q  <= quiet & partial_block & (idle_cycles_q >= flush_timeout);
      flush_wait_q <= flush_wait_next;
      flush_q      <= (flush_wait_q == 2'd3) & quiet;
    end
  end

  always_ff @(posedge clk) begin
    pad_units_q <= pad_units;
    pad_fits_q  <= free_q >= {1'b0, pad_units};
  end

  // Emission from the head word
  logic         take_descriptor;
  logic         take_data;
  logic         drop;
  logic [6:0]   descriptor_units;
  logic         descriptor_two;
  logic [1:0]   emit_units;
  logic [127:0] header;
  logic [127:0] pad_header;
  logic [127:0] unit_low;
  logic [127:0] unit_high;
  logic         odd;
  logic         block_write;
  logic [255:0] block_write_data;
  logic [10:0]  unit_pointer_next;
  logic [6:0]   remaining_after;

  assign take_descriptor  = head_valid_q & head_first_q & verdict_available;
  assign take_data        = head_valid_q & ~head_first_q;
  assign consume          = take_descriptor | take_data;
  assign verdict_pop      = take_descriptor;
  assign release_pop      = consume & head_last_q;
  assign drop             = verdict_value & dup_drop;
  assign descriptor_units = head_data_q[88:82] + {6'd0, head_data_q[81:78] != 4'd0};
  assign descriptor_two   = (head_data_q[88:83] != 6'd0) | (head_data_q[82] & (head_data_q[81:78] != 4'd0));
  assign odd              = unit_pointer_q[0];

  assign header = {8'h01, 12'd0, head_data_q[107:106], verdict_value, head_late,
                   head_data_q[103:92], head_port, head_data_q[88:0]};
  assign pad_header = {8'h02, 12'd0, 16'd0, 3'd0, ~unit_pointer_q[6:0], 4'd0, 78'd0};

  always_comb begin
    emit_units = 2'd0;
    if (take_descriptor && !drop) begin
      emit_units = 2'd1;
    end else if (take_data && in_record_q) begin
      if (remaining_two_q) begin
        emit_units = 2'd2;
      end else if (remaining_q != 7'd0) begin
        emit_units = 2'd1;
      end
    end
  end

  // unit_low is the first unit placed this cycle, unit_high the second
  assign unit_low  = head_first_q ? header : head_data_q[127:0];
  assign unit_high = head_data_q[255:128];

  assign block_write = (emit_units == 2'd2) | ((emit_units == 2'd1) & odd) | flush;

  always_comb begin
    if (flush) begin
      block_write_data = odd ? {pad_header, half_q} : {128'd0, pad_header};
    end else if (odd) begin
      block_write_data = {unit_low, half_q};
    end else begin
      block_write_data = {unit_high, unit_low};
    end
  end

  // Sums are formed from the registers and selected late, off the emit decision
  logic [10:0] unit_pointer_plus1;
  logic [10:0] unit_pointer_plus2;
  logic [6:0]  remaining_minus1;
  logic [6:0]  remaining_minus2;

  assign unit_pointer_plus1 = unit_pointer_q + 11'd1;
  assign unit_pointer_plus2 = unit_pointer_q + 11'd2;
  assign remaining_minus1   = remaining_q - 7'd1;
  assign remaining_minus2   = remaining_q - 7'd2;

  assign unit_pointer_next = flush                ? {unit_pointer_q[10:7] + 4'd1, 7'd0}
                           : (emit_units == 2'd2) ? unit_pointer_plus2
                           : (emit_units == 2'd1) ? unit_pointer_plus1
                           : unit_pointer_q;

  assign remaining_after = remaining_two_q ? remaining_minus2 : remaining_minus1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_pointer_q  <= '0;
      in_record_q     <= 1'b0;
      remaining_q     <= '0;
      remaining_two_q <= 1'b0;
    end else begin
      unit_pointer_q <= unit_pointer_next;
      if (take_descriptor) begin
        in_record_q     <= ~head_last_q & ~drop;
        remaining_q     <= descriptor_units;
        remaining_two_q <= descriptor_two;
      end else if (take_data) begin
        if (head_last_q) begin
          in_record_q <= 1'b0;
        end
        if (in_record_q && remaining_q != 7'd0) begin
          remaining_q     <= remaining_after;
          remaining_two_q <= remaining_two_q & (remaining_q[6:2] != 5'd0);
        end
      end
    end
  end

  // Unit left over for the next write
  // half_q is read only while the pointer is odd, so it loads in every cycle
  // that places units and keeps whatever is left over, a don't-care once the
  // pointer is even again. Each 32-bit slice selects with its own copy of the
  // pointer's low bit to keep the fanout low.
  logic [3:0] odd_copy_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      odd_copy_q[k] <= unit_pointer_next[0];
    end
  end

  // The load is emit_units != 0, written so that the verdict from the
  // duplicate check, which arrives late when the verdict queue is empty,
  // passes only the last two gates before the enable tree.
  logic half_load;
  logic half_load_early;

  assign half_load_early = (take_data & in_record_q & (remaining_two_q | (remaining_q != 7'd0)))
                         | (head_valid_q & head_first_q & (verdict_count_q != 3'd0)
                            & ~(verdict_entry_q[verdict_read_q] & dup_drop));
  assign half_load       = half_load_early
                         | (head_valid_q & head_first_q & (verdict_count_q == 3'd0)
                            & verdict_valid & ~(verdict_duplicate & dup_drop));

  always_ff @(posedge clk) begin
    if (half_load) begin
      for (int k = 0; k < 4; k++) begin
        half_q[32*k +: 32] <= odd_copy_q[k] ? unit_high[32*k +: 32] : unit_low[32*k +: 32];
      end
    end
  end

  // Space accounting: free units, and units released but not yet placed
  // Returned units wait in returned_q through a release or flush cycle, which
  // only takes space, so each next value is one sum of registers and
  // release_valid just selects it. A release or flush never comes in two
  // cycles in a row, so returned_q holds at most two cycles of returns.
  logic [8:0] pending_q;
  logic [1:0] placed_q;
  logic [7:0] dropped_q;
  logic [8:0] returned_q;
  logic [8:0] returned_new;
  logic [8:0] returned_kept;
  logic [8:0] free_quiet;
  logic [8:0] free_release;
  logic [8:0] free_next;
  logic [8:0] pending_kept;
  logic [8:0] pending_next;

  assign returned_new  = {1'b0, dropped_q} + (fetch_done ? 9'd2 : 9'd0);
  assign returned_kept = returned_q + returned_new;
  assign free_quiet    = flush ? free_q - {1'b0, pad_units_q} : free_q + returned_q;
  assign free_release  = free_q - {1'b0, release_units};
  assign free_next     = release_valid ? free_release : free_quiet;
  assign pending_kept  = pending_q - {7'd0, placed_q} - {1'b0, dropped_q};
  assign pending_next  = release_valid ? pending_kept + {1'b0, release_units} : pending_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q       <= '0;
      placed_q        <= '0;
      dropped_q       <= '0;
      returned_q      <= '0;
      free_q          <= 9'd256;
      pack_free_units <= '0;
      committed_units <= '0;
    end else begin
      placed_q   <= emit_units;
      dropped_q  <= (take_descriptor && drop) ? head_units : 8'd0;
      returned_q <= (release_valid || flush) ? returned_kept : returned_new;
      pending_q  <= pending_next;
      free_q     <= free_next;
      // Hold the merge back while the release queue is nearly full or a flush waits
      if (release_count_q >= 5'(RELEASE_DEPTH - 2) || flush_hold) begin
        pack_free_units <= 9'd0;
      end else begin
        pack_free_units <= free_next;
      end
      committed_units <= unit_pointer_q + {2'b0, pending_q};
    end
  end

  assign placed_units = unit_pointer_q;

  // Fill limits of padded blocks, in words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_limit0 <= 7'd64;
      fill_limit1 <= 7'd64;
    end else begin
      if (flush && !unit_pointer_q[7]) begin
        fill_limit0 <= {1'b0, unit_pointer_q[6:1]} + 7'd1;
      end else if (fetch_done && fetch_done_word == 7'd63) begin
        fill_limit0 <= 7'd64;
      end
      if (flush && unit_pointer_q[7]) begin
        fill_limit1 <= {1'b0, unit_pointer_q[6:1]} + 7'd1;
      end else if (fetch_done && fetch_done_word == 7'd127) begin
        fill_limit1 <= 7'd64;
      end
    end
  end

  // Block buffers: packer writes win, AXI reads take the other cycles
  logic         write_buffer0;
  logic         write_buffer1;
  logic         read_buffer0;
  logic         read_buffer1;
  logic         enable0_q;
  logic         write0_q;
  logic [5:0]   address0_q;
  logic         enable1_q;
  logic         write1_q;
  logic [5:0]   address1_q;
  logic [255:0] write_data_q;
  logic [255:0] read_data0;
  logic [255:0] read_data1;
  logic         read_select_q;
  logic         read_select2_q;

  assign write_buffer0 = block_write & ~unit_pointer_q[1];
  assign write_buffer1 = block_write & unit_pointer_q[1];
  assign read_buffer0  = fetch_request & ~fetch_address[0] & ~write_buffer0;
  assign read_buffer1  = fetch_request & fetch_address[0] & ~write_buffer1;
  assign fetch_grant   = read_buffer0 | read_buffer1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable0_q   <= 1'b0;
      write0_q    <= 1'b0;
      enable1_q   <= 1'b0;
      write1_q    <= 1'b0;
    end else begin
      enable0_q   <= write_buffer0 | read_buffer0;
      write0_q    <= write_buffer0;
      enable1_q   <= write_buffer1 | read_buffer1;
      write1_q    <= write_buffer1;
    end
  end

  always_ff @(posedge clk) begin
    address0_q     <= write_buffer0 ? unit_pointer_q[7:2] : fetch_address[6:1];
    address1_q     <= write_buffer1 ? unit_pointer_q[7:2] : fetch_address[6:1];
    read_select_q  <= fetch_address[0];
    read_select2_q <= read_select_q;
    // Loaded whenever units could be placed, a superset of the block writes
    // that depends on registers only; the buffers write only with write0_q
    // or write1_q.
    if (head_valid_q || flush_q) begin
      write_data_q <= block_write_data;
    end
  end

  cagg_ram64x256 u_buffer0 (
    .clk        (clk),
    .enable     (enable0_q),
    .write      (write0_q),
    .address    (address0_q),
    .write_data (write_data_q),
    .read_data  (read_data0)
  );

  cagg_ram64x256 u_buffer1 (
    .clk        (clk),
    .enable     (enable1_q),
    .write      (write1_q),
    .address    (address1_q),
    .write_data (write_data_q),
    .read_data  (read_data1)
  );

  assign fetch_data = read_select2_q ? read_data1 : read_data0;

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written   <= 1'b0;
      duplicate <= 1'b0;
    end else begin
      written   <= take_descriptor & ~drop;
      duplicate <= take_descriptor & verdict_value;
    end
  end

  // Queues never overflow, the release queue never fills, a flush never meets
  // a release, release units match the descriptor, and the half-word load is
  // the emit decision
  always @(posedge clk) begin
    if (rst_n && assert_armed) begin
      assert (!(skid_push && !skid_pop && skid_count_q == 4'(SKID_DEPTH)));
      assert (!(verdict_push && !verdict_pop && verdict_count_q == 3'(VERDICT_DEPTH)));
      assert (release_count_q != 5'(RELEASE_DEPTH));
      assert (!(flush && (release_valid || !quiet)));
      assert (!(take_descriptor && head_units != {1'b0, descriptor_units} + 8'd1));
      assert (half_load == (emit_units != 2'd0));
    end
  end

endmodule
