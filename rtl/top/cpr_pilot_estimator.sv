// Pilot estimator: pilot store, hit test, search, window sums and the master
module cpr_pilot_estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [4:0]       slot,
  input  logic             pilot_enable,
  input  logic             pair_pilot,
  input  logic [127:0]     pair_data,
  input  logic [3:0][7:0]  link_offset,
  input  logic [20:0]      neighbor_re,
  input  logic [20:0]      neighbor_im,
  input  logic             port_go,
  input  logic             port_we,
  input  logic [7:0]       port_addr,
  input  logic [31:0]      port_wdata,
  output logic [31:0]      store_data,
  output logic [19:0]      ssum_re,
  output logic [19:0]      ssum_im,
  output logic             window_any,
  output logic             window_frame,
  output logic             window_update,
  output logic             locked,
  output logic             lock_lost,
  output logic             anchored,
  output logic [7:0]       ptr,
  output logic [3:0]       mst_update,
  output logic [3:0][7:0]  mst_phase,
  output logic [3:0][7:0]  mst_adjust
);

  logic             search_enable;
  logic             enable_hold;
  logic             launch;
  logic [2:0]       gen;
  logic             counted;
  logic             anchored_after;
  logic             anchor_set;

  logic             result_valid;
  logic [2:0]       result_tag;
  logic             result_entry0;
  logic             result_hit;
  logic [3:0][11:0] result_re;
  logic [3:0][11:0] result_im;

  logic [3:0][16:0] hold_re;
  logic [3:0][16:0] hold_im;

  // pilot_enable takes effect at block starts, as the reload controls do
  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_hold <= 1'b0;
    else
      enable_hold <= search_enable;
  end

  assign search_enable = (slot == 5'd0) ? pilot_enable : enable_hold;

  // Every valid pilot reads the store, and the port waits for a cycle without one
  cpr_pilot_ram u_store (
    .clk        (clk),
    .enable     (pair_pilot | port_go),
    .write      (port_go & port_we),
    .address    (pair_pilot ? ptr : port_addr),
    .write_data (port_wdata),
    .read_data  (store_data)
  );

  cpr_pilot_test u_test (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .launch        (launch),
    .launch_tag    (gen),
    .launch_entry0 (ptr == 8'd0),
    .symbols       (pair_data),
    .points        (store_data),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_entry0 (result_entry0),
    .result_hit    (result_hit),
    .result_re     (result_re),
    .result_im     (result_im)
  );

  cpr_pilot_search u_search (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (search_enable),
    .pilot_now      (pair_pilot),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_hit     (result_hit),
    .anchor_set     (anchor_set),
    .launch         (launch),
    .ptr            (ptr),
    .gen            (gen),
    .counted        (counted),
    .locked         (locked),
    .lock_lost      (lock_lost),
    .anchored       (anchored),
    .anchored_after (anchored_after)
  );

  cpr_pilot_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .slot          (slot),
    .result_valid  (result_valid),
    .counted       (counted),
    .result_entry0 (result_entry0),
    .result_re     (result_re),
    .result_im     (result_im),
    .hold_re       (hold_re),
    .hold_im       (hold_im),
    .hold_any      (window_any),
    .hold_frame    (window_frame)
  );

  cpr_master_update u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .slot           (slot),
    .hold_re        (hold_re),
    .hold_im        (hold_im),
    .hold_any       (window_any),
    .anchored_after (anchored_after),
    .link_offset    (link_offset),
    .neighbor_re    (neighbor_re),
    .neighbor_im    (neighbor_im),
    .ssum_re        (ssum_re),
    .ssum_im        (ssum_im),
    .anchor_set     (anchor_set),
    .window_update  (window_update),
    .mst_update     (mst_update),
    .mst_phase      (mst_phase),
    .mst_adjust     (mst_adjust)
  );

endmodule
