// Watches one output for X or Z on every edge of its clock inside the window
module four_state_probe #(
  parameter string NAME      = "",
  parameter int    INDEX     = -1,
  parameter string CLOCK     = "",
  parameter string QUALIFIER = "",
  parameter int    WIDTH     = 1,
  parameter int    ORDER     = 0
) (
  input  logic             clk,
  input  logic             window,
  input  logic             qualifier,
  input  logic [WIDTH-1:0] value,
  input  logic             report,
  output logic             unknown
);

  string   label;
  int      samples = 0;
  realtime first_unknown;

  initial begin
    unknown = 1'b0;
    if (INDEX < 0) label = NAME;
    else label = $sformatf("u_port%0d.%s", INDEX, NAME);
  end

  // The qualifier itself must be known before the value can be excused.
  always @(posedge clk) begin
    if (window && qualifier !== 1'b0) begin
      samples++;
      if ($isunknown(value) || $isunknown(qualifier)) begin
        if (!unknown) first_unknown = $realtime;
        unknown = 1'b1;
      end
    end
  end

  // Lines come out in ORDER, one time step apart.
  always @(posedge report) begin
    #(ORDER);
    if (unknown) begin
      $display("  %-28s %-10s %-14s %6d samples  FAIL, unknown at %0.3f ns", label, CLOCK,
               QUALIFIER, samples, first_unknown / 1000.0);
    end else begin
      $display("  %-28s %-10s %-14s %6d samples  known", label, CLOCK, QUALIFIER, samples);
    end
  end

endmodule
