// Moonwort-CPR top: four carrier partitions and the logic they share
module cpr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eq_valid,
  input  logic         eq_pilot,
  input  logic [127:0] eq_data,
  output logic         dm_valid,
  output logic [127:0] dm_data,
  input  logic [43:0]  slx_in,
  output logic [43:0]  slx_out,
  input  logic         rp_clk,
  input  logic         rp_rst_n,
  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [9:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // scan_in[35:32] feed the top's own chains, which are stitched after synthesis
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out
);

  logic         eq_rst_n;
  logic         run_rst_n;
  logic [3:0]   part_rst_n;
  logic         port_sync_rst_n;
  logic         port_rst_n;
  logic [4:0]   slot;

  logic         pair_valid;
  logic         pair_pilot;
  logic [127:0] pair_data;

  // verilator lint_off UNUSEDSIGNAL
  // u_part0's west output and u_part3's east output have no neighbor
  logic [3:0][39:0] east_out;
  logic [3:0][39:0] west_out;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0][39:0] east_in;
  logic [3:0][39:0] west_in;
  logic [3:0][7:0]  link_offset;

  logic [3:0]       part_valid;
  logic [3:0][31:0] part_data;
  logic [3:0][7:0]  part_scan_out;

  logic [3:0]       mst_update;
  logic [3:0][7:0]  mst_phase;
  logic [3:0][7:0]  mst_adjust;
  logic [3:0]       cf_load;
  logic [3:0][31:0] cf_data;

  logic [19:0]  ssum_re;
  logic [19:0]  ssum_im;
  logic         window_any;
  logic         window_frame;
  logic         window_update;
  logic [20:0]  neighbor_re;
  logic [20:0]  neighbor_im;
  logic [15:0]  mismatch_count;
  logic         locked;
  logic         lock_lost;
  logic         anchored;
  logic [7:0]   ptr;

  logic         request;
  logic         request_we;
  logic [9:0]   request_addr;
  logic [31:0]  request_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;

  logic         pilot_enable;
  logic         reload_enable;
  logic [5:0]   plan_select;
  logic         pilot_go;
  logic         pilot_we;
  logic [7:0]   pilot_addr;
  logic [31:0]  pilot_wdata;
  logic [31:0]  pilot_rdata;
  logic         coef_read;
  logic         coef_write;
  logic [6:0]   coef_row;
  logic [63:0]  coef_row_data;
  logic [63:0]  coef_rdata;

  // Resets and block position
  cpr_reset_ctrl u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .eq_rst_n   (eq_rst_n),
    .run_rst_n  (run_rst_n),
    .part_rst_n (part_rst_n)
  );

  // The register port's handshake on clk is reset by rp_rst_n alone. The
  // synchronizer asserts at any phase of clk, so its output is registered
  // once more and every handshake flop takes the reset at the same edge.
  cpr_reset_sync u_port_reset (
    .clk         (clk),
    .async_rst_n (rp_rst_n),
    .sync_rst_n  (port_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    port_rst_n <= port_sync_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!run_rst_n)
      slot <= 5'd0;
    else
      slot <= slot + 5'd1;
  end

  // Equalizer
  cpr_eq_reg u_eq (
    .clk        (clk),
    .rst_n      (eq_rst_n),
    .eq_valid   (eq_valid),
    .eq_pilot   (eq_pilot),
    .eq_data    (eq_data),
    .pair_valid (pair_valid),
    .pair_pilot (pair_pilot),
    .pair_data  (pair_data)
  );

  // Partitions, with channel c between u_part(c) and u_part(c + 1)
  assign west_in[0] = 40'd0;
  assign east_in[3] = 40'd0;

  cpr_part u_part0 (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .in_valid   (pair_valid),
    .in_data    (pair_data[31:0]),
    .mst_update (mst_update[0]),
    .mst_phase  (mst_phase[0]),
    .mst_adjust (mst_adjust[0]),
    .cf_load    (cf_load[0]),
    .cf_data    (cf_data[0]),
    .nbw_in     (west_in[0]),
    .nbw_out    (west_out[0]),
    .nbe_in     (east_in[0]),
    .nbe_out    (east_out[0]),
    .out_valid  (part_valid[0]),
    .out_data   (part_data[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (part_scan_out[0])
  );

  cpr_part u_part1 (
    .clk        (clk),
    .rst_n      (part_rst_n[1]),
    .in_valid   (pair_valid),
    .in_data    (pair_data[63:32]),
    .mst_update (mst_update[1]),
    .mst_phase  (mst_phase[1]),
    .mst_adjust (mst_adjust[1]),
    .cf_load    (cf_load[1]),
    .cf_data    (cf_data[1]),
    .nbw_in     (west_in[1]),
    .nbw_out    (west_out[1]),
    .nbe_in     (east_in[1]),
    .nbe_out    (east_out[1]),
    .out_valid  (part_valid[1]),
    .out_data   (part_data[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (part_scan_out[1])
  );

  cpr_part u_part2 (
    .clk        (clk),
    .rst_n      (part_rst_n[2]),
    .in_valid   (pair_valid),
    .in_data    (pair_data[95:64]),
    .mst_update (mst_update[2]),
    .mst_phase  (mst_phase[2]),
    .mst_adjust (mst_adjust[2]),
    .cf_load    (cf_load[2]),
    .cf_data    (cf_data[2]),
    .nbw_in     (west_in[2]),
    .nbw_out    (west_out[2]),
    .nbe_in     (east_in[2]),
    .nbe_out    (east_out[2]),
    .out_valid  (part_valid[2]),
    .out_data   (part_data[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (part_scan_out[2])
  );

  cpr_part u_part3 (
    .clk        (clk),
    .rst_n      (part_rst_n[3]),
    .in_valid   (pair_valid),
    .in_data    (pair_data[127:96]),
    .mst_update (mst_update[3]),
    .mst_phase  (mst_phase[3]),
    .mst_adjust (mst_adjust[3]),
    .cf_load    (cf_load[3]),
    .cf_data    (cf_data[3]),
    .nbw_in     (west_in[3]),
    .nbw_out    (west_out[3]),
    .nbe_in     (east_in[3]),
    .nbe_out    (east_out[3]),
    .out_valid  (part_valid[3]),
    .out_data   (part_data[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (part_scan_out[3])
  );

  cpr_channel_reg u_channel0 (
    .clk      (clk),
    .east_in  (east_out[0]),
    .west_in  (west_out[1]),
    .east_out (west_in[1]),
    .west_out (east_in[0])
  );

  cpr_channel_reg u_channel1 (
    .clk      (clk),
    .east_in  (east_out[1]),
    .west_in  (west_out[2]),
    .east_out (west_in[2]),
    .west_out (east_in[1])
  );

  cpr_channel_reg u_channel2 (
    .clk      (clk),
    .east_in  (east_out[2]),
    .west_in  (west_out[3]),
    .east_out (west_in[3]),
    .west_out (east_in[2])
  );

  // Offsets from the channels nearest the middle of the band
  assign link_offset[0] = west_in[1][39:32];
  assign link_offset[1] = west_in[2][39:32];
  assign link_offset[2] = east_in[1][39:32];
  assign link_offset[3] = east_in[2][39:32];

  // Demapper
  cpr_demap_reg u_demap (
    .clk        (clk),
    .rst_n      (run_rst_n),
    .part_valid (part_valid),
    .part_data  (part_data),
    .dm_valid   (dm_valid),
    .dm_data    (dm_data)
  );

  // Pilots and the master
  cpr_pilot_estimator u_estimator (
    .clk           (clk),
    .rst_n         (run_rst_n),
    .test_enable   (scan_en),
    .slot          (slot),
    .pilot_enable  (pilot_enable),
    .pair_pilot    (pair_pilot),
    .pair_data     (pair_data),
    .link_offset   (link_offset),
    .neighbor_re   (neighbor_re),
    .neighbor_im   (neighbor_im),
    .port_go       (pilot_go),
    .port_we       (pilot_we),
    .port_addr     (pilot_addr),
    .port_wdata    (pilot_wdata),
    .store_data    (pilot_rdata),
    .ssum_re       (ssum_re),
    .ssum_im       (ssum_im),
    .window_any    (window_any),
    .window_frame  (window_frame),
    .window_update (window_update),
    .locked        (locked),
    .lock_lost     (lock_lost),
    .anchored      (anchored),
    .ptr           (ptr),
    .mst_update    (mst_update),
    .mst_phase     (mst_phase),
    .mst_adjust    (mst_adjust)
  );

  cpr_slice_exchange u_slice (
    .clk            (clk),
    .rst_n          (run_rst_n),
    .slot           (slot),
    .slx_in         (slx_in),
    .slx_out        (slx_out),
    .send           (window_any),
    .frame          (window_frame),
    .ssum_re        (ssum_re),
    .ssum_im        (ssum_im),
    .neighbor_re    (neighbor_re),
    .neighbor_im    (neighbor_im),
    .mismatch_count (mismatch_count)
  );

  // Coefficients
  cpr_coef_reload u_reload (
    .clk           (clk),
    .rst_n         (run_rst_n),
    .test_enable   (scan_en),
    .slot          (slot),
    .reload_enable (reload_enable),
    .plan_select   (plan_select),
    .port_read     (coef_read),
    .port_write    (coef_write),
    .port_row      (coef_row),
    .port_row_data (coef_row_data),
    .row_data      (coef_rdata),
    .cf_load       (cf_load),
    .cf_data       (cf_data)
  );

  // Register port
  cpr_port_front u_port_front (
    .rp_clk        (rp_clk),
    .rp_rst_n      (rp_rst_n),
    .rp_req        (rp_req),
    .rp_we         (rp_we),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  cpr_port_core u_port_core (
    .clk            (clk),
    .rst_n          (run_rst_n),
    .port_rst_n     (port_rst_n),
    .test_enable    (scan_en),
    .slot           (slot),
    .request        (request),
    .request_we     (request_we),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .pilot_busy     (pair_pilot),
    .pilot_go       (pilot_go),
    .pilot_we       (pilot_we),
    .pilot_addr     (pilot_addr),
    .pilot_wdata    (pilot_wdata),
    .pilot_rdata    (pilot_rdata),
    .coef_read      (coef_read),
    .coef_write     (coef_write),
    .coef_row       (coef_row),
    .coef_row_data  (coef_row_data),
    .coef_rdata     (coef_rdata),
    .pilot_enable   (pilot_enable),
    .reload_enable  (reload_enable),
    .plan_select    (plan_select),
    .locked         (locked),
    .lock_lost      (lock_lost),
    .anchored       (anchored),
    .ptr            (ptr),
    .mismatch_count (mismatch_count),
    .master         (mst_phase[0]),
    .window_update  (window_update)
  );

  // The partitions' chains pass through, and the top's own chains are stitched
  // after synthesis
  assign scan_out = {4'd0, part_scan_out[3], part_scan_out[2], part_scan_out[1], part_scan_out[0]};

endmodule
