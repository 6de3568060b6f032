// Four-state reset check of cpr_top: no control output is unknown after reset
`timescale 1ns / 100fs

module cpr_reset_check_tb;

  localparam real CLK_HALF_NS = 0.4444;
  localparam real RP_HALF_NS = 5.0;
  localparam real RP_FIRST_EDGE_NS = 3.31;
  localparam int  CLK_RESET_EDGES = 4;
  localparam int  RP_RESET_EDGES = 1;
  localparam int  TRAFFIC_CYCLES = 4000;
  localparam int  ACK_TIMEOUT = 40;
  localparam int  MAX_ERRORS = 10;

  localparam logic [9:0] ADDR_CONTROL = 10'h200;
  localparam logic [9:0] ADDR_STATUS = 10'h201;
  localparam logic [9:0] ADDR_FRAME_MISMATCH = 10'h202;
  localparam logic [9:0] ADDR_MASTER = 10'h203;
  localparam logic [9:0] ADDR_UPDATES = 10'h204;
  localparam logic [9:0] ADDR_UNLISTED = 10'h3FF;

  // Ports. The resets start unknown and fall 10 ps later, so that the
  // synchronizers see a falling edge as they would at power-up.
  logic         clk = 1'b0;
  logic         rst_n;
  logic         eq_valid = 1'b0;
  logic         eq_pilot = 1'b0;
  logic [127:0] eq_data = '0;
  logic         dm_valid;
  logic [127:0] dm_data;
  logic [43:0]  slx_in = '0;
  logic [43:0]  slx_out;
  logic         rp_clk = 1'b0;
  logic         rp_rst_n;
  logic         rp_req = 1'b0;
  logic         rp_we = 1'b0;
  logic [9:0]   rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  cpr_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .eq_valid  (eq_valid),
    .eq_pilot  (eq_pilot),
    .eq_data   (eq_data),
    .dm_valid  (dm_valid),
    .dm_data   (dm_data),
    .slx_in    (slx_in),
    .slx_out   (slx_out),
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n),
    .rp_req    (rp_req),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int errors;
  int clk_reset_edges;
  int rp_reset_edges;
  int clk_checked;
  int dm_valid_cycles;
  int slx_words;
  int rp_checked;
  int reads_done;

  task automatic fail(input string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("RESET CHECK FAIL");
      $finish;
    end
  endtask

  // Clocks
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(RP_FIRST_EDGE_NS);
    rp_clk = 1'b1;
    forever #(RP_HALF_NS) rp_clk = ~rp_clk;
  end

  // Edges seen with each reset low. A reset has acted once its synchronizer
  // and the synchronous resets behind it have had the edges the interface
  // allows, and from then on the outputs must stay known.
  always @(posedge clk) begin
    if (rst_n === 1'b0 && clk_reset_edges < CLK_RESET_EDGES)
      clk_reset_edges++;
  end

  always @(posedge rp_clk) begin
    if (rp_rst_n === 1'b0 && rp_reset_edges < RP_RESET_EDGES)
      rp_reset_edges++;
  end

  // clk outputs, sampled in the middle of the cycle
  always @(negedge clk) begin
    if (clk_reset_edges >= CLK_RESET_EDGES) begin
      clk_checked++;
      if ($isunknown(dm_valid))
        fail($sformatf("dm_valid is %b", dm_valid));
      if ($isunknown(slx_out[43:42]))
        fail($sformatf("slx_out[43:42] is %b", slx_out[43:42]));
      if (dm_valid === 1'b1) begin
        dm_valid_cycles++;
        if ($isunknown(dm_data))
          fail($sformatf("dm_data is %h while dm_valid is high", dm_data));
      end
      if (slx_out[43] === 1'b1)
        slx_words++;
    end
  end

  // Register port outputs, sampled in the middle of the rp_clk cycle
  always @(negedge rp_clk) begin
    if (rp_reset_edges >= RP_RESET_EDGES) begin
      rp_checked++;
      if ($isunknown(rp_ack))
        fail($sformatf("rp_ack is %b", rp_ack));
      if ($isunknown(rp_rdata))
        fail($sformatf("rp_rdata is %h", rp_rdata));
    end
  end

  // Equalizer traffic, changed at the falling edge. About one word in ten
  // is missing, and pilots come in short bursts.
  int pilot_run;

  always @(negedge clk) begin
    eq_valid <= ($urandom_range(9) != 0);
    if (pilot_run == 0 && $urandom_range(40) == 0)
      pilot_run = $urandom_range(4, 1);
    eq_pilot <= (pilot_run != 0);
    if (pilot_run != 0)
      pilot_run--;
    eq_data <= {$urandom, $urandom, $urandom, $urandom};
    slx_in <= ($urandom_range(31) == 0) ? {$urandom, $urandom} : 44'd0;
  end

  // Register port requester. A request is raised 1 ns after a falling edge of
  // rp_clk and held until rp_ack rises, and rp_rdata is taken at the falling
  // edge after that.
  task automatic port_read(input logic [9:0] address, input bit check_zero);
    int waited;

    @(negedge rp_clk);
    #1;
    rp_we = 1'b0;
    rp_addr = address;
    rp_req = 1'b1;

    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no acknowledge for a read of %h", address));
        rp_req = 1'b0;
        return;
      end
    end while (rp_ack !== 1'b1);

    if ($isunknown(rp_rdata))
      fail($sformatf("read of %h returned %h", address, rp_rdata));
    else if (check_zero && rp_rdata !== 32'd0)
      fail($sformatf("read of %h returned %h, expected its reset value 0", address, rp_rdata));
    reads_done++;

    #1;
    rp_req = 1'b0;
    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("rp_ack stays high after a read of %h", address));
        return;
      end
    end while (rp_ack !== 1'b0);
  endtask

  // Reads of the registers that the port can see after a reset
  task automatic read_registers();
    port_read(ADDR_CONTROL, 1);
    port_read(ADDR_STATUS, 1);
    port_read(ADDR_FRAME_MISMATCH, 0);
    port_read(ADDR_MASTER, 1);
    port_read(ADDR_UPDATES, 1);
    port_read(ADDR_UNLISTED, 1);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Sequence
  initial begin
    #0.01;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;

    // Power-up: rp_rst_n is released first, and a read of CONTROL raised
    // while rst_n is still low must wait for the end of that reset
    repeat (5) @(negedge rp_clk);
    #1;
    rp_rst_n = 1'b1;
    clk_cycles(20);
    fork
      port_read(ADDR_CONTROL, 1);
      begin
        clk_cycles(10);
        #0.25;
        rst_n = 1'b1;
      end
    join
    read_registers();
    clk_cycles(TRAFFIC_CYCLES / 2);

    // rst_n alone in mid-traffic, with a read raised in its first cycle
    #0.25;
    rst_n = 1'b0;
    clk_cycles(12);
    #0.25;
    rst_n = 1'b1;
    @(posedge clk);
    read_registers();
    clk_cycles(TRAFFIC_CYCLES / 4);

    // rp_rst_n alone in mid-traffic, with a read once rp_ack is low
    @(negedge rp_clk);
    #1;
    rp_rst_n = 1'b0;
    repeat (4) @(negedge rp_clk);
    #1;
    rp_rst_n = 1'b1;
    read_registers();
    clk_cycles(TRAFFIC_CYCLES / 4);

    // A check that saw nothing has not run
    if (clk_checked < TRAFFIC_CYCLES)
      fail($sformatf("only %0d clk cycles checked", clk_checked));
    if (dm_valid_cycles == 0)
      fail("dm_valid never rose, so dm_data went unchecked");
    if (rp_checked < 100)
      fail($sformatf("only %0d rp_clk cycles checked", rp_checked));
    if (reads_done != 19)
      fail($sformatf("%0d of 19 reads done", reads_done));

    $display("checked %0d clk cycles (%0d with dm_valid high, %0d slice words) and %0d rp_clk cycles, %0d reads",
             clk_checked, dm_valid_cycles, slx_words, rp_checked, reads_done);
    if (errors == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(20.0 * TRAFFIC_CYCLES);
    fail("watchdog");
    $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
