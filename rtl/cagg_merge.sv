// Eight-way merge of the port queues in timestamp order.
// Every port has a key, its head stamp while it holds a frame and else its
// watermark. The release loop takes three cycles: all 28 pairwise key compares
// are registered in the first, the winner and the release decision in the
// second, and in the third the released head is replaced by the next key. The
// winner is released only if it holds a frame and the packer has room, and
// releases are spaced so that records never overlap on the read bus.
module cagg_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  core_time,
  input  logic         time_stopped,
  input  logic [11:0]  idle_timeout,
  input  logic [7:0]   port_in_reset,
  input  logic [7:0]   port_alive,
  input  logic [8:0]   pack_free_units,
  input  logic [7:0]   key_valid,
  input  logic [7:0]   mark_valid,
  input  logic [511:0] update_stamp,
  input  logic [87:0]  key_length,
  output logic [7:0]   release_grant,
  output logic         release_valid,
  output logic [7:0]   release_units,
  output logic [2:0]   release_port,
  output logic         release_late,
  output logic         released,
  output logic         late,
  output logic [63:0]  min_key,
  output logic [7:0]   port_alive_status
);

  // Assertions hold from the first reset on. Nothing else reads this flag,
  // so synthesis drops it.
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  localparam int PORTS = 8;

  // a < b over 32 bits as a tree of (less, equal) pairs, five levels deep, so
  // that the depth does not depend on how synthesis maps a subtractor
  function automatic logic half_less(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    less  = ~a & b;
    equal = ~(a ^ b);
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < (16 >> level); k++) begin
        less[k]  = less[2*k+1] | (equal[2*k+1] & less[2*k]);
        equal[k] = equal[2*k+1] & equal[2*k];
      end
    end
    return less[0];
  endfunction

  // a < b over 64 bits, the two halves joined at the sixth level
  function automatic logic stamp_less(input logic [63:0] a, input logic [63:0] b);
    return half_less(a[63:32], b[63:32]) | ((a[63:32] == b[63:32]) & half_less(a[31:0], b[31:0]));
  endfunction

  // per-port state seen by the compare stages
  logic [PORTS-1:0][63:0] key;
  logic [PORTS-1:0][7:0]  head_units;
  logic [PORTS-1:0]       head_valid;
  logic [PORTS-1:0]       active;

  // idle guard
  logic [63:0] guard_q;

  // stage 1: pairwise order, before_q[i][j] for i < j means that i goes first
  logic [PORTS-2:0][PORTS-1:0] before_d;
  logic [PORTS-2:0][PORTS-1:0] before_q;
  logic [PORTS-1:0]            holds_sample_q;
  logic [PORTS-1:0]            active_sample_q;

  // stage 2: winner and decision
  logic [PORTS-1:0][PORTS-1:0] beats;
  logic [PORTS-1:0] winner;
  logic [PORTS-1:0] room;
  logic [PORTS-1:0] grant_d;
  logic             blocked;
  logic [63:0]      winner_key;
  logic [7:0]       winner_units;
  logic [PORTS-1:0] grant_q;
  logic             grant_any_q;
  logic             grant_seen_q;
  logic [7:0]       chosen_units_q;
  logic [63:0]      min_key_q;
  logic [6:0]       spacing_q;

  // stage 3: release outputs
  logic [63:0] last_stamp_q;
  logic [2:0]  grant_port;
  logic [6:0]  spacing_load;
  logic        release_valid_q;
  logic [7:0]  release_units_q;
  logic [2:0]  release_port_q;
  logic        late_upper_less_q;
  logic        late_upper_equal_q;
  logic        late_lower_less_q;

  // idle limit, the timeout less one, registered next to the heartbeat
  // monitors because the timeout comes from the register file across the die.
  // It starts at the largest value, so no port times out before it is loaded.
  logic [11:0] idle_limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_limit_q <= 12'hFFF;
    end else begin
      idle_limit_q <= idle_timeout - 12'd1;
    end
  end

  // guard time, core_time - 16 held at zero near the origin
  // The decrement of bits 63:4 is split over two cycles in 8-bit groups, a
  // zero flag per group first and then the borrow, so that its depth does not
  // depend on how synthesis maps a 60-bit borrow chain.
  logic [63:0] time_q;
  logic [7:0]  group_zero_q;
  logic [63:0] time_extended;
  logic [7:0]  borrow_group;
  logic [59:0] zero_below;
  logic [59:0] guard_upper;

  assign time_extended = {4'd0, core_time[63:4]};

  always_ff @(posedge clk) begin
    time_q <= core_time;
    for (int group = 0; group < 8; group++) begin
      group_zero_q[group] <= time_extended[8*group +: 8] == 8'd0;
    end
  end

  // borrow into each bit: all lower groups zero, and all lower bits of its group
  for (genvar group = 0; group < 8; group++) begin : g_guard_group
    if (group == 0) begin : g_first
      assign borrow_group[group] = 1'b1;
    end else begin : g_next
      assign borrow_group[group] = &group_zero_q[group-1:0];
    end
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      if (bit_index == 0) begin : g_first
        assign zero_below[8*group] = borrow_group[group];
      end else if (8 * group + bit_index < 60) begin : g_next
        assign zero_below[8*group+bit_index] = borrow_group[group] & ~(|time_q[4+8*group +: bit_index]);
      end
    end
  end

  assign guard_upper = time_q[63:4] ^ zero_below;

  always_ff @(posedge clk) begin
    guard_q <= (&group_zero_q) ? 64'd0 : {guard_upper, time_q[3:0]};
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    logic [63:0] stamp_in;
    logic        mark_in;
    logic        key_in;
    logic [10:0] length_in;
    logic [7:0]  units_in;
    logic        pop;

    logic        alive_seen_q;
    logic        heartbeat;
    logic [11:0] quiet_count_q;
    logic        quiet_q;
    logic        advance;
    logic        advance_q;
    logic        behind_upper_less_q;
    logic        behind_upper_equal_q;
    logic        behind_lower_less_q;
    logic        behind;
    logic        advance_due_q;
    logic [63:0] watermark_q;
    logic [63:0] watermark_next;
    logic        alive_status_q;

    logic        head_valid_q;
    logic [63:0] key_q;
    logic [7:0]  head_units_q;
    logic [1:0]  ahead_valid_q;
    logic [63:0] ahead_stamp_q [2];
    logic [7:0]  ahead_units_q [2];

    logic [2:0]  shifted_valid;
    logic [63:0] shifted_stamp_0;
    logic [63:0] shifted_stamp_1;
    logic [7:0]  shifted_units_0;
    logic [7:0]  shifted_units_1;
    logic        fill_0;
    logic        fill_1;
    logic        fill_2;
    logic        slot_valid_0;
    logic        slot_valid_1;
    logic        slot_valid_2;
    logic [63:0] slot_stamp_0;
    logic [63:0] slot_stamp_1;
    logic [63:0] slot_stamp_2;
    logic [7:0]  slot_units_0;
    logic [7:0]  slot_units_1;
    logic [7:0]  slot_units_2;

    assign stamp_in  = update_stamp[64*p +: 64];
    assign length_in = key_length[11*p +: 11];
    assign units_in  = {1'b0, length_in[10:4]} + 8'd1 + {7'd0, |length_in[3:0]};
    assign pop       = grant_q[p];
    assign mark_in   = mark_valid[p];
    assign key_in    = key_valid[p];

    // heartbeat monitor
    // The timeout compare is registered, so it is made against the timeout
    // less one: quiet_q is high exactly while quiet_count_q >= the timeout.
    assign heartbeat = port_alive[p] != alive_seen_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alive_seen_q   <= 1'b0;
        quiet_count_q  <= '0;
        quiet_q        <= 1'b0;
        alive_status_q <= 1'b0;
      end else begin
        alive_seen_q <= port_alive[p];
        if (heartbeat) begin
          quiet_count_q <= '0;
        end else if (quiet_count_q != 12'hFFF) begin
          quiet_count_q <= quiet_count_q + 12'd1;
        end
        quiet_q        <= ~heartbeat & (quiet_count_q >= idle_limit_q);
        alive_status_q <= ~quiet_q;
      end
    end

    assign advance = port_in_reset[p] | quiet_q;

    // watermark
    // The idle advance is compared over two cycles, the halves first, and
    // applied in the third with the guard of that cycle, which is never
    // smaller. A marker in either compare cycle cancels it, so the advance
    // never lands below a newer marker.
    assign behind = behind_upper_less_q | (behind_upper_equal_q & behind_lower_less_q);

    always_comb begin
      if (mark_in) begin
        watermark_next = stamp_in;
      end else if (advance_due_q) begin
        watermark_next = guard_q;
      end else begin
        watermark_next = watermark_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        watermark_q   <= '0;
        advance_q     <= 1'b0;
        advance_due_q <= 1'b0;
      end else begin
        watermark_q   <= watermark_next;
        advance_q     <= advance & ~mark_in;
        advance_due_q <= advance_q & ~mark_in & behind;
      end
    end

    always_ff @(posedge clk) begin
      behind_upper_less_q  <= half_less(watermark_q[63:32], guard_q[63:32]);
      behind_upper_equal_q <= watermark_q[63:32] == guard_q[63:32];
      behind_lower_less_q  <= half_less(watermark_q[31:0], guard_q[31:0]);
    end

    // key window: head and two keys ahead
    // After a release the window shifts down, and a new key fills the first
    // free slot.
    always_comb begin
      if (pop) begin
        shifted_valid = {1'b0, ahead_valid_q};
        shifted_stamp_0 = ahead_stamp_q[0];
        shifted_units_0 = ahead_units_q[0];
        shifted_stamp_1 = ahead_stamp_q[1];
        shifted_units_1 = ahead_units_q[1];
      end else begin
        shifted_valid = {ahead_valid_q, head_valid_q};
        shifted_stamp_0 = key_q;
        shifted_units_0 = head_units_q;
        shifted_stamp_1 = ahead_stamp_q[0];
        shifted_units_1 = ahead_units_q[0];
      end
    end

    assign fill_0 = key_in & ~shifted_valid[0];
    assign fill_1 = key_in & shifted_valid[0] & ~shifted_valid[1];
    assign fill_2 = key_in & shifted_valid[0] & shifted_valid[1];

    assign slot_valid_0 = shifted_valid[0] | fill_0;
    assign slot_valid_1 = shifted_valid[1] | fill_1;
    assign slot_valid_2 = shifted_valid[2] | fill_2;
    assign slot_stamp_0 = fill_0 ? stamp_in : shifted_stamp_0;
    assign slot_stamp_1 = fill_1 ? stamp_in : shifted_stamp_1;
    assign slot_stamp_2 = fill_2 ? stamp_in : ahead_stamp_q[1];
    assign slot_units_0 = fill_0 ? units_in : shifted_units_0;
    assign slot_units_1 = fill_1 ? units_in : shifted_units_1;
    assign slot_units_2 = fill_2 ? units_in : ahead_units_q[1];

    // key_q is the head stamp while a frame is held, else the watermark
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q  <= 1'b0;
        ahead_valid_q <= '0;
        key_q         <= '0;
      end else begin
        head_valid_q  <= slot_valid_0;
        ahead_valid_q <= {slot_valid_2, slot_valid_1};
        key_q         <= slot_valid_0 ? slot_stamp_0 : watermark_next;
      end
    end

    always_ff @(posedge clk) begin
      head_units_q     <= slot_units_0;
      ahead_stamp_q[0] <= slot_stamp_1;
      ahead_units_q[0] <= slot_units_1;
      ahead_stamp_q[1] <= slot_stamp_2;
      ahead_units_q[1] <= slot_units_2;
    end

    assign key[p]               = key_q;
    assign head_units[p]        = head_units_q;
    assign head_valid[p]        = head_valid_q;
    assign active[p]            = head_valid_q | ~time_stopped;
    assign port_alive_status[p] = alive_status_q;

    // a full window never takes a key
    assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
                     !(key_in && head_valid_q && (ahead_valid_q == 2'b11) && !pop));

  end

  // stage 1: pairwise compares
  // A port that holds no frame while time is stopped takes no part, and ties
  // go to the lower port.
  for (genvar i = 0; i < PORTS - 1; i++) begin : g_row
    for (genvar j = 0; j < PORTS; j++) begin : g_column
      if (i < j) begin : g_compare
        assign before_d[i][j] = active[i] & (~active[j] | ~stamp_less(key[j], key[i]));
      end else begin : g_unused
        assign before_d[i][j] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      before_q        <= '0;
      holds_sample_q  <= '0;
      active_sample_q <= '0;
    end else begin
      before_q        <= before_d;
      holds_sample_q  <= head_valid;
      active_sample_q <= active;
    end
  end

  // stage 2: winner, room in the packer, spacing
  for (genvar i = 0; i < PORTS; i++) begin : g_winner
    for (genvar j = 0; j < PORTS; j++) begin : g_against
      if (j > i) begin : g_later
        assign beats[i][j] = before_q[i][j];
      end else if (j < i) begin : g_earlier
        assign beats[i][j] = ~before_q[j][i];
      end else begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
    assign winner[i] = &beats[i];
    assign room[i]   = {1'b0, head_units[i]} <= pack_free_units;
  end

  assign blocked = grant_any_q | (spacing_q != 7'd0);
  assign grant_d = blocked ? '0 : (winner & holds_sample_q & room);

  always_comb begin
    winner_key   = '0;
    winner_units = '0;
    for (int i = 0; i < PORTS; i++) begin
      winner_key   = winner_key | ({64{winner[i]}} & key[i]);
      winner_units = winner_units | ({8{winner[i]}} & head_units[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q      <= '0;
      grant_any_q  <= 1'b0;
      grant_seen_q <= 1'b0;
      min_key_q    <= '0;
    end else begin
      grant_q      <= grant_d;
      grant_any_q  <= |grant_d;
      grant_seen_q <= grant_any_q;
      // the sample of the cycle after a release is older than the pop
      if (|(winner & active_sample_q) && !grant_seen_q) begin
        min_key_q <= winner_key;
      end
    end
  end

  always_ff @(posedge clk) begin
    chosen_units_q <= winner_units;
  end

  // stage 3: release outputs, late flag, spacing
  // The late compare is split at its sixth level: the halves are registered
  // with the release and joined on the way out.
  always_comb begin
    grant_port = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (grant_q[i]) begin
        grant_port = grant_port | 3'(i);
      end
    end
  end

  // max(3, record words) - 2, with record words = 1 + units / 2
  assign spacing_load = (chosen_units_q[7:1] > 7'd2) ? chosen_units_q[7:1] - 7'd1 : 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_q       <= '0;
      last_stamp_q    <= '0;
      release_valid_q <= 1'b0;
      release_units_q <= '0;
      release_port_q  <= '0;
      late_upper_less_q  <= 1'b0;
      late_upper_equal_q <= 1'b0;
      late_lower_less_q  <= 1'b0;
    end else begin
      if (grant_any_q) begin
        spacing_q <= spacing_load;
      end else if (spacing_q != 7'd0) begin
        spacing_q <= spacing_q - 7'd1;
      end
      release_valid_q <= grant_any_q;
      if (grant_any_q) begin
        last_stamp_q    <= min_key_q;
        release_units_q <= chosen_units_q;
        release_port_q  <= grant_port;
        late_upper_less_q  <= half_less(min_key_q[63:32], last_stamp_q[63:32]);
        late_upper_equal_q <= min_key_q[63:32] == last_stamp_q[63:32];
        late_lower_less_q  <= half_less(min_key_q[31:0], last_stamp_q[31:0]);
      end
    end
  end

  assign release_grant = grant_q;
  assign release_valid = release_valid_q;
  assign release_units = release_units_q;
  assign release_port  = release_port_q;
  assign release_late  = late_upper_less_q | (late_upper_equal_q & late_lower_less_q);
  assign released      = release_valid_q;
  assign late          = release_valid_q & release_late;
  assign min_key       = min_key_q;

  // The released port held a frame and no other port had a smaller key, ties
  // by port, in the keys that the compare stage sampled two cycles earlier.
  for (genvar p = 0; p < PORTS; p++) begin : g_order
    for (genvar q = 0; q < PORTS; q++) begin : g_other
      if (p != q) begin : g_check
        assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
                         !grant_q[p] || !$past(active[q], 2)
                         || ($past(key[p], 2) < $past(key[q], 2))
                         || ((p < q) && ($past(key[p], 2) == $past(key[q], 2))));
      end
    end
    assert property (@(posedge clk) disable iff (!rst_n || !assert_armed) !grant_q[p] || $past(head_valid[p], 2));
  end

endmodule
