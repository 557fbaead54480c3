// Four-state reset run of the top
`timescale 1ps / 1fs

module four_state_cagg_tb;

  // minimum reset lengths
  localparam realtime RX_RESET   = 50_000;
  localparam realtime CORE_RESET = 50_000;
  localparam realtime CFG_RESET  = 80_000;
  localparam realtime ASSERT_AT  = 20_000;
  localparam int      IDLE_CYCLES = 400;

  logic [7:0] rx_clk = '0;
  logic [7:0] rx_rst_n = '1;
  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       cfg_clk = 1'b0;
  logic       cfg_rst_n = 1'b1;
  logic       ts_clk = 1'b0;
  logic [63:0] time_count = 64'h0000_0000_0012_3400;
  logic [63:0] time_gray;

  logic        axi_awready = 1'b1;
  logic        axi_wready = 1'b1;
  logic [1:0]  axi_bresp = 2'b00;
  logic        axi_bvalid = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        scan_en = 1'b0;
  logic [47:0] scan_in = '0;

  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic [47:0]  scan_out;

  logic window = 1'b0;
  logic report = 1'b0;
  logic [70:0] unknown;

  // clocks
  always #426.6665 core_clk = !core_clk;
  always #5000 cfg_clk = !cfg_clk;
  always #2000 ts_clk = !ts_clk;

  for (genvar port = 0; port < 8; port++) begin : g_rx_clock
    initial begin
      #(port * 317.0);
      forever #1280 rx_clk[port] = !rx_clk[port];
    end
  end

  // time base
  always @(posedge ts_clk) time_count <= time_count + 1;
  assign time_gray = time_count ^ (time_count >> 1);

  // resets
  string unasserted;

  initial begin
    bit named;
    if (!$value$plusargs("unasserted=%s", unasserted)) unasserted = "";
    named = unasserted == "" || unasserted == "core_rst_n" || unasserted == "cfg_rst_n";
    for (int port = 0; port < 8; port++) named |= unasserted == $sformatf("rx%0d_rst_n", port);
    if (!named) begin
      $display("no reset named %s", unasserted);
      $finish;
    end
    if (unasserted != "") $display("reset left unasserted: %s", unasserted);
    #(ASSERT_AT);
    for (int port = 0; port < 8; port++) begin
      if (unasserted != $sformatf("rx%0d_rst_n", port)) rx_rst_n[port] = 1'b0;
    end
    if (unasserted != "core_rst_n") core_rst_n = 1'b0;
    if (unasserted != "cfg_rst_n") cfg_rst_n = 1'b0;
  end

  initial begin
    #(ASSERT_AT + RX_RESET) rx_rst_n = '1;
  end

  initial begin
    #(ASSERT_AT + CORE_RESET) core_rst_n = 1'b1;
  end

  initial begin
    #(ASSERT_AT + CFG_RESET) cfg_rst_n = 1'b1;
    window = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    window = 1'b0;
    $display("four-state run of cagg: %0d core cycles checked after the last reset release at %0.3f ns",
             IDLE_CYCLES, (ASSERT_AT + CFG_RESET) / 1000.0);
    $display("  %-28s %-10s %-14s", "output", "clock", "checked while");
    #1 report = 1'b1;
    #($bits(unknown) + 1);
    if (|unknown) begin
      $display("four-state cagg: FAIL, %0d outputs unknown after reset", $countones(unknown));
    end else begin
      $display("four-state cagg: PASS, %0d outputs known after reset", $bits(unknown));
    end
    $finish;
  end

  cagg u_dut (
    .rx0_clk (rx_clk[0]), .rx0_rst_n (rx_rst_n[0]), .rx0_data (64'd0), .rx0_keep (8'd0),
    .rx0_valid (1'b0), .rx0_sop (1'b0), .rx0_eop (1'b0), .rx0_err (1'b0),
    .rx1_clk (rx_clk[1]), .rx1_rst_n (rx_rst_n[1]), .rx1_data (64'd0), .rx1_keep (8'd0),
    .rx1_valid (1'b0), .rx1_sop (1'b0), .rx1_eop (1'b0), .rx1_err (1'b0),
    .rx2_clk (rx_clk[2]), .rx2_rst_n (rx_rst_n[2]), .rx2_data (64'd0), .rx2_keep (8'd0),
    .rx2_valid (1'b0), .rx2_sop (1'b0), .rx2_eop (1'b0), .rx2_err (1'b0),
    .rx3_clk (rx_clk[3]), .rx3_rst_n (rx_rst_n[3]), .rx3_data (64'd0), .rx3_keep (8'd0),
    .rx3_valid (1'b0), .rx3_sop (1'b0), .rx3_eop (1'b0), .rx3_err (1'b0),
    .rx4_clk (rx_clk[4]), .rx4_rst_n (rx_rst_n[4]), .rx4_data (64'd0), .rx4_keep (8'd0),
    .rx4_valid (1'b0), .rx4_sop (1'b0), .rx4_eop (1'b0), .rx4_err (1'b0),
    .rx5_clk (rx_clk[5]), .rx5_rst_n (rx_rst_n[5]), .rx5_data (64'd0), .rx5_keep (8'd0),
    .rx5_valid (1'b0), .rx5_sop (1'b0), .rx5_eop (1'b0), .rx5_err (1'b0),
    .rx6_clk (rx_clk[6]), .rx6_rst_n (rx_rst_n[6]), .rx6_data (64'd0), .rx6_keep (8'd0),
    .rx6_valid (1'b0), .rx6_sop (1'b0), .rx6_eop (1'b0), .rx6_err (1'b0),
    .rx7_clk (rx_clk[7]), .rx7_rst_n (rx_rst_n[7]), .rx7_data (64'd0), .rx7_keep (8'd0),
    .rx7_valid (1'b0), .rx7_sop (1'b0), .rx7_eop (1'b0), .rx7_err (1'b0),
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .axi_awaddr (axi_awaddr), .axi_awlen (axi_awlen), .axi_awsize (axi_awsize),
    .axi_awburst (axi_awburst), .axi_awcache (axi_awcache), .axi_awprot (axi_awprot),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready),
    .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb), .axi_wlast (axi_wlast),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready),
    .axi_bresp (axi_bresp), .axi_bvalid (axi_bvalid), .axi_bready (axi_bready),
    .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n), .reg_req (reg_req), .reg_write (reg_write),
    .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_ack (reg_ack), .reg_err (reg_err),
    .reg_rdata (reg_rdata),
    .ts_clk (ts_clk), .time_gray (time_gray),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // partition boundaries
  wire [7:0]        q_valid       = u_dut.q_valid;
  wire [7:0][127:0] q_data        = u_dut.q_data;
  wire [7:0]        q_ready       = u_dut.q_ready;
  wire [7:0]        port_alive    = u_dut.port_alive;
  wire [7:0]        port_in_reset = u_dut.port_in_reset;
  wire [7:0]        cfg_req       = u_dut.cfg_req;
  wire [7:0]        cfg_ack       = u_dut.cfg_ack;

  // top outputs
  four_state_probe #(.NAME ("axi_awvalid"), .CLOCK ("core_clk"), .QUALIFIER ("always"),
                     .ORDER (0)) u_axi_awvalid (
    .clk (core_clk), .window (window), .qualifier (1'b1), .value (axi_awvalid),
    .report (report), .unknown (unknown[0])
  );

  four_state_probe #(.NAME ("axi_awlen"), .CLOCK ("core_clk"), .QUALIFIER ("always"), .WIDTH (8),
                     .ORDER (1)) u_axi_awlen (
    .clk (core_clk), .window (window), .qualifier (1'b1), .value (axi_awlen),
    .report (report), .unknown (unknown[1])
  );

  four_state_probe #(.NAME ("axi_awsize"), .CLOCK ("core_clk"), .QUALIFIER ("always"), .WIDTH (3),
                     .ORDER (2)) u_axi_awsize (
    .clk (core_clk), .window (window), .qualifier (1'b1), .value (axi_awsize),
    .report (report), .unknown (unknown[2])
  );

  four_state_probe #(.NAME ("axi_awburst"), .CLOCK ("core_clk"), .QUALIFIER ("always"), .WIDTH (2),
                     .ORDER (3)) u_axi_awburst (
    .clk (core_clk), .window (window), .qualifier (1'b1), .value (axi_awburst),
    .report (report), .unknown (unknown[3])
  );

  four_state_probe #(.NAME ("axi_awcache"), .CLOCK ("core_clk"), .QUALIFIER ("always"), .WIDTH (4),
                     .ORDER (4)) u_axi_awcache (
    .clk (core_clk), .window (window), .qualifier (1'b1), .value (axi_awcache),
    .report (report), .unknown (unknown[4])
  );

  four_state_probe #(.NAME ("axi_awprot"), .CLOCK ("core_clk"), .QUALIFIER ("always"), .WIDTH (3),
                     .ORDER (5)) u_axi_awprot (
    .clk (core_clk), .window (window), .qualifier (1'b1), .value (axi_awprot),
    .report (report), .unknown (unknown[5])
  );

  four_state_probe #(.NAME ("axi_awaddr"), .CLOCK ("core_clk"), .QUALIFIER ("axi_awvalid"), .WIDTH (64),
                     .ORDER (6)) u_axi_awaddr (
    .clk (core_clk), .window (window), .qualifier (axi_awvalid), .value (axi_awaddr),
    .report (report), .unknown (unknown[6])
  );

  four_state_probe #(.NAME ("axi_wvalid"), .CLOCK ("core_clk"), .QUALIFIER ("always"),
                     .ORDER (7)) u_axi_wvalid (
    .clk (core_clk), .window (window), .qualifier (1'b1), .value (axi_wvalid),
    .report (report), .unknown (unknown[7])
  );

  four_state_probe #(.NAME ("axi_wlast"), .CLOCK ("core_clk"), .QUALIFIER ("always"),
                     .ORDER (8)) u_axi_wlast (
    .clk (core_clk), .window (window), .qualifier (1'b1), .value (axi_wlast),
    .report (report), .unknown (unknown[8])
  );

  four_state_probe #(.NAME ("axi_wstrb"), .CLOCK ("core_clk"), .QUALIFIER ("always"), .WIDTH (32),
                     .ORDER (9)) u_axi_wstrb (
    .clk (core_clk), .window (window), .qualifier (1'b1), .value (axi_wstrb),
    .report (report), .unknown (unknown[9])
  );

  four_state_probe #(.NAME ("axi_wdata"), .CLOCK ("core_clk"), .QUALIFIER ("axi_wvalid"), .WIDTH (256),
                     .ORDER (10)) u_axi_wdata (
    .clk (core_clk), .window (window), .qualifier (axi_wvalid), .value (axi_wdata),
    .report (report), .unknown (unknown[10])
  );

  four_state_probe #(.NAME ("axi_bready"), .CLOCK ("core_clk"), .QUALIFIER ("always"),
                     .ORDER (11)) u_axi_bready (
    .clk (core_clk), .window (window), .qualifier (1'b1), .value (axi_bready),
    .report (report), .unknown (unknown[11])
  );

  four_state_probe #(.NAME ("reg_ack"), .CLOCK ("cfg_clk"), .QUALIFIER ("always"),
                     .ORDER (12)) u_reg_ack (
    .clk (cfg_clk), .window (window), .qualifier (1'b1), .value (reg_ack),
    .report (report), .unknown (unknown[12])
  );

  four_state_probe #(.NAME ("reg_err"), .CLOCK ("cfg_clk"), .QUALIFIER ("reg_ack"),
                     .ORDER (13)) u_reg_err (
    .clk (cfg_clk), .window (window), .qualifier (reg_ack), .value (reg_err),
    .report (report), .unknown (unknown[13])
  );

  four_state_probe #(.NAME ("reg_rdata"), .CLOCK ("cfg_clk"), .QUALIFIER ("reg_ack"), .WIDTH (32),
                     .ORDER (14)) u_reg_rdata (
    .clk (cfg_clk), .window (window), .qualifier (reg_ack), .value (reg_rdata),
    .report (report), .unknown (unknown[14])
  );

  // control signals at each partition boundary
  localparam int TOP_PROBES  = 15;
  localparam int PORT_PROBES = 7;

  for (genvar port = 0; port < 8; port++) begin : g_port
    four_state_probe #(.NAME ("q_valid"), .INDEX (port), .CLOCK ("core_clk"), .QUALIFIER ("always"),
                       .ORDER (TOP_PROBES + PORT_PROBES * port + 0)) u_q_valid (
      .clk (core_clk), .window (window), .qualifier (1'b1), .value (q_valid[port]),
      .report (report), .unknown (unknown[TOP_PROBES + PORT_PROBES * port + 0])
    );

    four_state_probe #(.NAME ("q_data"), .INDEX (port), .CLOCK ("core_clk"), .QUALIFIER ("q_valid"), .WIDTH (128),
                       .ORDER (TOP_PROBES + PORT_PROBES * port + 1)) u_q_data (
      .clk (core_clk), .window (window), .qualifier (q_valid[port]), .value (q_data[port]),
      .report (report), .unknown (unknown[TOP_PROBES + PORT_PROBES * port + 1])
    );

    four_state_probe #(.NAME ("q_ready"), .INDEX (port), .CLOCK ("core_clk"), .QUALIFIER ("always"),
                       .ORDER (TOP_PROBES + PORT_PROBES * port + 2)) u_q_ready (
      .clk (core_clk), .window (window), .qualifier (1'b1), .value (q_ready[port]),
      .report (report), .unknown (unknown[TOP_PROBES + PORT_PROBES * port + 2])
    );

    four_state_probe #(.NAME ("port_alive"), .INDEX (port), .CLOCK ("core_clk"), .QUALIFIER ("always"),
                       .ORDER (TOP_PROBES + PORT_PROBES * port + 3)) u_port_alive (
      .clk (core_clk), .window (window), .qualifier (1'b1), .value (port_alive[port]),
      .report (report), .unknown (unknown[TOP_PROBES + PORT_PROBES * port + 3])
    );

    four_state_probe #(.NAME ("port_in_reset"), .INDEX (port), .CLOCK ("core_clk"), .QUALIFIER ("always"),
                       .ORDER (TOP_PROBES + PORT_PROBES * port + 4)) u_port_in_reset (
      .clk (core_clk), .window (window), .qualifier (1'b1), .value (port_in_reset[port]),
      .report (report), .unknown (unknown[TOP_PROBES + PORT_PROBES * port + 4])
    );

    four_state_probe #(.NAME ("cfg_req"), .INDEX (port), .CLOCK ("cfg_clk"), .QUALIFIER ("always"),
                       .ORDER (TOP_PROBES + PORT_PROBES * port + 5)) u_cfg_req (
      .clk (cfg_clk), .window (window), .qualifier (1'b1), .value (cfg_req[port]),
      .report (report), .unknown (unknown[TOP_PROBES + PORT_PROBES * port + 5])
    );

    four_state_probe #(.NAME ("cfg_ack"), .INDEX (port), .CLOCK ("rx_clk"), .QUALIFIER ("always"),
                       .ORDER (TOP_PROBES + PORT_PROBES * port + 6)) u_cfg_ack (
      .clk (rx_clk[port]), .window (window), .qualifier (1'b1), .value (cfg_ack[port]),
      .report (report), .unknown (unknown[TOP_PROBES + PORT_PROBES * port + 6])
    );
  end

endmodule
