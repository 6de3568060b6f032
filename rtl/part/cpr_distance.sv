// Slice error at edge 8 and saturated squared distance at edge 9
module cpr_distance #(
  parameter int WIDTH = 15
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [8:0] rotated_re,
  input  logic signed [8:0] rotated_im,
  input  logic              valid,
  output logic [WIDTH-1:0]  distance
);

  import cpr_part_pkg::*;

  localparam logic [14:0] LIMIT = 15'((1 << WIDTH) - 1);

  logic signed [6:0] error_re;
  logic signed [6:0] error_im;

  always_ff @(posedge clk) begin
    error_re <= slice_error(rotated_re);
    error_im <= slice_error(rotated_im);
  end

  logic [12:0] square_re;
  logic [12:0] square_im;
  logic [14:0] square_sum;
  logic [WIDTH-1:0] clipped;

  assign square_re = error_re * error_re;
  assign square_im = error_im * error_im;
  assign square_sum = {2'b00, square_re} + {2'b00, square_im};
  // The sum is at most 8192, so a field of 14 bits or more needs no clipping.
  if (WIDTH < 14) begin : g_clip
    assign clipped = (square_sum > LIMIT) ? LIMIT[WIDTH-1:0] : square_sum[WIDTH-1:0];
  end else begin : g_full
    assign clipped = square_sum[WIDTH-1:0];
  end

  // Invalid pairs add nothing
  always_ff @(posedge clk) begin
    if (!rst_n)
      distance <= '0;
    else
      distance <= valid ? clipped : '0;
  end

endmodule
