// Complex derotation of one symbol: products, then the rounded sums
module cpr_rotator (
  input  logic              clk,
  input  logic signed [7:0] symbol_re,
  input  logic signed [7:0] symbol_im,
  input  logic signed [7:0] rotation_cos,
  input  logic signed [7:0] rotation_sin,
  output logic signed [8:0] rotated_re,
  output logic signed [8:0] rotated_im
);

  logic signed [15:0] re_cos;
  logic signed [15:0] im_sin;
  logic signed [15:0] im_cos;
  logic signed [15:0] re_sin;

  always_ff @(posedge clk) begin
    re_cos <= symbol_re * rotation_cos;
    im_sin <= symbol_im * rotation_sin;
    im_cos <= symbol_im * rotation_cos;
    re_sin <= symbol_re * rotation_sin;
  end

  // The sums stay within 16 bits, and the rounding drops the low seven.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_re = re_cos + im_sin + 17'sd64;
  assign sum_im = im_cos - re_sin + 17'sd64;

  always_ff @(posedge clk) begin
    rotated_re <= sum_re[15:7];
    rotated_im <= sum_im[15:7];
  end

endmodule
