// Reset synchronizer and reset pipeline of the clk domain
module cpr_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  output logic       eq_rst_n,
  output logic       run_rst_n,
  output logic [3:0] part_rst_n
);

  logic sync_rst_n;

  cpr_reset_sync u_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  // The equalizer register leaves reset one cycle before the rest, so that
  // pair 0 is captured by the fourth edge after rst_n rises and everything
  // else starts its count in the cycle that holds pair 0
  always_ff @(posedge clk) begin
    eq_rst_n <= sync_rst_n;
  end

  always_ff @(posedge clk) begin
    run_rst_n <= eq_rst_n;
  end

  // One copy for each partition, placed at its reset pin
  always_ff @(posedge clk) begin
    part_rst_n <= {4{eq_rst_n}};
  end

endmodule
