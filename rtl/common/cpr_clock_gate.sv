// Clock gate wrapper around the kit's ICG cell
module cpr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic test_enable,
  output logic gated_clk
);

  logic cell_enable;

  // The reset opens the gate, so every gated register sees its synchronous reset
  assign cell_enable = enable | reset_active;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
