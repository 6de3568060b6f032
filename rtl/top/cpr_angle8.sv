// angle8, the 12-step vectoring CORDIC, pipelined
//
// We take the vector as a sum of two, and the entry stage does the addition,
// the fold into the right half-plane and step 0 at once, because after the
// fold step 0 gives plus or minus X + Y or X - Y, picked by the signs of X and
// Y. Nine stages run steps 1 to 9. Step 11 needs only the sign of y after step
// 10, so both of them and the rounding sit behind the last register, and the
// angle is ready ten cycles after its vector was loaded.
module cpr_angle8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] x_in,
  input  logic [23:0] y_in,
  input  logic [23:0] x_add,
  input  logic [23:0] y_add,
  output logic [7:0]  angle
);

  // round(atan(2^-i) 65536 / (2 pi))
  function automatic logic [15:0] arctangent(input int index);
    case (index)
      0: arctangent = 16'd8192;
      1: arctangent = 16'd4836;
      2: arctangent = 16'd2555;
      3: arctangent = 16'd1297;
      4: arctangent = 16'd651;
      5: arctangent = 16'd326;
      6: arctangent = 16'd163;
      7: arctangent = 16'd81;
      8: arctangent = 16'd41;
      9: arctangent = 16'd20;
      10: arctangent = 16'd10;
      default: arctangent = 16'd5;
    endcase
  endfunction

  // The rounding constant of ((z + 128) >> 8) rides in z from the start
  localparam logic [15:0] ROUND = 16'd128;

  logic signed [23:0] sum_x;
  logic signed [23:0] sum_y;
  logic signed [23:0] plus_sum;
  logic signed [23:0] plus_difference;
  logic signed [23:0] minus_sum;
  logic signed [23:0] minus_difference;
  logic               negative_x;
  logic               negative_y;
  logic               zero_y;

  logic signed [23:0] entry_x;
  logic signed [23:0] entry_y;
  logic [15:0]        entry_z;

  // Stage k holds the vector after step k - 1
  logic signed [23:0] stage_x [1:10];
  logic signed [23:0] stage_y [1:10];
  logic [15:0]        stage_z [1:10];
  logic               stage_zero [1:10];

  logic signed [23:0] step_x [1:9];
  logic signed [23:0] step_y [1:9];
  logic [15:0]        step_z [1:9];

  logic signed [23:0] last_y;
  logic               last_negative;
  logic [15:0]        last_z;

  // Entry: the sum, the fold and step 0
  assign sum_x = x_in + x_add;
  assign sum_y = y_in + y_add;
  assign plus_sum = x_in + x_add + y_in + y_add;
  assign plus_difference = x_in + x_add - y_in - y_add;
  assign minus_sum = -x_in - x_add - y_in - y_add;
  assign minus_difference = y_in + y_add - x_in - x_add;

  assign negative_x = sum_x[23];
  assign negative_y = sum_y[23];
  assign zero_y = sum_y == 24'sd0;

  always_comb begin
    if (!negative_x && !negative_y) begin
      entry_x = plus_sum;
      entry_y = minus_difference;
      entry_z = ROUND + arctangent(0);
    end else if (!negative_x) begin
      entry_x = plus_difference;
      entry_y = plus_sum;
      entry_z = ROUND - arctangent(0);
    end else if (negative_y || zero_y) begin
      entry_x = minus_sum;
      entry_y = plus_difference;
      entry_z = ROUND + 16'h8000 + arctangent(0);
    end else begin
      entry_x = minus_difference;
      entry_y = minus_sum;
      entry_z = ROUND + 16'h8000 - arctangent(0);
    end
  end

  // Steps 1 to 9
  always_comb begin
    for (int k = 1; k < 10; k++) begin
      if (!stage_y[k][23]) begin
        step_x[k] = stage_x[k] + (stage_y[k] >>> k);
        step_y[k] = stage_y[k] - (stage_x[k] >>> k);
        step_z[k] = stage_z[k] + arctangent(k);
      end else begin
        step_x[k] = stage_x[k] - (stage_y[k] >>> k);
        step_y[k] = stage_y[k] + (stage_x[k] >>> k);
        step_z[k] = stage_z[k] - arctangent(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k < 11; k++) begin
        stage_x[k] <= '0;
        stage_y[k] <= '0;
        stage_z[k] <= '0;
        stage_zero[k] <= 1'b0;
      end
    end else begin
      stage_x[1] <= entry_x;
      stage_y[1] <= entry_y;
      stage_z[1] <= entry_z;
      stage_zero[1] <= (sum_x == 24'sd0) && zero_y;
      for (int k = 2; k < 11; k++) begin
        stage_x[k] <= step_x[k - 1];
        stage_y[k] <= step_y[k - 1];
        stage_z[k] <= step_z[k - 1];
        stage_zero[k] <= stage_zero[k - 1];
      end
    end
  end

  // Step 10 for the sign of y, then step 11 on z alone
  assign last_y = stage_y[10][23] ? stage_y[10] + (stage_x[10] >>> 10) : stage_y[10] - (stage_x[10] >>> 10);

  assign last_negative = last_y < 24'sd0;

  always_comb begin
    case ({stage_y[10][23], last_negative})
      2'b00: last_z = stage_z[10] + arctangent(10) + arctangent(11);
      2'b01: last_z = stage_z[10] + arctangent(10) - arctangent(11);
      2'b10: last_z = stage_z[10] - arctangent(10) + arctangent(11);
      default: last_z = stage_z[10] - arctangent(10) - arctangent(11);
    endcase
  end

  assign angle = stage_zero[10] ? 8'd0 : 8'(last_z >> 8);

endmodule
