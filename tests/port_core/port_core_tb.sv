// cpr_port_core alone: the handshake against both resets, LOCK_LOSSES and STATUS lock_lost
`timescale 1ns / 1ps

module port_core_tb;

  localparam real CLK_HALF_NS = 0.5;
  localparam int  ACK_TIMEOUT = 40;
  localparam int  BURST_TIMEOUT = 200;
  localparam int  MAX_ERRORS = 10;

  localparam logic [9:0] ADDR_CONTROL = 10'h200;
  localparam logic [9:0] ADDR_STATUS = 10'h201;
  localparam logic [9:0] ADDR_UPDATES = 10'h204;
  localparam logic [9:0] ADDR_LOCK_LOSSES = 10'h205;
  localparam logic [9:0] ADDR_UNLISTED = 10'h206;

  typedef enum int {
    PILOT_WRITE,
    PILOT_READ,
    COEF_WRITE,
    COEF_READ,
    CONTROL_WRITE,
    UPDATES_READ
  } kind_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        port_rst_n = 1'b0;
  logic [4:0]  slot = '0;
  logic        request = 1'b0;
  logic        request_we = 1'b0;
  logic [9:0]  request_addr = '0;
  logic [31:0] request_wdata = '0;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        pilot_busy = 1'b0;
  logic        pilot_go;
  logic        pilot_we;
  logic [7:0]  pilot_addr;
  logic [31:0] pilot_wdata;
  logic [31:0] pilot_rdata;
  logic        coef_read;
  logic        coef_write;
  logic [6:0]  coef_row;
  logic [63:0] coef_row_data;
  logic [63:0] coef_rdata;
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
    .port_rst_n     (port_rst_n),
    .test_enable    (1'b0),
    .slot           (slot),
    .request        (request),
    .request_we     (request_we),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .pilot_busy     (pilot_busy),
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
    .master         (master),
    .window_update  (window_update)
  );

  int errors = 0;
  int cycle = 0;
  int expected_count = 0;
  bit expected_flag = 0;
  int expected_updates = 0;
  logic [31:0] expected_control = '0;

  always #(CLK_HALF_NS) clk = ~clk;

  // The top's slot counter is reset with the clk domain
  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot <= rst_n ? slot + 5'd1 : 5'd0;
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

  // Stores
  //
  // Read data is registered and held until the next read, as in the macros.
  // The pilot tests read the pilot store in every busy cycle, and the reload
  // reads the coefficient store in slots 1 and 2. The operations of a cycle
  // are taken from the middle of the cycle and applied at its end.
  logic [31:0] pilot_store [256];
  logic [63:0] coef_store [128];
  logic        store_pilot_write = 1'b0;
  logic        store_pilot_read = 1'b0;
  logic        store_pilot_test = 1'b0;
  logic [7:0]  store_pilot_entry = '0;
  logic [31:0] store_pilot_data = '0;
  logic        store_coef_write = 1'b0;
  logic        store_coef_read = 1'b0;
  logic        store_reload = 1'b0;
  logic [6:0]  store_coef_row = '0;
  logic [63:0] store_coef_data = '0;

  always @(posedge clk) begin
    if (store_pilot_write)
      pilot_store[store_pilot_entry] <= store_pilot_data;
    else if (store_pilot_read)
      pilot_rdata <= pilot_store[store_pilot_entry];
    else if (store_pilot_test)
      pilot_rdata <= {16'hbad0, 16'(cycle)};
    if (store_coef_write)
      coef_store[store_coef_row] <= store_coef_data;
    if (store_reload)
      coef_rdata <= {16'hbad1, 16'(cycle), 32'hbad2_bad2};
    else if (store_coef_read)
      coef_rdata <= coef_store[store_coef_row];
  end

  // What the stores, CONTROL and UPDATES must hold. Word w of the
  // coefficient store is the low half of row w / 2 when w is even.
  logic [31:0] pilot_expect [256];
  logic [31:0] coef_expect [256];
  int          serial = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      pilot_expect[i] = {8'(i), 8'h5a, 8'(255 - i), 8'hc3};
      pilot_store[i] = pilot_expect[i];
      coef_expect[i] = {8'(i), 8'h69, 8'(255 - i), 8'h1e};
    end
    for (int i = 0; i < 128; i++)
      coef_store[i] = {coef_expect[2 * i + 1], coef_expect[2 * i]};
  end

  function automatic logic [63:0] merged(input logic [63:0] row, input logic high, input logic [31:0] word);
    return high ? {word, row[31:0]} : {row[63:32], word};
  endfunction

  // Checks of every cycle
  //
  // The bench keeps the command of the current request as the requester set
  // it at the request's rise, and models the request synchronizer to know
  // what the core sees. Every access must be the requested one, at most once
  // for each request, with the request seen and never during rst_n. The
  // acknowledge rises at most once for each request and only with the
  // request seen, and falls only after the request or with the port reset.
  bit          checking = 0;
  logic        held_we = 1'b0;
  logic [9:0]  held_addr = '0;
  logic [31:0] held_wdata = '0;
  int          performs = 0;
  int          acks = 0;
  bit          port_cut = 0;

  logic        sync_first = 1'b0;
  logic        sync_seen = 1'b0;
  logic        request_before = 1'b0;
  logic        ack_before = 1'b0;
  logic        seen_before = 1'b0;
  logic        rst_before = 1'b0;
  logic        port_before = 1'b0;
  logic        write_back_due = 1'b0;
  logic [6:0]  write_back_row = '0;
  logic [7:0]  control_before = '0;

  always @(posedge clk) begin
    if (!port_rst_n) begin
      sync_first <= 1'b0;
      sync_seen <= 1'b0;
    end else begin
      sync_first <= request;
      sync_seen <= sync_first;
    end
  end

  task automatic performed(input string what, input logic in_reset, input logic with_request);
    performs++;
    if (in_reset)
      error($sformatf("%s performed during rst_n", what));
    if (!with_request)
      error($sformatf("%s performed without the request", what));
    if (port_cut)
      error($sformatf("%s performed after a port reset cut its request", what));
    if (performs > 1)
      error($sformatf("%s performed a second time for one request", what));
  endtask

  task automatic check_cycle(input logic [7:0] control_now);
    if (request && !request_before) begin
      held_we = request_we;
      held_addr = request_addr;
      held_wdata = request_wdata;
      performs = 0;
      acks = 0;
      port_cut = 0;
    end

    // Acknowledge
    if ($isunknown(core_ack))
      error("core_ack is unknown");
    if (core_ack === 1'b1 && ack_before !== 1'b1) begin
      acks++;
      if (!seen_before)
        error("acknowledge without a request");
      if (port_cut)
        error("acknowledge of a request that the port reset cut");
      if (acks > 1)
        error("second acknowledge for one request");
    end
    if (core_ack === 1'b0 && ack_before === 1'b1 && seen_before && port_before)
      error("acknowledge fell with the request still high");

    // Accesses
    if (pilot_go === 1'b1) begin
      performed("pilot access", !rst_n, sync_seen);
      if (pilot_busy)
        error("pilot access in a cycle of a pilot test");
      if (held_addr[9:8] != 2'b00 || pilot_addr != held_addr[7:0] || pilot_we != held_we
          || (held_we && pilot_wdata != held_wdata))
        error($sformatf("pilot access we %0d entry %02h data %08h for the request we %0d address %03h data %08h",
                        pilot_we, pilot_addr, pilot_wdata, held_we, held_addr, held_wdata));
    end

    if (coef_read === 1'b1) begin
      performed("coefficient access", !rst_n, sync_seen);
      if (held_addr[9:8] != 2'b01 || coef_row != held_addr[7:1])
        error($sformatf("coefficient access of row %02h for the request address %03h", coef_row, held_addr));
    end

    if (coef_write === 1'b1) begin
      if (!write_back_due)
        error("coefficient write without its read");
      else if (coef_row != write_back_row || coef_row_data !== merged(coef_store[coef_row], held_addr[0], held_wdata))
        error($sformatf("write-back of row %02h with %016h for the request address %03h data %08h",
                        coef_row, coef_row_data, held_addr, held_wdata));
    end else if (write_back_due && port_before) begin
      error("coefficient row read for a write and not written back in the next cycle");
    end
    if ((coef_read === 1'b1 || coef_write === 1'b1) && ((slot == 5'd1) || (slot == 5'd2)))
      error("coefficient access in a reload slot");

    // CONTROL changes in the cycle after its write, and clears at a reset
    if (control_now !== control_before && !(control_now == 8'd0 && !rst_before)) begin
      performed("CONTROL write", !rst_before, seen_before);
      if (held_addr != ADDR_CONTROL || !held_we || control_now != {held_wdata[13:8], held_wdata[1:0]})
        error($sformatf("CONTROL fields %02h for the request we %0d address %03h data %08h",
                        control_now, held_we, held_addr, held_wdata));
    end

    if (!port_rst_n)
      port_cut = 1;
  endtask

  always @(negedge clk) begin
    logic [7:0] control_now;
    control_now = {plan_select, reload_enable, pilot_enable};
    store_pilot_write = pilot_go === 1'b1 && pilot_we;
    store_pilot_read = pilot_go === 1'b1 && !pilot_we;
    store_pilot_test = pilot_busy;
    store_pilot_entry = pilot_addr;
    store_pilot_data = pilot_wdata;
    store_coef_write = coef_write === 1'b1;
    store_coef_read = coef_read === 1'b1;
    store_reload = (slot == 5'd1) || (slot == 5'd2);
    store_coef_row = coef_row;
    store_coef_data = coef_row_data;
    if (checking)
      check_cycle(control_now);
    request_before = request;
    ack_before = core_ack;
    seen_before = sync_seen;
    rst_before = rst_n;
    port_before = port_rst_n;
    control_before = control_now;
    write_back_due = coef_read === 1'b1 && held_we;
    write_back_row = coef_row;
  end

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
    if (acks != 1)
      error($sformatf("%0d acknowledges for the access to %03h", acks, addr));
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

  // LOCK_LOSSES and STATUS lock_lost
  task automatic lock_loss_tests();
    logic [31:0] unused;
    int ack_cycles;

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
  endtask

  // Requests of the reset tests

  task automatic new_value(output logic [31:0] value);
    serial++;
    value = 32'h3c5a_9600 ^ (32'(serial) * 32'h9e37_79b9);
  endtask

  // A command of the kind at the entry, word or plan given by index. A
  // CONTROL write always changes the fields, so that the bench sees it.
  task automatic make_command(input kind_t kind, input int index, output logic we, output logic [9:0] addr,
                              output logic [31:0] data);
    logic [31:0] value;
    logic [5:0]  plan;
    new_value(value);
    we = kind inside {PILOT_WRITE, COEF_WRITE, CONTROL_WRITE};
    data = we ? value : 32'hffff_ffff;
    case (kind)
      PILOT_WRITE, PILOT_READ: addr = {2'b00, 8'(index)};
      COEF_WRITE, COEF_READ: addr = {2'b01, 8'(index)};
      CONTROL_WRITE: begin
        addr = ADDR_CONTROL;
        plan = 6'(index) | 6'd1;
        if (plan == expected_control[13:8])
          plan = plan + 6'd2;
        data = {value[31:14], plan, value[7:2], 2'(index)};
      end
      default: addr = ADDR_UPDATES;
    endcase
  endtask

  function automatic bit visible(input kind_t kind);
    return kind != UPDATES_READ;
  endfunction

  function automatic logic [31:0] read_value(input kind_t kind, input logic [9:0] addr);
    case (kind)
      PILOT_READ: return pilot_expect[addr[7:0]];
      COEF_READ: return coef_expect[addr[7:0]];
      UPDATES_READ: return 32'(expected_updates);
      default: return 32'd0;
    endcase
  endfunction

  // The effect of a performed write on what the bench expects
  task automatic commit(input kind_t kind, input logic [9:0] addr, input logic [31:0] data);
    case (kind)
      PILOT_WRITE: pilot_expect[addr[7:0]] = data;
      COEF_WRITE: coef_expect[addr[7:0]] = data;
      CONTROL_WRITE: expected_control = {18'd0, data[13:8], 6'd0, data[1:0]};
      default: ;
    endcase
  endtask

  // Reads back what a command of the kind at the address addresses
  task automatic verify(input kind_t kind, input logic [9:0] addr, input string context_text);
    case (kind)
      PILOT_WRITE, PILOT_READ: read_expect(addr, pilot_expect[addr[7:0]], context_text);
      COEF_WRITE, COEF_READ: read_expect(addr, coef_expect[addr[7:0]], context_text);
      CONTROL_WRITE: read_expect(ADDR_CONTROL, expected_control, context_text);
      default: read_expect(ADDR_UPDATES, 32'(expected_updates), context_text);
    endcase
  endtask

  task automatic raise(input logic we, input logic [9:0] addr, input logic [31:0] data);
    request_we = we;
    request_addr = addr;
    request_wdata = data;
    request = 1'b1;
  endtask

  task automatic wait_ack(input int timeout, input string context_text);
    int waited = 0;
    while (core_ack !== 1'b1) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        error($sformatf("no acknowledge %s", context_text));
        finish_run();
      end
    end
  endtask

  // Lowers the request, waits for the acknowledge to fall and checks the
  // counts of the request (want_performs -1 where no access is visible)
  task automatic finish_request(input string context_text, input int want_acks, input int want_performs);
    int waited = 0;
    request = 1'b0;
    while (core_ack !== 1'b0) begin
      next_cycle();
      waited++;
      if (waited > ACK_TIMEOUT) begin
        error($sformatf("acknowledge stays high %s", context_text));
        finish_run();
      end
    end
    next_cycle();
    if (acks != want_acks)
      error($sformatf("%0d acknowledges %s, expected %0d", acks, context_text, want_acks));
    if (want_performs >= 0 && performs != want_performs)
      error($sformatf("%0d accesses %s, expected %0d", performs, context_text, want_performs));
  endtask

  // Waits for the cycle in which the core performs a store access
  task automatic wait_access(input string context_text);
    int waited = 0;
    while (pilot_go !== 1'b1 && coef_read !== 1'b1) begin
      next_cycle();
      waited++;
      if (waited > BURST_TIMEOUT) begin
        error($sformatf("no access %s", context_text));
        finish_run();
      end
    end
  endtask

  // The registers of the clk domain after a reset of rst_n
  task automatic clk_registers_reset();
    expected_control = '0;
    expected_updates = 0;
    expected_count = 0;
    expected_flag = 0;
  endtask

  task automatic pulse_updates(input int count);
    repeat (count) begin
      window_update = 1'b1;
      next_cycle();
    end
    window_update = 1'b0;
    expected_updates += count;
  endtask

  task automatic reset_both();
    request = 1'b0;
    pilot_busy = 1'b0;
    lock_lost = 1'b0;
    window_update = 1'b0;
    rst_n = 1'b0;
    port_rst_n = 1'b0;
    repeat (4) next_cycle();
    rst_n = 1'b1;
    port_rst_n = 1'b1;
    repeat (2) next_cycle();
    clk_registers_reset();
  endtask

  // rst_n falls while a request waits for the core, or the request is raised
  // during the reset or in its first cycle. The access is performed once after
  // the reset, with its own command, and a register read returns the reset
  // value. A coefficient read is free in slot 0, where the slot counter stays
  // during the reset, so only the reset holds it.
  task automatic reset_before_access();
    kind_t       kind;
    logic        we;
    logic [9:0]  addr;
    logic [31:0] data;
    logic [31:0] read_data;
    string       what;
    for (int k = 0; k < 5; k++) begin
      for (int lead = -8; lead <= 2; lead++) begin
        kind = k == 0 ? PILOT_WRITE : k == 1 ? COEF_WRITE : k == 2 ? CONTROL_WRITE : k == 3 ? UPDATES_READ : COEF_READ;
        make_command(kind, 8'h20 + 11 * k + lead + 8, we, addr, data);
        what = $sformatf("for %s raised %0d cycles before rst_n falls", kind.name(), lead);
        pulse_updates(3);
        if (lead < 0) begin
          rst_n = 1'b0;
          repeat (8 + lead) next_cycle();
          raise(we, addr, data);
          repeat (-lead) next_cycle();
        end else begin
          raise(we, addr, data);
          repeat (lead) next_cycle();
          rst_n = 1'b0;
          repeat (8) next_cycle();
        end
        rst_n = 1'b1;
        clk_registers_reset();
        wait_ack(ACK_TIMEOUT, what);
        read_data = core_rdata;
        commit(kind, addr, data);
        finish_request(what, 1, visible(kind) ? 1 : -1);
        if (!we && read_data !== read_value(kind, addr))
          error($sformatf("read %s returned %08h, expected %08h", what, read_data, read_value(kind, addr)));
        verify(kind, addr, what);
      end
    end

    // A request raised in the first cycle after the reset
    rst_n = 1'b0;
    repeat (6) next_cycle();
    rst_n = 1'b1;
    clk_registers_reset();
    read_expect(ADDR_CONTROL, '0, "raised in the first cycle after a reset of rst_n");
  endtask

  // rst_n falls while the core waits in ACCESS for the end of a pilot burst.
  // The burst ends in the reset's first, third or last cycle or two cycles
  // after it, and the access is performed once, after the reset.
  task automatic reset_in_pilot_wait();
    kind_t       kind;
    logic        we;
    logic [9:0]  addr;
    logic [31:0] data;
    logic [31:0] read_data;
    string       what;
    int          burst_end;
    for (int read = 0; read < 2; read++) begin
      for (int variant = 0; variant < 4; variant++) begin
        kind = read ? PILOT_READ : PILOT_WRITE;
        burst_end = variant == 0 ? 0 : variant == 1 ? 2 : variant == 2 ? 7 : 10;
        make_command(kind, 8'h40 + 4 * read + variant, we, addr, data);
        what = $sformatf("for %s waiting for a burst that ends %0d cycles after rst_n falls for 8", kind.name(), burst_end);
        pilot_busy = 1'b1;
        raise(we, addr, data);
        repeat (6) next_cycle();
        for (int i = 0; i < 12; i++) begin
          rst_n = i >= 8;
          if (i == burst_end)
            pilot_busy = 1'b0;
          next_cycle();
        end
        clk_registers_reset();
        wait_ack(BURST_TIMEOUT, what);
        read_data = core_rdata;
        commit(kind, addr, data);
        finish_request(what, 1, 1);
        if (!we && read_data !== pilot_expect[addr[7:0]])
          error($sformatf("read %s returned %08h, expected %08h", what, read_data, pilot_expect[addr[7:0]]));
        verify(kind, addr, what);
      end
    end
  endtask

  // rst_n falls one to three cycles after the core performs the access, before
  // its acknowledge could reach the front end. The access is not performed
  // again, the acknowledge and the read data stay through the reset, and a
  // coefficient write is written back whole.
  task automatic reset_after_access();
    kind_t       kind;
    logic        we;
    logic [9:0]  addr;
    logic [31:0] data;
    logic [31:0] want;
    string       what;
    for (int k = 0; k < 6; k++) begin
      for (int delay = 1; delay <= 3; delay++) begin
        kind = kind_t'(k);
        make_command(kind, 8'h60 + 3 * k + delay, we, addr, data);
        what = $sformatf("for %s with rst_n falling %0d cycles after the access", kind.name(), delay);
        pulse_updates(2 + delay);
        want = read_value(kind, addr);
        raise(we, addr, data);
        if (visible(kind) && kind != CONTROL_WRITE) begin
          wait_access(what);
          next_cycle();
        end else begin
          wait_ack(ACK_TIMEOUT, what);
        end
        repeat (delay - 1) next_cycle();
        rst_n = 1'b0;
        repeat (5 + 2 * delay) next_cycle();
        rst_n = 1'b1;
        clk_registers_reset();
        commit(kind, addr, data);
        if (kind == CONTROL_WRITE)
          expected_control = '0;
        repeat (3) next_cycle();
        if (core_ack !== 1'b1)
          error($sformatf("acknowledge lost %s", what));
        if (!we && core_rdata !== want)
          error($sformatf("read %s holds %08h, expected %08h", what, core_rdata, want));
        finish_request(what, 1, visible(kind) ? 1 : -1);
        verify(kind, addr, what);
      end
    end
  endtask

  // The acknowledge has been seen and the requester keeps the request high
  // while it sets up its next command. rst_n falls and rises meanwhile. The
  // next command is never performed.
  task automatic reset_with_request_held();
    kind_t       kind;
    logic        we;
    logic [9:0]  addr;
    logic [31:0] data;
    logic        next_we;
    logic [9:0]  next_addr;
    logic [31:0] next_data;
    string       what;
    for (int k = 0; k < 3; k++) begin
      for (int offset = 0; offset <= 3; offset++) begin
        for (int length = 6; length <= 12; length += 6) begin
          kind = k == 0 ? PILOT_WRITE : k == 1 ? COEF_WRITE : CONTROL_WRITE;
          make_command(PILOT_WRITE, 8'h80 + 8 * k + 2 * offset + length / 6, we, addr, data);
          make_command(kind, 8'h81 + 8 * k + 2 * offset + length / 6 + 8 * (k == 0), next_we, next_addr, next_data);
          if (kind == CONTROL_WRITE)
            next_data[1:0] = 2'b00;
          what = $sformatf("with %s on the lines, rst_n low for %0d cycles from %0d cycles after the acknowledge",
                           kind.name(), length, offset);
          raise(we, addr, data);
          wait_ack(ACK_TIMEOUT, what);
          commit(PILOT_WRITE, addr, data);
          request_we = next_we;
          request_addr = next_addr;
          request_wdata = next_data;
          repeat (offset) next_cycle();
          rst_n = 1'b0;
          repeat (length) next_cycle();
          rst_n = 1'b1;
          clk_registers_reset();
          repeat (4 + length % 5) next_cycle();
          finish_request(what, 1, 1);
          verify(kind, next_addr, what);
          verify(PILOT_WRITE, addr, what);
        end
      end
    end
  endtask

  // The request falls, and rst_n falls zero to five cycles later. The next
  // request, raised during the reset or after it, is performed with its own
  // command.
  task automatic reset_after_request_fall();
    logic        we;
    logic [9:0]  addr;
    logic [31:0] data;
    logic [31:0] read_data;
    string       what;
    int          waited;
    for (int offset = 0; offset <= 5; offset++) begin
      make_command(PILOT_WRITE, 8'ha0 + offset, we, addr, data);
      what = $sformatf("with rst_n falling %0d cycles after the request", offset);
      raise(we, addr, data);
      wait_ack(ACK_TIMEOUT, what);
      commit(PILOT_WRITE, addr, data);
      request = 1'b0;
      repeat (offset) next_cycle();
      rst_n = 1'b0;
      waited = 0;
      while (core_ack !== 1'b0) begin
        next_cycle();
        waited++;
      end
      if (acks != 1 || performs != 1)
        error($sformatf("%0d acknowledges and %0d accesses %s", acks, performs, what));
      if (offset % 2)
        raise(1'b0, addr, 32'd0);
      repeat (8 - waited) next_cycle();
      rst_n = 1'b1;
      clk_registers_reset();
      if (offset % 2 == 0)
        raise(1'b0, addr, 32'd0);
      wait_ack(ACK_TIMEOUT, what);
      read_data = core_rdata;
      finish_request(what, 1, 1);
      if (read_data !== data)
        error($sformatf("read after the reset %s returned %08h, expected %08h", what, read_data, data));
    end
  endtask

  // The port reset cuts a pilot write that waits in ACCESS for a burst. The
  // front end's request falls zero to nine cycles after the reset. After it
  // the requester is idle, writes CONTROL during the burst, or writes the
  // entry again. The cut write is never performed, no acknowledge of it is
  // given, and the CONTROL write is not held by the pilot store.
  task automatic port_reset_in_pilot_wait();
    logic        we;
    logic [9:0]  addr;
    logic [31:0] data;
    logic        next_we;
    logic [9:0]  next_addr;
    logic [31:0] next_data;
    string       what;
    for (int lag = 0; lag <= 9; lag += 3) begin
      for (int follow = 0; follow < 3; follow++) begin
        make_command(PILOT_WRITE, 8'hb0 + 3 * lag + follow, we, addr, data);
        what = $sformatf("of a pilot write cut by the port reset, request falling %0d cycles later, case %0d",
                         lag, follow);
        pilot_busy = 1'b1;
        raise(we, addr, data);
        repeat (2 + 5 * follow) next_cycle();
        port_rst_n = 1'b0;
        repeat (lag) next_cycle();
        request = 1'b0;
        repeat (30 - lag) next_cycle();
        port_rst_n = 1'b1;
        repeat (3) next_cycle();
        if (follow == 1) begin
          make_command(CONTROL_WRITE, 8'hb0 + lag, next_we, next_addr, next_data);
          raise(next_we, next_addr, next_data);
          wait_ack(ACK_TIMEOUT, what);
          if (!pilot_busy)
            error("the burst ended early");
          commit(CONTROL_WRITE, next_addr, next_data);
          finish_request(what, 1, 1);
          verify(CONTROL_WRITE, next_addr, what);
          repeat (3 + lag / 2) next_cycle();
          pilot_busy = 1'b0;
        end else if (follow == 2) begin
          make_command(PILOT_WRITE, addr[7:0], next_we, next_addr, next_data);
          raise(next_we, next_addr, next_data);
          repeat (5 + lag) next_cycle();
          pilot_busy = 1'b0;
          wait_ack(BURST_TIMEOUT, what);
          commit(PILOT_WRITE, next_addr, next_data);
          finish_request(what, 1, 1);
        end else begin
          repeat (3 + lag / 2) next_cycle();
          pilot_busy = 1'b0;
          repeat (20) next_cycle();
          if (acks != 0 || performs != 0)
            error($sformatf("%0d acknowledges and %0d accesses %s", acks, performs, what));
        end
        repeat (10) next_cycle();
        verify(PILOT_WRITE, addr, what);
      end
    end
  endtask

  // The port reset while the acknowledge is high clears it at once
  task automatic port_reset_after_access();
    logic        we;
    logic [9:0]  addr;
    logic [31:0] data;
    string       what;
    for (int lag = 0; lag <= 2; lag++) begin
      make_command(PILOT_WRITE, 8'hd0 + lag, we, addr, data);
      what = $sformatf("with the port reset %0d cycles after the acknowledge", lag);
      raise(we, addr, data);
      wait_ack(ACK_TIMEOUT, what);
      commit(PILOT_WRITE, addr, data);
      repeat (lag) next_cycle();
      port_rst_n = 1'b0;
      next_cycle();
      if (core_ack !== 1'b0)
        error($sformatf("acknowledge still high one cycle into the port reset %s", what));
      repeat (4) next_cycle();
      request = 1'b0;
      repeat (10) next_cycle();
      port_rst_n = 1'b1;
      repeat (10) next_cycle();
      if (acks != 1 || performs != 1)
        error($sformatf("%0d acknowledges and %0d accesses %s", acks, performs, what));
      verify(PILOT_WRITE, addr, what);
    end
  endtask

  // The port reset in the cycle of a coefficient write's read or of its
  // write-back. The write is then made whole or not at all, the other word of
  // the row is kept, and no acknowledge is given.
  task automatic port_reset_in_write_back();
    logic        we;
    logic [9:0]  addr;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [9:0]  other;
    int          ack_cycles;
    string       what;
    for (int delay = 0; delay <= 1; delay++) begin
      make_command(COEF_WRITE, 8'h7a + 2 * delay, we, addr, data);
      other = addr ^ 10'd1;
      what = $sformatf("of a coefficient write with the port reset %0d cycles after its read", delay);
      raise(we, addr, data);
      wait_access(what);
      repeat (delay) next_cycle();
      port_rst_n = 1'b0;
      repeat (3) next_cycle();
      request = 1'b0;
      repeat (10) next_cycle();
      port_rst_n = 1'b1;
      repeat (5) next_cycle();
      if (acks != 0)
        error($sformatf("%0d acknowledges %s", acks, what));
      transfer(1'b0, addr, '0, 0, read_data, ack_cycles);
      if (read_data === data)
        commit(COEF_WRITE, addr, data);
      else if (read_data !== coef_expect[addr[7:0]])
        error($sformatf("read %s returned %08h, neither %08h nor %08h", what, read_data, data, coef_expect[addr[7:0]]));
      verify(COEF_READ, other, what);
    end
  endtask

  // The port reset alone leaves the registers of the clk domain, and the
  // request raised in its first cycle after it is performed
  task automatic port_reset_keeps_registers();
    logic        we;
    logic [9:0]  addr;
    logic [31:0] data;
    make_command(CONTROL_WRITE, 8'h2d, we, addr, data);
    port_write(addr, data);
    commit(CONTROL_WRITE, addr, data);
    pulse_updates(5);
    pulse_losses(3);
    port_rst_n = 1'b0;
    lock_lost = 1'b1;
    next_cycle();
    lock_lost = 1'b0;
    expected_count++;
    repeat (20) next_cycle();
    port_rst_n = 1'b1;
    read_expect(ADDR_CONTROL, expected_control, "raised in the first cycle after a port reset");
    check_status("after a port reset");
    check_count("after a port reset");
    read_expect(ADDR_UPDATES, 32'(expected_updates), "after a port reset");
  endtask

  // A request waiting during rst_n is cut by the port reset and never performed
  task automatic port_reset_during_clk_reset();
    logic        we;
    logic [9:0]  addr;
    logic [31:0] data;
    string       what;
    make_command(PILOT_WRITE, 8'he0, we, addr, data);
    what = "of a pilot write cut by the port reset during rst_n";
    rst_n = 1'b0;
    raise(we, addr, data);
    repeat (4) next_cycle();
    port_rst_n = 1'b0;
    repeat (2) next_cycle();
    request = 1'b0;
    repeat (10) next_cycle();
    port_rst_n = 1'b1;
    repeat (5) next_cycle();
    rst_n = 1'b1;
    clk_registers_reset();
    repeat (20) next_cycle();
    if (acks != 0 || performs != 0)
      error($sformatf("%0d acknowledges and %0d accesses %s", acks, performs, what));
    verify(PILOT_WRITE, addr, what);
  endtask

  // The request falls while the core waits in ACCESS, and the burst ends zero
  // to four cycles later. Once the core has seen the fall (two cycles) the
  // access is abandoned: neither performed nor acknowledged. Before that it
  // may be performed, and then a write is acknowledged. The next request is
  // performed with its own command.
  task automatic abandon_tests();
    kind_t       kind;
    logic        we;
    logic [9:0]  addr;
    logic [31:0] data;
    logic        next_we;
    logic [9:0]  next_addr;
    logic [31:0] next_data;
    string       what;
    for (int read = 0; read < 2; read++) begin
      for (int burst_end = 0; burst_end <= 4; burst_end++) begin
        kind = read ? PILOT_READ : PILOT_WRITE;
        make_command(kind, 8'hf0 + 5 * read + burst_end, we, addr, data);
        what = $sformatf("for %s whose request falls %0d cycles before the burst ends", kind.name(), burst_end);
        pilot_busy = 1'b1;
        raise(we, addr, data);
        repeat (6) next_cycle();
        request = 1'b0;
        repeat (burst_end) next_cycle();
        pilot_busy = 1'b0;
        repeat (10) next_cycle();
        if (performs > 1 || acks > performs || (we && acks != performs) || (burst_end >= 2 && performs != 0))
          error($sformatf("%0d acknowledges and %0d accesses %s", acks, performs, what));
        if (we && performs == 1)
          commit(kind, addr, data);
        make_command(CONTROL_WRITE, 8'hf0 + burst_end, next_we, next_addr, next_data);
        raise(next_we, next_addr, next_data);
        wait_ack(ACK_TIMEOUT, what);
        commit(CONTROL_WRITE, next_addr, next_data);
        finish_request(what, 1, 1);
        verify(kind, addr, what);
      end
    end
  endtask

  // Each test starts from a reset of both domains, but for the first. With
  // +test=NAME one test runs alone.
  string tests [12] = '{"lock_losses", "reset_before_access", "reset_in_pilot_wait", "reset_after_access",
                        "reset_with_request_held", "reset_after_request_fall", "port_reset_in_pilot_wait",
                        "port_reset_after_access", "port_reset_in_write_back", "port_reset_keeps_registers",
                        "port_reset_during_clk_reset", "abandon"};

  task automatic run_test(input string name);
    if (name != "lock_losses")
      reset_both();
    case (name)
      "lock_losses": lock_loss_tests();
      "reset_before_access": reset_before_access();
      "reset_in_pilot_wait": reset_in_pilot_wait();
      "reset_after_access": reset_after_access();
      "reset_with_request_held": reset_with_request_held();
      "reset_after_request_fall": reset_after_request_fall();
      "port_reset_in_pilot_wait": port_reset_in_pilot_wait();
      "port_reset_after_access": port_reset_after_access();
      "port_reset_in_write_back": port_reset_in_write_back();
      "port_reset_keeps_registers": port_reset_keeps_registers();
      "port_reset_during_clk_reset": port_reset_during_clk_reset();
      default: abandon_tests();
    endcase
  endtask

  initial begin
    string chosen;
    bit    known;
    if (!$value$plusargs("test=%s", chosen))
      chosen = "";
    repeat (4) next_cycle();
    rst_n = 1'b1;
    port_rst_n = 1'b1;
    repeat (2) next_cycle();
    checking = 1;

    known = chosen == "";
    foreach (tests[i]) begin
      if (chosen == "" || chosen == tests[i]) begin
        known = 1;
        run_test(tests[i]);
      end
    end
    if (!known)
      error($sformatf("no test %s", chosen));

    $display("%0d cycles", cycle);
    finish_run();
  end

  initial begin
    #(200000.0);
    error("watchdog: the run did not end in time");
    finish_run();
  end

endmodule
