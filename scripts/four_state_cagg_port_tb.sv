// Four-state reset run of the port partition
`timescale 1ps / 1fs

module four_state_cagg_port_tb;

  // minimum reset lengths
  localparam realtime RX_RESET    = 50_000;
  localparam realtime CORE_RESET  = 50_000;
  localparam realtime ASSERT_AT   = 20_000;
  localparam int      IDLE_CYCLES = 400;

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b1;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ts_clk = 1'b0;
  logic [63:0] time_count = 64'h0000_0000_0012_3400;
  logic [63:0] time_gray;

  logic [127:0] q_data;
  logic         q_valid;
  logic         port_alive;
  logic         port_in_reset;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [3:0]   scan_out;

  logic       window = 1'b0;
  logic       report = 1'b0;
  logic [5:0] unknown;

  // clocks
  always #426.6665 core_clk = !core_clk;
  always #2000 ts_clk = !ts_clk;

  initial begin
    #317;
    forever #1280 rx_clk = !rx_clk;
  end

  // time base
  always @(posedge ts_clk) time_count <= time_count + 1;
  assign time_gray = time_count ^ (time_count >> 1);

  // resets
  string unasserted;

  initial begin
    if (!$value$plusargs("unasserted=%s", unasserted)) unasserted = "";
    if (unasserted != "" && unasserted != "core_rst_n" && unasserted != "rx_rst_n") begin
      $display("no reset named %s", unasserted);
      $finish;
    end
    if (unasserted != "") $display("reset left unasserted: %s", unasserted);
    #(ASSERT_AT);
    if (unasserted != "rx_rst_n") rx_rst_n = 1'b0;
    if (unasserted != "core_rst_n") core_rst_n = 1'b0;
  end

  initial begin
    #(ASSERT_AT + RX_RESET) rx_rst_n = 1'b1;
  end

  initial begin
    #(ASSERT_AT + CORE_RESET) core_rst_n = 1'b1;
    window = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    window = 1'b0;
    $display("four-state run of cagg_port: %0d core cycles checked after the last reset release at %0.3f ns",
             IDLE_CYCLES, (ASSERT_AT + CORE_RESET) / 1000.0);
    $display("  %-28s %-10s %-14s", "output", "clock", "checked while");
    #1 report = 1'b1;
    #($bits(unknown) + 1);
    if (|unknown) begin
      $display("four-state cagg_port: FAIL, %0d outputs unknown after reset", $countones(unknown));
    end else begin
      $display("four-state cagg_port: PASS, %0d outputs known after reset", $bits(unknown));
    end
    $finish;
  end

  cagg_port u_dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (64'd0),
    .rx_keep       (8'd0),
    .rx_valid      (1'b0),
    .rx_sop        (1'b0),
    .rx_eop        (1'b0),
    .rx_err        (1'b0),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .q_data        (q_data),
    .q_valid       (q_valid),
    .q_ready       (1'b1),
    .port_alive    (port_alive),
    .port_in_reset (port_in_reset),
    .time_gray     (time_gray),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // cfg_rdata is read in the cycle after cfg_ack toggles
  logic cfg_ack_previous;
  always @(posedge rx_clk) cfg_ack_previous <= cfg_ack;

  four_state_probe #(.NAME ("q_valid"), .CLOCK ("core_clk"), .QUALIFIER ("always"), .ORDER (0))
    u_q_valid (.clk (core_clk), .window (window), .qualifier (1'b1), .value (q_valid),
               .report (report), .unknown (unknown[0]));

  four_state_probe #(.NAME ("q_data"), .CLOCK ("core_clk"), .QUALIFIER ("q_valid"), .WIDTH (128), .ORDER (1))
    u_q_data (.clk (core_clk), .window (window), .qualifier (q_valid), .value (q_data),
              .report (report), .unknown (unknown[1]));

  four_state_probe #(.NAME ("port_alive"), .CLOCK ("core_clk"), .QUALIFIER ("always"), .ORDER (2))
    u_port_alive (.clk (core_clk), .window (window), .qualifier (1'b1), .value (port_alive),
                  .report (report), .unknown (unknown[2]));

  four_state_probe #(.NAME ("port_in_reset"), .CLOCK ("core_clk"), .QUALIFIER ("always"), .ORDER (3))
    u_port_in_reset (.clk (core_clk), .window (window), .qualifier (1'b1), .value (port_in_reset),
                     .report (report), .unknown (unknown[3]));

  four_state_probe #(.NAME ("cfg_ack"), .CLOCK ("rx_clk"), .QUALIFIER ("always"), .ORDER (4))
    u_cfg_ack (.clk (rx_clk), .window (window), .qualifier (1'b1), .value (cfg_ack),
               .report (report), .unknown (unknown[4]));

  four_state_probe #(.NAME ("cfg_rdata"), .CLOCK ("rx_clk"), .QUALIFIER ("cfg_ack toggle"), .WIDTH (32),
                     .ORDER (5))
    u_cfg_rdata (.clk (rx_clk), .window (window), .qualifier (cfg_ack ^ cfg_ack_previous),
                 .value (cfg_rdata), .report (report), .unknown (unknown[5]));

endmodule
