// Decision and residuals of one derotated symbol, between edge 23 and the pins
module cpr_output_slicer (
  input  logic signed [8:0] rotated_re,
  input  logic signed [8:0] rotated_im,
  output logic [15:0]       word
);

  import cpr_part_pkg::*;

  logic [1:0] code_re;
  logic [1:0] code_im;
  logic [5:0] residual_re;
  logic [5:0] residual_im;

  assign code_re = slice_code(rotated_re);
  assign code_im = slice_code(rotated_im);
  assign residual_re = slice_residual(rotated_re);
  assign residual_im = slice_residual(rotated_im);
  assign word = {code_re, code_im, residual_re, residual_im};

endmodule
