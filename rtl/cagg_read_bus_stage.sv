// Read bus register stage, after every second queue on the way east
module cagg_read_bus_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         upstream_valid,
  input  logic         upstream_first,
  input  logic         upstream_last,
  input  logic [255:0] upstream_data,
  input  logic         even_valid,
  input  logic         even_first,
  input  logic         even_last,
  input  logic [255:0] even_data,
  input  logic         odd_valid,
  input  logic         odd_first,
  input  logic         odd_last,
  input  logic [255:0] odd_data,
  output logic         downstream_valid,
  output logic         downstream_first,
  output logic         downstream_last,
  output logic [255:0] downstream_data
);

  // Assertions hold from the first reset on. Nothing else reads this flag,
  // so synthesis drops it.
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  // At most one source drives at a time and idle sources drive zero, so the
  // bus is a plain OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      downstream_valid <= 1'b0;
      downstream_first <= 1'b0;
      downstream_last  <= 1'b0;
    end else begin
      downstream_valid <= upstream_valid | even_valid | odd_valid;
      downstream_first <= upstream_first | even_first | odd_first;
      downstream_last  <= upstream_last | even_last | odd_last;
    end
  end

  always_ff @(posedge clk) begin
    downstream_data <= upstream_data | even_data | odd_data;
  end

  // one source at a time
  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
                   !((upstream_valid && even_valid) || (upstream_valid && odd_valid) || (even_valid && odd_valid)));

endmodule
