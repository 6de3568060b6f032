// Register port, clk side
//
// The request level from the front end passes a two-flop synchronizer, and on
// its rise we take the held command. The access is performed in the first free
// cycle of the addressed store while the clk domain is out of reset, and the
// acknowledge then stays high until the request falls. The handshake registers
// are reset by the port reset alone and the configuration registers by rst_n
// alone, so a reset of rst_n neither repeats nor drops a transfer.
module cpr_port_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_enable,
  input  logic [4:0]  slot,
  input  logic        request,
  input  logic        request_we,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  input  logic        pilot_busy,
  output logic        pilot_go,
  output logic        pilot_we,
  output logic [7:0]  pilot_addr,
  output logic [31:0] pilot_wdata,
  input  logic [31:0] pilot_rdata,
  output logic        coef_read,
  output logic        coef_write,
  output logic [6:0]  coef_row,
  output logic [63:0] coef_row_data,
  input  logic [63:0] coef_rdata,
  output logic        pilot_enable,
  output logic        reload_enable,
  output logic [5:0]  plan_select,
  input  logic        locked,
  input  logic        lock_lost,
  input  logic        anchored,
  input  logic [7:0]  ptr,
  input  logic [15:0] mismatch_count,
  input  logic [7:0]  master,
  input  logic        window_update
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    READ_BACK,
    WRITE_BACK,
    DONE
  } port_state_t;

  port_state_t state;
  port_state_t state_next;

  logic        request_sync;
  logic        command_take;
  logic        command_clk;
  logic        command_we;
  logic [9:0]  command_addr;
  logic [31:0] command_wdata;

  logic        to_pilot;
  logic        to_coef;
  logic        coef_free;
  logic        access_open;
  logic        register_access;
  logic        control_write;
  logic        control_clk;
  logic [31:0] register_value;
  logic [15:0] update_count;
  logic [15:0] lock_losses;
  logic        status_clear;
  logic        status_lock_lost;

  // Handshake, reset by the port reset
  cpr_sync2 u_request_sync (
    .clk      (clk),
    .rst_n    (port_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Command, held by the requester until the acknowledge. The state leaves IDLE
  // at the synchronized request's rise and comes back only after it falls, so
  // the command is taken once per request.
  assign command_take = (state == IDLE) & request_sync;

  cpr_clock_gate u_gate_command (
    .clk          (clk),
    .enable       (command_take),
    .reset_active (!port_rst_n),
    .test_enable  (test_enable),
    .gated_clk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!port_rst_n) begin
      command_we <= 1'b0;
      command_addr <= 10'd0;
      command_wdata <= 32'd0;
    end else begin
      command_we <= request_we;
      command_addr <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  // Targets. The reload reads the coefficient store in slots 1 and 2, and a
  // write also needs the cycle after its read.
  assign to_pilot = command_addr[9:8] == 2'b00;
  assign to_coef = command_addr[9:8] == 2'b01;
  assign coef_free = command_we ? (slot > 5'd2) : (slot != 5'd1) && (slot != 5'd2);

  // No access while the clk domain is in reset, and none once the request
  // has fallen
  assign access_open = (state == ACCESS) & request_sync & rst_n;
  assign register_access = access_open & !to_pilot & !to_coef;

  assign pilot_go = access_open & to_pilot & !pilot_busy;
  assign pilot_we = command_we;
  assign pilot_addr = command_addr[7:0];
  assign pilot_wdata = command_wdata;

  // A coefficient write reads the 64-bit row and writes it back merged in the
  // next cycle. The write-back follows its read even if rst_n falls between.
  assign coef_read = access_open & to_coef & coef_free;
  assign coef_write = state == WRITE_BACK;
  assign coef_row = command_addr[7:1];
  assign coef_row_data = command_addr[0] ? {command_wdata, coef_rdata[31:0]} : {coef_rdata[63:32], command_wdata};

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_sync)
          state_next = ACCESS;
      end
      ACCESS: begin
        if (!request_sync)
          state_next = IDLE;
        else if (pilot_go)
          state_next = command_we ? DONE : READ_BACK;
        else if (coef_read)
          state_next = command_we ? WRITE_BACK : READ_BACK;
        else if (register_access)
          state_next = DONE;
      end
      READ_BACK: state_next = DONE;
      WRITE_BACK: state_next = DONE;
      DONE: begin
        if (!request_sync)
          state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  // The acknowledge is a level, high only with the request
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
    end else begin
      state <= state_next;
      core_ack <= (state_next == DONE) & request_sync;
    end
  end

  // Register reads
  always_comb begin
    case (command_addr)
      10'h200: register_value = {18'd0, plan_select, 6'd0, reload_enable, pilot_enable};
      10'h201: register_value = {16'd0, ptr, 5'd0, status_lock_lost, anchored, locked};
      10'h202: register_value = {16'd0, mismatch_count};
      10'h203: register_value = {24'd0, master};
      10'h204: register_value = {16'd0, update_count};
      10'h205: register_value = {16'd0, lock_losses};
      default: register_value = 32'd0;
    endcase
  end

  // Read data, cleared when a command is taken
  always_ff @(posedge clk) begin
    if (!port_rst_n || command_take)
      core_rdata <= 32'd0;
    else if (register_access && !command_we)
      core_rdata <= register_value;
    else if ((state == READ_BACK) && to_pilot)
      core_rdata <= pilot_rdata;
    else if (state == READ_BACK)
      core_rdata <= command_addr[0] ? coef_rdata[63:32] : coef_rdata[31:0];
  end

  // CONTROL
  assign control_write = register_access & command_we & (command_addr == 10'h200);

  cpr_clock_gate u_gate_control (
    .clk          (clk),
    .enable       (control_write),
    .reset_active (!rst_n),
    .test_enable  (test_enable),
    .gated_clk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      pilot_enable <= 1'b0;
      reload_enable <= 1'b0;
      plan_select <= 6'd0;
    end else begin
      pilot_enable <= command_wdata[0];
      reload_enable <= command_wdata[1];
      plan_select <= command_wdata[13:8];
    end
  end

  // UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n)
      update_count <= 16'd0;
    else if (window_update)
      update_count <= update_count + 16'd1;
  end

  // LOCK_LOSSES, saturating
  always_ff @(posedge clk) begin
    if (!rst_n)
      lock_losses <= 16'd0;
    else if (lock_lost && (lock_losses != 16'hffff))
      lock_losses <= lock_losses + 16'd1;
  end

  // STATUS lock_lost, write one to clear
  assign status_clear = register_access & command_we & (command_addr == 10'h201) & command_wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_lock_lost <= 1'b0;
    else if (lock_lost)
      status_lock_lost <= 1'b1;
    else if (status_clear)
      status_lock_lost <= 1'b0;
  end

endmodule
