// Cancelled pair and its center, held from edge 5 until the unwrap at edge 20
module cpr_delay_line (
  input  logic        clk,
  input  logic [5:0]  pair_count,
  input  logic [31:0] cancelled,
  input  logic [7:0]  center,
  output logic [31:0] delayed_pair,
  output logic [7:0]  delayed_center
);

  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [63:0] write_data;

  // Write at edge 6, read register at edge 20
  assign write_address = pair_count - 6'd5;
  assign read_address = pair_count - 6'd18;
  assign write_data = {24'd0, center, cancelled};

  // Bits 63:40 are written with zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  cpr_delay_ram u_delay (
    .clk           (clk),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    delayed_pair <= read_data[31:0];
    delayed_center <= read_data[39:32];
  end

endmodule
