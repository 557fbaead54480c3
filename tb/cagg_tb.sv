`timescale 1ns / 1ps

// Self-checking top-level testbench of Lemvig-CAGG
module cagg_tb;
  import cagg_model::*;
  import cagg_tb_pkg::*;
  import cagg_tb_tests::*;

  // clocks and resets
  logic core_clk;
  logic cfg_clk;
  logic ts_clk;
  logic rx_clk [PORTS];
  logic core_rst_n;
  logic cfg_rst_n;
  logic [PORTS-1:0] rx_rst_n;

  // The resets follow the runs' controls 1 ps later. Driven straight from a class
  // method, Verilator does not settle the logic behind an unpacked array.
  initial begin
    core_rst_n = 0;
    cfg_rst_n = 0;
    rx_rst_n = 0;
  end

  always @(core_reset_n) begin
    #0.001;
    core_rst_n = core_reset_n;
  end

  always @(cfg_reset_n) begin
    #0.001;
    cfg_rst_n = cfg_reset_n;
  end

  always @(rx_reset_n) begin
    #0.001;
    rx_rst_n = rx_reset_n;
  end

  // receive streams
  logic [63:0] rx_data [PORTS];
  logic [7:0] rx_keep [PORTS];
  logic rx_valid [PORTS];
  logic rx_sop [PORTS];
  logic rx_eop [PORTS];
  logic rx_err [PORTS];

  // AXI write channels
  logic [63:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_awvalid;
  logic axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;

  // register port
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;

  // time and scan
  logic [63:0] time_gray;
  logic scan_en;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  string test_name;
  cagg_tb_bench bench;

  initial begin
    scan_en = 0;
    scan_in = 0;
    time_gray = 0;
    bench = null;
  end

  // core clock of 0.853 ns
  initial begin
    core_clk = 0;
    forever begin
      #0.427 core_clk = 1;
      #0.426 core_clk = 0;
    end
  end

  initial begin
    cfg_clk = 0;
    forever begin
      #5.0 cfg_clk = 1;
      #5.0 cfg_clk = 0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : rx
    initial begin
      rx_clk[p] = 0;
      wait (clocks_configured);
      #(rx_phase[p]);
      forever begin
        if (!rx_clock_run[p])
          wait (rx_clock_run[p]);
        #(rx_half[p]) rx_clk[p] = 1;
        // a held clock stops high
        if (rx_clock_hold[p])
          wait (!rx_clock_hold[p]);
        #(rx_half[p]) rx_clk[p] = 0;
      end
    end

    cagg_tb_rx #(.PORT(p)) driver (
      .clk(rx_clk[p]),
      .rst_n(rx_rst_n[p]),
      .data(rx_data[p]),
      .keep(rx_keep[p]),
      .valid(rx_valid[p]),
      .sop(rx_sop[p]),
      .eop(rx_eop[p]),
      .err(rx_err[p])
    );
  end

  // time base: a Gray count that steps just after each ts_clk edge
  initial begin
    ts_clk = 0;
    wait (clocks_configured);
    #0.3;
    forever begin
      if (!ts_clock_run)
        wait (ts_clock_run);
      #2.0 ts_clk = 1;
      #2.0 ts_clk = 0;
    end
  end

  always @(posedge ts_clk) begin
    #0.1;
    time_count++;
    time_gray = time_count ^ (time_count >> 1);
  end

  always @(posedge core_clk)
    core_cycle++;

  // scan inputs are ignored in functional operation
  always #97.3 scan_in = {16'($urandom()), $urandom()};

  cagg dut (
    .rx0_clk(rx_clk[0]),
    .rx0_rst_n(rx_rst_n[0]),
    .rx0_data(rx_data[0]),
    .rx0_keep(rx_keep[0]),
    .rx0_valid(rx_valid[0]),
    .rx0_sop(rx_sop[0]),
    .rx0_eop(rx_eop[0]),
    .rx0_err(rx_err[0]),
    .rx1_clk(rx_clk[1]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx1_data(rx_data[1]),
    .rx1_keep(rx_keep[1]),
    .rx1_valid(rx_valid[1]),
    .rx1_sop(rx_sop[1]),
    .rx1_eop(rx_eop[1]),
    .rx1_err(rx_err[1]),
    .rx2_clk(rx_clk[2]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx2_data(rx_data[2]),
    .rx2_keep(rx_keep[2]),
    .rx2_valid(rx_valid[2]),
    .rx2_sop(rx_sop[2]),
    .rx2_eop(rx_eop[2]),
    .rx2_err(rx_err[2]),
    .rx3_clk(rx_clk[3]),
    .rx3_rst_n(rx_rst_n[3]),
    .rx3_data(rx_data[3]),
    .rx3_keep(rx_keep[3]),
    .rx3_valid(rx_valid[3]),
    .rx3_sop(rx_sop[3]),
    .rx3_eop(rx_eop[3]),
    .rx3_err(rx_err[3]),
    .rx4_clk(rx_clk[4]),
    .rx4_rst_n(rx_rst_n[4]),
    .rx4_data(rx_data[4]),
    .rx4_keep(rx_keep[4]),
    .rx4_valid(rx_valid[4]),
    .rx4_sop(rx_sop[4]),
    .rx4_eop(rx_eop[4]),
    .rx4_err(rx_err[4]),
    .rx5_clk(rx_clk[5]),
    .rx5_rst_n(rx_rst_n[5]),
    .rx5_data(rx_data[5]),
    .rx5_keep(rx_keep[5]),
    .rx5_valid(rx_valid[5]),
    .rx5_sop(rx_sop[5]),
    .rx5_eop(rx_eop[5]),
    .rx5_err(rx_err[5]),
    .rx6_clk(rx_clk[6]),
    .rx6_rst_n(rx_rst_n[6]),
    .rx6_data(rx_data[6]),
    .rx6_keep(rx_keep[6]),
    .rx6_valid(rx_valid[6]),
    .rx6_sop(rx_sop[6]),
    .rx6_eop(rx_eop[6]),
    .rx6_err(rx_err[6]),
    .rx7_clk(rx_clk[7]),
    .rx7_rst_n(rx_rst_n[7]),
    .rx7_data(rx_data[7]),
    .rx7_keep(rx_keep[7]),
    .rx7_valid(rx_valid[7]),
    .rx7_sop(rx_sop[7]),
    .rx7_eop(rx_eop[7]),
    .rx7_err(rx_err[7]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .ts_clk(ts_clk),
    .time_gray(time_gray),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  cagg_tb_axi axi (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awcache(axi_awcache),
    .awprot(axi_awprot),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready)
  );

  cagg_tb_reg regs (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .req(reg_req),
    .write(reg_write),
    .addr(reg_addr),
    .wdata(reg_wdata),
    .ack(reg_ack),
    .err(reg_err),
    .rdata(reg_rdata)
  );

  // software walks every block as soon as its write response is in
  always @(negedge core_clk)
    if (bench != null && completed_blocks.size() > 0)
      bench.take_blocks();

  initial begin
    int seed;
    longint unsigned start_time;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    scoreboard = new();
    bench = new();
    if (bench.crc32_check() != 32'hCBF4_3926)
      mismatch("the model's CRC-32 of \"123456789\" is not CBF43926");

    // time count, just below a carry into a high bit
    start_time = bench.start_count(test_name);
    time_count = start_time;
    time_gray = start_time ^ (start_time >> 1);
    bench.configure_run(test_name);
    clocks_configured = 1;
    fork
      begin
        #(budget_ns);
        $display("BENCH FAIL: watchdog, the run passed %0.0f ns of simulated time", budget_ns);
        $finish;
      end
    join_none
    note($sformatf("test %s", test_name));
    fork
      bench.software();
    join_none
    bench.run_test(test_name);
    bench.finish_run();
  end

endmodule
