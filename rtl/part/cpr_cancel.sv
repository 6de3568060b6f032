// Crosstalk cancellation: tap products at edge 4, rounded sum at edge 5
module cpr_cancel (
  input  logic              clk,
  input  logic [31:0]       own_pair,
  input  logic [31:0]       west_pair,
  input  logic [31:0]       east_pair,
  input  logic signed [7:0] west_tap_re,
  input  logic signed [7:0] west_tap_im,
  input  logic signed [7:0] east_tap_re,
  input  logic signed [7:0] east_tap_im,
  output logic [31:0]       cancelled
);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [7:0] own_re;
    logic signed [7:0] own_im;
    logic signed [7:0] west_re;
    logic signed [7:0] west_im;
    logic signed [7:0] east_re;
    logic signed [7:0] east_im;

    assign own_re = own_pair[16 * lane + 8 +: 8];
    assign own_im = own_pair[16 * lane +: 8];
    assign west_re = west_pair[16 * lane + 8 +: 8];
    assign west_im = west_pair[16 * lane +: 8];
    assign east_re = east_pair[16 * lane + 8 +: 8];
    assign east_im = east_pair[16 * lane +: 8];

    // Products, edge 4
    logic signed [7:0]  own_re_held;
    logic signed [7:0]  own_im_held;
    logic signed [15:0] west_rr;
    logic signed [15:0] west_ii;
    logic signed [15:0] west_ri;
    logic signed [15:0] west_ir;
    logic signed [15:0] east_rr;
    logic signed [15:0] east_ii;
    logic signed [15:0] east_ri;
    logic signed [15:0] east_ir;

    always_ff @(posedge clk) begin
      own_re_held <= own_re;
      own_im_held <= own_im;
      west_rr <= west_tap_re * west_re;
      west_ii <= west_tap_im * west_im;
      west_ri <= west_tap_re * west_im;
      west_ir <= west_tap_im * west_re;
      east_rr <= east_tap_re * east_re;
      east_ii <= east_tap_im * east_im;
      east_ri <= east_tap_re * east_im;
      east_ir <= east_tap_im * east_re;
    end

    // Sum, edge 5
    logic signed [18:0] own_re_scaled;
    logic signed [18:0] own_im_scaled;
    logic [7:0]         result_re;
    logic [7:0]         result_im;

    // The rounding drops the low seven bits.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] sum_re;
    logic signed [18:0] sum_im;
    /* verilator lint_on UNUSEDSIGNAL */

    assign own_re_scaled = {{4{own_re_held[7]}}, own_re_held, 7'd0};
    assign own_im_scaled = {{4{own_im_held[7]}}, own_im_held, 7'd0};
    assign sum_re = own_re_scaled - 19'(west_rr) + 19'(west_ii) - 19'(east_rr) + 19'(east_ii) + 19'sd64;
    assign sum_im = own_im_scaled - 19'(west_ri) - 19'(west_ir) - 19'(east_ri) - 19'(east_ir) + 19'sd64;

    always_ff @(posedge clk) begin
      result_re <= saturate(sum_re[18:7]);
      result_im <= saturate(sum_im[18:7]);
    end

    assign cancelled[16 * lane +: 16] = {result_re, result_im};
  end

  // Hold the rounded sum to 8 bits
  function automatic logic [7:0] saturate(input logic signed [11:0] scaled);
    if (scaled > 12'sd127)
      return 8'h7f;
    else if (scaled < -12'sd128)
      return 8'h80;
    else
      return scaled[7:0];
  endfunction

endmodule
