// Pair counter and the block positions of the tracking events
module cpr_block_timer (
  input  logic       clk,
  input  logic       rst_n,
  output logic [5:0] pair_count,
  output logic       update_strobe,
  output logic       offset_strobe,
  output logic       center_strobe,
  output logic       phase_strobe,
  output logic       tap_angle_strobe,
  output logic       tap_product_strobe,
  output logic       tap_switch_strobe,
  output logic       window_first_strobe,
  output logic       window_rest_strobe
);

  logic [4:0] position;

  // Pair time at the input pins, modulo 64
  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_count <= 6'd0;
    else
      pair_count <= pair_count + 6'd1;
  end

  assign position = pair_count[4:0];

  // Offset update, one step a cycle from the deciding argmin at edge 20
  assign update_strobe = position == 5'd0;
  assign offset_strobe = position == 5'd1;
  assign center_strobe = position == 5'd2;

  // New test grid just before pair 32b reaches the rotators
  assign phase_strobe = position == 5'd4;

  // Tap derotation while the link holds the previous block's offsets
  assign tap_angle_strobe = position == 5'd16;
  assign tap_product_strobe = position == 5'd17;
  assign tap_switch_strobe = position == 5'd2;

  // Deciding window, pairs 4 to 20 of the block in the input register
  assign window_first_strobe = position == 5'd5;
  assign window_rest_strobe = (position >= 5'd6) && (position <= 5'd21);

endmodule
