// LOCK_LOSSES and STATUS lock_lost in cpr_port_core alone
`timescale 1ns / 1ps

module port_core_tb;

  localparam real CLK_HALF_NS = 0.5;
  localparam int  ACK_TIMEOUT = 40;
  localparam int  MAX_ERRORS = 10;

  localparam logic [9:0] ADDR_CONTROL = 10'h200;
  localparam logic [9:0] ADDR_STATUS = 10'h201;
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
  bit expected_flag = 0;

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
    if (count > 0) expected_flag = 1;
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

  function automatic logic [31:0] status_value();
    return {16'd0, ptr, 5'd0, expected_flag, anchored, locked};
  endfunction

  task automatic check_status(input string context_text);
    read_expect(ADDR_STATUS, status_value(), context_text);
  endtask

  task automatic port_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] read_data;
    int ack_cycles;
    transfer(1'b1, addr, data, 0, read_data, ack_cycles);
    if (read_data !== '0) error($sformatf("write of %08h to %03h left read data %08h", data, addr, read_data));
  endtask

  // A transfer with a loss pulse in the access cycle (lead 1) or the cycle
  // before it (lead 2)
  task automatic transfer_meeting_loss(input logic write, input logic [9:0] addr, input logic [31:0] data,
                                       input int lead, output logic [31:0] read_data);
    int ack_cycles;
    transfer(write, addr, data, lead, read_data, ack_cycles);
    if (ack_cycles != 4)
      error($sformatf("access to %03h acknowledged after %0d cycles, where the timing assumes 4", addr, ack_cycles));
    expected_count = expected_count == 16'hffff ? 16'hffff : expected_count + 1;
  endtask

  task automatic read_meeting_loss(input int lead, input logic [31:0] want, input string context_text);
    logic [31:0] data;
    transfer_meeting_loss(1'b0, ADDR_LOCK_LOSSES, '0, lead, data);
    expected_flag = 1;
    if (data !== want)
      error($sformatf("read with a loss %s returned %08h, expected %08h", context_text, data, want));
  endtask

  task automatic status_read_meeting_loss(input int lead, input string context_text);
    logic [31:0] data;
    logic [31:0] want;
    want = lead == 1 ? status_value() : status_value() | 32'h4;
    transfer_meeting_loss(1'b0, ADDR_STATUS, '0, lead, data);
    expected_flag = 1;
    if (data !== want)
      error($sformatf("STATUS read with a loss %s returned %08h, expected %08h", context_text, data, want));
  endtask

  // A clearing write with a loss in its access cycle leaves lock_lost set,
  // and one with a loss in the cycle before clears it
  task automatic clear_meeting_loss(input int lead, input string context_text);
    logic [31:0] data;
    transfer_meeting_loss(1'b1, ADDR_STATUS, 32'h0000_0004, lead, data);
    expected_flag = lead == 1;
    check_status(context_text);
  endtask

  initial begin
    logic [31:0] unused;
    int ack_cycles;

    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    // Reset value, and the neighbors of the address
    check_count("after reset");
    check_status("after reset");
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
    check_status("after other status inputs changed");
    read_expect(ADDR_UPDATES, 32'd1, "after one update");
    ptr = '0;
    mismatch_count = '0;
    master = '0;

    pulse_losses(1);
    check_status("after one loss");
    check_status("in a second read");
    check_count("after one loss");
    pulse_losses(5);
    check_count("after six losses");
    read_expect(ADDR_UPDATES, 32'd1, "after losses");
    read_expect(ADDR_UNLISTED, '0, "after losses");
    check_status("after reads of other registers");

    // lock_lost beside the other STATUS fields, which leave it alone
    locked = 1'b1;
    anchored = 1'b1;
    ptr = 8'h5a;
    next_cycle();
    check_status("with locked, anchored and ptr set");
    locked = 1'b0;
    anchored = 1'b0;
    ptr = 8'h00;
    next_cycle();
    check_status("after locked, anchored and ptr fell");

    // Only a write of bit 2 to STATUS clears lock_lost. Reads do not, even
    // with ones on the write data lines.
    transfer(1'b0, ADDR_STATUS, 32'hffff_ffff, 0, unused, ack_cycles);
    if (unused !== status_value()) error($sformatf("STATUS read with ones on the data lines returned %08h", unused));
    port_write(ADDR_STATUS, 32'hffff_fffb);
    check_status("after a write of ones but bit 2");
    port_write(ADDR_STATUS, 32'h0000_0000);
    check_status("after a write of zeros");
    port_write(ADDR_CONTROL, 32'h0000_0004);
    port_write(ADDR_LOCK_LOSSES, 32'hffff_ffff);
    port_write(ADDR_UNLISTED, 32'h0000_0004);
    port_write(10'h001, 32'h0000_0004);
    port_write(10'h101, 32'h0000_0004);
    port_write(10'h301, 32'h0000_0004);
    check_status("after writes of bit 2 to other addresses");
    read_expect(ADDR_CONTROL, '0, "after a write of bit 2");
    port_write(ADDR_STATUS, 32'h0000_0004);
    expected_flag = 0;
    check_status("after a write of bit 2");
    check_count("after a write of bit 2 to STATUS");
    pulse_losses(1);
    check_status("after a loss following the clear");
    port_write(ADDR_STATUS, 32'hffff_ffff);
    expected_flag = 0;
    check_status("after a write of ones");
    check_status("in a second read after the clear");

    // A STATUS read in the cycle that sets lock_lost returns it clear, and a
    // read in the next cycle returns it set
    status_read_meeting_loss(1, "in the access cycle");
    check_status("after a loss in the access cycle of a read");
    port_write(ADDR_STATUS, 32'h0000_0004);
    expected_flag = 0;
    status_read_meeting_loss(2, "in the cycle before the access");

    // A loss wins against a clearing write in the same cycle, also with
    // lock_lost clear before it
    clear_meeting_loss(1, "after a clearing write that met a loss");
    clear_meeting_loss(2, "after a clearing write one cycle after a loss");
    clear_meeting_loss(1, "after a clearing write that met a loss with lock_lost clear");
    check_count("after clearing writes that met losses");

    // A read in the cycle that counts a loss returns the count before it,
    // and a read in the next cycle the count after it
    read_meeting_loss(1, 32'(expected_count), "in the access cycle");
    check_count("after a loss in the access cycle");
    read_meeting_loss(2, 32'(expected_count + 1), "in the cycle before the access");
    check_count("after a loss in the cycle before the access");

    // Writes to LOCK_LOSSES are ignored, and leave the read data at zero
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

    // Losses past saturation still set lock_lost
    check_status("at saturation");
    port_write(ADDR_STATUS, 32'h0000_0004);
    expected_flag = 0;
    check_status("cleared at saturation");
    pulse_losses(1);
    check_status("after a loss at saturation");
    port_write(ADDR_STATUS, 32'h0000_0004);
    expected_flag = 0;
    clear_meeting_loss(1, "after a clearing write that met a loss at saturation");
    check_count("at saturation after the clearing writes");

    // A reset of rst_n clears it, also with losses arriving during the reset
    rst_n = 1'b0;
    lock_lost = 1'b1;
    repeat (3) next_cycle();
    lock_lost = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();
    expected_count = 0;
    expected_flag = 0;
    check_count("after a reset of rst_n");
    check_status("after a reset of rst_n");
    pulse_losses(2);
    check_count("counting again after the reset");
    check_status("set again after the reset");

    // and with lock_lost set but no loss during the reset
    rst_n = 1'b0;
    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();
    expected_count = 0;
    expected_flag = 0;
    check_status("after a reset of rst_n without losses");

    $display("%0d cycles", cycle);
    finish_run();
  end

  initial begin
    #(200000.0);
    error("watchdog: the run did not end in time");
    finish_run();
  end

endmodule
