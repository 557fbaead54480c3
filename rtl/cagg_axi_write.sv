// AXI4 write master for the host ring. Words are fetched in order from the
// packer's block buffers into a 4-beat write queue, read from the SRAM or
// produced as zeros past a pad record, and move from there into the W output
// register. A burst address is issued once its block holds data and the
// released records cover the block to its end, so a burst never waits long for
// its data. At most two bursts are outstanding.
module cagg_axi_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic [63:0]  ring_base,
  input  logic [19:0]  ring_blocks,
  input  logic [19:0]  ring_read,
  output logic [19:0]  ring_write,
  output logic         block_done,
  output logic         axi_error,
  input  logic [10:0]  placed_units,
  input  logic [10:0]  committed_units,
  input  logic [6:0]   fill_limit0,
  input  logic [6:0]   fill_limit1,
  output logic         fetch_request,
  output logic [6:0]   fetch_address,
  input  logic         fetch_grant,
  input  logic [255:0] fetch_data,
  output logic         fetch_done,
  output logic [6:0]   fetch_done_word,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  // Assertions hold from the first reset on. Nothing else reads this flag,
  // so synthesis drops it.
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  localparam int QUEUE_DEPTH = 4;

  assign axi_awlen   = 8'd63;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'd0;
  assign axi_wstrb   = '1;

  // Fetch pointer in words, over the ring of two buffers
  logic [7:0]   fetch_word_q;
  logic         read1_valid_q;
  logic         read1_zero_q;
  logic         read1_last_q;
  logic         read2_valid_q;
  logic         read2_last_q;
  logic [2:0]   queue_count_q;
  logic [2:0]   queue_held;
  logic [2:0]   queue_in_flight;
  logic         credit;
  logic         available;
  logic [6:0]   fill_limit;
  logic         zero_word;
  logic         zero_fetch;
  logic         fetch;
  logic         last_word;

  assign queue_in_flight = queue_held + {2'd0, read1_valid_q} + {2'd0, read2_valid_q};
  assign credit          = (queue_in_flight < 3'(QUEUE_DEPTH));
  assign available       = (fetch_word_q != placed_units[8:1]);
  assign fill_limit      = fetch_word_q[6] ? fill_limit1 : fill_limit0;
  assign zero_word       = ({1'b0, fetch_word_q[5:0]} >= fill_limit);
  assign last_word       = (fetch_word_q[5:0] == 6'd63);
  assign zero_fetch      = available & credit & zero_word;
  assign fetch_request   = available & credit & ~zero_word;
  assign fetch_address   = fetch_word_q[6:0];
  assign fetch           = zero_fetch | (fetch_request & fetch_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_word_q  <= '0;
      read1_valid_q <= 1'b0;
      read2_valid_q <= 1'b0;
      fetch_done    <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_word_q <= fetch_word_q + 8'd1;
      end
      read1_valid_q <= zero_fetch | (fetch_request & fetch_grant);
      read2_valid_q <= read1_valid_q;
      fetch_done    <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    read1_zero_q    <= zero_fetch;
    read1_last_q    <= last_word;
    read2_last_q    <= read1_last_q;
    fetch_done_word <= fetch_word_q[6:0];
  end

  // Write queue, a ring of four words
  logic [255:0] queue_data_q [0:QUEUE_DEPTH-1];
  logic         queue_last_q [0:QUEUE_DEPTH-1];
  logic [1:0]   queue_write_q;
  logic [1:0]   queue_read_q;
  logic         land;
  logic [255:0] land_data;
  logic         land_last;

  assign land      = read2_valid_q;
  // Each 64-bit slice takes zeros from its own copy of the zero flag
  logic [3:0] read2_zero_copy_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      read2_zero_copy_q[k] <= read1_zero_q;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_land
    assign land_data[64*k +: 64] = read2_zero_copy_q[k] ? 64'd0 : fetch_data[64*k +: 64];
  end
  assign land_last = read2_last_q;

  // The queue entry write enables are decoded a cycle ahead, with one copy per
  // 64-bit slice to keep the fanout of each low. Registers named *_copy_q are
  // kept apart by the synthesis flow.
  logic [4*QUEUE_DEPTH-1:0] queue_enable_copy_q;
  logic [1:0] queue_write_next;

  assign queue_write_next = queue_write_q + {1'b0, land};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_enable_copy_q[k*QUEUE_DEPTH + i] <= read1_valid_q & (queue_write_next == 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (queue_enable_copy_q[k*QUEUE_DEPTH + i]) begin
          queue_data_q[i][64*k +: 64] <= land_data[64*k +: 64];
        end
      end
      if (queue_enable_copy_q[i]) begin
        queue_last_q[i] <= land_last;
      end
    end
  end

  // W output register
  // The W outputs come straight from flops. Their load depends on axi_wready
  // of the same cycle, so the 256 data flops are clocked through four clock
  // gates, one per 64-bit slice, and axi_wready reaches only the gates'
  // enables, the valid and last flags, the read pointer and two flags. The
  // counts learn of a take a cycle later from those flags, so the words held
  // are queue_count_q less taken_q, and the bursts moved up are taken_bursts_q
  // plus taken_last_q. A beat moves up only once its burst address has been
  // issued.
  logic         head_ready;
  logic         head_last;
  logic         take;
  logic         taken_q;
  logic         taken_last_q;
  logic [2:0]   taken_bursts_q;
  logic [2:0]   taken_bursts;
  logic [2:0]   address_count_q;
  logic [2:0]   address_count_next;
  logic [3:0]   wdata_clk;
  logic [3:0][1:0] queue_read_copy_q;

  assign queue_held   = queue_count_q - {2'd0, taken_q};
  assign taken_bursts = taken_bursts_q + {2'd0, taken_last_q};
  assign head_ready   = (queue_held != 3'd0) & (address_count_next != taken_bursts);
  assign head_last    = queue_last_q[queue_read_q];
  assign take         = head_ready & (~axi_wvalid | axi_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q  <= '0;
      queue_read_q   <= '0;
      queue_read_copy_q <= '0;
      queue_count_q  <= '0;
      taken_q        <= 1'b0;
      taken_last_q   <= 1'b0;
      taken_bursts_q <= '0;
      axi_wvalid     <= 1'b0;
      axi_wlast      <= 1'b0;
    end else begin
      queue_write_q  <= queue_write_q + {1'b0, land};
      queue_read_q   <= queue_read_q + {1'b0, take};
      for (int k = 0; k < 4; k++) begin
        queue_read_copy_q[k] <= queue_read_q + {1'b0, take};
      end
      queue_count_q  <= queue_count_q + {2'd0, land} - {2'd0, taken_q};
      taken_q        <= take;
      taken_last_q   <= take & head_last;
      taken_bursts_q <= taken_bursts;
      if (!axi_wvalid || axi_wready) begin
        axi_wvalid <= head_ready;
      end
      if (take) begin
        axi_wlast <= head_last;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_wdata
    cagg_clock_gate u_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk[k])
    );

    logic [63:0] slice_q;

    always_ff @(posedge wdata_clk[k]) begin
      slice_q <= queue_data_q[queue_read_copy_q[k]][64*k +: 64];
    end

    assign axi_wdata[64*k +: 64] = slice_q;
  end

  // Ring indices
  logic [19:0] address_index_q;
  logic [19:0] ring_last_q;
  logic        ring_usable_q;
  logic [19:0] address_index_next;
  logic [19:0] address_index_plus_q;
  logic        ring_ok_q;
  logic [63:0] block_address_q;

  assign address_index_next = (address_index_q >= ring_last_q) ? 20'd0 : address_index_q + 20'd1;

  always_ff @(posedge clk) begin
    address_index_plus_q <= address_index_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_last_q   <= '0;
      ring_usable_q <= 1'b0;
      ring_ok_q     <= 1'b0;
    end else begin
      ring_last_q   <= ring_blocks - 20'd1;
      ring_usable_q <= run & (ring_blocks >= 20'd2);
      ring_ok_q     <= ring_usable_q & (address_index_plus_q != ring_read);
    end
  end

  // Burst address in two steps, low half first, to keep the carry chain short.
  // The ring base does not change while blocks are written, so its upper half
  // plus one is kept ready in a register.
  logic [21:0] address_low_q;
  logic [31:0] base_high_plus_q;

  always_ff @(posedge clk) begin
    base_high_plus_q <= ring_base[63:32] + 32'd1;
    address_low_q    <= {1'b0, ring_base[31:11]} + {1'b0, address_index_q};
    block_address_q  <= {address_low_q[21] ? base_high_plus_q : ring_base[63:32], address_low_q[20:0], ring_base[10:0]};
  end

  // Burst addresses
  logic [3:0]  address_block_q;
  logic [1:0]  address_settle_q;
  logic [10:0] block_start;
  logic [10:0] placed_lead;
  logic [10:0] committed_lead;
  logic        committed_q;
  logic        started_q;
  logic [1:0]  outstanding_q;
  logic        address_issue;
  logic        response_q;

  assign block_start    = {address_block_q, 7'd0};
  // Leads are signed: the next burst may start ahead of the packer
  assign placed_lead    = placed_units - block_start;
  assign committed_lead = committed_units - block_start;
  // The index moves with each burst; its address and ring check settle within
  // three cycles
  assign address_issue  = ~axi_awvalid & (address_settle_q == 2'd0) & run & started_q & committed_q
                        & ring_ok_q & (outstanding_q < 2'd2);
  assign address_count_next = address_count_q + {2'd0, address_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_block_q  <= '0;
      address_settle_q <= '0;
      address_index_q  <= '0;
      address_count_q  <= '0;
      started_q        <= 1'b0;
      committed_q      <= 1'b0;
      outstanding_q    <= '0;
      axi_awvalid      <= 1'b0;
    end else begin
      started_q       <= ~placed_lead[10] & (placed_lead != 11'd0);
      committed_q     <= ~committed_lead[10] & (committed_lead[9:7] != 3'd0);
      address_count_q <= address_count_next;
      outstanding_q   <= outstanding_q + {1'b0, address_issue} - {1'b0, response_q};
      if (address_issue) begin
        address_settle_q <= 2'd3;
      end else if (address_settle_q != 2'd0) begin
        address_settle_q <= address_settle_q - 2'd1;
      end
      if (address_issue) begin
        address_block_q <= address_block_q + 4'd1;
        address_index_q <= address_index_plus_q;
        axi_awvalid     <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_issue) begin
      axi_awaddr <= block_address_q;
    end
  end

  // Write responses. RING_WRITE takes at most one step every other cycle, so
  // its next value is always ready in a register.
  logic [19:0] ring_write_plus_q;
  logic [1:0]  responses_pending_q;
  logic        ring_wait_q;
  logic        ring_advance;

  assign ring_advance = (responses_pending_q != 2'd0) & ~ring_wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready          <= 1'b0;
      response_q          <= 1'b0;
      block_done          <= 1'b0;
      axi_error           <= 1'b0;
      ring_write          <= '0;
      responses_pending_q <= '0;
      ring_wait_q         <= 1'b0;
    end else begin
      axi_bready          <= 1'b1;
      response_q          <= axi_bvalid & axi_bready;
      block_done          <= axi_bvalid & axi_bready;
      axi_error           <= axi_bvalid & axi_bready & (axi_bresp != 2'b00);
      responses_pending_q <= responses_pending_q + {1'b0, response_q} - {1'b0, ring_advance};
      ring_wait_q         <= ring_advance;
      if (ring_advance) begin
        ring_write <= ring_write_plus_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_write_plus_q <= (ring_write >= ring_last_q) ? 20'd0 : ring_write + 20'd1;
  end

  always @(posedge clk) begin
    if (rst_n && assert_armed) begin
      assert (!(axi_bvalid && axi_bready && outstanding_q == 2'd0 && !address_issue));
    end
  end

endmodule
