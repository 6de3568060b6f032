// Register port front end on rp_clk
//
// The request and its command are registered at the pins. The core's
// acknowledge comes back through a two-flop synchronizer on the falling edge
// of rp_clk, and the next rising edge loads rp_ack and rp_rdata together from
// its output. A transfer without a wait is then acknowledged on the third
// rising edge after the request, and rp_rdata is never seen without rp_ack.
module cpr_port_front (
  input  logic        rp_clk,
  input  logic        rp_rst_n,
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [9:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  output logic        request,
  output logic        request_we,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic front_rst_n;
  logic rp_clk_falling;
  logic ack_sync;

  cpr_reset_sync u_reset_sync (
    .clk         (rp_clk),
    .async_rst_n (rp_rst_n),
    .sync_rst_n  (front_rst_n)
  );

  // Pin registers
  always_ff @(posedge rp_clk) begin
    if (!front_rst_n)
      request <= 1'b0;
    else
      request <= rp_req;
  end

  always_ff @(posedge rp_clk) begin
    request_we <= rp_we;
    request_addr <= rp_addr;
    request_wdata <= rp_wdata;
  end

  // Acknowledge from the clk domain. The core finishes an access without a wait
  // within 4.5 ns of the request edge, ahead of the falling edge that samples it.
  assign rp_clk_falling = ~rp_clk;

  cpr_sync2 u_ack_sync (
    .clk      (rp_clk_falling),
    .rst_n    (front_rst_n),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  always_ff @(posedge rp_clk) begin
    if (!front_rst_n) begin
      rp_ack <= 1'b0;
      rp_rdata <= 32'd0;
    end else begin
      rp_ack <= ack_sync;
      rp_rdata <= ack_sync ? core_rdata : 32'd0;
    end
  end

endmodule
