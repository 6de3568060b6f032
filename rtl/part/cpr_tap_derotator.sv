// Crosstalk taps rotated by the carrier phase differences of the previous block.
// The taps loaded during block b - 1 are turned by the neighbor offset minus our
// own, both sampled at position 16, and the result becomes the active tap pair
// at position 2 of block b, just before pair 32b reaches the cancellation. Each
// step runs once a block on its own gated clock.
module cpr_tap_derotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cf_load,
  input  logic [31:0]       cf_data,
  input  logic              angle_strobe,
  input  logic              product_strobe,
  input  logic              switch_strobe,
  input  logic [7:0]        own_offset,
  input  logic [7:0]        west_offset,
  input  logic [7:0]        east_offset,
  output logic signed [7:0] west_tap_re,
  output logic signed [7:0] west_tap_im,
  output logic signed [7:0] east_tap_re,
  output logic signed [7:0] east_tap_im
);

  import cpr_trig_pkg::*;

  logic reset_active;
  logic load_clk;
  logic angle_clk;
  logic product_clk;
  logic switch_clk;

  assign reset_active = !rst_n;

  cpr_clock_gate u_load_gate (
    .clk          (clk),
    .enable       (cf_load),
    .reset_active (reset_active),
    .test_enable  (scan_en),
    .gated_clk    (load_clk)
  );

  cpr_clock_gate u_angle_gate (
    .clk          (clk),
    .enable       (angle_strobe),
    .reset_active (reset_active),
    .test_enable  (scan_en),
    .gated_clk    (angle_clk)
  );

  cpr_clock_gate u_product_gate (
    .clk          (clk),
    .enable       (product_strobe),
    .reset_active (reset_active),
    .test_enable  (scan_en),
    .gated_clk    (product_clk)
  );

  cpr_clock_gate u_switch_gate (
    .clk          (clk),
    .enable       (switch_strobe),
    .reset_active (reset_active),
    .test_enable  (scan_en),
    .gated_clk    (switch_clk)
  );

  // Loaded taps
  logic signed [7:0] hw_re;
  logic signed [7:0] hw_im;
  logic signed [7:0] he_re;
  logic signed [7:0] he_im;

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      hw_re <= 8'sd0;
      hw_im <= 8'sd0;
      he_re <= 8'sd0;
      he_im <= 8'sd0;
    end else begin
      hw_re <= cf_data[31:24];
      hw_im <= cf_data[23:16];
      he_re <= cf_data[15:8];
      he_im <= cf_data[7:0];
    end
  end

  // Phase differences to the neighbors
  logic [7:0] west_angle;
  logic [7:0] east_angle;
  logic signed [7:0] west_cos;
  logic signed [7:0] west_sin;
  logic signed [7:0] east_cos;
  logic signed [7:0] east_sin;

  assign west_angle = west_offset - own_offset;
  assign east_angle = east_offset - own_offset;

  always_ff @(posedge angle_clk) begin
    if (!rst_n) begin
      west_cos <= 8'sd0;
      west_sin <= 8'sd0;
      east_cos <= 8'sd0;
      east_sin <= 8'sd0;
    end else begin
      west_cos <= cos127(west_angle);
      west_sin <= sin127(west_angle);
      east_cos <= cos127(east_angle);
      east_sin <= sin127(east_angle);
    end
  end

  // Products
  logic signed [15:0] west_re_cos;
  logic signed [15:0] west_im_sin;
  logic signed [15:0] west_im_cos;
  logic signed [15:0] west_re_sin;
  logic signed [15:0] east_re_cos;
  logic signed [15:0] east_im_sin;
  logic signed [15:0] east_im_cos;
  logic signed [15:0] east_re_sin;

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      west_re_cos <= 16'sd0;
      west_im_sin <= 16'sd0;
      west_im_cos <= 16'sd0;
      west_re_sin <= 16'sd0;
      east_re_cos <= 16'sd0;
      east_im_sin <= 16'sd0;
      east_im_cos <= 16'sd0;
      east_re_sin <= 16'sd0;
    end else begin
      west_re_cos <= hw_re * west_cos;
      west_im_sin <= hw_im * west_sin;
      west_im_cos <= hw_im * west_cos;
      west_re_sin <= hw_re * west_sin;
      east_re_cos <= he_re * east_cos;
      east_im_sin <= he_im * east_sin;
      east_im_cos <= he_im * east_cos;
      east_re_sin <= he_re * east_sin;
    end
  end

  // Rounded, saturated active taps
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] west_sum_re;
  logic signed [16:0] west_sum_im;
  logic signed [16:0] east_sum_re;
  logic signed [16:0] east_sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign west_sum_re = west_re_cos + west_im_sin + 17'sd64;
  assign west_sum_im = west_im_cos - west_re_sin + 17'sd64;
  assign east_sum_re = east_re_cos + east_im_sin + 17'sd64;
  assign east_sum_im = east_im_cos - east_re_sin + 17'sd64;

  always_ff @(posedge switch_clk) begin
    if (!rst_n) begin
      west_tap_re <= 8'sd0;
      west_tap_im <= 8'sd0;
      east_tap_re <= 8'sd0;
      east_tap_im <= 8'sd0;
    end else begin
      west_tap_re <= saturate(west_sum_re[16:7]);
      west_tap_im <= saturate(west_sum_im[16:7]);
      east_tap_re <= saturate(east_sum_re[16:7]);
      east_tap_im <= saturate(east_sum_im[16:7]);
    end
  end

  // Hold the rounded sum to 8 bits
  function automatic logic signed [7:0] saturate(input logic signed [9:0] scaled);
    if (scaled > 10'sd127)
      return 8'sd127;
    else if (scaled < -10'sd128)
      return -8'sd128;
    else
      return scaled[7:0];
  endfunction

endmodule
