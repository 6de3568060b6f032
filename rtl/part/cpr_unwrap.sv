// Unwrap: the chosen step on the pair's center, looked up as cosine and sine
module cpr_unwrap #(
  parameter  int TEST_PHASES = 8,
  localparam int INDEX_WIDTH = cpr_part_pkg::index_width(TEST_PHASES)
) (
  input  logic                   clk,
  input  logic [INDEX_WIDTH-1:0] index_lane0,
  input  logic [INDEX_WIDTH-1:0] index_lane1,
  input  logic [7:0]             center,
  input  logic [31:0]            pair,
  output logic [31:0]            pair_held,
  output logic [7:0]             cos_lane0,
  output logic [7:0]             sin_lane0,
  output logic [7:0]             cos_lane1,
  output logic [7:0]             sin_lane1
);

  import cpr_trig_pkg::*;
  import cpr_part_pkg::*;

  logic [7:0] phase_lane0;
  logic [7:0] phase_lane1;

  assign phase_lane0 = center + test_step(4'(index_lane0), TEST_PHASES);
  assign phase_lane1 = center + test_step(4'(index_lane1), TEST_PHASES);

  always_ff @(posedge clk) begin
    pair_held <= pair;
    cos_lane0 <= cos127(phase_lane0);
    sin_lane0 <= sin127(phase_lane0);
    cos_lane1 <= cos127(phase_lane1);
    sin_lane1 <= sin127(phase_lane1);
  end

endmodule
