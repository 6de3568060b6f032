// Neighbor exchange registers of one channel, one stage each way
module cpr_channel_reg (
  input  logic        clk,
  input  logic [39:0] east_in,
  input  logic [39:0] west_in,
  output logic [39:0] east_out,
  output logic [39:0] west_out
);

  // Eastbound, from nbe_out of the west partition to nbw_in of the east one
  always_ff @(posedge clk) begin
    east_out <= east_in;
  end

  // Westbound, from nbw_out of the east partition to nbe_in of the west one
  always_ff @(posedge clk) begin
    west_out <= west_in;
  end

endmodule
