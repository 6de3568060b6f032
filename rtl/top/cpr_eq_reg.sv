// Equalizer input register in the north band
module cpr_eq_reg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eq_valid,
  input  logic         eq_pilot,
  input  logic [127:0] eq_data,
  output logic         pair_valid,
  output logic         pair_pilot,
  output logic [127:0] pair_data
);

  // Words that arrive during reset are dropped
  always_ff @(posedge clk) begin
    pair_valid <= rst_n & eq_valid;
    pair_pilot <= rst_n & eq_valid & eq_pilot;
  end

  always_ff @(posedge clk) begin
    pair_data <= eq_data;
  end

endmodule
