// LOCK_LOSSES in cpr_port_core alone: count, saturation, read timing and clear
`timescale 1ns / 1ps

module port_core_tb;

  localparam real CLK_HALF_NS = 0.5;
  localparam int  ACK_TIMEOUT = 40;
  localparam int  MAX_ERRORS = 10;

  localparam logic [9:0] ADDR_CONTROL = 10'h200;
  localparam logic [9:0] ADDR_UPDATES = 10'h204;
  localparam logic [9:0] ADDR_LOCK_LOSSES = 10'h205;
  localparam logic [9:0] ADDR_UNLISTED = 10'h206;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [4:0]  slot = '0;
  logic        request = 1'b0;
  logic        request_we = 1'b0;
  logic [9:0]  request_addr = '0;
  logic [31:0] request_wdata = '0;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        pilot_go;
  logic        pilot_we;
  logic [7:0]  pilot_addr;
  logic [31:0] pilot_wdata;
  logic        coef_read;
  logic        coef_write;
  logic [6:0]  coef_row;
  logic [63:0] coef_row_data;
  logic        pilot_enable;
  logic        reload_enable;
  logic [5:0]  plan_select;
  logic        locked = 1'b0;
  logic        lock_lost = 1'b0;
  logic        anchored = 1'b0;
  logic [7:0]  ptr = '0;
  logic [15:0] mismatch_count = '0;
  logic [7:0]  master = '0;
  logic        window_update = 1'b0;

  cpr_port_core dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .slot           (slot),
    .request        (request),
    .request_we     (request_we),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .pilot_busy     (1'b0),
    .pilot_go       (pilot_go),
    .pilot_we       (pilot_we),
    .pilot_addr     (pilot_addr),
    .pilot_wdata    (pilot_wdata),
    .pilot_rdata    (32'h0),
    .coef_read      (coef_read),
    .coef_write     (coef_write),
    .coef_row       (coef_row),
    .coef_row_data  (coef_row_data),
    .coef_rdata     (64'h0),
    .pilot_enable   (pilot_enable),
    .reload_enable  (reload_enable),
    .plan_select    (plan_select),
    .locked         (locked),
    .lock_lost      (lock_lost),
    .anchored       (anchored),
    .ptr            (ptr),
    .mismatch_count (mismatch_count),
    .master         (master),
    .window_update  (window_update)
  );

  int errors = 0;
  int cycle = 0;
  int expected_count = 0;

  always #(CLK_HALF_NS) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot <= slot + 5'd1;
  end

  task automatic finish_run();
    if (errors == 0) $display("PORT CORE PASS");
    else $display("PORT CORE FAIL");
    $finish;
  endtask

  task automatic error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  // Inputs change a quarter period after the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #(CLK_HALF_NS / 2.0);
  endtask

  task automatic pulse_losses(input int count);
    repeat (count) begin
      lock_lost = 1'b1;
      next_cycle();
    end
    lock_lost = 1'b0;
    expected_count = expected_count + count > 16'hffff ? 16'hffff : expected_count + count;
  endtask

  // One request-acknowledge transfer. The request reaches the core through
  // its synchronizer, and the access is performed in the cycle just before
  // core_ack rises. A loss pulse can be placed in the cycle that is loss_lead
  // cycles ahead of that one, counted from the request (0 for none).
  task automatic transfer(input logic write, input logic [9:0] addr, input logic [31:0] data, input int loss_lead,
                          output logic [31:0] read_data, output int ack_cycles);
    request_we = write;
    request_addr = addr;
    request_wdata = data;
    request = 1'b1;
    ack_cycles = 0;
    while (core_ack !== 1'b1) begin
      lock_lost = (loss_lead > 0) && (ack_cycles == 4 - loss_lead);
      next_cycle();
      ack_cycles++;
      if (ack_cycles > ACK_TIMEOUT) begin
        error($sformatf("no acknowledge for %03h", addr));
        finish_run();
      end
    end
    lock_lost = 1'b0;
    read_data = core_rdata;
    request = 1'b0;
    while (core_ack !== 1'b0) next_cycle();
  endtask

  task automatic read_expect(input logic [9:0] addr, input logic [31:0] want, input string context_text);
    logic [31:0] data;
    int ack_cycles;
    transfer(1'b0, addr, '0, 0, data, ack_cycles);
    if (data !== want) error($sformatf("read of %03h %s returned %08h, expected %08h", addr, context_text, data, want));
  endtask

  task automatic check_count(input string context_text);
    read_expect(ADDR_LOCK_LOSSES, 32'(expected_count), context_text);
  endtask

  // A read with a loss pulse in the access cycle (lead 1) or the cycle
  // before it (lead 2)
  task automatic read_meeting_loss(input int lead, input logic [31:0] want, input string context_text);
    logic [31:0] data;
    int ack_cycles;
    transfer(1'b0, ADDR_LOCK_LOSSES, '0, lead, data, ack_cycles);
    if (ack_cycles != 4) error($sformatf("read acknowledged after %0d cycles, where the timing assumes 4", ack_cycles));
    if (data !== want)
      error($sformatf("read with a loss %s returned %08h, expected %08h", context_text, data, want));
    expected_count = expected_count == 16'hffff ? 16'hffff : expected_count + 1;
  endtask

  initial begin
    logic [31:0] unused;
    int ack_cycles;

    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    // Reset value, and the neighbors of the address
    check_count("after reset");
    read_expect(ADDR_UPDATES, '0, "after reset");
    read_expect(ADDR_UNLISTED, '0, "after reset");

    // Only lock_lost counts
    locked = 1'b1;
    anchored = 1'b1;
    repeat (3) next_cycle();
    locked = 1'b0;
    anchored = 1'b0;
    window_update = 1'b1;
    next_cycle();
    window_update = 1'b0;
    ptr = 8'hff;
    mismatch_count = 16'hffff;
    master = 8'hff;
    next_cycle();
    check_count("after other status inputs changed");
    read_expect(ADDR_UPDATES, 32'd1, "after one update");
    ptr = '0;
    mismatch_count = '0;
    master = '0;

    pulse_losses(1);
    check_count("after one loss");
    pulse_losses(5);
    check_count("after six losses");
    read_expect(ADDR_UPDATES, 32'd1, "after losses");
    read_expect(ADDR_UNLISTED, '0, "after losses");

    // A read in the cycle that counts a loss returns the count before it,
    // and a read in the next cycle the count after it
    read_meeting_loss(1, 32'(expected_count), "in the access cycle");
    check_count("after a loss in the access cycle");
    read_meeting_loss(2, 32'(expected_count + 1), "in the cycle before the access");
    check_count("after a loss in the cycle before the access");

    // Writes are ignored, and leave the read data at zero
    transfer(1'b1, ADDR_LOCK_LOSSES, 32'hffff_ffff, 0, unused, ack_cycles);
    if (unused !== '0) error($sformatf("write to LOCK_LOSSES left read data %08h", unused));
    transfer(1'b1, ADDR_LOCK_LOSSES, 32'h0000_0000, 0, unused, ack_cycles);
    check_count("after writes of ones and zeros");
    read_expect(ADDR_CONTROL, '0, "after writes to LOCK_LOSSES");

    // Saturation, from one pulse a cycle
    pulse_losses(16'hfffe - expected_count);
    check_count("one below saturation");
    pulse_losses(1);
    check_count("at saturation");
    pulse_losses(3);
    check_count("after three more losses");
    read_meeting_loss(1, 32'h0000_ffff, "in the access cycle at saturation");
    read_meeting_loss(2, 32'h0000_ffff, "in the cycle before the access at saturation");
    check_count("at saturation after reads that met losses");

    // A reset of rst_n clears it, also with losses arriving during the reset
    rst_n = 1'b0;
    lock_lost = 1'b1;
    repeat (3) next_cycle();
    lock_lost = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();
    expected_count = 0;
    check_count("after a reset of rst_n");
    pulse_losses(2);
    check_count("counting again after the reset");

    $display("%0d cycles", cycle);
    finish_run();
  end

  initial begin
    #(200000.0);
    error("watchdog: the run did not end in time");
    finish_run();
  end

endmodule
