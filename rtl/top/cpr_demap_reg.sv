// Demapper output registers in the south strip
module cpr_demap_reg (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       part_valid,
  input  logic [3:0][31:0] part_data,
  output logic             dm_valid,
  output logic [127:0]     dm_data
);

  // The partitions share one valid bit, and each carrier's word is zeroed
  // by its own partition's copy so that no wire crosses the strip
  always_ff @(posedge clk) begin
    dm_valid <= rst_n & part_valid[0];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      dm_data[32 * c +: 32] <= (rst_n & part_valid[c]) ? part_data[c] : 32'd0;
    end
  end

endmodule
