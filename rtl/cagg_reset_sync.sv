// Reset synchronizer. Assertion reaches rst_n_out through two plain flops, so
// every register that uses it sees assertion and release on a clock edge.
// done falls at once with rst_n_in and rises only after rst_n_out has been
// low at a clock edge and released, even if the clock was stopped meanwhile.
module cagg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic done
);

  logic [1:0] sync_q;
  logic [1:0] plain_q;
  logic       applied_q;
  logic       done_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    plain_q <= {plain_q[0], sync_q[1]};
  end

  assign rst_n_out = plain_q[1];

  // applied and released flag
  // applied_q sets at an edge where the synchronized release has arrived and
  // rst_n_out is still low. Both flags are 0 while rst_n_in is low and their
  // inputs stay 0 until sync_q[1] rises, so the release of rst_n_in never
  // meets a changing input here; only sync_q[0] resolves it.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      applied_q <= 1'b0;
      done_q    <= 1'b0;
    end else begin
      applied_q <= applied_q | (sync_q[1] & ~plain_q[1]);
      done_q    <= applied_q & plain_q[1];
    end
  end

  assign done = done_q;

endmodule
