// Scan shift through every chain of a netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // The window of the fit, and how far beyond the longest chain a length can
  // still be found
  localparam int WINDOW = 256;
  localparam int MARGIN = 64;
  localparam int CYCLES = LONGEST + MARGIN + WINDOW;
  localparam real SHIFT_PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  always #(SHIFT_PERIOD / 2) clk = ~clk;

`ifdef SCAN_SHIFT_CPR_TOP
  // Both clocks in phase
  cpr_top dut (
    .clk       (clk),
    .rp_clk    (clk),
    .rst_n     (1'b1),
    .rp_rst_n  (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .eq_valid  (1'b0),
    .eq_pilot  (1'b0),
    .eq_data   ('0),
    .dm_valid  (),
    .dm_data   (),
    .slx_in    ('0),
    .slx_out   (),
    .rp_req    (1'b0),
    .rp_we     (1'b0),
    .rp_addr   ('0),
    .rp_wdata  ('0),
    .rp_rdata  (),
    .rp_ack    ()
  );
`else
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
`endif

  // Pattern bit of one chain and cycle. A hash keeps the chains' patterns
  // unrelated, so that a chain that returns another chain's bits fits no
  // length.
  function automatic bit pattern(int unsigned chain, int unsigned cycle);
    int unsigned word;
    word = (chain + 1) * 32'h9e3779b9 ^ cycle * 32'h85ebca6b;
    word = word ^ (word >> 16);
    word = word * 32'h7feb352d;
    word = word ^ (word >> 15);
    word = word * 32'h846ca68b;
    word = word ^ (word >> 16);
    return word[0];
  endfunction

  // Shift: scan_in changes a quarter period after the rising edge and
  // scan_out is sampled a quarter period after the falling edge, away from
  // the edges of both kinds of flop.
  initial begin
    int total;
    string failed;
    string reports [$];

    for (int cycle = 0; cycle < CYCLES; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        sent[cycle][chain] = pattern(chain, cycle);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(SHIFT_PERIOD / 4);
      scan_in = sent[cycle];
      #(SHIFT_PERIOD / 2);
      seen[cycle] = scan_out;
    end

    // A chain returns the bit sent DELAY cycles before, inverted when it
    // holds an odd count of flops, since every flop passes on QN. Delay and
    // polarity are found from the last WINDOW samples and then held to
    // every sample from the delay on. Failing chains are reported after the
    // others, so that the end of the log shows them.
    total = 0;
    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      bit inverted;
      int unknown;
      int wrong;
      string found;
      string expected;

      delay = -1;
      inverted = 1'b0;
      for (int candidate = 0; candidate <= CYCLES - WINDOW && delay < 0; candidate++) begin
        for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
          bit fits;
          fits = 1'b1;
          for (int cycle = CYCLES - WINDOW; cycle < CYCLES && fits; cycle++)
            if (seen[cycle][chain] !== (sent[cycle - candidate][chain] ^ polarity[0]))
              fits = 1'b0;
          if (fits) begin
            delay = candidate;
            inverted = polarity[0];
          end
        end
      end

      unknown = 0;
      for (int cycle = DELAY[chain]; cycle < CYCLES; cycle++)
        if ($isunknown(seen[cycle][chain]))
          unknown++;

      wrong = 0;
      if (delay >= 0)
        for (int cycle = delay; cycle < CYCLES; cycle++)
          if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ inverted))
            wrong++;

      expected = $sformatf("%0d flops, %s", LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting");
      if (FALLING[chain] > 0 || DELAY[chain] != LENGTH[chain])
        expected = $sformatf("%0d flops, %0d on the falling edge, %0d cycles, %s", LENGTH[chain], FALLING[chain],
                             DELAY[chain], INVERTED[chain] ? "inverting" : "not inverting");

      if (delay == DELAY[chain] && inverted == INVERTED[chain] && unknown == 0 && wrong == 0) begin
        $display("chain %0d: %s", chain, expected);
        total += LENGTH[chain];
        continue;
      end

      if (delay < 0)
        found = "returns no pattern";
      else
        found = $sformatf("%0d cycles, %s", delay, inverted ? "inverting" : "not inverting");
      if (wrong > 0)
        found = $sformatf("%s, %0d wrong samples", found, wrong);
      if (unknown > 0)
        found = $sformatf("%s, %0d unknown samples", found, unknown);
      reports.push_back($sformatf("chain %0d: FAIL, %s, expected %s", chain, found, expected));
      failed = $sformatf("%s %0d", failed, chain);
    end

    foreach (reports[index])
      $display("%s", reports[index]);
    if (reports.size() > 0) begin
      $display("FAIL scan shift: %0d of %0d chains (%s)", reports.size(), CHAINS, failed.substr(1, failed.len() - 1));
      $error("scan shift failed");
    end else begin
      $display("PASS scan shift: %0d chains, %0d flops, %0d cycles at %0.1f ns", CHAINS, total, CYCLES, SHIFT_PERIOD);
    end
    $finish;
  end

endmodule
