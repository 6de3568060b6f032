// Sizes and small arithmetic shared by the partition units
package cpr_part_pkg;

  // Bits that hold every value from 0 to value
  function automatic int width_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value)
      bits = bits + 1;
    return bits;
  endfunction

  // Distance field: P/2 of them share a 46-bit history word
  function automatic int distance_width(input int phases);
    int packed_width;
    packed_width = 46 / (phases / 2);
    return (packed_width < 15) ? packed_width : 15;
  endfunction

  // Largest distance, 64^2 + 64^2 or the saturated field
  function automatic int distance_max(input int phases);
    int field_max;
    field_max = (1 << distance_width(phases)) - 1;
    return (field_max < 8192) ? field_max : 8192;
  endfunction

  // A 33-symbol sum of distances
  function automatic int score_width(input int phases);
    return width_for(33 * distance_max(phases));
  endfunction

  function automatic int index_width(input int phases);
    return width_for(phases - 1);
  endfunction

  // Test step 2k - (P - 1) as a phase
  function automatic logic [7:0] test_step(input logic [3:0] index, input int phases);
    logic [7:0] doubled;
    doubled = {3'b000, index, 1'b0};
    return doubled - 8'(phases - 1);
  endfunction

  // Center move of a chosen test phase. The two outer phases move the center
  // two units past their own phase, so that the center can gain on a carrier
  // that lags at the frequency limit.
  function automatic logic [7:0] center_move(input logic [3:0] index, input int phases);
    if (index == 4'd0)
      return 8'(-(phases + 1));
    else if (index == 4'(phases - 1))
      return 8'(phases + 1);
    else
      return test_step(index, phases);
  endfunction

  // Nearest 16QAM level of a rotated part
  function automatic logic signed [7:0] slice_level(input logic signed [8:0] value);
    if (value >= 9'sd64)
      return 8'sd96;
    else if (value >= 9'sd0)
      return 8'sd32;
    else if (value >= -9'sd64)
      return -8'sd32;
    else
      return -8'sd96;
  endfunction

  // Gray code of that level
  function automatic logic [1:0] slice_code(input logic signed [8:0] value);
    if (value >= 9'sd64)
      return 2'b10;
    else if (value >= 9'sd0)
      return 2'b11;
    else if (value >= -9'sd64)
      return 2'b01;
    else
      return 2'b00;
  endfunction

  // Distance to the level, held to [-64, 63]
  function automatic logic signed [6:0] slice_error(input logic signed [8:0] value);
    logic signed [9:0] difference;
    difference = 10'(value) - 10'(slice_level(value));
    if (difference > 10'sd63)
      return 7'sd63;
    else if (difference < -10'sd64)
      return -7'sd64;
    else
      return difference[6:0];
  endfunction

  // Residual sent with the decision, held to [-32, 31]
  function automatic logic signed [5:0] slice_residual(input logic signed [8:0] value);
    logic signed [9:0] difference;
    difference = 10'(value) - 10'(slice_level(value));
    if (difference > 10'sd31)
      return 6'sd31;
    else if (difference < -10'sd32)
      return -6'sd32;
    else
      return difference[5:0];
  endfunction

endpackage
