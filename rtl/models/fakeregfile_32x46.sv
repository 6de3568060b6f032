// Behavioral model of the 32x46 two-port register file
module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  output logic [45:0] rdata_out
);

  logic [45:0] memory [32];

  // A mask bit of 1 writes that bit, 0 keeps it
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read data is registered and held while the read is disabled
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
