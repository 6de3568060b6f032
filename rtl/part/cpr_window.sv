// Per-phase sums of the distances over the 33-symbol window.
// The lane 1 sum is kept as a running total and the lane 0 sum is derived from
// it. Each cycle the distances of the newest pair enter, while lane 1 of the
// pair 17 back and lane 0 of the pair 16 back are read from the history
// memories and leave. A fill count masks each read until its pair has been
// written since the reset, because the memories come up with unknown data.
module cpr_window #(
  parameter  int TEST_PHASES = 8,
  localparam int WIDTH       = cpr_part_pkg::distance_width(TEST_PHASES),
  localparam int SCORE_WIDTH = cpr_part_pkg::score_width(TEST_PHASES)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [4:0]                              pair_count,
  input  logic [TEST_PHASES-1:0][WIDTH-1:0]       distance_lane0,
  input  logic [TEST_PHASES-1:0][WIDTH-1:0]       distance_lane1,
  output logic [TEST_PHASES-1:0][SCORE_WIDTH-1:0] score_lane0,
  output logic [TEST_PHASES-1:0][SCORE_WIDTH-1:0] score_lane1
);

  localparam int HALF = TEST_PHASES / 2;
  localparam int USED = HALF * WIDTH;

  // History addresses. The write takes the pair at edge 9, and a read reaches
  // its register two cycles after its address.
  logic [4:0] write_address;
  logic [4:0] lane0_read_address;
  logic [4:0] lane1_read_address;

  assign write_address = pair_count - 5'd9;
  assign lane0_read_address = pair_count - 5'd23;
  assign lane1_read_address = pair_count - 5'd24;

  // Fill count, one step a cycle from the reset
  logic [4:0] fill_count;
  logic       lane0_filled;
  logic       lane1_filled;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_count <= 5'd0;
    else if (fill_count != 5'd16)
      fill_count <= fill_count + 5'd1;
  end

  assign lane0_filled = fill_count >= 5'd15;
  assign lane1_filled = fill_count >= 5'd16;

  // Memories: lane m / 2, phases (m mod 2) P/2 onwards
  logic [TEST_PHASES-1:0][WIDTH-1:0] leaving_lane0;
  logic [TEST_PHASES-1:0][WIDTH-1:0] leaving_lane1;

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    localparam int LANE  = memory / 2;
    localparam int FIRST = (memory % 2) * HALF;

    logic [45:0] write_data;
    logic [4:0]  read_address;
    logic        filled;

    // Only P/2 fields of the word carry data, and the rest is written with zero.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    if (LANE == 0) begin : g_lane0
      assign write_data = 46'(distance_lane0[FIRST +: HALF]);
      assign read_address = lane0_read_address;
      assign filled = lane0_filled;
    end else begin : g_lane1
      assign write_data = 46'(distance_lane1[FIRST +: HALF]);
      assign read_address = lane1_read_address;
      assign filled = lane1_filled;
    end

    cpr_history_ram u_history (
      .clk           (clk),
      .write_address (write_address),
      .write_data    (write_data),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    logic [USED-1:0] leaving;

    always_ff @(posedge clk) begin
      if (!rst_n)
        leaving <= '0;
      else
        leaving <= filled ? read_data[USED-1:0] : '0;
    end

    if (LANE == 0) begin : g_leave0
      assign leaving_lane0[FIRST +: HALF] = leaving;
    end else begin : g_leave1
      assign leaving_lane1[FIRST +: HALF] = leaving;
    end
  end

  // Running sums, edge 18
  for (genvar phase = 0; phase < TEST_PHASES; phase++) begin : g_phase
    logic [SCORE_WIDTH-1:0] entering_pair;
    logic [SCORE_WIDTH-1:0] leaving_pair;
    logic [SCORE_WIDTH-1:0] sum_lane0;
    logic [SCORE_WIDTH-1:0] sum_lane1;
    logic [SCORE_WIDTH-1:0] running_lane0;
    logic [SCORE_WIDTH-1:0] running_lane1;

    assign entering_pair = SCORE_WIDTH'(distance_lane0[phase]) + SCORE_WIDTH'(distance_lane1[phase]);
    assign leaving_pair = SCORE_WIDTH'(leaving_lane0[phase]) + SCORE_WIDTH'(leaving_lane1[phase]);
    assign sum_lane0 = running_lane1 + SCORE_WIDTH'(distance_lane0[phase]) - SCORE_WIDTH'(leaving_lane1[phase]);
    assign sum_lane1 = running_lane1 + entering_pair - leaving_pair;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running_lane0 <= '0;
        running_lane1 <= '0;
      end else begin
        running_lane0 <= sum_lane0;
        running_lane1 <= sum_lane1;
      end
    end

    assign score_lane0[phase] = running_lane0;
    assign score_lane1[phase] = running_lane1;
  end

endmodule
