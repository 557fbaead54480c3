// Reset synchronizer. Assertion reaches rst_n_out through two plain flops, so
// every register that uses it sees assertion and release on a clock edge.
// done falls at once with rst_n_in and rises only after rst_n_out has been
// low at a clock edge and released, even if the clock was stopped meanwhile.
// Only the two synchronizer flops take rst_n_in asynchronously.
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
  // Only sync_q takes rst_n_in asynchronously, so the release of rst_n_in
  // meets sync_q[0] alone. applied_q and done_q clear synchronously while
  // sync_q[1] is low. applied_q sets at an edge where the synchronized release
  // has arrived and rst_n_out is still low; done_q follows once rst_n_out is
  // high. done is done_q gated by sync_q[1], so it falls at once with
  // rst_n_in, even with the clock stopped. It changes by one input at a time:
  // it rises with done_q while sync_q[1] is high, and falls with sync_q[1]
  // while done_q is still high, so a synchronizer may take it.
  always_ff @(posedge clk) begin
    applied_q <= sync_q[1] & (applied_q | ~plain_q[1]);
    done_q    <= sync_q[1] & applied_q & plain_q[1];
  end

  assign done = done_q & sync_q[1];

endmodule
