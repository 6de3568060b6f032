// Pilot-position search
//
// Every launched test reads the entry at ptr and advances it by one. A result
// takes effect four cycles later if it still carries the current generation.
// Three hits in a row lock the search and four misses in a row lose the lock.
// A miss while unlocked steps ptr one entry further. That miss and the losing
// miss start a new generation, so that the tests still in flight are
// discarded. The losing miss keeps ptr, so the search retries the entry it
// had locked on.
module cpr_pilot_search (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       pilot_now,
  input  logic       result_valid,
  input  logic [2:0] result_tag,
  input  logic       result_hit,
  input  logic       anchor_set,
  output logic       launch,
  output logic [7:0] ptr,
  output logic [2:0] gen,
  output logic       counted,
  output logic       locked,
  output logic       lock_lost,
  output logic       anchored,
  output logic       anchored_after
);

  logic [1:0] hit_count;
  logic [1:0] miss_count;
  logic       result_current;
  logic       result_miss;
  logic       lock_gained;
  logic       step_extra;
  logic       new_generation;

  assign launch = pilot_now & enable;

  assign result_current = result_valid & enable & (result_tag == gen);
  assign result_miss = result_current & !result_hit;
  assign lock_gained = result_current & result_hit & !locked & (hit_count == 2'd2);
  assign lock_lost = result_miss & locked & (miss_count == 2'd3);
  assign step_extra = result_miss & !locked;
  assign new_generation = step_extra | lock_lost;

  // A hit counts in its window when it leaves the search locked
  assign counted = result_current & result_hit & (locked | (hit_count == 2'd2));

  // Anchored as the search leaves it this cycle, before an acquisition sets it
  assign anchored_after = enable & anchored & !lock_lost;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      ptr <= 8'd0;
      gen <= 3'd0;
      hit_count <= 2'd0;
      miss_count <= 2'd0;
      locked <= 1'b0;
    end else begin
      ptr <= ptr + {7'd0, launch} + {7'd0, step_extra};
      if (new_generation)
        gen <= gen + 3'd1;

      if (result_current && !locked) begin
        if (!result_hit)
          hit_count <= 2'd0;
        else if (hit_count == 2'd2)
          hit_count <= 2'd0;
        else
          hit_count <= hit_count + 2'd1;
      end

      if (result_current && locked) begin
        if (result_hit || lock_lost)
          miss_count <= 2'd0;
        else
          miss_count <= miss_count + 2'd1;
      end

      if (lock_gained)
        locked <= 1'b1;
      else if (lock_lost)
        locked <= 1'b0;
    end
  end

  // An acquisition in the same cycle as a loss of lock leaves it set
  always_ff @(posedge clk) begin
    if (!rst_n)
      anchored <= 1'b0;
    else
      anchored <= anchor_set | anchored_after;
  end

endmodule
