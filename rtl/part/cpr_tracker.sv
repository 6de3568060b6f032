// Offset and center update, once a block.
// At position 0 the deciding pair's argmin leaves edge 20, and we register its
// center move (zero unless the deciding window was fully valid and the block
// takes no adjustment) together with the base
// O(b) + M(b) - M(b + 1) + J(b). Position 1 closes the loop with one 8-bit add,
// and position 2 forms the next center M(b + 1) + O(b + 1) for the test grid.
module cpr_tracker #(
  parameter  int TEST_PHASES = 8,
  localparam int INDEX_WIDTH = cpr_part_pkg::index_width(TEST_PHASES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mst_update,
  input  logic [7:0]             mst_phase,
  input  logic [7:0]             mst_adjust,
  input  logic                   input_valid,
  input  logic                   window_first_strobe,
  input  logic                   window_rest_strobe,
  input  logic                   update_strobe,
  input  logic                   offset_strobe,
  input  logic                   center_strobe,
  input  logic [INDEX_WIDTH-1:0] decided_index,
  output logic [7:0]             offset,
  output logic [7:0]             center_next
);

  import cpr_part_pkg::*;

  // Master and adjustment, registered at the pins
  logic [7:0] master_new;
  logic [7:0] adjust;

  always_ff @(posedge clk) begin
    if (!rst_n)
      master_new <= 8'd0;
    else if (mst_update)
      master_new <= mst_phase;
  end

  // The adjustment is held for one cycle only, so it is applied once.
  always_ff @(posedge clk) begin
    if (!rst_n)
      adjust <= 8'd0;
    else
      adjust <= mst_update ? mst_adjust : 8'd0;
  end

  // Deciding window fully valid
  logic window_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_valid <= 1'b0;
    else if (window_first_strobe)
      window_valid <= input_valid;
    else if (window_rest_strobe)
      window_valid <= window_valid & input_valid;
  end

  // Base and step
  logic [7:0] master;
  logic [7:0] offset_base;
  logic [7:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      master <= 8'd0;
      offset_base <= 8'd0;
      step <= 8'd0;
    end else if (update_strobe) begin
      master <= master_new;
      offset_base <= offset + master - master_new + adjust;
      step <= (window_valid && (adjust == 8'd0)) ? center_move(4'(decided_index), TEST_PHASES) : 8'd0;
    end
  end

  // Closing add
  always_ff @(posedge clk) begin
    if (!rst_n)
      offset <= 8'd0;
    else if (offset_strobe)
      offset <= offset_base + step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      center_next <= 8'd0;
    else if (center_strobe)
      center_next <= master + offset;
  end

endmodule
