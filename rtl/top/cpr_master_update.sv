// Master phase and carrier adjustments
//
// In block w+1 we turn the pilot sums of window w into the update for block
// w+2. Slots 3 to 9 derotate each sum S(c) by its carrier's offset relative
// to carrier 0, O_c(w) - O_0(w), and add them into Ssum, while the CORDIC
// pipeline takes the angle a(c) of each sum. By slot 18 we keep each a(c)
// against the center it was measured under, C_c(w), for the lock test, and
// against the center of block w+1, where the adjustment is applied, for a
// restart. In slot 19 Ssum plus the neighbor's sum goes into the CORDIC and the
// search state fixes acquisition or tracking. Slot 30 loads the master and adjustments that the partitions take
// with mst_update in slot 31.
module cpr_master_update (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [4:0]       slot,
  input  logic [3:0][16:0] hold_re,
  input  logic [3:0][16:0] hold_im,
  input  logic             hold_any,
  input  logic             anchored_after,
  input  logic [3:0][7:0]  link_offset,
  input  logic [20:0]      neighbor_re,
  input  logic [20:0]      neighbor_im,
  output logic [19:0]      ssum_re,
  output logic [19:0]      ssum_im,
  output logic             anchor_set,
  output logic             window_update,
  output logic [3:0]       mst_update,
  output logic [3:0][7:0]  mst_phase,
  output logic [3:0][7:0]  mst_adjust
);

  // Adjustment when tracking: a whole quadrant while the measured error is
  // within 16 units of one, else a restart on the carrier's own pilot phase
  function automatic logic [7:0] tracking_adjust(input logic [7:0] measured, input logic [7:0] restart);
    logic [7:0] shifted;
    shifted = measured + 8'd32;
    if ((shifted[5:0] >= 6'd16) && (shifted[5:0] <= 6'd48))
      tracking_adjust = {shifted[7:6], 6'd0};
    else
      tracking_adjust = restart;
  endfunction

  logic update_clk;
  logic master_clk;

  logic [3:0][7:0] offset_q;
  logic [7:0] relative_offset;
  logic [7:0]      master_previous;
  logic [1:0]      lookup_carrier;
  logic [1:0]      carrier;

  logic signed [7:0]  trig_cos;
  logic signed [7:0]  trig_sin;
  logic signed [16:0] rotate_re;
  logic signed [16:0] rotate_im;

  // Products split at bit 4 of the trig value, low part unsigned
  logic signed [20:0] re_cos_high;
  logic signed [21:0] re_cos_low;
  logic signed [20:0] im_sin_high;
  logic signed [21:0] im_sin_low;
  logic signed [20:0] im_cos_high;
  logic signed [21:0] im_cos_low;
  logic signed [20:0] re_sin_high;
  logic signed [21:0] re_sin_low;

  logic signed [26:0] round_re;
  logic signed [26:0] round_im;
  logic signed [19:0] derotated_re;
  logic signed [19:0] derotated_im;

  logic [23:0] angle_x;
  logic [23:0] angle_y;
  logic [23:0] angle_x_add;
  logic        master_entry;
  logic [23:0] angle_y_add;
  logic [7:0]  angle;

  logic [3:0][7:0] measured;
  logic [3:0][7:0] error;
  logic [7:0]      first_angle;
  logic [7:0]      tracking_angle;
  logic            acquire;
  logic            pilots;
  logic [7:0]      phase_next;
  logic [3:0][7:0] adjust_next;

  // Offsets of window w from the link, which shows them in slots 9 to 31
  always_ff @(posedge clk) begin
    if (!rst_n)
      offset_q <= '0;
    else if (slot == 5'd31)
      offset_q <= link_offset;
  end

  // The trig lookup of carrier 0 runs in slot 3, ahead of the window's sums
  cpr_clock_gate u_gate_update (
    .clk          (clk),
    .enable       (hold_any | (slot == 5'd3)),
    .reset_active (!rst_n),
    .test_enable  (test_enable),
    .gated_clk    (update_clk)
  );

  // Derotation of carrier c: lookup in slot 3 + c, product parts in 4 + c,
  // sum and rounding in 5 + c, into Ssum in 6 + c
  assign lookup_carrier = slot[1:0] + 2'd1;

  // Each carrier is aligned to carrier 0 by its tracked phase difference
  assign relative_offset = offset_q[lookup_carrier] - offset_q[0];
  assign carrier = slot[1:0];

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      trig_cos <= '0;
      trig_sin <= '0;
    end else begin
      trig_cos <= cpr_trig_pkg::cos127(relative_offset);
      trig_sin <= cpr_trig_pkg::sin127(relative_offset);
    end
  end

  assign rotate_re = hold_re[carrier];
  assign rotate_im = hold_im[carrier];

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      re_cos_high <= '0;
      re_cos_low <= '0;
      im_sin_high <= '0;
      im_sin_low <= '0;
      im_cos_high <= '0;
      im_cos_low <= '0;
      re_sin_high <= '0;
      re_sin_low <= '0;
    end else begin
      re_cos_high <= rotate_re * signed'(trig_cos[7:4]);
      re_cos_low <= rotate_re * signed'({1'b0, trig_cos[3:0]});
      im_sin_high <= rotate_im * signed'(trig_sin[7:4]);
      im_sin_low <= rotate_im * signed'({1'b0, trig_sin[3:0]});
      im_cos_high <= rotate_im * signed'(trig_cos[7:4]);
      im_cos_low <= rotate_im * signed'({1'b0, trig_cos[3:0]});
      re_sin_high <= rotate_re * signed'(trig_sin[7:4]);
      re_sin_low <= rotate_re * signed'({1'b0, trig_sin[3:0]});
    end
  end

  // (re cos + im sin + 64) >> 7 and (im cos - re sin + 64) >> 7
  assign round_re = (27'(re_cos_high) <<< 4) + 27'(re_cos_low) + (27'(im_sin_high) <<< 4) + 27'(im_sin_low) + 27'sd64;
  assign round_im = (27'(im_cos_high) <<< 4) + 27'(im_cos_low) - (27'(re_sin_high) <<< 4) - 27'(re_sin_low) + 27'sd64;

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      derotated_re <= '0;
      derotated_im <= '0;
    end else begin
      derotated_re <= 20'(round_re >>> 7);
      derotated_im <= 20'(round_im >>> 7);
    end
  end

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      ssum_re <= '0;
      ssum_im <= '0;
    end else if (slot == 5'd6) begin
      ssum_re <= derotated_re;
      ssum_im <= derotated_im;
    end else if ((slot >= 5'd7) && (slot <= 5'd9)) begin
      ssum_re <= ssum_re + derotated_re;
      ssum_im <= ssum_im + derotated_im;
    end
  end

  // CORDIC operands: S(c) from slot 5 + c, Ssum from slot 19, and the
  // neighbor's sum added in slot 19 alone, straight from the exchange
  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      angle_x <= '0;
      angle_y <= '0;
      master_entry <= 1'b0;
    end else begin
      if (slot == 5'd18) begin
        angle_x <= {{4{ssum_re[19]}}, ssum_re};
        angle_y <= {{4{ssum_im[19]}}, ssum_im};
      end else begin
        angle_x <= {{7{rotate_re[16]}}, rotate_re};
        angle_y <= {{7{rotate_im[16]}}, rotate_im};
      end
      master_entry <= slot == 5'd18;
    end
  end

  assign angle_x_add = master_entry ? {{3{neighbor_re[20]}}, neighbor_re} : 24'd0;
  assign angle_y_add = master_entry ? {{3{neighbor_im[20]}}, neighbor_im} : 24'd0;

  cpr_angle8 u_angle (
    .clk   (update_clk),
    .rst_n (rst_n),
    .x_in  (angle_x),
    .y_in  (angle_y),
    .x_add (angle_x_add),
    .y_add (angle_y_add),
    .angle (angle)
  );

  // a(c) - M(w) - O_c(w) and e(c) = a(c) - M(w + 1) - O_c(w + 1), with a(c)
  // out of the CORDIC in slot 15 + c, and the angle of Ssum + N in slot 29
  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      measured <= '0;
      error <= '0;
      first_angle <= '0;
      tracking_angle <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (slot == 5'(15 + c)) begin
          measured[c] <= angle - master_previous - offset_q[c];
          error[c] <= angle - mst_phase[0] - link_offset[c];
        end
      end
      if (slot == 5'd15)
        first_angle <= angle;
      if (slot == 5'd29)
        tracking_angle <= angle;
    end
  end

  // Acquisition or tracking, fixed as the search stands in slot 19
  assign anchor_set = (slot == 5'd19) & hold_any;
  assign window_update = anchor_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acquire <= 1'b0;
      pilots <= 1'b0;
    end else if (slot == 5'd19) begin
      acquire <= !anchored_after;
      pilots <= hold_any;
    end
  end

  // Master and adjustments for slot 30. A carrier adjusted at the last update
  // gets none now, because its window was measured before that adjustment.
  always_comb begin
    if (!pilots)
      phase_next = mst_phase[0];
    else if (acquire)
      phase_next = first_angle;
    else
      phase_next = tracking_angle;
    for (int c = 0; c < 4; c++) begin
      if (!pilots || (mst_adjust[c] != 8'd0))
        adjust_next[c] = 8'd0;
      else if (acquire)
        adjust_next[c] = error[c];
      else
        adjust_next[c] = tracking_adjust(measured[c], error[c]);
    end
  end

  cpr_clock_gate u_gate_master (
    .clk          (clk),
    .enable       (slot == 5'd30),
    .reset_active (!rst_n),
    .test_enable  (test_enable),
    .gated_clk    (master_clk)
  );

  always_ff @(posedge master_clk) begin
    if (!rst_n) begin
      mst_phase <= '0;
      mst_adjust <= '0;
      master_previous <= '0;
    end else begin
      mst_phase <= {4{phase_next}};
      mst_adjust <= adjust_next;
      master_previous <= mst_phase[0];
    end
  end

  // One copy of the strobe for each partition
  always_ff @(posedge clk) begin
    if (!rst_n)
      mst_update <= 4'd0;
    else
      mst_update <= {4{slot == 5'd30}};
  end

endmodule
