// Shift simulation through every scan chain of a level netlist
`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int PERIOD = 10_000;

  logic scan_clk = 1'b0;

  // chain table and level instance
  `include "scan_bench.svh"

  // A quarter more than the longest chain, so a misrouted longer chain is
  // still found, and 256 bits to compare.
  localparam int CYCLES  = MAX_LENGTH + MAX_LENGTH / 4 + 256;
  localparam int OVERLAP = 64;

  logic [CYCLES-1:0] sent     [CHAINS];
  logic [CYCLES-1:0] received [SCAN_WIDTH];

  always #(PERIOD / 2) scan_clk = !scan_clk;

  // one 31-bit LFSR per chain, each from its own seed
  logic [30:0] lfsr [CHAINS];

  initial begin
    int failures;

    load_chain_table();
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h55;
    scan_in = '0;

    // shift, with scan_in set after the falling edge and scan_out read 1 ns before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][30];
        scan_in[chain_scan_in[chain]] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      #(PERIOD / 2 - 1000);
      for (int bit_index = 0; bit_index < SCAN_WIDTH; bit_index++) begin
        received[bit_index][cycle] = scan_out[bit_index];
      end
    end

    // The sequence of a chain of L flops comes back after exactly L cycles.
    failures = 0;
    $display("%5s  %7s  %8s  %8s  %8s  %s", "chain", "scan_in", "scan_out", "flops", "shift", "polarity");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int inverted;
      search(chain, chain_scan_out[chain], delay, inverted);
      if (delay == chain_flops[chain] && inverted == chain_invert[chain]) begin
        $display("%5d  %7d  %8d  %8d  %8d  %-8s  PASS", chain, chain_scan_in[chain],
                 chain_scan_out[chain], chain_flops[chain], delay, polarity(inverted));
      end else if (delay >= 0) begin
        failures++;
        $display("%5d  %7d  %8d  %8d  %8d  %-8s  FAIL", chain, chain_scan_in[chain],
                 chain_scan_out[chain], chain_flops[chain], delay, polarity(inverted));
      end else begin
        failures++;
        $display("%5d  %7d  %8d  %8d  %8s  %-8s  FAIL, the sequence does not come back here", chain,
                 chain_scan_in[chain], chain_scan_out[chain], chain_flops[chain], "none", "");
        for (int bit_index = 0; bit_index < SCAN_WIDTH; bit_index++) begin
          search(chain, bit_index, delay, inverted);
          if (delay >= 0) begin
            $display("       scan_in[%0d] comes out on scan_out[%0d] after %0d cycles, %s",
                     chain_scan_in[chain], bit_index, delay, polarity(inverted));
          end
        end
      end
    end
    $display("SCAN SHIFT: %s, %0d chains, %0d shift cycles", failures ? "FAIL" : "PASS", CHAINS, CYCLES);
    $finish;
  end

  // shortest delay at which scan_out gives back the chain's sequence, or -1
  task automatic search(input int chain, input int bit_index, output int delay, output int inverted);
    delay = -1;
    inverted = 0;
    for (int trial = 0; trial <= CYCLES - OVERLAP && delay < 0; trial++) begin
      if (comes_back(chain, bit_index, trial, 1'b0)) begin
        delay = trial;
      end else if (comes_back(chain, bit_index, trial, 1'b1)) begin
        delay = trial;
        inverted = 1;
      end
    end
  endtask

  function automatic bit comes_back(int chain, int bit_index, int delay, bit invert);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (received[bit_index][cycle] !== (sent[chain][cycle - delay] ^ invert)) return 0;
    end
    return 1;
  endfunction

  function automatic string polarity(int inverted);
    if (inverted) return "inverted";
    return "true";
  endfunction

endmodule
