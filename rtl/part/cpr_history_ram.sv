// Distance history, one 32x46 register file on clk
module cpr_history_ram (
  input  logic        clk,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (1'b1),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .raddr_in  (read_address),
    .ren_in    (1'b1),
    .rdata_out (read_data)
  );

endmodule
