// Lemvig-CAGG top level. Eight port partitions feed their record queues, the
// merge releases frames in timestamp order onto the read bus, and the
// duplicate check, the block packer and the AXI4 master write them to the
// host ring. The register port, the top registers and the time base sit beside.
module cagg (
  // receive port 0
  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic [63:0]  rx0_data,
  input  logic [7:0]   rx0_keep,
  input  logic         rx0_valid,
  input  logic         rx0_sop,
  input  logic         rx0_eop,
  input  logic         rx0_err,

  // receive port 1
  input  logic         rx1_clk,
  input  logic         rx1_rst_n,
  input  logic [63:0]  rx1_data,
  input  logic [7:0]   rx1_keep,
  input  logic         rx1_valid,
  input  logic         rx1_sop,
  input  logic         rx1_eop,
  input  logic         rx1_err,

  // receive port 2
  input  logic         rx2_clk,
  input  logic         rx2_rst_n,
  input  logic [63:0]  rx2_data,
  input  logic [7:0]   rx2_keep,
  input  logic         rx2_valid,
  input  logic         rx2_sop,
  input  logic         rx2_eop,
  input  logic         rx2_err,

  // receive port 3
  input  logic         rx3_clk,
  input  logic         rx3_rst_n,
  input  logic [63:0]  rx3_data,
  input  logic [7:0]   rx3_keep,
  input  logic         rx3_valid,
  input  logic         rx3_sop,
  input  logic         rx3_eop,
  input  logic         rx3_err,

  // receive port 4
  input  logic         rx4_clk,
  input  logic         rx4_rst_n,
  input  logic [63:0]  rx4_data,
  input  logic [7:0]   rx4_keep,
  input  logic         rx4_valid,
  input  logic         rx4_sop,
  input  logic         rx4_eop,
  input  logic         rx4_err,

  // receive port 5
  input  logic         rx5_clk,
  input  logic         rx5_rst_n,
  input  logic [63:0]  rx5_data,
  input  logic [7:0]   rx5_keep,
  input  logic         rx5_valid,
  input  logic         rx5_sop,
  input  logic         rx5_eop,
  input  logic         rx5_err,

  // receive port 6
  input  logic         rx6_clk,
  input  logic         rx6_rst_n,
  input  logic [63:0]  rx6_data,
  input  logic [7:0]   rx6_keep,
  input  logic         rx6_valid,
  input  logic         rx6_sop,
  input  logic         rx6_eop,
  input  logic         rx6_err,

  // receive port 7
  input  logic         rx7_clk,
  input  logic         rx7_rst_n,
  input  logic [63:0]  rx7_data,
  input  logic [7:0]   rx7_keep,
  input  logic         rx7_valid,
  input  logic         rx7_sop,
  input  logic         rx7_eop,
  input  logic         rx7_err,

  // core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // AXI4 write master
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
  output logic         axi_bready,

  // register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  // time
  input  logic         ts_clk,
  input  logic [63:0]  time_gray,

  // scan
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  // resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  // receive streams after the top register row
  logic [7:0][63:0]  stage_data;
  logic [7:0][7:0]   stage_keep;
  logic [7:0]        stage_valid;
  logic [7:0]        stage_sop;
  logic [7:0]        stage_eop;
  logic [7:0]        stage_err;

  // partition outputs and register handshakes
  logic [7:0][127:0] q_data;
  logic [7:0]        q_valid;
  logic [7:0]        q_ready;
  logic [7:0]        port_alive;
  logic [7:0]        port_in_reset;
  logic [7:0]        cfg_req;
  logic [7:0]        cfg_write;
  logic [7:0][7:0]   cfg_addr;
  logic [7:0][31:0]  cfg_wdata;
  logic [7:0]        cfg_ack;
  logic [7:0][31:0]  cfg_rdata;

  // time
  logic [63:0]       ts_gray;
  logic [63:0]       core_time;
  logic              time_stopped;

  // queues and merge
  logic [7:0]        release_grant;
  logic [7:0]        key_valid;
  logic [7:0]        mark_valid;
  logic [511:0]      update_stamp;
  logic [87:0]       key_length;
  logic [7:0]        read_valid;
  logic [7:0]        read_first;
  logic [7:0]        read_last;
  logic [7:0][255:0] read_data;
  logic              release_valid;
  logic [7:0]        release_units;
  logic [2:0]        release_port;
  logic              release_late;
  logic              released;
  logic              late;
  logic [63:0]       min_key;
  logic [7:0]        port_alive_status;

  // read bus, one register stage for every two ports
  logic [3:0]        bus_valid;
  logic [3:0]        bus_first;
  logic [3:0]        bus_last;
  logic [3:0][255:0] bus_data;

  // duplicate check, packer and AXI master
  logic              verdict_valid;
  logic              verdict_duplicate;
  logic [8:0]        pack_free_units;
  logic [10:0]       placed_units;
  logic [10:0]       committed_units;
  logic [6:0]        fill_limit0;
  logic [6:0]        fill_limit1;
  logic              fetch_request;
  logic [6:0]        fetch_address;
  logic              fetch_grant;
  logic [255:0]      fetch_data;
  logic              fetch_done;
  logic [6:0]        fetch_done_word;
  logic              written;
  logic              duplicate;
  logic              block_done;
  logic              axi_error;
  logic [19:0]       ring_write;

  // core register handshake and configuration
  logic              core_req;
  logic              core_write;
  logic [9:0]        core_addr;
  logic [31:0]       core_wdata;
  logic              core_ack;
  logic [31:0]       core_rdata;
  logic              run;
  logic              dup_drop;
  logic [11:0]       idle_timeout;
  logic [15:0]       dup_window;
  logic [15:0]       flush_timeout;
  logic [63:0]       ring_base;
  logic [19:0]       ring_blocks;
  logic [19:0]       ring_read;

  // reset synchronizers
  cagg_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n),
    .done      ()
  );

  cagg_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_rst_sync_n),
    .done      ()
  );

  // port 0
  cagg_rx_stage u_rx_stage0 (
    .rx_clk    (rx0_clk),
    .pin_data  (rx0_data),
    .pin_keep  (rx0_keep),
    .pin_valid (rx0_valid),
    .pin_sop   (rx0_sop),
    .pin_eop   (rx0_eop),
    .pin_err   (rx0_err),
    .rx_data   (stage_data[0]),
    .rx_keep   (stage_keep[0]),
    .rx_valid  (stage_valid[0]),
    .rx_sop    (stage_sop[0]),
    .rx_eop    (stage_eop[0]),
    .rx_err    (stage_err[0])
  );

  cagg_port u_port0 (
    .rx_clk        (rx0_clk),
    .rx_rst_n      (rx0_rst_n),
    .rx_data       (stage_data[0]),
    .rx_keep       (stage_keep[0]),
    .rx_valid      (stage_valid[0]),
    .rx_sop        (stage_sop[0]),
    .rx_eop        (stage_eop[0]),
    .rx_err        (stage_err[0]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .q_data        (q_data[0]),
    .q_valid       (q_valid[0]),
    .q_ready       (q_ready[0]),
    .port_alive    (port_alive[0]),
    .port_in_reset (port_in_reset[0]),
    .time_gray     (ts_gray),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  cagg_queue #(
    .PORT (0)
  ) u_queue0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .q_data        (q_data[0]),
    .q_valid       (q_valid[0]),
    .q_ready       (q_ready[0]),
    .release_grant (release_grant[0]),
    .key_valid     (key_valid[0]),
    .mark_valid    (mark_valid[0]),
    .update_stamp  (update_stamp[63:0]),
    .key_length    (key_length[10:0]),
    .read_valid    (read_valid[0]),
    .read_first    (read_first[0]),
    .read_last     (read_last[0]),
    .read_data     (read_data[0])
  );

  // port 1
  cagg_rx_stage u_rx_stage1 (
    .rx_clk    (rx1_clk),
    .pin_data  (rx1_data),
    .pin_keep  (rx1_keep),
    .pin_valid (rx1_valid),
    .pin_sop   (rx1_sop),
    .pin_eop   (rx1_eop),
    .pin_err   (rx1_err),
    .rx_data   (stage_data[1]),
    .rx_keep   (stage_keep[1]),
    .rx_valid  (stage_valid[1]),
    .rx_sop    (stage_sop[1]),
    .rx_eop    (stage_eop[1]),
    .rx_err    (stage_err[1])
  );

  cagg_port u_port1 (
    .rx_clk        (rx1_clk),
    .rx_rst_n      (rx1_rst_n),
    .rx_data       (stage_data[1]),
    .rx_keep       (stage_keep[1]),
    .rx_valid      (stage_valid[1]),
    .rx_sop        (stage_sop[1]),
    .rx_eop        (stage_eop[1]),
    .rx_err        (stage_err[1]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .q_data        (q_data[1]),
    .q_valid       (q_valid[1]),
    .q_ready       (q_ready[1]),
    .port_alive    (port_alive[1]),
    .port_in_reset (port_in_reset[1]),
    .time_gray     (ts_gray),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  cagg_queue #(
    .PORT (1)
  ) u_queue1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .q_data        (q_data[1]),
    .q_valid       (q_valid[1]),
    .q_ready       (q_ready[1]),
    .release_grant (release_grant[1]),
    .key_valid     (key_valid[1]),
    .mark_valid    (mark_valid[1]),
    .update_stamp  (update_stamp[127:64]),
    .key_length    (key_length[21:11]),
    .read_valid    (read_valid[1]),
    .read_first    (read_first[1]),
    .read_last     (read_last[1]),
    .read_data     (read_data[1])
  );

  // port 2
  cagg_rx_stage u_rx_stage2 (
    .rx_clk    (rx2_clk),
    .pin_data  (rx2_data),
    .pin_keep  (rx2_keep),
    .pin_valid (rx2_valid),
    .pin_sop   (rx2_sop),
    .pin_eop   (rx2_eop),
    .pin_err   (rx2_err),
    .rx_data   (stage_data[2]),
    .rx_keep   (stage_keep[2]),
    .rx_valid  (stage_valid[2]),
    .rx_sop    (stage_sop[2]),
    .rx_eop    (stage_eop[2]),
    .rx_err    (stage_err[2])
  );

  cagg_port u_port2 (
    .rx_clk        (rx2_clk),
    .rx_rst_n      (rx2_rst_n),
    .rx_data       (stage_data[2]),
    .rx_keep       (stage_keep[2]),
    .rx_valid      (stage_valid[2]),
    .rx_sop        (stage_sop[2]),
    .rx_eop        (stage_eop[2]),
    .rx_err        (stage_err[2]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .q_data        (q_data[2]),
    .q_valid       (q_valid[2]),
    .q_ready       (q_ready[2]),
    .port_alive    (port_alive[2]),
    .port_in_reset (port_in_reset[2]),
    .time_gray     (ts_gray),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  cagg_queue #(
    .PORT (2)
  ) u_queue2 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .q_data        (q_data[2]),
    .q_valid       (q_valid[2]),
    .q_ready       (q_ready[2]),
    .release_grant (release_grant[2]),
    .key_valid     (key_valid[2]),
    .mark_valid    (mark_valid[2]),
    .update_stamp  (update_stamp[191:128]),
    .key_length    (key_length[32:22]),
    .read_valid    (read_valid[2]),
    .read_first    (read_first[2]),
    .read_last     (read_last[2]),
    .read_data     (read_data[2])
  );

  // port 3
  cagg_rx_stage u_rx_stage3 (
    .rx_clk    (rx3_clk),
    .pin_data  (rx3_data),
    .pin_keep  (rx3_keep),
    .pin_valid (rx3_valid),
    .pin_sop   (rx3_sop),
    .pin_eop   (rx3_eop),
    .pin_err   (rx3_err),
    .rx_data   (stage_data[3]),
    .rx_keep   (stage_keep[3]),
    .rx_valid  (stage_valid[3]),
    .rx_sop    (stage_sop[3]),
    .rx_eop    (stage_eop[3]),
    .rx_err    (stage_err[3])
  );

  cagg_port u_port3 (
    .rx_clk        (rx3_clk),
    .rx_rst_n      (rx3_rst_n),
    .rx_data       (stage_data[3]),
    .rx_keep       (stage_keep[3]),
    .rx_valid      (stage_valid[3]),
    .rx_sop        (stage_sop[3]),
    .rx_eop        (stage_eop[3]),
    .rx_err        (stage_err[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .q_data        (q_data[3]),
    .q_valid       (q_valid[3]),
    .q_ready       (q_ready[3]),
    .port_alive    (port_alive[3]),
    .port_in_reset (port_in_reset[3]),
    .time_gray     (ts_gray),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  cagg_queue #(
    .PORT (3)
  ) u_queue3 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .q_data        (q_data[3]),
    .q_valid       (q_valid[3]),
    .q_ready       (q_ready[3]),
    .release_grant (release_grant[3]),
    .key_valid     (key_valid[3]),
    .mark_valid    (mark_valid[3]),
    .update_stamp  (update_stamp[255:192]),
    .key_length    (key_length[43:33]),
    .read_valid    (read_valid[3]),
    .read_first    (read_first[3]),
    .read_last     (read_last[3]),
    .read_data     (read_data[3])
  );

  // port 4
  cagg_rx_stage u_rx_stage4 (
    .rx_clk    (rx4_clk),
    .pin_data  (rx4_data),
    .pin_keep  (rx4_keep),
    .pin_valid (rx4_valid),
    .pin_sop   (rx4_sop),
    .pin_eop   (rx4_eop),
    .pin_err   (rx4_err),
    .rx_data   (stage_data[4]),
    .rx_keep   (stage_keep[4]),
    .rx_valid  (stage_valid[4]),
    .rx_sop    (stage_sop[4]),
    .rx_eop    (stage_eop[4]),
    .rx_err    (stage_err[4])
  );

  cagg_port u_port4 (
    .rx_clk        (rx4_clk),
    .rx_rst_n      (rx4_rst_n),
    .rx_data       (stage_data[4]),
    .rx_keep       (stage_keep[4]),
    .rx_valid      (stage_valid[4]),
    .rx_sop        (stage_sop[4]),
    .rx_eop        (stage_eop[4]),
    .rx_err        (stage_err[4]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .q_data        (q_data[4]),
    .q_valid       (q_valid[4]),
    .q_ready       (q_ready[4]),
    .port_alive    (port_alive[4]),
    .port_in_reset (port_in_reset[4]),
    .time_gray     (ts_gray),
    .cfg_req       (cfg_req[4]),
    .cfg_write     (cfg_write[4]),
    .cfg_addr      (cfg_addr[4]),
    .cfg_wdata     (cfg_wdata[4]),
    .cfg_ack       (cfg_ack[4]),
    .cfg_rdata     (cfg_rdata[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  cagg_queue #(
    .PORT (4)
  ) u_queue4 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .q_data        (q_data[4]),
    .q_valid       (q_valid[4]),
    .q_ready       (q_ready[4]),
    .release_grant (release_grant[4]),
    .key_valid     (key_valid[4]),
    .mark_valid    (mark_valid[4]),
    .update_stamp  (update_stamp[319:256]),
    .key_length    (key_length[54:44]),
    .read_valid    (read_valid[4]),
    .read_first    (read_first[4]),
    .read_last     (read_last[4]),
    .read_data     (read_data[4])
  );

  // port 5
  cagg_rx_stage u_rx_stage5 (
    .rx_clk    (rx5_clk),
    .pin_data  (rx5_data),
    .pin_keep  (rx5_keep),
    .pin_valid (rx5_valid),
    .pin_sop   (rx5_sop),
    .pin_eop   (rx5_eop),
    .pin_err   (rx5_err),
    .rx_data   (stage_data[5]),
    .rx_keep   (stage_keep[5]),
    .rx_valid  (stage_valid[5]),
    .rx_sop    (stage_sop[5]),
    .rx_eop    (stage_eop[5]),
    .rx_err    (stage_err[5])
  );

  cagg_port u_port5 (
    .rx_clk        (rx5_clk),
    .rx_rst_n      (rx5_rst_n),
    .rx_data       (stage_data[5]),
    .rx_keep       (stage_keep[5]),
    .rx_valid      (stage_valid[5]),
    .rx_sop        (stage_sop[5]),
    .rx_eop        (stage_eop[5]),
    .rx_err        (stage_err[5]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .q_data        (q_data[5]),
    .q_valid       (q_valid[5]),
    .q_ready       (q_ready[5]),
    .port_alive    (port_alive[5]),
    .port_in_reset (port_in_reset[5]),
    .time_gray     (ts_gray),
    .cfg_req       (cfg_req[5]),
    .cfg_write     (cfg_write[5]),
    .cfg_addr      (cfg_addr[5]),
    .cfg_wdata     (cfg_wdata[5]),
    .cfg_ack       (cfg_ack[5]),
    .cfg_rdata     (cfg_rdata[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  cagg_queue #(
    .PORT (5)
  ) u_queue5 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .q_data        (q_data[5]),
    .q_valid       (q_valid[5]),
    .q_ready       (q_ready[5]),
    .release_grant (release_grant[5]),
    .key_valid     (key_valid[5]),
    .mark_valid    (mark_valid[5]),
    .update_stamp  (update_stamp[383:320]),
    .key_length    (key_length[65:55]),
    .read_valid    (read_valid[5]),
    .read_first    (read_first[5]),
    .read_last     (read_last[5]),
    .read_data     (read_data[5])
  );

  // port 6
  cagg_rx_stage u_rx_stage6 (
    .rx_clk    (rx6_clk),
    .pin_data  (rx6_data),
    .pin_keep  (rx6_keep),
    .pin_valid (rx6_valid),
    .pin_sop   (rx6_sop),
    .pin_eop   (rx6_eop),
    .pin_err   (rx6_err),
    .rx_data   (stage_data[6]),
    .rx_keep   (stage_keep[6]),
    .rx_valid  (stage_valid[6]),
    .rx_sop    (stage_sop[6]),
    .rx_eop    (stage_eop[6]),
    .rx_err    (stage_err[6])
  );

  cagg_port u_port6 (
    .rx_clk        (rx6_clk),
    .rx_rst_n      (rx6_rst_n),
    .rx_data       (stage_data[6]),
    .rx_keep       (stage_keep[6]),
    .rx_valid      (stage_valid[6]),
    .rx_sop        (stage_sop[6]),
    .rx_eop        (stage_eop[6]),
    .rx_err        (stage_err[6]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .q_data        (q_data[6]),
    .q_valid       (q_valid[6]),
    .q_ready       (q_ready[6]),
    .port_alive    (port_alive[6]),
    .port_in_reset (port_in_reset[6]),
    .time_gray     (ts_gray),
    .cfg_req       (cfg_req[6]),
    .cfg_write     (cfg_write[6]),
    .cfg_addr      (cfg_addr[6]),
    .cfg_wdata     (cfg_wdata[6]),
    .cfg_ack       (cfg_ack[6]),
    .cfg_rdata     (cfg_rdata[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  cagg_queue #(
    .PORT (6)
  ) u_queue6 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .q_data        (q_data[6]),
    .q_valid       (q_valid[6]),
    .q_ready       (q_ready[6]),
    .release_grant (release_grant[6]),
    .key_valid     (key_valid[6]),
    .mark_valid    (mark_valid[6]),
    .update_stamp  (update_stamp[447:384]),
    .key_length    (key_length[76:66]),
    .read_valid    (read_valid[6]),
    .read_first    (read_first[6]),
    .read_last     (read_last[6]),
    .read_data     (read_data[6])
  );

  // port 7
  cagg_rx_stage u_rx_stage7 (
    .rx_clk    (rx7_clk),
    .pin_data  (rx7_data),
    .pin_keep  (rx7_keep),
    .pin_valid (rx7_valid),
    .pin_sop   (rx7_sop),
    .pin_eop   (rx7_eop),
    .pin_err   (rx7_err),
    .rx_data   (stage_data[7]),
    .rx_keep   (stage_keep[7]),
    .rx_valid  (stage_valid[7]),
    .rx_sop    (stage_sop[7]),
    .rx_eop    (stage_eop[7]),
    .rx_err    (stage_err[7])
  );

  cagg_port u_port7 (
    .rx_clk        (rx7_clk),
    .rx_rst_n      (rx7_rst_n),
    .rx_data       (stage_data[7]),
    .rx_keep       (stage_keep[7]),
    .rx_valid      (stage_valid[7]),
    .rx_sop        (stage_sop[7]),
    .rx_eop        (stage_eop[7]),
    .rx_err        (stage_err[7]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .q_data        (q_data[7]),
    .q_valid       (q_valid[7]),
    .q_ready       (q_ready[7]),
    .port_alive    (port_alive[7]),
    .port_in_reset (port_in_reset[7]),
    .time_gray     (ts_gray),
    .cfg_req       (cfg_req[7]),
    .cfg_write     (cfg_write[7]),
    .cfg_addr      (cfg_addr[7]),
    .cfg_wdata     (cfg_wdata[7]),
    .cfg_ack       (cfg_ack[7]),
    .cfg_rdata     (cfg_rdata[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  cagg_queue #(
    .PORT (7)
  ) u_queue7 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .q_data        (q_data[7]),
    .q_valid       (q_valid[7]),
    .q_ready       (q_ready[7]),
    .release_grant (release_grant[7]),
    .key_valid     (key_valid[7]),
    .mark_valid    (mark_valid[7]),
    .update_stamp  (update_stamp[511:448]),
    .key_length    (key_length[87:77]),
    .read_valid    (read_valid[7]),
    .read_first    (read_first[7]),
    .read_last     (read_last[7]),
    .read_data     (read_data[7])
  );

  // top scan chains are stitched later
  assign scan_out[47:32] = '0;

  // merge
  cagg_merge u_merge (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .core_time         (core_time),
    .time_stopped      (time_stopped),
    .idle_timeout      (idle_timeout),
    .port_in_reset     (port_in_reset),
    .port_alive        (port_alive),
    .pack_free_units   (pack_free_units),
    .key_valid         (key_valid),
    .mark_valid        (mark_valid),
    .update_stamp      (update_stamp),
    .key_length        (key_length),
    .release_grant     (release_grant),
    .release_valid     (release_valid),
    .release_units     (release_units),
    .release_port      (release_port),
    .release_late      (release_late),
    .released          (released),
    .late              (late),
    .min_key           (min_key),
    .port_alive_status (port_alive_status)
  );

  cagg_read_bus_stage u_read_bus0 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .upstream_valid   (1'b0),
    .upstream_first   (1'b0),
    .upstream_last    (1'b0),
    .upstream_data    (256'b0),
    .even_valid       (read_valid[0]),
    .even_first       (read_first[0]),
    .even_last        (read_last[0]),
    .even_data        (read_data[0]),
    .odd_valid        (read_valid[1]),
    .odd_first        (read_first[1]),
    .odd_last         (read_last[1]),
    .odd_data         (read_data[1]),
    .downstream_valid (bus_valid[0]),
    .downstream_first (bus_first[0]),
    .downstream_last  (bus_last[0]),
    .downstream_data  (bus_data[0])
  );

  cagg_read_bus_stage u_read_bus1 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .upstream_valid   (bus_valid[0]),
    .upstream_first   (bus_first[0]),
    .upstream_last    (bus_last[0]),
    .upstream_data    (bus_data[0]),
    .even_valid       (read_valid[2]),
    .even_first       (read_first[2]),
    .even_last        (read_last[2]),
    .even_data        (read_data[2]),
    .odd_valid        (read_valid[3]),
    .odd_first        (read_first[3]),
    .odd_last         (read_last[3]),
    .odd_data         (read_data[3]),
    .downstream_valid (bus_valid[1]),
    .downstream_first (bus_first[1]),
    .downstream_last  (bus_last[1]),
    .downstream_data  (bus_data[1])
  );

  cagg_read_bus_stage u_read_bus2 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .upstream_valid   (bus_valid[1]),
    .upstream_first   (bus_first[1]),
    .upstream_last    (bus_last[1]),
    .upstream_data    (bus_data[1]),
    .even_valid       (read_valid[4]),
    .even_first       (read_first[4]),
    .even_last        (read_last[4]),
    .even_data        (read_data[4]),
    .odd_valid        (read_valid[5]),
    .odd_first        (read_first[5]),
    .odd_last         (read_last[5]),
    .odd_data         (read_data[5]),
    .downstream_valid (bus_valid[2]),
    .downstream_first (bus_first[2]),
    .downstream_last  (bus_last[2]),
    .downstream_data  (bus_data[2])
  );

  cagg_read_bus_stage u_read_bus3 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .upstream_valid   (bus_valid[2]),
    .upstream_first   (bus_first[2]),
    .upstream_last    (bus_last[2]),
    .upstream_data    (bus_data[2]),
    .even_valid       (read_valid[6]),
    .even_first       (read_first[6]),
    .even_last        (read_last[6]),
    .even_data        (read_data[6]),
    .odd_valid        (read_valid[7]),
    .odd_first        (read_first[7]),
    .odd_last         (read_last[7]),
    .odd_data         (read_data[7]),
    .downstream_valid (bus_valid[3]),
    .downstream_first (bus_first[3]),
    .downstream_last  (bus_last[3]),
    .downstream_data  (bus_data[3])
  );

  // duplicate check, packer and AXI master
  cagg_dedup u_dedup (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .release_valid     (release_valid),
    .min_key           (min_key),
    .record_valid      (bus_valid[3]),
    .record_first      (bus_first[3]),
    .record_data       (bus_data[3]),
    .dup_window        (dup_window),
    .verdict_valid     (verdict_valid),
    .verdict_duplicate (verdict_duplicate)
  );

  cagg_packer u_packer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .release_valid     (release_valid),
    .release_units     (release_units),
    .release_port      (release_port),
    .release_late      (release_late),
    .pack_free_units   (pack_free_units),
    .record_valid      (bus_valid[3]),
    .record_first      (bus_first[3]),
    .record_last       (bus_last[3]),
    .record_data       (bus_data[3]),
    .verdict_valid     (verdict_valid),
    .verdict_duplicate (verdict_duplicate),
    .dup_drop          (dup_drop),
    .flush_timeout     (flush_timeout),
    .placed_units      (placed_units),
    .committed_units   (committed_units),
    .fill_limit0       (fill_limit0),
    .fill_limit1       (fill_limit1),
    .fetch_request     (fetch_request),
    .fetch_address     (fetch_address),
    .fetch_grant       (fetch_grant),
    .fetch_data        (fetch_data),
    .fetch_done        (fetch_done),
    .fetch_done_word   (fetch_done_word),
    .written           (written),
    .duplicate         (duplicate)
  );

  cagg_axi_write u_axi (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .run             (run),
    .ring_base       (ring_base),
    .ring_blocks     (ring_blocks),
    .ring_read       (ring_read),
    .ring_write      (ring_write),
    .block_done      (block_done),
    .axi_error       (axi_error),
    .placed_units    (placed_units),
    .committed_units (committed_units),
    .fill_limit0     (fill_limit0),
    .fill_limit1     (fill_limit1),
    .fetch_request   (fetch_request),
    .fetch_address   (fetch_address),
    .fetch_grant     (fetch_grant),
    .fetch_data      (fetch_data),
    .fetch_done      (fetch_done),
    .fetch_done_word (fetch_done_word),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready)
  );

  // registers
  cagg_regs u_regs (
    .clk           (cfg_clk),
    .rst_n         (cfg_rst_sync_n),
    .cfg_rst_n     (cfg_rst_n),
    .core_rst_n    (core_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .port_in_reset (port_in_reset)
  );

  cagg_core_regs u_core_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .core_req          (core_req),
    .core_write        (core_write),
    .core_addr         (core_addr),
    .core_wdata        (core_wdata),
    .core_ack          (core_ack),
    .core_rdata        (core_rdata),
    .run               (run),
    .dup_drop          (dup_drop),
    .idle_timeout      (idle_timeout),
    .dup_window        (dup_window),
    .flush_timeout     (flush_timeout),
    .ring_base         (ring_base),
    .ring_blocks       (ring_blocks),
    .ring_read         (ring_read),
    .ring_write        (ring_write),
    .time_stopped      (time_stopped),
    .port_alive_status (port_alive_status),
    .port_in_reset     (port_in_reset),
    .released          (released),
    .late              (late),
    .written           (written),
    .duplicate         (duplicate),
    .block_done        (block_done),
    .axi_error         (axi_error)
  );

  // time base
  cagg_time_base u_time_base (
    .ts_clk       (ts_clk),
    .time_gray    (time_gray),
    .ts_gray      (ts_gray),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .core_time    (core_time),
    .time_stopped (time_stopped)
  );

endmodule
