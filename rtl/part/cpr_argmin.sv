// Lowest phase with the smallest score: pairs at edge 19, the rest at edge 20
module cpr_argmin #(
  parameter  int TEST_PHASES = 8,
  localparam int SCORE_WIDTH = cpr_part_pkg::score_width(TEST_PHASES),
  localparam int INDEX_WIDTH = cpr_part_pkg::index_width(TEST_PHASES)
) (
  input  logic                                    clk,
  input  logic [TEST_PHASES-1:0][SCORE_WIDTH-1:0] score,
  output logic [INDEX_WIDTH-1:0]                  index
);

  localparam int HALF = TEST_PHASES / 2;

  // Pairs of neighboring phases, the even one wins a tie
  logic [HALF-1:0][SCORE_WIDTH-1:0] pair_score;
  logic [HALF-1:0]                  pair_odd;

  for (genvar pair = 0; pair < HALF; pair++) begin : g_pair
    logic                   odd_lower;
    logic [SCORE_WIDTH-1:0] best_score;
    logic                   best_odd;

    assign odd_lower = score[2 * pair + 1] < score[2 * pair];

    always_ff @(posedge clk) begin
      best_score <= odd_lower ? score[2 * pair + 1] : score[2 * pair];
      best_odd <= odd_lower;
    end

    assign pair_score[pair] = best_score;
    assign pair_odd[pair] = best_odd;
  end

  // A pair wins when it is below every earlier pair and not above any later one
  logic [HALF-1:0]        winner;
  logic [INDEX_WIDTH-1:0] chosen;

  always_comb begin
    for (int candidate = 0; candidate < HALF; candidate++) begin
      winner[candidate] = 1'b1;
      for (int other = 0; other < HALF; other++) begin
        if (other < candidate)
          winner[candidate] = winner[candidate] & (pair_score[candidate] < pair_score[other]);
        else if (other > candidate)
          winner[candidate] = winner[candidate] & (pair_score[candidate] <= pair_score[other]);
      end
    end
  end

  always_comb begin
    chosen = '0;
    for (int candidate = 0; candidate < HALF; candidate++) begin
      if (winner[candidate])
        chosen = chosen | INDEX_WIDTH'(2 * candidate + int'(pair_odd[candidate]));
    end
  end

  always_ff @(posedge clk) begin
    index <= chosen;
  end

endmodule
