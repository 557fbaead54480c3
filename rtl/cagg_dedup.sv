// Duplicate check. Every record descriptor is looked up in a 2048-entry table
// held in one single-port SRAM, in a fixed 3-cycle slot of setup, read and
// write: a frame is a duplicate when its entry is valid, the tag matches and
// the time difference is below the window, and a frame that is not a duplicate
// writes its own entry. Slots without a frame go to a scrubber that clears
// entries older than the window, measured against the age frontier. After
// reset the table is swept clear, and frames seen meanwhile pass as unique.
module cagg_dedup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_valid,
  input  logic [63:0]  min_key,
  input  logic         record_valid,
  input  logic         record_first,
  input  logic [255:0] record_data,
  input  logic [15:0]  dup_window,
  output logic         verdict_valid,
  output logic         verdict_duplicate
);

  // Assertions hold from the first reset on. Nothing else reads this flag,
  // so synthesis drops it.
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  localparam logic [1:0] PHASE_SETUP = 2'd0;
  localparam logic [1:0] PHASE_READ  = 2'd1;
  localparam logic [1:0] PHASE_WRITE = 2'd2;
  localparam int         AGE_DEPTH   = 16;

  // Slot phase and sweep
  logic [1:0]  phase_q;
  logic        sweep_active_q;
  logic [10:0] sweep_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q         <= PHASE_SETUP;
      sweep_active_q  <= 1'b1;
      sweep_address_q <= '0;
    end else begin
      phase_q <= (phase_q == PHASE_WRITE) ? PHASE_SETUP : phase_q + 2'd1;
      if (sweep_active_q) begin
        sweep_address_q <= sweep_address_q + 11'd1;
        if (sweep_address_q == 11'd2047) begin
          sweep_active_q <= 1'b0;
        end
      end
    end
  end

  logic setup_phase;
  logic read_phase;
  logic write_phase;

  assign setup_phase = (phase_q == PHASE_SETUP);
  assign read_phase  = (phase_q == PHASE_READ);
  assign write_phase = (phase_q == PHASE_WRITE);

  // Incoming descriptor
  logic        arrival;
  logic [10:0] arrival_index;
  logic [20:0] arrival_tag;
  logic [16:0] arrival_time;

  assign arrival       = record_valid & record_first;
  assign arrival_index = record_data[138:128];
  assign arrival_tag   = record_data[159:139];
  assign arrival_time  = record_data[24:8];

  // Frame waiting for the next setup phase
  logic        waiting_valid_q;
  logic [10:0] waiting_index_q;
  logic [20:0] waiting_tag_q;
  logic [16:0] waiting_time_q;
  logic        take_waiting;
  logic        take_arrival;

  assign take_waiting = setup_phase & waiting_valid_q;
  assign take_arrival = setup_phase & ~waiting_valid_q & arrival;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid_q <= 1'b0;
    end else begin
      waiting_valid_q <= (waiting_valid_q & ~take_waiting) | (arrival & ~take_arrival);
    end
  end

  always_ff @(posedge clk) begin
    if (arrival && !take_arrival) begin
      waiting_index_q <= arrival_index;
      waiting_tag_q   <= arrival_tag;
      waiting_time_q  <= arrival_time;
    end
  end

  // Age frontier: oldest stamp released and not yet checked, else min_key.
  // The queue keeps min_key[24:8] as sampled at each release, which is not
  // above the released frame's own stamp.
  logic [16:0] age_entry_q [0:AGE_DEPTH-1];
  logic [4:0]  age_count_q;
  logic [16:0] frontier_q;
  logic        age_pop;
  logic [16:0] head_lead;

  assign head_lead = age_entry_q[0] - min_key[24:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_count_q <= '0;
    end else begin
      age_count_q <= age_count_q + {4'd0, release_valid} - {4'd0, age_pop};
    end
  end

  // The first free entry takes min_key in every cycle, and a release only
  // moves the count past it, so release_valid drives no more than the count.
  always_ff @(posedge clk) begin
    for (int i = 0; i < AGE_DEPTH; i++) begin
      if ((age_count_q - {4'd0, age_pop}) == 5'(i)) begin
        age_entry_q[i] <= min_key[24:8];
      end else if (age_pop && i < AGE_DEPTH - 1) begin
        age_entry_q[i] <= age_entry_q[i + 1];
      end
    end
    if (age_count_q != 5'd0 && head_lead[16]) begin
      frontier_q <= age_entry_q[0];
    end else begin
      frontier_q <= min_key[24:8];
    end
  end

  // Slot contents, set up in the setup phase
  logic        slot_valid_q;
  logic        slot_frame_q;
  logic        slot_blind_q;
  logic [10:0] slot_index_q;
  logic [20:0] slot_tag_q;
  logic [16:0] slot_time_q;
  logic [10:0] scrub_pointer_q;
  logic        frame_ready;
  logic        scrub_skip;
  logic        start_frame;
  logic        start_scrub;
  logic        start_read;
  logic [10:0] start_index;

  assign frame_ready = waiting_valid_q | arrival;
  // The previous slot's frame may still write this index, so the scrubber
  // leaves it for its next round.
  assign scrub_skip  = slot_valid_q & slot_frame_q & ~slot_blind_q & (slot_index_q == scrub_pointer_q);
  assign start_frame = setup_phase & frame_ready;
  assign start_scrub = setup_phase & ~frame_ready & ~sweep_active_q & ~scrub_skip;
  assign start_read  = (start_frame & ~sweep_active_q) | start_scrub;
  assign start_index = start_frame ? (waiting_valid_q ? waiting_index_q : arrival_index) : scrub_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q    <= 1'b0;
      slot_frame_q    <= 1'b0;
      slot_blind_q    <= 1'b0;
      scrub_pointer_q <= '0;
    end else if (setup_phase) begin
      slot_valid_q <= start_frame | start_scrub;
      slot_frame_q <= start_frame;
      slot_blind_q <= start_frame & sweep_active_q;
      if (start_scrub) begin
        scrub_pointer_q <= scrub_pointer_q + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_phase) begin
      slot_index_q <= start_index;
      if (start_frame) begin
        slot_tag_q  <= waiting_valid_q ? waiting_tag_q : arrival_tag;
        slot_time_q <= waiting_valid_q ? waiting_time_q : arrival_time;
      end else begin
        slot_tag_q  <= '0;
        slot_time_q <= frontier_q;
      end
    end
  end

  // Table SRAM
  logic        ram_enable_q;
  logic        ram_write_q;
  logic [10:0] ram_address_q;
  logic [38:0] ram_write_data_q;
  logic [38:0] ram_read_data;
  logic [38:0] read_entry_q;

  cagg_ram2048x39 u_table (
    .clk        (clk),
    .enable     (ram_enable_q),
    .write      (ram_write_q),
    .address    (ram_address_q),
    .write_data (ram_write_data_q),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (write_phase) begin
      read_entry_q <= ram_read_data;
    end
  end

  // Compare, in the setup phase after the read
  logic        forward_q;
  logic [38:0] forward_entry_q;
  logic [38:0] entry;
  logic        check_valid_q;
  logic        check_frame_q;
  logic        check_blind_q;
  logic [10:0] check_index_q;
  logic [20:0] check_tag_q;
  logic [16:0] check_time_q;
  logic        check_entry_valid_q;
  logic        check_tag_equal_q;
  logic [16:0] check_age_q;

  assign entry = forward_q ? forward_entry_q : read_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
      check_frame_q <= 1'b0;
      check_blind_q <= 1'b0;
    end else if (setup_phase) begin
      check_valid_q <= slot_valid_q;
      check_frame_q <= slot_frame_q;
      check_blind_q <= slot_blind_q;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_phase) begin
      check_index_q       <= slot_index_q;
      check_tag_q         <= slot_tag_q;
      check_time_q        <= slot_time_q;
      check_entry_valid_q <= entry[38];
      check_tag_equal_q   <= (entry[37:17] == slot_tag_q);
      check_age_q         <= slot_time_q - entry[16:0];
    end
  end

  // Decision, in the read phase of the next slot
  logic        in_window;
  logic        frame_duplicate;
  logic        frame_write;
  logic        scrub_clear;
  logic        table_write;
  logic [38:0] table_write_data;

  assign in_window        = ~check_age_q[16] & (check_age_q[15:0] < dup_window);
  assign frame_duplicate  = check_valid_q & check_frame_q & ~check_blind_q & check_entry_valid_q
                          & check_tag_equal_q & in_window;
  assign frame_write      = check_valid_q & check_frame_q & ~check_blind_q & ~frame_duplicate;
  // An entry newer than the frontier (a late frame pulled min_key back) reads
  // as a negative age and is kept, so only ages from the window up to 2^16 clear.
  assign scrub_clear      = check_valid_q & ~check_frame_q & check_entry_valid_q & ~check_age_q[16] & ~in_window;
  assign table_write      = read_phase & (frame_write | scrub_clear);
  assign table_write_data = frame_write ? {1'b1, check_tag_q, check_time_q} : 39'd0;
  assign age_pop          = read_phase & check_valid_q & check_frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_q         <= 1'b0;
      verdict_valid     <= 1'b0;
      verdict_duplicate <= 1'b0;
    end else begin
      verdict_valid <= age_pop;
      if (read_phase) begin
        forward_q         <= table_write & (check_index_q == slot_index_q);
        verdict_duplicate <= frame_duplicate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase) begin
      forward_entry_q <= table_write_data;
    end
  end

  // SRAM inputs: sweep, then read in the read phase and write in the write phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable_q <= 1'b0;
      ram_write_q  <= 1'b0;
    end else if (sweep_active_q) begin
      ram_enable_q <= 1'b1;
      ram_write_q  <= 1'b1;
    end else if (setup_phase) begin
      ram_enable_q <= start_read;
      ram_write_q  <= 1'b0;
    end else if (read_phase) begin
      ram_enable_q <= table_write;
      ram_write_q  <= 1'b1;
    end else begin
      ram_enable_q <= 1'b0;
      ram_write_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active_q) begin
      ram_address_q    <= sweep_address_q;
      ram_write_data_q <= '0;
    end else if (setup_phase) begin
      ram_address_q <= start_index;
    end else if (read_phase) begin
      ram_address_q    <= check_index_q;
      ram_write_data_q <= table_write_data;
    end
  end

  // Descriptors must come at least 3 cycles apart
  always @(posedge clk) begin
    if (rst_n && assert_armed) begin
      assert (!(waiting_valid_q && !take_waiting && arrival));
      assert (!(release_valid && !age_pop && age_count_q == 5'(AGE_DEPTH)));
    end
  end

endmodule
