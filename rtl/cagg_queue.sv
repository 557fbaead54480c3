// Record queue of one port, between the port FIFO and the merge.
// We pair the FIFO words of each record into 256-bit words in two SRAMs side
// by side, while markers only move the port's watermark. Stored records are
// prefetched into a three-entry descriptor buffer whose keys go to the merge,
// and a release streams the descriptor and then the data words onto the read
// bus, delayed by 1 + PORT / 2 cycles so that every port reaches the packer
// with the same latency.
module cagg_queue #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] q_data,
  input  logic         q_valid,
  output logic         q_ready,
  input  logic         release_grant,
  output logic         key_valid,
  output logic         mark_valid,
  output logic [63:0]  update_stamp,
  output logic [10:0]  key_length,
  output logic         read_valid,
  output logic         read_first,
  output logic         read_last,
  output logic [255:0] read_data
);

  // Assertions hold from the first reset on. Nothing else reads this flag,
  // so synthesis drops it.
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  // The grant from the merge only feeds a flop, so it has a whole cycle to
  // cross the queue band.
  localparam int DELAY = PORT / 2 + 1;
  localparam int POP_FIRST = (DELAY > 1) ? DELAY - 1 : 1;

  localparam logic [7:0] TYPE_START  = 8'h01;
  localparam logic [7:0] TYPE_IDLE   = 8'h02;
  localparam logic [7:0] TYPE_RECORD = 8'h03;

  // input side
  logic         ready_q;
  logic         take;
  logic [7:0]   word_type;
  logic         marker_take;
  logic         descriptor_take;
  logic         record_word;
  logic [10:0]  captured_length;
  logic [6:0]   data_words;
  logic         load_low;
  logic         load_high;
  logic         in_record_q;
  logic [7:0]   words_left_q;
  logic [6:0]   span_q;
  logic         low_full_q;
  logic         signature_next_q;
  logic         low_full_next;

  // write buffer (drives the SRAM data pins)
  logic [255:0] write_data_q;
  logic         write_pending_q;
  logic         write_last_q;
  logic         write_pending_next;
  logic         pair_ready;
  logic         pair_last;

  // SRAM pins and pointers
  logic         ram_enable_q;
  logic         ram_write_q;
  logic [7:0]   ram_address_q;
  logic [127:0] read_low;
  logic [127:0] read_high;
  logic [8:0]   write_pointer_q;
  logic [8:0]   read_pointer_q;
  logic         queue_full;
  logic [7:0]   stored_count_q;

  // release delay line, grant_line[k] is the grant of k cycles ago
  logic [DELAY+2:1] grant_delay_q;
  logic [DELAY+2:0] grant_line;
  logic         release_start;
  logic         release_emit;
  logic [1:0]   pending_pops;

  // release reads
  logic [6:0]   release_left_q;
  logic         start_reads;
  logic         read_release;
  logic [7:0]   release_address;
  logic         release_last;

  // prefetch
  logic [7:0]   prefetch_next_q;
  logic [7:0]   prefetch_address;
  logic [2:0]   buffer_load;
  logic         prefetch_issue;
  logic         write_issue;

  // read pipeline: pins, macro output, registered word
  logic         pins_data_q;
  logic         pins_last_q;
  logic         pins_prefetch_q;
  logic         out_data_q;
  logic         out_last_q;
  logic         out_prefetch_q;
  logic         word_data_q;
  logic         word_last_q;
  logic         word_prefetch_q;
  logic [255:0] read_word_q;
  logic [6:0]   read_span;

  // descriptor buffer
  logic [63:0]  entry_stamp_q     [3];
  logic [24:0]  entry_lengths_q   [3];
  logic [15:0]  entry_flags_q     [3];
  logic [31:0]  entry_signature_q [3];
  logic [6:0]   entry_span_q      [3];
  logic [1:0]   buffer_count_q;
  logic [1:0]   buffer_head_q;
  logic [1:0]   buffer_tail_q;
  logic [6:0]   head_span;
  logic [255:0] head_descriptor;

  // watermark updates
  logic [7:0]   unkeyed_count_q;
  logic [7:0]   unkeyed_next;
  logic [63:0]  mark_stamp_q;
  logic         mark_pending_q;
  logic         mark_safe_q;
  logic         mark_valid_q;
  logic         mark_pending_next;
  logic         mark_safe_next;

  // word classification, other types outside a record are dropped
  assign take            = q_valid & ready_q;
  assign word_type       = q_data[127:120];
  assign record_word     = take & in_record_q;
  assign marker_take     = take & ~in_record_q & ((word_type == TYPE_START) | (word_type == TYPE_IDLE));
  assign descriptor_take = take & ~in_record_q & (word_type == TYPE_RECORD);
  assign captured_length = q_data[88:78];
  assign data_words      = {1'b0, captured_length[10:5]} + {6'b0, |captured_length[4:0]};

  assign load_low  = descriptor_take | (record_word & ~low_full_q);
  assign load_high = record_word & low_full_q;

  // record framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_record_q      <= 1'b0;
      words_left_q     <= '0;
      span_q           <= '0;
      low_full_q       <= 1'b0;
      signature_next_q <= 1'b0;
    end else begin
      if (descriptor_take) begin
        in_record_q  <= 1'b1;
        words_left_q <= {data_words, 1'b1};
        span_q       <= data_words + 7'd1;
      end else if (record_word) begin
        words_left_q <= words_left_q - 8'd1;
        if (words_left_q == 8'd1) begin
          in_record_q <= 1'b0;
        end
      end
      low_full_q <= low_full_next;
      if (descriptor_take) begin
        signature_next_q <= 1'b1;
      end else if (load_high) begin
        signature_next_q <= 1'b0;
      end
    end
  end

  assign low_full_next = load_low | (low_full_q & ~load_high);

  // pairing into the write buffer
  // The descriptor word carries the distance to the next descriptor in bits
  // 255:249, which the format leaves zero, so that a prefetch can find the
  // next record without decoding the length.
  always_ff @(posedge clk) begin
    if (load_low) begin
      write_data_q[127:0] <= q_data;
    end
    if (load_high) begin
      write_data_q[255:128] <= signature_next_q ? {span_q, q_data[120:0]} : q_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      write_last_q    <= 1'b0;
    end else begin
      write_pending_q <= write_pending_next;
      if (load_high) begin
        write_last_q <= words_left_q == 8'd1;
      end
    end
  end

  // A pair may be written in the cycle that its high word arrives, so that
  // the input keeps one word a cycle.
  assign pair_ready         = load_high | write_pending_q;
  assign pair_last          = load_high ? (words_left_q == 8'd1) : write_last_q;
  assign write_pending_next = pair_ready & ~write_issue;

  // input ready
  // The next word goes to the high half, or to the low half once the write
  // buffer is free, so the flop is loaded with the state that the next cycle
  // will see.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= low_full_next | ~write_pending_next;
    end
  end

  assign q_ready = ready_q;

  // release delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_delay_q <= '0;
    end else begin
      grant_delay_q <= grant_line[DELAY+1:0];
    end
  end

  assign grant_line    = {grant_delay_q, release_grant};
  assign release_start = grant_line[DELAY];
  assign release_emit  = grant_line[DELAY+2];

  // Grants whose descriptor leaves the buffer before a prefetch issued now
  // returns, three cycles later. The grant of this cycle is left out, so that
  // it only feeds a flop. Grants are at least three cycles apart, so at most
  // two are counted.
  always_comb begin
    pending_pops = '0;
    for (int stage = POP_FIRST; stage <= DELAY + 2; stage++) begin
      pending_pops = pending_pops + {1'b0, grant_line[stage]};
    end
  end

  // release reads
  assign head_span       = entry_span_q[buffer_head_q];
  assign start_reads     = release_start & (head_span != 7'd1);
  assign read_release    = start_reads | (release_left_q != 7'd0);
  assign release_address = release_start ? read_pointer_q[7:0] + 8'd1 : read_pointer_q[7:0];
  assign release_last    = release_start ? (head_span == 7'd2) : (release_left_q == 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_left_q <= '0;
    end else if (start_reads) begin
      release_left_q <= head_span - 7'd2;
    end else if (release_left_q != 7'd0) begin
      release_left_q <= release_left_q - 7'd1;
    end
  end

  // prefetch admission
  assign read_span        = read_word_q[255:249];
  assign prefetch_address = word_prefetch_q ? prefetch_next_q + {1'b0, read_span} : prefetch_next_q;
  assign buffer_load      = {1'b0, buffer_count_q} + {2'b0, word_prefetch_q} - {1'b0, pending_pops};

  assign prefetch_issue = ~read_release & (stored_count_q != 8'd0) & ~pins_prefetch_q & ~out_prefetch_q
                        & (buffer_load <= 3'd2);

  // writes take the cycles left over
  assign queue_full  = (write_pointer_q[8] != read_pointer_q[8]) & (write_pointer_q[7:0] == read_pointer_q[7:0]);
  assign write_issue = ~read_release & ~prefetch_issue & pair_ready & ~queue_full;

  // SRAM control flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable_q <= 1'b0;
      ram_write_q  <= 1'b0;
    end else begin
      ram_enable_q <= read_release | prefetch_issue | write_issue;
      ram_write_q  <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_release) begin
      ram_address_q <= release_address;
    end else if (prefetch_issue) begin
      ram_address_q <= prefetch_address;
    end else begin
      ram_address_q <= write_pointer_q[7:0];
    end
  end

  cagg_ram256x128 u_ram_low (
    .clk        (clk),
    .enable     (ram_enable_q),
    .write      (ram_write_q),
    .address    (ram_address_q),
    .write_data (write_data_q[127:0]),
    .read_data  (read_low)
  );

  cagg_ram256x128 u_ram_high (
    .clk        (clk),
    .enable     (ram_enable_q),
    .write      (ram_write_q),
    .address    (ram_address_q),
    .write_data (write_data_q[255:128]),
    .read_data  (read_high)
  );

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      prefetch_next_q <= '0;
      stored_count_q  <= '0;
    end else begin
      if (write_issue) begin
        write_pointer_q <= write_pointer_q + 9'd1;
      end
      if (release_start) begin
        read_pointer_q <= read_pointer_q + ((head_span == 7'd1) ? 9'd1 : 9'd2);
      end else if (read_release) begin
        read_pointer_q <= read_pointer_q + 9'd1;
      end
      if (word_prefetch_q) begin
        prefetch_next_q <= prefetch_next_q + {1'b0, read_span};
      end
      stored_count_q <= stored_count_q + {7'd0, write_issue & pair_last} - {7'd0, prefetch_issue};
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pins_data_q     <= 1'b0;
      pins_last_q     <= 1'b0;
      pins_prefetch_q <= 1'b0;
      out_data_q      <= 1'b0;
      out_last_q      <= 1'b0;
      out_prefetch_q  <= 1'b0;
      word_data_q     <= 1'b0;
      word_last_q     <= 1'b0;
      word_prefetch_q <= 1'b0;
    end else begin
      pins_data_q     <= read_release;
      pins_last_q     <= release_last;
      pins_prefetch_q <= prefetch_issue;
      out_data_q      <= pins_data_q;
      out_last_q      <= pins_last_q;
      out_prefetch_q  <= pins_prefetch_q;
      word_data_q     <= out_data_q;
      word_last_q     <= out_last_q;
      word_prefetch_q <= out_prefetch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (out_data_q | out_prefetch_q) begin
      read_word_q <= {read_high, read_low};
    end
  end

  // descriptor buffer
  always_ff @(posedge clk) begin
    if (word_prefetch_q) begin
      entry_stamp_q[buffer_tail_q]     <= read_word_q[63:0];
      entry_lengths_q[buffer_tail_q]   <= read_word_q[88:64];
      entry_flags_q[buffer_tail_q]     <= read_word_q[107:92];
      entry_signature_q[buffer_tail_q] <= read_word_q[159:128];
      entry_span_q[buffer_tail_q]      <= read_span;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count_q <= '0;
      buffer_head_q  <= '0;
      buffer_tail_q  <= '0;
    end else begin
      buffer_count_q <= buffer_count_q + {1'b0, word_prefetch_q} - {1'b0, release_emit};
      if (word_prefetch_q) begin
        buffer_tail_q <= (buffer_tail_q == 2'd2) ? 2'd0 : buffer_tail_q + 2'd1;
      end
      if (release_emit) begin
        buffer_head_q <= (buffer_head_q == 2'd2) ? 2'd0 : buffer_head_q + 2'd1;
      end
    end
  end

  // key and watermark path to the merge
  // A marker or descriptor stamp is held back while an older record has not
  // sent its key, so the merge never sees a watermark above a record that it
  // does not hold yet. Keys and watermark updates are never sent together.
  assign unkeyed_next = unkeyed_count_q + {7'd0, descriptor_take} - {7'd0, word_prefetch_q};

  assign mark_pending_next = marker_take | descriptor_take | (mark_pending_q & ~mark_valid_q);

  // The compares are formed from registers; a take, which comes late from
  // the port, only selects among them. These are the terms of
  // unkeyed_next == 0 for each value of descriptor_take.
  logic unkeyed_matched;
  logic unkeyed_zero_after_descriptor;
  logic unkeyed_zero_next;

  assign unkeyed_matched               = unkeyed_count_q == {7'd0, word_prefetch_q};
  assign unkeyed_zero_after_descriptor = word_prefetch_q ? (unkeyed_count_q == 8'd0) : (unkeyed_count_q == 8'hFF);
  assign unkeyed_zero_next             = descriptor_take ? unkeyed_zero_after_descriptor : unkeyed_matched;

  always_comb begin
    if (descriptor_take) begin
      mark_safe_next = unkeyed_matched;
    end else if (marker_take) begin
      mark_safe_next = 1'b0;
    end else begin
      mark_safe_next = mark_safe_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unkeyed_count_q <= '0;
      mark_pending_q  <= 1'b0;
      mark_safe_q     <= 1'b0;
      mark_valid_q    <= 1'b0;
    end else begin
      unkeyed_count_q <= unkeyed_next;
      mark_pending_q  <= mark_pending_next;
      mark_safe_q     <= mark_safe_next;
      mark_valid_q    <= mark_pending_next & (mark_safe_next | unkeyed_zero_next);
    end
  end

  always_ff @(posedge clk) begin
    if (marker_take | descriptor_take) begin
      mark_stamp_q <= q_data[63:0];
    end
  end

  assign key_valid    = word_prefetch_q;
  assign mark_valid   = mark_valid_q;
  assign update_stamp = word_prefetch_q ? read_word_q[63:0] : mark_stamp_q;
  assign key_length   = read_word_q[88:78];

  // read bus contribution
  assign head_descriptor = {96'd0,
                            entry_signature_q[buffer_head_q],
                            TYPE_RECORD,
                            12'd0,
                            entry_flags_q[buffer_head_q],
                            3'd0,
                            entry_lengths_q[buffer_head_q],
                            entry_stamp_q[buffer_head_q]};

  assign read_valid = release_emit | word_data_q;
  assign read_first = release_emit;
  assign read_last  = (release_emit & (head_span == 7'd1)) | (word_data_q & word_last_q);
  assign read_data  = ({256{release_emit}} & head_descriptor) | ({256{word_data_q}} & read_word_q);

  // checks
  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed) !(key_valid && mark_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed) !(release_emit && (buffer_count_q == 2'd0)));
  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed) !(word_prefetch_q && (buffer_count_q == 2'd3) && !release_emit));
  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed) !(start_reads && (release_left_q != 7'd0)));

endmodule
