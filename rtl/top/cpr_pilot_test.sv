// Pilot correlation and hit test
//
// A test launched in cycle t reads its expected points from the pilot store,
// which returns them in cycle t+1. We form the products with the conjugate
// pilots in t+1, the carrier sums A(c) and all magnitudes in t+2, and the two
// magnitude totals in t+3. The hit decision is combinational in t+4, where the
// search takes it at the end of the cycle.
module cpr_pilot_test (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             launch,
  input  logic [2:0]       launch_tag,
  input  logic             launch_entry0,
  input  logic [127:0]     symbols,
  input  logic [31:0]      points,
  output logic             result_valid,
  output logic [2:0]       result_tag,
  output logic             result_entry0,
  output logic             result_hit,
  output logic [3:0][11:0] result_re,
  output logic [3:0][11:0] result_im
);

  // |value| times a pilot level: 1 for codes 01 and 11, 3 for 00 and 10
  function automatic logic [10:0] pilot_magnitude(input logic [7:0] value, input logic code_low);
    logic [10:0] single;
    single = {{3{value[7]}}, value};
    if (code_low)
      pilot_magnitude = single;
    else
      pilot_magnitude = single + {single[9:0], 1'b0};
  endfunction

  // Sum of two terms, either of them negated through a carry in
  function automatic logic [10:0] signed_pair(input logic [10:0] first, input logic negate_first,
                                              input logic [10:0] second, input logic negate_second);
    signed_pair = (first ^ {11{negate_first}}) + (second ^ {11{negate_second}})
                + {10'd0, negate_first} + {10'd0, negate_second};
  endfunction

  // 2 max(|re|, |im|) + min(|re|, |im|) is the larger of 2|re| + |im| and
  // |re| + 2|im|. We form |v| as (v ^ sign) + sign inside the adders, which
  // keeps the path at one adder and a select.
  function automatic logic [12:0] magnitude(input logic [11:0] re, input logic [11:0] im);
    logic [11:0] ones_re;
    logic [11:0] ones_im;
    logic [12:0] double_re;
    logic [12:0] double_im;
    logic signed [12:0] difference;
    ones_re = re ^ {12{re[11]}};
    ones_im = im ^ {12{im[11]}};
    double_re = {ones_re, 1'b0} + {1'b0, ones_im} + {11'd0, re[11], 1'b0} + {12'd0, im[11]};
    double_im = {1'b0, ones_re} + {ones_im, 1'b0} + {12'd0, re[11]} + {11'd0, im[11], 1'b0};
    difference = {1'b0, ones_re} - {1'b0, ones_im} + {12'd0, re[11]} - {12'd0, im[11]};
    magnitude = (difference < 13'sd0) ? double_im : double_re;
  endfunction

  logic [3:0]      stage_valid;
  logic            test_clk;

  logic [3:0][2:0] stage_tag;
  logic [3:0]      stage_entry0;
  logic [127:0]    symbol_q;

  logic [10:0] scaled_i_by_i [8];
  logic [10:0] scaled_q_by_q [8];
  logic [10:0] scaled_q_by_i [8];
  logic [10:0] scaled_i_by_q [8];
  logic [10:0] product_re [8];
  logic [10:0] product_im [8];

  logic [11:0] sum_re_next [4];
  logic [11:0] sum_im_next [4];
  logic [11:0] sum_re [4];
  logic [11:0] sum_im [4];
  logic [11:0] symbol_mag [8];
  logic [12:0] carrier_mag [4];

  logic [11:0] late_re [4];
  logic [11:0] late_im [4];
  logic [14:0] symbol_total_next;
  logic [14:0] carrier_total_next;
  logic [14:0] symbol_total;
  logic [14:0] carrier_total;

  // Stage valid bits, on the free clock because they open the gate
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 4'd0;
    else
      stage_valid <= {stage_valid[2:0], launch};
  end

  cpr_clock_gate u_gate (
    .clk          (clk),
    .enable       (launch | (|stage_valid[2:0])),
    .reset_active (!rst_n),
    .test_enable  (test_enable),
    .gated_clk    (test_clk)
  );

  // Tag and frame flag travel with the test
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      stage_tag <= '0;
      stage_entry0 <= 4'd0;
    end else begin
      stage_tag <= {stage_tag[2:0], launch_tag};
      stage_entry0 <= {stage_entry0[2:0], launch_entry0};
    end
  end

  // Stage 1: received symbols
  always_ff @(posedge test_clk) begin
    if (!rst_n)
      symbol_q <= '0;
    else
      symbol_q <= symbols;
  end

  // Stage 2: u = x conj(p) for symbol s = 2c + l, with the sign of a pilot
  // value in the high bit of its code
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      scaled_i_by_i[s] = pilot_magnitude(symbol_q[16 * s + 8 +: 8], points[4 * s + 2]);
      scaled_q_by_q[s] = pilot_magnitude(symbol_q[16 * s +: 8], points[4 * s]);
      scaled_q_by_i[s] = pilot_magnitude(symbol_q[16 * s +: 8], points[4 * s + 2]);
      scaled_i_by_q[s] = pilot_magnitude(symbol_q[16 * s + 8 +: 8], points[4 * s]);
    end
  end

  always_ff @(posedge test_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        product_re[s] <= '0;
        product_im[s] <= '0;
      end else begin
        product_re[s] <= signed_pair(scaled_i_by_i[s], !points[4 * s + 3], scaled_q_by_q[s], !points[4 * s + 1]);
        product_im[s] <= signed_pair(scaled_q_by_i[s], !points[4 * s + 3], scaled_i_by_q[s], points[4 * s + 1]);
      end
    end
  end

  // Stage 3: carrier sums A(c) and the magnitudes of every u and A(c)
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sum_re_next[c] = {product_re[2 * c][10], product_re[2 * c]} + {product_re[2 * c + 1][10], product_re[2 * c + 1]};
      sum_im_next[c] = {product_im[2 * c][10], product_im[2 * c]} + {product_im[2 * c + 1][10], product_im[2 * c + 1]};
    end
  end

  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        sum_re[c] <= '0;
        sum_im[c] <= '0;
        carrier_mag[c] <= '0;
      end
      for (int s = 0; s < 8; s++) begin
        symbol_mag[s] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        sum_re[c] <= sum_re_next[c];
        sum_im[c] <= sum_im_next[c];
        carrier_mag[c] <= magnitude(sum_re_next[c], sum_im_next[c]);
      end
      for (int s = 0; s < 8; s++) begin
        symbol_mag[s] <= 12'(magnitude({product_re[s][10], product_re[s]}, {product_im[s][10], product_im[s]}));
      end
    end
  end

  // Stage 4: totals, and A(c) held for the window sums
  always_comb begin
    symbol_total_next = '0;
    for (int s = 0; s < 8; s++) begin
      symbol_total_next = symbol_total_next + 15'(symbol_mag[s]);
    end
    carrier_total_next = '0;
    for (int c = 0; c < 4; c++) begin
      carrier_total_next = carrier_total_next + 15'(carrier_mag[c]);
    end
  end

  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        late_re[c] <= '0;
        late_im[c] <= '0;
      end
      symbol_total <= '0;
      carrier_total <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        late_re[c] <= sum_re[c];
        late_im[c] <= sum_im[c];
      end
      symbol_total <= symbol_total_next;
      carrier_total <= carrier_total_next;
    end
  end

  // Hit when 8 sum mag(A) + sum mag(u) >= 8 sum mag(u)
  assign result_hit = ({carrier_total, 3'b000} + {3'b000, symbol_total} >= {symbol_total, 3'b000})
                    && (symbol_total != 15'd0);

  assign result_valid = stage_valid[3];
  assign result_tag = stage_tag[3];
  assign result_entry0 = stage_entry0[3];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      result_re[c] = late_re[c];
      result_im[c] = late_im[c];
    end
  end

endmodule
