// Scan shift through every chain of the partition netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // The stitch balances the chains to within one flop
  localparam int SHORTEST = SCAN_FLOPS / CHAINS;
  localparam int LONGEST = (SCAN_FLOPS + CHAINS - 1) / CHAINS;
  localparam int WINDOW = 256;
  localparam int CYCLES = LONGEST + WINDOW;
  localparam real SHIFT_PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  cpr_part dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_data    ('0),
    .cf_load    (1'b0),
    .cf_data    ('0),
    .mst_update (1'b0),
    .mst_adjust ('0),
    .mst_phase  ('0),
    .nbe_in     ('0),
    .nbw_in     ('0),
    .nbe_out    (),
    .nbw_out    (),
    .out_valid  (),
    .out_data   ()
  );

  // Shift: scan_in changes and scan_out is sampled at the falling edge
  initial begin
    logic [15:0] lfsr [CHAINS];
    int total;
    int failures;

    // Pattern, one 16-bit LFSR a chain
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hace1 ^ (16'h1357 * (chain + 1));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0000);
      end
    end

    scan_in = sent[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      if (cycle + 1 < CYCLES)
        scan_in = sent[cycle + 1];
    end

    // A chain of L flops returns the bit sent L - 1 edges before the sample,
    // inverted when L is odd, since every SDFH passes on QN.
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int unknown;
      length = 0;
      unknown = 0;
      for (int cycle = LONGEST - 1; cycle < CYCLES; cycle++)
        if ($isunknown(seen[cycle][chain]))
          unknown++;

      for (int candidate = SHORTEST; candidate <= LONGEST; candidate++) begin
        bit fits;
        fits = 1'b1;
        for (int cycle = LONGEST - 1; cycle < CYCLES; cycle++)
          if (seen[cycle][chain] !== (sent[cycle - candidate + 1][chain] ^ candidate[0]))
            fits = 1'b0;
        if (fits)
          length = candidate;
      end

      if (length == 0) begin
        $error("chain %0d: scan_out[%0d] fits no length from %0d to %0d (%0d unknown samples)",
               chain, chain, SHORTEST, LONGEST, unknown);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s", chain, length, length % 2 ? "inverting" : "not inverting");
      end
      total += length;
    end

    if (failures == 0 && total != SCAN_FLOPS) begin
      $error("the chains hold %0d flops of %0d", total, SCAN_FLOPS);
      failures++;
    end

    if (failures == 0)
      $display("PASS scan shift: %0d chains, %0d flops, %0d cycles at %0.1f ns", CHAINS, total, CYCLES, SHIFT_PERIOD);
    else
      $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
