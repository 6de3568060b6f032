// Symbol delay line, one 64x64 register file on clk
module cpr_delay_ram (
  input  logic        clk,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (1'b1),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .raddr_in  (read_address),
    .ren_in    (1'b1),
    .rdata_out (read_data)
  );

endmodule
