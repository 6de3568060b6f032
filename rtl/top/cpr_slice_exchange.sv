// Slice exchange at the west pins
//
// Both port registers sit at the pins with no logic on the pin side. Our word
// leaves in slot 16 of the block after a window with counted pilots. A word
// that the pin register holds in slots 0 to 18 is taken, and the last valid
// one is the neighbor's sum N. N reaches the estimator from its own register
// in slot 19, so the wire from the west end starts at a register.
module cpr_slice_exchange (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  slot,
  input  logic [43:0] slx_in,
  output logic [43:0] slx_out,
  input  logic        send,
  input  logic        frame,
  input  logic [19:0] ssum_re,
  input  logic [19:0] ssum_im,
  output logic [20:0] neighbor_re,
  output logic [20:0] neighbor_im,
  output logic [15:0] mismatch_count
);

  logic [43:0] input_q;
  logic        send_now;
  logic [43:0] word;
  logic        taken_valid;
  logic        taken_frame;
  logic [20:0] taken_re;
  logic [20:0] taken_im;
  logic        take_window;
  logic        window_open;

  // Pin registers
  always_ff @(posedge clk) begin
    input_q <= slx_in;
  end

  always_ff @(posedge clk) begin
    slx_out <= send_now ? word : 44'd0;
  end

  // Outgoing word
  assign word = {1'b1, frame, ssum_im[19], ssum_im, ssum_re[19], ssum_re};

  always_ff @(posedge clk) begin
    if (!rst_n)
      send_now <= 1'b0;
    else
      send_now <= (slot == 5'd14) & send;
  end

  // Neighbor's word, taken from block 1 on since block 0 follows no window
  always_ff @(posedge clk) begin
    if (!rst_n)
      window_open <= 1'b0;
    else if (slot == 5'd31)
      window_open <= 1'b1;
  end

  assign take_window = window_open && (slot <= 5'd18);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_frame <= 1'b0;
      taken_re <= '0;
      taken_im <= '0;
    end else if (take_window && (input_q[43] || (slot == 5'd0))) begin
      taken_valid <= input_q[43];
      taken_frame <= input_q[42] & input_q[43];
      taken_re <= input_q[43] ? input_q[20:0] : 21'd0;
      taken_im <= input_q[43] ? input_q[41:21] : 21'd0;
    end
  end

  // N as it stands in slot 19
  assign neighbor_re = taken_re;
  assign neighbor_im = taken_im;

  // Frame check once a window, on the word taken as N
  always_ff @(posedge clk) begin
    if (!rst_n)
      mismatch_count <= 16'd0;
    else if ((slot == 5'd20) && taken_valid && (taken_frame != frame) && (mismatch_count != 16'hFFFF))
      mismatch_count <= mismatch_count + 16'd1;
  end

endmodule
