// Coefficient store and tap reload
//
// The plan select and reload enable are sampled in slot 0. The reload reads the
// plan's two rows in slots 1 and 2, each partition's register takes its 32 bits
// in slot 2 or 3, and cf_load is high in slot 8. Register-port accesses use the
// store in any other cycle.
module cpr_coef_reload (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [4:0]       slot,
  input  logic             reload_enable,
  input  logic [5:0]       plan_select,
  input  logic             port_read,
  input  logic             port_write,
  input  logic [6:0]       port_row,
  input  logic [63:0]      port_row_data,
  output logic [63:0]      row_data,
  output logic [3:0]       cf_load,
  output logic [3:0][31:0] cf_data
);

  logic       reload_on;
  logic [5:0] reload_plan;
  logic       reload_read;
  logic       low_clk;
  logic       high_clk;

  logic       store_enable;
  logic [6:0] store_row;

  logic [63:0] taps_low;
  logic [63:0] taps_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_on <= 1'b0;
      reload_plan <= 6'd0;
    end else if (slot == 5'd0) begin
      reload_on <= reload_enable;
      reload_plan <= plan_select;
    end
  end

  // Row 2p in slot 1 and row 2p + 1 in slot 2
  assign reload_read = reload_on & ((slot == 5'd1) | (slot == 5'd2));
  assign store_enable = reload_read | port_read | port_write;
  assign store_row = reload_read ? {reload_plan, slot[1]} : port_row;

  cpr_coef_ram u_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (port_write),
    .address    (store_row),
    .write_data (port_row_data),
    .read_data  (row_data)
  );

  // Taps of carriers 0 and 1 in slot 2, of carriers 2 and 3 in slot 3
  cpr_clock_gate u_gate_low (
    .clk          (clk),
    .enable       (slot == 5'd2),
    .reset_active (!rst_n),
    .test_enable  (test_enable),
    .gated_clk    (low_clk)
  );

  cpr_clock_gate u_gate_high (
    .clk          (clk),
    .enable       (slot == 5'd3),
    .reset_active (!rst_n),
    .test_enable  (test_enable),
    .gated_clk    (high_clk)
  );

  // A disabled reload loads zero taps
  always_ff @(posedge low_clk) begin
    if (!rst_n || !reload_on)
      taps_low <= 64'd0;
    else
      taps_low <= row_data;
  end

  always_ff @(posedge high_clk) begin
    if (!rst_n || !reload_on)
      taps_high <= 64'd0;
    else
      taps_high <= row_data;
  end

  assign cf_data = {taps_high, taps_low};

  // One copy of the strobe for each partition
  always_ff @(posedge clk) begin
    if (!rst_n)
      cf_load <= 4'd0;
    else
      cf_load <= {4{slot == 5'd7}};
  end

endmodule
