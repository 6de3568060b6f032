// Per-window pilot sums S(c)
//
// Counted pilots add their carrier sums A(c) into the accumulators. The last
// result of window w takes effect in cycle 32(w+1)+3, so at the end of slot 3
// the sums move to the hold registers for the update in block w+1 and the
// accumulators start over.
module cpr_pilot_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [4:0]       slot,
  input  logic             result_valid,
  input  logic             counted,
  input  logic             result_entry0,
  input  logic [3:0][11:0] result_re,
  input  logic [3:0][11:0] result_im,
  output logic [3:0][16:0] hold_re,
  output logic [3:0][16:0] hold_im,
  output logic             hold_any,
  output logic             hold_frame
);

  logic window_end;
  logic accumulate_clk;
  logic hold_clk;

  logic [3:0][16:0] sum_re;
  logic [3:0][16:0] sum_im;
  logic             sum_any;
  logic             sum_frame;

  logic [3:0][16:0] next_re;
  logic [3:0][16:0] next_im;
  logic             next_any;
  logic             next_frame;

  assign window_end = slot == 5'd3;

  // The adders run in parallel with the late hit decision, which only selects
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      next_re[c] = counted ? sum_re[c] + {{5{result_re[c][11]}}, result_re[c]} : sum_re[c];
      next_im[c] = counted ? sum_im[c] + {{5{result_im[c][11]}}, result_im[c]} : sum_im[c];
    end
  end

  assign next_any = sum_any | counted;
  assign next_frame = sum_frame | (counted & result_entry0);

  cpr_clock_gate u_gate_accumulate (
    .clk          (clk),
    .enable       (result_valid | window_end),
    .reset_active (!rst_n),
    .test_enable  (test_enable),
    .gated_clk    (accumulate_clk)
  );

  cpr_clock_gate u_gate_hold (
    .clk          (clk),
    .enable       (window_end),
    .reset_active (!rst_n),
    .test_enable  (test_enable),
    .gated_clk    (hold_clk)
  );

  // Accumulators
  always_ff @(posedge accumulate_clk) begin
    if (!rst_n || window_end) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_any <= 1'b0;
      sum_frame <= 1'b0;
    end else begin
      sum_re <= next_re;
      sum_im <= next_im;
      sum_any <= next_any;
      sum_frame <= next_frame;
    end
  end

  // Closed window
  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold_re <= '0;
      hold_im <= '0;
      hold_any <= 1'b0;
      hold_frame <= 1'b0;
    end else begin
      hold_re <= next_re;
      hold_im <= next_im;
      hold_any <= next_any;
      hold_frame <= next_frame;
    end
  end

endmodule
