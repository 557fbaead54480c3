// Port registers and counters behind the register handshake. A request toggle
// that differs from our acknowledge toggle starts one access, which completes
// in that cycle and flips the acknowledge. The rule registers are written
// rarely, so each rule bank runs on its own gated clock.
module port_regs #(
  parameter int RULES = 4
) (
  input  logic                   rx_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  output logic                   port_enable,
  output logic                   filter_enable,
  output logic [10:0]            snap_length,
  output logic [RULES-1:0]       rule_enable,
  output logic [RULES-1:0][5:0]  rule_offset,
  output logic [RULES-1:0][63:0] rule_value,
  output logic [RULES-1:0][63:0] rule_mask,
  input  logic                   count_frame,
  input  logic                   count_captured,
  input  logic                   count_filtered,
  input  logic                   count_dropped_start,
  input  logic                   count_dropped_record,
  input  logic                   count_error,
  input  logic                   count_abort
);

  // word addresses
  localparam logic [7:0] ADDRESS_CTRL        = 8'h00;
  localparam logic [7:0] ADDRESS_SNAP        = 8'h01;
  localparam logic [7:0] ADDRESS_RULE_ENABLE = 8'h02;
  localparam logic [7:0] ADDRESS_RULE_COUNT  = 8'h03;
  localparam logic [7:0] ADDRESS_FRAMES      = 8'h04;
  localparam logic [7:0] ADDRESS_CAPTURED    = 8'h05;
  localparam logic [7:0] ADDRESS_FILTERED    = 8'h06;
  localparam logic [7:0] ADDRESS_DROPPED     = 8'h07;
  localparam logic [7:0] ADDRESS_ERRORS      = 8'h08;
  localparam logic [7:0] ADDRESS_ABORTED     = 8'h09;
  localparam logic [4:0] RULE_BANK_FIRST     = 5'h08;

  localparam logic [2:0] RULE_WORD_OFFSET   = 3'd0;
  localparam logic [2:0] RULE_WORD_VALUE    = 3'd1;
  localparam logic [2:0] RULE_WORD_VALUE_HI = 3'd2;
  localparam logic [2:0] RULE_WORD_MASK     = 3'd3;
  localparam logic [2:0] RULE_WORD_MASK_HI  = 3'd4;

  localparam logic [10:0] SNAP_MINIMUM = 11'd64;
  localparam logic [10:0] SNAP_MAXIMUM = 11'd1920;
  localparam logic [5:0]  OFFSET_MAXIMUM = 6'd56;

  logic        request_synced;
  logic        pending;
  logic        access;
  logic        write_access;
  logic [31:0] read_value;
  logic [10:0] snap_written;
  logic [5:0]  offset_written;
  logic        rule_address;
  logic [4:0]  rule_bank;
  logic [31:0] bank_read [RULES];

  logic [31:0] frames_q;
  logic [31:0] captured_q;
  logic [31:0] filtered_q;
  logic [31:0] dropped_q;
  logic [31:0] errors_q;
  logic [31:0] aborted_q;

  cagg_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (rx_clk),
    .d   (cfg_req),
    .q   (request_synced)
  );

  assign pending = request_synced != cfg_ack;
  assign access = rst_n && pending;
  assign write_access = access && cfg_write;
  assign rule_bank = cfg_addr[7:3] - RULE_BANK_FIRST;
  assign rule_address = (cfg_addr[7:3] >= RULE_BANK_FIRST) && (cfg_addr[7:3] < RULE_BANK_FIRST + 5'(RULES));

  // write clamps
  always_comb begin
    snap_written = cfg_wdata[10:0];
    if (snap_written < SNAP_MINIMUM) begin
      snap_written = SNAP_MINIMUM;
    end else if (snap_written > SNAP_MAXIMUM) begin
      snap_written = SNAP_MAXIMUM;
    end
    offset_written = cfg_wdata[5:0];
    if (offset_written > OFFSET_MAXIMUM) begin
      offset_written = OFFSET_MAXIMUM;
    end
  end

  // acknowledge and read data
  // The register port sees our reset only well after we do, so a reset must
  // not change read data that has been acknowledged. A request that is
  // pending during reset is acknowledged without effect, and a read then
  // returns the registers as they stand, which is their reset value (or their
  // old value at the first edge of the reset).
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      cfg_ack <= request_synced;
    end else if (access) begin
      cfg_ack <= !cfg_ack;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (pending && !cfg_write) begin
      cfg_rdata <= read_value;
    end
  end

  // control registers
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      port_enable   <= 1'b1;
      filter_enable <= 1'b0;
      snap_length   <= SNAP_MAXIMUM;
      rule_enable   <= '0;
    end else if (write_access) begin
      if (cfg_addr == ADDRESS_CTRL) begin
        port_enable   <= cfg_wdata[0];
        filter_enable <= cfg_wdata[1];
      end
      if (cfg_addr == ADDRESS_SNAP) begin
        snap_length <= snap_written;
      end
      if (cfg_addr == ADDRESS_RULE_ENABLE) begin
        rule_enable <= cfg_wdata[RULES-1:0];
      end
    end
  end

  // rule banks
  for (genvar rule = 0; rule < RULES; rule++) begin : gen_rule
    logic        bank_write;
    logic        bank_clk;
    logic [5:0]  offset_q;
    logic [63:0] value_q;
    logic [63:0] mask_q;

    assign bank_write = write_access && rule_address && (rule_bank == 5'(rule));

    cagg_clock_gate u_bank_gate (
      .clk         (rx_clk),
      .enable      (bank_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        offset_q <= '0;
        value_q  <= '0;
        mask_q   <= '0;
      end else begin
        case (cfg_addr[2:0])
          RULE_WORD_OFFSET:   offset_q       <= offset_written;
          RULE_WORD_VALUE:    value_q[31:0]  <= cfg_wdata;
          RULE_WORD_VALUE_HI: value_q[63:32] <= cfg_wdata;
          RULE_WORD_MASK:     mask_q[31:0]   <= cfg_wdata;
          RULE_WORD_MASK_HI:  mask_q[63:32]  <= cfg_wdata;
          default:            ;
        endcase
      end
    end

    assign rule_offset[rule] = offset_q;
    assign rule_value[rule]  = value_q;
    assign rule_mask[rule]   = mask_q;

    always_comb begin
      bank_read[rule] = '0;
      if (rule_address && rule_bank == 5'(rule)) begin
        case (cfg_addr[2:0])
          RULE_WORD_OFFSET:   bank_read[rule] = {26'h0, offset_q};
          RULE_WORD_VALUE:    bank_read[rule] = value_q[31:0];
          RULE_WORD_VALUE_HI: bank_read[rule] = value_q[63:32];
          RULE_WORD_MASK:     bank_read[rule] = mask_q[31:0];
          RULE_WORD_MASK_HI:  bank_read[rule] = mask_q[63:32];
          default:            bank_read[rule] = '0;
        endcase
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (cfg_addr)
      ADDRESS_CTRL:        read_value = {30'h0, filter_enable, port_enable};
      ADDRESS_SNAP:        read_value = {21'h0, snap_length};
      ADDRESS_RULE_ENABLE: read_value = 32'(rule_enable);
      ADDRESS_RULE_COUNT:  read_value = 32'(RULES);
      ADDRESS_FRAMES:      read_value = frames_q;
      ADDRESS_CAPTURED:    read_value = captured_q;
      ADDRESS_FILTERED:    read_value = filtered_q;
      ADDRESS_DROPPED:     read_value = dropped_q;
      ADDRESS_ERRORS:      read_value = errors_q;
      ADDRESS_ABORTED:     read_value = aborted_q;
      default:             read_value = '0;
    endcase
    for (int rule = 0; rule < RULES; rule++) begin
      read_value = read_value | bank_read[rule];
    end
  end

  // counters
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      frames_q   <= '0;
      captured_q <= '0;
      filtered_q <= '0;
      dropped_q  <= '0;
      errors_q   <= '0;
      aborted_q  <= '0;
    end else begin
      frames_q   <= frames_q + 32'(count_frame);
      captured_q <= captured_q + 32'(count_captured);
      filtered_q <= filtered_q + 32'(count_filtered);
      dropped_q  <= dropped_q + 32'(count_dropped_start) + 32'(count_dropped_record);
      errors_q   <= errors_q + 32'(count_error);
      aborted_q  <= aborted_q + 32'(count_abort);
    end
  end

endmodule
