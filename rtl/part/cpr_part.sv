// One carrier of the tracker: crosstalk cancellation and blind phase search.
// The pair is cancelled against its neighbors' pairs, rotated by every test
// phase around the block's center, and scored over a 33-symbol window. The
// best phase of each symbol derotates the delayed pair for the decision, and
// the deciding pair of each block moves the offset for the next one.
module cpr_part #(
  parameter int TEST_PHASES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        mst_update,
  input  logic [7:0]  mst_phase,
  input  logic [7:0]  mst_adjust,
  input  logic        cf_load,
  input  logic [31:0] cf_data,
  input  logic [39:0] nbw_in,
  input  logic [39:0] nbe_in,
  output logic [39:0] nbw_out,
  output logic [39:0] nbe_out,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        scan_en,
  // Scan is stitched after synthesis, so the mode and chain inputs have no
  // reader in the RTL and the chain outputs are tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  import cpr_part_pkg::*;

  localparam int HALF        = TEST_PHASES / 2;
  localparam int WIDTH       = distance_width(TEST_PHASES);
  localparam int SCORE_WIDTH = score_width(TEST_PHASES);
  localparam int INDEX_WIDTH = index_width(TEST_PHASES);
  localparam int LAST_EDGE   = 23;

  // Test-phase count and history packing
  if ((TEST_PHASES % 2 != 0) || (TEST_PHASES < 4) || (TEST_PHASES > 8) || (HALF * WIDTH > 46)) begin : g_bad_phases
    $error("TEST_PHASES must be even and from 4 to 8, with P/2 distances in 46 bits");
  end

  assign scan_out = 8'd0;

  // Block timing
  logic [5:0] pair_count;
  logic       update_strobe;
  logic       offset_strobe;
  logic       center_strobe;
  logic       phase_strobe;
  logic       tap_angle_strobe;
  logic       tap_product_strobe;
  logic       tap_switch_strobe;
  logic       window_first_strobe;
  logic       window_rest_strobe;

  cpr_block_timer u_timer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pair_count          (pair_count),
    .update_strobe       (update_strobe),
    .offset_strobe       (offset_strobe),
    .center_strobe       (center_strobe),
    .phase_strobe        (phase_strobe),
    .tap_angle_strobe    (tap_angle_strobe),
    .tap_product_strobe  (tap_product_strobe),
    .tap_switch_strobe   (tap_switch_strobe),
    .window_first_strobe (window_first_strobe),
    .window_rest_strobe  (window_rest_strobe)
  );

  // Valid bits, edges 1 to 23
  logic [LAST_EDGE:1] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[LAST_EDGE-1:1], in_valid};
  end

  // Input and links, edges 1 to 3
  logic [7:0]  offset;
  logic [31:0] own_pair;
  logic [31:0] west_pair;
  logic [31:0] east_pair;
  logic [7:0]  west_offset;
  logic [7:0]  east_offset;

  cpr_link u_link (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_data     (in_data),
    .offset      (offset),
    .nbw_in      (nbw_in),
    .nbe_in      (nbe_in),
    .nbw_out     (nbw_out),
    .nbe_out     (nbe_out),
    .own_pair    (own_pair),
    .west_pair   (west_pair),
    .east_pair   (east_pair),
    .west_offset (west_offset),
    .east_offset (east_offset)
  );

  // Taps
  logic signed [7:0] west_tap_re;
  logic signed [7:0] west_tap_im;
  logic signed [7:0] east_tap_re;
  logic signed [7:0] east_tap_im;

  cpr_tap_derotator u_taps (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cf_load        (cf_load),
    .cf_data        (cf_data),
    .angle_strobe   (tap_angle_strobe),
    .product_strobe (tap_product_strobe),
    .switch_strobe  (tap_switch_strobe),
    .own_offset     (offset),
    .west_offset    (west_offset),
    .east_offset    (east_offset),
    .west_tap_re    (west_tap_re),
    .west_tap_im    (west_tap_im),
    .east_tap_re    (east_tap_re),
    .east_tap_im    (east_tap_im)
  );

  // Cancellation, edges 4 and 5
  logic [31:0] cancelled;

  cpr_cancel u_cancel (
    .clk         (clk),
    .own_pair    (own_pair),
    .west_pair   (west_pair),
    .east_pair   (east_pair),
    .west_tap_re (west_tap_re),
    .west_tap_im (west_tap_im),
    .east_tap_re (east_tap_re),
    .east_tap_im (east_tap_im),
    .cancelled   (cancelled)
  );

  // Test grid of the block
  logic [7:0]                       center_next;
  logic [7:0]                       center;
  logic [1:0][TEST_PHASES-1:0][7:0] phase_cos;
  logic [1:0][TEST_PHASES-1:0][7:0] phase_sin;

  cpr_test_phases #(
    .TEST_PHASES (TEST_PHASES)
  ) u_phases (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase_strobe (phase_strobe),
    .center_next  (center_next),
    .center       (center),
    .phase_cos    (phase_cos),
    .phase_sin    (phase_sin)
  );

  // Test rotations at edges 6 and 7, distances at edges 8 and 9
  logic [TEST_PHASES-1:0][WIDTH-1:0] distance_lane0;
  logic [TEST_PHASES-1:0][WIDTH-1:0] distance_lane1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar phase = 0; phase < TEST_PHASES; phase++) begin : g_phase
      logic signed [8:0]  rotated_re;
      logic signed [8:0]  rotated_im;
      logic [WIDTH-1:0]   distance;

      cpr_rotator u_rotator (
        .clk          (clk),
        .symbol_re    (cancelled[16 * lane + 8 +: 8]),
        .symbol_im    (cancelled[16 * lane +: 8]),
        .rotation_cos (phase_cos[lane][phase]),
        .rotation_sin (phase_sin[lane][phase]),
        .rotated_re   (rotated_re),
        .rotated_im   (rotated_im)
      );

      cpr_distance #(
        .WIDTH (WIDTH)
      ) u_distance (
        .clk        (clk),
        .rst_n      (rst_n),
        .rotated_re (rotated_re),
        .rotated_im (rotated_im),
        .valid      (valid_stage[8]),
        .distance   (distance)
      );

      if (lane == 0) begin : g_lane0
        assign distance_lane0[phase] = distance;
      end else begin : g_lane1
        assign distance_lane1[phase] = distance;
      end
    end
  end

  // Window sums, edge 18
  logic [TEST_PHASES-1:0][SCORE_WIDTH-1:0] score_lane0;
  logic [TEST_PHASES-1:0][SCORE_WIDTH-1:0] score_lane1;

  cpr_window #(
    .TEST_PHASES (TEST_PHASES)
  ) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .pair_count     (pair_count[4:0]),
    .distance_lane0 (distance_lane0),
    .distance_lane1 (distance_lane1),
    .score_lane0    (score_lane0),
    .score_lane1    (score_lane1)
  );

  // Argmin, edges 19 and 20
  logic [INDEX_WIDTH-1:0] index_lane0;
  logic [INDEX_WIDTH-1:0] index_lane1;

  cpr_argmin #(
    .TEST_PHASES (TEST_PHASES)
  ) u_argmin_lane0 (
    .clk   (clk),
    .score (score_lane0),
    .index (index_lane0)
  );

  cpr_argmin #(
    .TEST_PHASES (TEST_PHASES)
  ) u_argmin_lane1 (
    .clk   (clk),
    .score (score_lane1),
    .index (index_lane1)
  );

  // Offset tracking
  cpr_tracker #(
    .TEST_PHASES (TEST_PHASES)
  ) u_tracker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .mst_update          (mst_update),
    .mst_phase           (mst_phase),
    .mst_adjust          (mst_adjust),
    .input_valid         (valid_stage[1]),
    .window_first_strobe (window_first_strobe),
    .window_rest_strobe  (window_rest_strobe),
    .update_strobe       (update_strobe),
    .offset_strobe       (offset_strobe),
    .center_strobe       (center_strobe),
    .decided_index       (index_lane0),
    .offset              (offset),
    .center_next         (center_next)
  );

  // Delay line, edge 5 to edge 20
  logic [31:0] delayed_pair;
  logic [7:0]  delayed_center;

  cpr_delay_line u_delay (
    .clk            (clk),
    .pair_count     (pair_count),
    .cancelled      (cancelled),
    .center         (center),
    .delayed_pair   (delayed_pair),
    .delayed_center (delayed_center)
  );

  // Unwrap, edge 21
  logic [31:0] unwrapped_pair;
  logic [7:0]  final_cos [2];
  logic [7:0]  final_sin [2];

  cpr_unwrap #(
    .TEST_PHASES (TEST_PHASES)
  ) u_unwrap (
    .clk         (clk),
    .index_lane0 (index_lane0),
    .index_lane1 (index_lane1),
    .center      (delayed_center),
    .pair        (delayed_pair),
    .pair_held   (unwrapped_pair),
    .cos_lane0   (final_cos[0]),
    .sin_lane0   (final_sin[0]),
    .cos_lane1   (final_cos[1]),
    .sin_lane1   (final_sin[1])
  );

  // Final derotation at edges 22 and 23, then the output slicer
  logic [31:0] decided_pair;

  for (genvar lane = 0; lane < 2; lane++) begin : g_final
    logic signed [8:0] rotated_re;
    logic signed [8:0] rotated_im;

    cpr_rotator u_rotator (
      .clk          (clk),
      .symbol_re    (unwrapped_pair[16 * lane + 8 +: 8]),
      .symbol_im    (unwrapped_pair[16 * lane +: 8]),
      .rotation_cos (final_cos[lane]),
      .rotation_sin (final_sin[lane]),
      .rotated_re   (rotated_re),
      .rotated_im   (rotated_im)
    );

    cpr_output_slicer u_slicer (
      .rotated_re (rotated_re),
      .rotated_im (rotated_im),
      .word       (decided_pair[16 * lane +: 16])
    );
  end

  assign out_valid = valid_stage[LAST_EDGE];
  assign out_data = out_valid ? decided_pair : 32'd0;

endmodule
