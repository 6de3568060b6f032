// Center and test-phase sine and cosine for the block, one copy a lane
module cpr_test_phases #(
  parameter int TEST_PHASES = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                phase_strobe,
  input  logic [7:0]                          center_next,
  output logic [7:0]                          center,
  output logic [1:0][TEST_PHASES-1:0][7:0]    phase_cos,
  output logic [1:0][TEST_PHASES-1:0][7:0]    phase_sin
);

  import cpr_trig_pkg::*;
  import cpr_part_pkg::*;

  logic phase_clk;

  cpr_clock_gate u_phase_gate (
    .clk          (clk),
    .enable       (phase_strobe),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!rst_n)
      center <= 8'd0;
    else
      center <= center_next;
  end

  for (genvar phase = 0; phase < TEST_PHASES; phase++) begin : g_phase
    logic [7:0] angle;

    assign angle = center_next + test_step(4'(phase), TEST_PHASES);

    // Each lane's rotators take their own copy of the values, which halves
    // the fan-out of every register bit into the products
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [7:0] cos_value;
      logic [7:0] sin_value;

      always_ff @(posedge phase_clk) begin
        if (!rst_n) begin
          cos_value <= 8'd0;
          sin_value <= 8'd0;
        end else begin
          cos_value <= cos127(angle);
          sin_value <= sin127(angle);
        end
      end

      assign phase_cos[lane][phase] = cos_value;
      assign phase_sin[lane][phase] = sin_value;
    end
  end

endmodule
