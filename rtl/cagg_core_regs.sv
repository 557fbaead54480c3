// Top register file and event counters in core_clk. An access arrives as a
// request toggle with the address and data held by the register port. It
// starts in one cycle, which holds the read data, and ends in the next, which
// writes a configuration register and flips the acknowledge toggle. The
// configuration registers sit behind one clock gate, since they change only on
// a register write.
module cagg_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register handshake
  input  logic        core_req,
  input  logic        core_write,
  input  logic [9:0]  core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  // configuration
  output logic        run,
  output logic        dup_drop,
  output logic [11:0] idle_timeout,
  output logic [15:0] dup_window,
  output logic [15:0] flush_timeout,
  output logic [63:0] ring_base,
  output logic [19:0] ring_blocks,
  output logic [19:0] ring_read,

  // status
  input  logic [19:0] ring_write,
  input  logic        time_stopped,
  input  logic [7:0]  port_alive_status,
  input  logic [7:0]  port_in_reset,

  // events
  input  logic        released,
  input  logic        late,
  input  logic        written,
  input  logic        duplicate,
  input  logic        block_done,
  input  logic        axi_error
);

  // word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_IDLE_TIMEOUT  = 10'h003;
  localparam logic [9:0] ADDR_DUP_WINDOW    = 10'h004;
  localparam logic [9:0] ADDR_FLUSH_TIMEOUT = 10'h005;
  localparam logic [9:0] ADDR_RING_BASE_LO  = 10'h008;
  localparam logic [9:0] ADDR_RING_BASE_HI  = 10'h009;
  localparam logic [9:0] ADDR_RING_BLOCKS   = 10'h00A;
  localparam logic [9:0] ADDR_RING_WRITE    = 10'h00B;
  localparam logic [9:0] ADDR_RING_READ     = 10'h00C;
  localparam logic [9:0] ADDR_RELEASED      = 10'h010;
  localparam logic [9:0] ADDR_WRITTEN       = 10'h011;
  localparam logic [9:0] ADDR_LATE          = 10'h012;
  localparam logic [9:0] ADDR_DUPLICATES    = 10'h013;
  localparam logic [9:0] ADDR_BLOCKS        = 10'h014;
  localparam logic [9:0] ADDR_AXI_ERRORS    = 10'h015;

  localparam logic [31:0] BLOCK_ID          = 32'h4341_4747;
  localparam logic [11:0] IDLE_TIMEOUT_MIN  = 12'd586;
  localparam logic [11:0] IDLE_TIMEOUT_MAX  = 12'd2930;
  localparam logic [11:0] IDLE_TIMEOUT_INIT = 12'd1172;
  localparam logic [15:0] DUP_WINDOW_INIT   = 16'd10;
  localparam logic [15:0] FLUSH_INIT        = 16'd1172;

  localparam int EVENTS = 6;

  logic        request_sync;
  logic        first_cycle_q;
  logic        active_q;
  logic        start;
  logic        write_start;
  logic        config_write;
  logic [7:0]  write_select_q;
  logic        gated_clk;
  logic [11:0] idle_timeout_clamped;
  logic [31:0] read_value;

  logic [20:0]       ring_base_low_q;
  logic [31:0]       ring_base_high_q;
  logic              stopped_seen_q;
  logic [EVENTS-1:0] event_q;
  logic [31:0]       count_q [EVENTS];

  // request toggle
  cagg_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (core_req),
    .q   (request_sync)
  );

  // The acknowledge toggle is loaded from the request in the first cycle after
  // reset and held during reset. Copying it during reset could make an access
  // look complete to the register port before that port sees us in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_cycle_q <= 1'b1;
      active_q      <= 1'b0;
    end else begin
      first_cycle_q <= 1'b0;
      active_q      <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && first_cycle_q) begin
      core_ack <= request_sync;
    end else if (active_q) begin
      core_ack <= ~core_ack;
    end
  end

  assign start       = rst_n && !first_cycle_q && !active_q && (request_sync != core_ack);
  assign write_start = start && core_write;

  // configuration bank
  // The address is decoded into one write flag a register in the cycle of the
  // start, and the register is written a cycle later, at the edge that flips
  // the acknowledge. The port holds the address and data until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= '0;
    end else begin
      write_select_q[0] <= write_start && core_addr == ADDR_CTRL;
      write_select_q[1] <= write_start && core_addr == ADDR_IDLE_TIMEOUT;
      write_select_q[2] <= write_start && core_addr == ADDR_DUP_WINDOW;
      write_select_q[3] <= write_start && core_addr == ADDR_FLUSH_TIMEOUT;
      write_select_q[4] <= write_start && core_addr == ADDR_RING_BASE_LO;
      write_select_q[5] <= write_start && core_addr == ADDR_RING_BASE_HI;
      write_select_q[6] <= write_start && core_addr == ADDR_RING_BLOCKS;
      write_select_q[7] <= write_start && core_addr == ADDR_RING_READ;
    end
  end

  assign config_write = |write_select_q;

  cagg_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // clamp on the register field
  assign idle_timeout_clamped = core_wdata[11:0] < IDLE_TIMEOUT_MIN ? IDLE_TIMEOUT_MIN
                              : core_wdata[11:0] > IDLE_TIMEOUT_MAX ? IDLE_TIMEOUT_MAX
                              : core_wdata[11:0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      run              <= 1'b0;
      dup_drop         <= 1'b0;
      idle_timeout     <= IDLE_TIMEOUT_INIT;
      dup_window       <= DUP_WINDOW_INIT;
      flush_timeout    <= FLUSH_INIT;
      ring_base_low_q  <= '0;
      ring_base_high_q <= '0;
      ring_blocks      <= '0;
      ring_read        <= '0;
    end else begin
      if (write_select_q[0]) begin
        run      <= core_wdata[0];
        dup_drop <= core_wdata[1];
      end
      if (write_select_q[1]) idle_timeout     <= idle_timeout_clamped;
      if (write_select_q[2]) dup_window       <= core_wdata[15:0];
      if (write_select_q[3]) flush_timeout    <= core_wdata[15:0];
      if (write_select_q[4]) ring_base_low_q  <= core_wdata[31:11];
      if (write_select_q[5]) ring_base_high_q <= core_wdata;
      if (write_select_q[6]) ring_blocks      <= core_wdata[19:0];
      if (write_select_q[7]) ring_read        <= core_wdata[19:0];
    end
  end

  assign ring_base = {ring_base_high_q, ring_base_low_q, 11'b0};

  // time stopped, sticky
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped_seen_q <= 1'b0;
    end else if (time_stopped) begin
      stopped_seen_q <= 1'b1;
    end else if (write_start && core_addr == ADDR_STATUS && core_wdata[1]) begin
      stopped_seen_q <= 1'b0;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {axi_error, block_done, duplicate, late, written, released};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < EVENTS; index++) begin
      if (!rst_n) begin
        count_q[index] <= '0;
      end else if (event_q[index]) begin
        count_q[index] <= count_q[index] + 32'd1;
      end
    end
  end

  // read data
  always_comb begin
    case (core_addr)
      ADDR_ID:            read_value = BLOCK_ID;
      ADDR_CTRL:          read_value = {30'b0, dup_drop, run};
      ADDR_STATUS:        read_value = {port_in_reset, port_alive_status, 14'b0, stopped_seen_q, time_stopped};
      ADDR_IDLE_TIMEOUT:  read_value = {20'b0, idle_timeout};
      ADDR_DUP_WINDOW:    read_value = {16'b0, dup_window};
      ADDR_FLUSH_TIMEOUT: read_value = {16'b0, flush_timeout};
      ADDR_RING_BASE_LO:  read_value = {ring_base_low_q, 11'b0};
      ADDR_RING_BASE_HI:  read_value = ring_base_high_q;
      ADDR_RING_BLOCKS:   read_value = {12'b0, ring_blocks};
      ADDR_RING_WRITE:    read_value = {12'b0, ring_write};
      ADDR_RING_READ:     read_value = {12'b0, ring_read};
      ADDR_RELEASED:      read_value = count_q[0];
      ADDR_WRITTEN:       read_value = count_q[1];
      ADDR_LATE:          read_value = count_q[2];
      ADDR_DUPLICATES:    read_value = count_q[3];
      ADDR_BLOCKS:        read_value = count_q[4];
      ADDR_AXI_ERRORS:    read_value = count_q[5];
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      core_rdata <= core_write ? 32'b0 : read_value;
    end
  end

endmodule
