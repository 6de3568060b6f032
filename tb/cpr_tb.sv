// Self-checking top-level testbench of cpr_top
`timescale 1ns / 1ps

module cpr_tb;

  typedef struct packed {
    logic        write;
    logic [31:0] cycle;
    logic [9:0]  addr;
    logic [31:0] data;
  } port_op_t;

  localparam real RP_PERIOD_NS = 10.0;
  localparam real RP_FIRST_EDGE_NS = 3.217;
  localparam int  LATENCY = 24;
  localparam int  MAX_ERRORS = 10;
  localparam int  NO_CASE = 1 << 30;

  // The core samples the request with the first clk edge after the rp_clk
  // edge that registers it at the pins, and performs a register access in the
  // cycle that begins two edges later. An exact access keeps its rp_clk edge
  // this far from every clk edge, so that no simulator sees a race.
  localparam int  ACCESS_EDGES = 2;
  localparam longint EDGE_MARGIN_PS = 150;
  localparam int  MAX_START_DELAY = 2048;

  localparam logic [9:0] ADDR_CONTROL = 10'h200;
  localparam logic [9:0] ADDR_STATUS = 10'h201;
  localparam logic [9:0] ADDR_FRAME_MISMATCH = 10'h202;
  localparam logic [9:0] ADDR_MASTER = 10'h203;
  localparam logic [9:0] ADDR_UPDATES = 10'h204;
  localparam logic [9:0] ADDR_LOCK_LOSSES = 10'h205;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_3F03;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         eq_valid;
  logic         eq_pilot;
  logic [127:0] eq_data;
  logic         dm_valid;
  logic [127:0] dm_data;
  logic [43:0]  slx_in;
  logic [43:0]  slx_out;
  logic         rp_clk;
  logic         rp_rst_n;
  logic         rp_req;
  logic         rp_we;
  logic [9:0]   rp_addr;
  logic [31:0]  rp_wdata;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [35:0]  scan_in;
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

  // Run settings
  string test_name;
  string case_root;
  string case_names [$];
  real   period_ns;
  real   clk_high_ns;
  real   clk_low_ns;
  int    cut_cycle_request;
  int    restart_pause;

  // Result state
  int errors;
  bit finished;

  // Clock edge counts: each generator counts an edge before making it
  int edge_count;
  real edge_time_ns [1024];
  int rp_edge_count;
  int zero_edge;
  int reset_fall_edge;
  int reset_release_edge;
  int reset_fall_rp_edge;
  int rp_reset_fall_edge;
  bit outputs_judged;
  bit rp_outputs_judged;

  // Current case
  string        case_name;
  logic [1:0]   stim_flags [$];
  logic [127:0] stim_data [$];
  logic [43:0]  stim_slx [$];
  logic         expect_valid [$];
  logic [127:0] expect_data [$];
  logic [43:0]  expect_slx [$];
  port_op_t     config_writes [$];
  port_op_t     timed_writes [$];
  port_op_t     end_reads [$];
  port_op_t     preload_writes [$];
  port_op_t     timed_reads [$];
  port_op_t     exact_accesses [$];
  bit           starts_alone [string];
  int           stream_length;
  int           first_valid_pair;
  bit           case_active;
  bit           stream_driven;
  bit           filler_on;
  int           stream_generation;

  // Register port state and shadows of what was written
  bit          port_busy;
  bit          transfer_write;
  bit          request_high;
  int          request_edge;
  real         request_raise_ns;
  int          transfers_done;
  logic [31:0] control_shadow;
  logic [31:0] pilot_shadow [256];
  bit          pilot_known [256];
  logic [31:0] coef_shadow [256];
  bit          coef_known [256];
  int          acknowledge_cycle;
  bit          ack_previous;
  logic [31:0] rdata_previous;

  int pilot_waits_checked;

  // Register-port reset trials
  bit          outputs_free;
  bit          burst_on;
  int          burst_end_edge;
  bit          clk_reset_busy;
  real         trial_fall_ns;
  real         trial_release_ns;
  real         ack_rise_ns;
  int          request_acks;
  int          ack_rises;
  int          acknowledge_rp_edge;
  logic [9:0]  trial_plan_base;
  logic [9:0]  trial_addresses [$];
  int          port_trials;

  // Figures
  int  latency;
  int  first_capture_edge;
  int  sustained_start;
  int  sustained_length;
  int  sustained_cycles;
  int  sustained_valid;
  int  sustained_transfers;
  real sustained_start_ns;
  real sustained_end_ns;
  real deadline_ns;

  // Errors and the verdict

  // The calling process stops here, so that nothing prints after the verdict
  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (latency >= 0) $display("FIGURE latency_cycles %0d", latency);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
    forever #(1000.0);
  endtask

  function automatic string where_text();
    if (zero_edge == NO_CASE) return $sformatf("%0.3f ns, before the first case", $realtime);
    return $sformatf("%0.3f ns, cycle %0d", $realtime, edge_count - zero_edge);
  endfunction

  task automatic error(input string message);
    errors++;
    $display("ERROR %s: %s", where_text(), message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("ERROR %s: %s", where_text(), message);
    finish_run();
  endtask

  // Clocks

  initial begin
    clk = 1'b0;
    edge_count = 0;
    #(0.1);
    forever begin
      #(clk_low_ns);
      edge_count = edge_count + 1;
      edge_time_ns[edge_count % 1024] = $realtime;
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    rp_clk = 1'b0;
    rp_edge_count = 0;
    #(RP_FIRST_EDGE_NS);
    forever begin
      rp_edge_count = rp_edge_count + 1;
      rp_clk = 1'b1;
      #(RP_PERIOD_NS / 2.0);
      rp_clk = 1'b0;
      #(RP_PERIOD_NS / 2.0);
    end
  end

  // Watchdog
  initial begin
    deadline_ns = 200000.0;
    forever begin
      #(1000.0);
      if ($realtime > deadline_ns) fatal("watchdog: the run did not end in time");
    end
  end

  function automatic int current_cycle();
    return edge_count - zero_edge;
  endfunction

  task automatic wait_cycle(input int cycle);
    while (edge_count - zero_edge < cycle) @(posedge clk);
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset helpers: every change of rst_n lands between clock edges

  task automatic assert_clk_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_fall_edge = edge_count;
    reset_fall_rp_edge = rp_edge_count;
    control_shadow = '0;
    outputs_free = 0;
  endtask

  task automatic release_clk_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    zero_edge = edge_count + 4;
    reset_release_edge = edge_count;
  endtask

  // Case files

  function automatic string strip_comment(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") return line.substr(0, i - 1);
    end
    return line;
  endfunction

  task automatic read_setup(input string name, input bit preload_only);
    int    fd;
    int    count;
    string line;
    string command;
    int    cycle;
    logic [31:0] addr;
    logic [31:0] data;
    port_op_t operation;
    int    earlier_preloads;
    bit    written;

    earlier_preloads = preload_writes.size();
    fd = $fopen({case_root, "/", name, "/setup.txt"}, "r");
    if (fd == 0) fatal($sformatf("cannot open %s/%s/setup.txt", case_root, name));
    if (!preload_only) begin
      config_writes.delete();
      timed_reads.delete();
      exact_accesses.delete();
      timed_writes.delete();
      end_reads.delete();
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line = strip_comment(line);
      command = "";
      count = $sscanf(line, "%s", command);
      if (count < 1 || command == "") continue;
      cycle = 0;
      if (command == "T" || command == "R" || command == "X" || command == "W")
        count = $sscanf(line, "%s %d %h %h", command, cycle, addr, data) - 1;
      else if (command == "E") count = $sscanf(line, "%s %h %h", command, addr, data);
      else if (command == "P" || command == "C") count = $sscanf(line, "%s %h %h", command, addr, data);
      else fatal($sformatf("%s: unknown setup command '%s'", name, command));
      if (count != 3 || addr > 32'h3FF) fatal($sformatf("%s: bad setup line '%s'", name, line));
      operation.write = command == "P" || command == "C" || command == "T" || command == "W";
      operation.cycle = cycle;
      operation.addr = addr[9:0];
      operation.data = data;
      if (command == "X" || command == "W") starts_alone[name] = 1;
      if (command == "P") begin
        written = 0;
        for (int i = 0; i < earlier_preloads; i++) begin
          if (preload_writes[i].addr == operation.addr && preload_writes[i].data != operation.data)
            fatal($sformatf("%s: preload of %03h conflicts with an earlier case", name, operation.addr));
          if (preload_writes[i].addr == operation.addr) written = 1;
        end
        if (!written) preload_writes.push_back(operation);
      end else if (!preload_only) begin
        if (command == "C") config_writes.push_back(operation);
        if (command == "E") end_reads.push_back(operation);
        if (command == "R") begin
          if (timed_reads.size() > 0 && cycle <= int'(timed_reads[$].cycle))
            fatal($sformatf("%s: timed reads out of order at cycle %0d", name, cycle));
          timed_reads.push_back(operation);
        end
        if (command == "X" || command == "W") begin
          if (exact_accesses.size() > 0 && cycle <= int'(exact_accesses[$].cycle))
            fatal($sformatf("%s: exact accesses out of order at cycle %0d", name, cycle));
          exact_accesses.push_back(operation);
        end
        if (command == "T") begin
          if (cycle % 32 != 0) fatal($sformatf("%s: timed write at cycle %0d is not on a block", name, cycle));
          if (timed_writes.size() > 0 && cycle <= int'(timed_writes[$].cycle))
            fatal($sformatf("%s: timed writes out of order at cycle %0d", name, cycle));
          timed_writes.push_back(operation);
        end
      end
    end
    $fclose(fd);
  endtask

  task automatic read_stream(input string name);
    int fd;
    int count;
    logic [3:0]   flags;
    logic [127:0] data;
    logic [43:0]  slx;
    logic [3:0]   valid;

    stim_flags.delete();
    stim_data.delete();
    stim_slx.delete();
    expect_valid.delete();
    expect_data.delete();
    expect_slx.delete();

    fd = $fopen({case_root, "/", name, "/stim.hex"}, "r");
    if (fd == 0) fatal($sformatf("cannot open %s/%s/stim.hex", case_root, name));
    forever begin
      count = $fscanf(fd, "%h %h %h", flags, data, slx);
      if (count != 3) break;
      if (flags > 3) fatal($sformatf("%s: bad flags in stim.hex line %0d", name, stim_flags.size() + 1));
      stim_flags.push_back(flags[1:0]);
      stim_data.push_back(data);
      stim_slx.push_back(slx);
    end
    $fclose(fd);

    fd = $fopen({case_root, "/", name, "/expect.hex"}, "r");
    if (fd == 0) fatal($sformatf("cannot open %s/%s/expect.hex", case_root, name));
    forever begin
      count = $fscanf(fd, "%h %h %h", valid, data, slx);
      if (count != 3) break;
      if (valid > 1 || (valid == 0 && data != '0))
        fatal($sformatf("%s: bad valid or data in expect.hex line %0d", name, expect_valid.size() + 1));
      expect_valid.push_back(valid[0]);
      expect_data.push_back(data);
      expect_slx.push_back(slx);
    end
    $fclose(fd);

    if (stim_flags.size() == 0) fatal($sformatf("%s: stim.hex is empty", name));
    if (expect_valid.size() != stim_flags.size())
      fatal($sformatf("%s: expect.hex has %0d lines against %0d in stim.hex", name, expect_valid.size(),
                      stim_flags.size()));
    stream_length = stim_flags.size();

    first_valid_pair = -1;
    foreach (stim_flags[i]) begin
      if (stim_flags[i][0] && first_valid_pair < 0) first_valid_pair = i;
    end
  endtask

  task automatic load_case(input string name);
    case_name = name;
    read_setup(name, 0);
    read_stream(name);
    $display("case %s: %0d cycles, %0d configuration writes, %0d timed writes, %0d timed reads, %0d exact accesses, %0d end reads",
             name, stream_length, config_writes.size(), timed_writes.size(), timed_reads.size(), exact_accesses.size(),
             end_reads.size());
    deadline_ns = $realtime + 3.0 * (stream_length + 4000) * period_ns
                  + 300.0 * (config_writes.size() + timed_writes.size() + timed_reads.size() + exact_accesses.size()
                             + end_reads.size()) + 50000.0;
  endtask

  // Longest stretch of back-to-back pairs with the given flags
  task automatic longest_run(input logic [1:0] mask, output int start, output int length);
    int run_start;
    start = -1;
    length = 0;
    run_start = -1;
    for (int i = 0; i <= stream_length; i++) begin
      if (i < stream_length && (stim_flags[i] & mask) == mask) begin
        if (run_start < 0) run_start = i;
      end else if (run_start >= 0) begin
        if (i - run_start > length) begin
          start = run_start;
          length = i - run_start;
        end
        run_start = -1;
      end
    end
  endtask

  // First cycle at or after from whose window of the given length holds no timed write
  function automatic int quiet_window(input int from, input int length);
    int candidate;
    candidate = from;
    foreach (timed_writes[i]) begin
      if (int'(timed_writes[i].cycle) + 100 > candidate && int'(timed_writes[i].cycle) < candidate + length)
        candidate = int'(timed_writes[i].cycle) + 100;
    end
    if (candidate < 0 || candidate + length > stream_length) return -1;
    return candidate;
  endfunction

  // A pilot-store access that the core sees in the middle of a burst of
  // back-to-back pilots must be acknowledged after the first cycle without
  // a pilot, and no more than three rp_clk periods after it. The core sees a
  // request between 2 and 15 cycles after it is raised.
  task automatic check_pilot_wait(input int raise_cycle, input real ack_rise_ns);
    int end_cycle;
    int end_edge;
    if (raise_cycle + 2 < 0 || raise_cycle + 16 >= stream_length) return;
    for (int cycle = raise_cycle + 2; cycle <= raise_cycle + 15; cycle++) begin
      if (stim_flags[cycle] != 2'b11) return;
    end
    end_cycle = raise_cycle + 16;
    while (end_cycle < stream_length && stim_flags[end_cycle] == 2'b11) end_cycle++;
    end_edge = zero_edge + end_cycle;
    if (end_edge > edge_count || edge_time_ns[end_edge % 1024] >= ack_rise_ns)
      error($sformatf("pilot store access raised in cycle %0d acknowledged before the burst ends in cycle %0d",
                      raise_cycle, end_cycle));
    else if (ack_rise_ns > edge_time_ns[end_edge % 1024] + 3.0 * RP_PERIOD_NS)
      error($sformatf("pilot store access raised in cycle %0d acknowledged %0.1f ns after the burst ends",
                      raise_cycle, ack_rise_ns - edge_time_ns[end_edge % 1024]));
    else pilot_waits_checked++;
  endtask

  // Wait until the port is free and no timed write falls due in the next
  // cycles_needed cycles
  task automatic wait_port_slot(input int cycles_needed);
    bit clear;
    int cycle;
    forever begin
      while (port_busy) @(posedge clk);
      cycle = current_cycle();
      clear = 1;
      foreach (timed_writes[i]) begin
        if (int'(timed_writes[i].cycle) >= cycle && int'(timed_writes[i].cycle) <= cycle + cycles_needed) clear = 0;
      end
      if (clear) return;
      @(posedge clk);
    end
  endtask

  // Stimulus and output checks, at the falling edge of clk

  function automatic string word_text(input logic [15:0] word);
    return $sformatf("%04h (decision %1h, residual I %0d, Q %0d)", word, word[15:12],
                     $signed(word[11:6]), $signed(word[5:0]));
  endfunction

  task automatic check_demapper_idle(input string context_text);
    if (dm_valid !== 1'b0) error($sformatf("dm_valid is %b %s", dm_valid, context_text));
    else if (dm_data !== '0) error($sformatf("dm_data is %032h while dm_valid is low", dm_data));
  endtask

  task automatic check_demapper_pair(input int pair);
    logic [15:0] want;
    logic [15:0] got;
    int lanes_wrong;
    string first_text;

    if (dm_valid !== expect_valid[pair]) begin
      error($sformatf("pair %0d: dm_valid %b, expected %b", pair, dm_valid, expect_valid[pair]));
      return;
    end
    if (dm_data === expect_data[pair]) return;

    lanes_wrong = 0;
    first_text = "";
    for (int carrier = 0; carrier < 4; carrier++) begin
      for (int lane = 0; lane < 2; lane++) begin
        want = expect_data[pair][32 * carrier + 16 * lane +: 16];
        got = dm_data[32 * carrier + 16 * lane +: 16];
        if (got !== want) begin
          if (lanes_wrong == 0)
            first_text = $sformatf("carrier %0d lane %0d expected %s got %s", carrier, lane, word_text(want),
                                   word_text(got));
          lanes_wrong++;
        end
      end
    end
    error($sformatf("pair %0d: dm_data %s (%0d of 8 words differ)", pair, first_text, lanes_wrong));
  endtask

  task automatic check_outputs();
    int cycle;
    cycle = edge_count - zero_edge;
    if (!outputs_judged) return;

    // Unknown values, seen by four-state simulators only
    if ($isunknown(dm_valid)) error("dm_valid is unknown");
    if (dm_valid === 1'b1 && $isunknown(dm_data)) error("dm_data is unknown while dm_valid is high");
    if ($isunknown(slx_out[43:42])) error("slx_out valid or frame bit is unknown");

    // Latency and the sustained stretch
    if (latency < 0 && first_capture_edge >= 0 && dm_valid === 1'b1) latency = edge_count - first_capture_edge;
    if (sustained_length > 0 && latency >= 0 && case_active) begin
      if (cycle >= sustained_start + latency && cycle < sustained_start + latency + sustained_length) begin
        if (sustained_cycles == 0) sustained_start_ns = $realtime;
        sustained_cycles++;
        if (dm_valid === 1'b1) sustained_valid++;
        sustained_end_ns = $realtime;
      end
    end

    // Traffic of the register-port reset trials runs outside every case,
    // up to the reset that starts the first case
    if (outputs_free) return;

    // Pipeline contents are free for four cycles after rst_n falls
    if (edge_count < reset_fall_edge + 4) return;

    if (case_active && cycle >= LATENCY && cycle - LATENCY < stream_length) check_demapper_pair(cycle - LATENCY);
    else check_demapper_idle("with no pair due");

    if (case_active && cycle >= 0 && cycle < stream_length) begin
      if (slx_out !== expect_slx[cycle])
        error($sformatf("slx_out %011h, expected %011h", slx_out, expect_slx[cycle]));
    end else if (slx_out !== '0) begin
      error($sformatf("slx_out %011h with no window due", slx_out));
    end
  endtask

  task automatic drive_inputs();
    int pair;
    pair = edge_count - zero_edge + 1;
    if (stream_driven && pair >= 0) filler_on = 0;
    if (stream_driven && pair >= 0 && pair < stream_length) begin
      {eq_pilot, eq_valid} = stim_flags[pair];
      eq_data = stim_data[pair];
      slx_in = stim_slx[pair];
      if (first_capture_edge < 0 && stim_flags[pair][0]) first_capture_edge = zero_edge + pair;
    end else if (burst_on && edge_count + 1 <= burst_end_edge) begin
      // Back-to-back pilots that hold the pilot store
      eq_valid = 1'b1;
      eq_pilot = 1'b1;
      eq_data = {$urandom, $urandom, $urandom, $urandom};
      slx_in = '0;
    end else if (filler_on) begin
      // Random traffic that the design must drop
      eq_valid = 1'b1;
      eq_pilot = ($urandom % 4) == 0;
      eq_data = {$urandom, $urandom, $urandom, $urandom};
      slx_in = {1'b1, 11'($urandom), $urandom};
    end else begin
      eq_valid = 1'b0;
      eq_pilot = 1'b0;
      eq_data = '0;
      slx_in = '0;
    end

    // Scan inputs toggle in functional mode, where no register may take
    // them. The constraints time them in shift mode alone.
    scan_in = {4'($urandom), $urandom};
  endtask

  always @(negedge clk) begin
    if (!finished) begin
      check_outputs();
      drive_inputs();
    end
  end

  // Register port monitor, sampled in the middle of each rp_clk period

  always @(negedge rp_clk) begin
    if (rp_outputs_judged && !finished) begin
      if ($isunknown(rp_ack)) error("rp_ack is unknown");

      if (rp_rst_n === 1'b0 && rp_edge_count > rp_reset_fall_edge) begin
        if (rp_ack !== 1'b0 || rp_rdata !== '0)
          error($sformatf("rp_ack %b, rp_rdata %08h while rp_rst_n is low", rp_ack, rp_rdata));
      end

      if (rp_ack === 1'b1 && !ack_previous) begin
        if (!request_high) error("rp_ack rose with no request");
        else if (rp_edge_count - request_edge < 3)
          error($sformatf("rp_ack rose %0d rp_clk edges after the request", rp_edge_count - request_edge));
        else if (request_acks > 0) error("rp_ack rose a second time for one request");
        request_acks++;
        // An access performed just before the reset reached the core keeps
        // its acknowledge, which can take until the third edge after the fall
        if (rst_n === 1'b0 && rp_edge_count - reset_fall_rp_edge >= 4) error("rp_ack rose while rst_n is low");
      end
      // The requester raises its next request in the sample that finds rp_ack low
      if (rp_ack === 1'b0 && ack_previous && request_high && request_raise_ns < $realtime)
        error("rp_ack fell while rp_req is high");

      if (rp_ack !== 1'b1 && rp_rdata !== '0) error($sformatf("rp_rdata %08h while rp_ack is low", rp_rdata));
      if (rp_ack === 1'b1 && transfer_write && rp_rdata !== '0)
        error($sformatf("rp_rdata %08h after a write", rp_rdata));
      if (rp_ack === 1'b1 && ack_previous && rp_rdata !== rdata_previous)
        error($sformatf("rp_rdata changed from %08h to %08h while rp_ack is high", rdata_previous, rp_rdata));
    end
    ack_previous = (rp_ack === 1'b1);
    rdata_previous = rp_rdata;
  end

  // Rises of rp_ack between the samples, too
  always @(posedge rp_ack) begin
    if (rp_outputs_judged && !finished) begin
      ack_rises++;
      ack_rise_ns = $realtime;
      if (rp_req !== 1'b1) error("rp_ack rose while rp_req is low");
    end
  end

  // Register port driver

  // Keep a request away from a rising edge of rp_clk, so that no simulator
  // sees a race between the request and its capture.
  task automatic avoid_rp_edge();
    real phase;
    phase = $realtime - RP_FIRST_EDGE_NS;
    phase = phase - RP_PERIOD_NS * $floor(phase / RP_PERIOD_NS);
    if (phase < 0.05 || phase > RP_PERIOD_NS - 0.05) #(0.1);
  endtask

  task automatic raise_request(input logic write, input logic [9:0] addr, input logic [31:0] data);
    avoid_rp_edge();
    rp_we = write;
    rp_addr = addr;
    rp_wdata = write ? data : '0;
    transfer_write = write;
    request_edge = rp_edge_count;
    request_raise_ns = $realtime;
    request_acks = 0;
    request_high = 1;
    rp_req = 1'b1;
  endtask

  task automatic lower_request();
    rp_req = 1'b0;
    request_high = 0;
  endtask

  function automatic void note_write(input logic [9:0] addr, input logic [31:0] data);
    if (addr < 10'h100) begin
      pilot_shadow[addr[7:0]] = data;
      pilot_known[addr[7:0]] = 1;
    end else if (addr < 10'h200) begin
      coef_shadow[addr[7:0]] = data;
      coef_known[addr[7:0]] = 1;
    end else if (addr == ADDR_CONTROL) begin
      control_shadow = data & CONTROL_MASK;
    end
  endfunction

  // One four-phase transfer. The acknowledge must come within three rp_clk
  // edges when no wait is allowed (no_wait), and must always fall within three.
  task automatic port_transfer(input logic write, input logic [9:0] addr, input logic [31:0] data,
                               input bit no_wait, output logic [31:0] read_data);
    real start_ns;
    int  release_edge;
    int  raise_cycle;
    bit  raise_in_stream;

    read_data = 'x;
    if (port_busy) fatal("bench: two transfers at once");
    port_busy = 1;

    // A request that may meet the end of a rst_n reset is allowed to wait
    if (rst_n !== 1'b1 || edge_count - reset_release_edge < 16) no_wait = 0;

    start_ns = $realtime;
    while (rp_ack !== 1'b0) begin
      @(negedge rp_clk);
      if ($realtime - start_ns > 100.0) fatal("rp_ack stays high before a request");
    end

    raise_request(write, addr, data);
    raise_cycle = current_cycle();
    raise_in_stream = case_active;
    start_ns = $realtime;
    do begin
      @(negedge rp_clk);
      if ($realtime - start_ns > 20000.0)
        fatal($sformatf("no acknowledge in 20 us for %s of %03h", write ? "write" : "read", addr));
    end while (rp_ack !== 1'b1);
    if (no_wait && rp_edge_count - request_edge > 3)
      error($sformatf("rp_ack rose %0d rp_clk edges after the request for %03h", rp_edge_count - request_edge,
                      addr));
    read_data = rp_rdata;
    acknowledge_cycle = current_cycle();
    acknowledge_rp_edge = rp_edge_count;
    if (addr < 10'h100 && raise_in_stream && case_active) check_pilot_wait(raise_cycle, $realtime - RP_PERIOD_NS / 2.0);
    if (write) note_write(addr, data);

    // Answer a nanosecond after the sample, clear of the monitor
    #(1.0);
    lower_request();
    release_edge = rp_edge_count;
    do @(negedge rp_clk);
    while (rp_ack === 1'b1 && rp_edge_count - release_edge < 3);
    if (rp_ack !== 1'b0) error("rp_ack still high three rp_clk edges after the request fell");
    while (rp_ack !== 1'b0) @(negedge rp_clk);

    transfers_done++;
    if (sustained_length > 0 && case_active && current_cycle() >= sustained_start
        && current_cycle() < sustained_start + sustained_length)
      sustained_transfers++;
    port_busy = 0;
  endtask

  task automatic port_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    port_transfer(1'b1, addr, data, addr >= 10'h200, unused);
  endtask

  task automatic port_read(input logic [9:0] addr, output logic [31:0] data);
    port_transfer(1'b0, addr, '0, addr >= 10'h200, data);
  endtask

  task automatic port_read_waiting(input logic [9:0] addr, output logic [31:0] data);
    port_transfer(1'b0, addr, '0, 0, data);
  endtask

  // Expected read data from what the bench wrote; registers other than
  // CONTROL are checked only where their value is known.
  task automatic check_read(input logic [9:0] addr, input logic [31:0] got, input string context_text);
    logic [31:0] want;
    bit known;
    known = 1;
    if (addr < 10'h100) begin
      want = pilot_shadow[addr[7:0]];
      known = pilot_known[addr[7:0]];
    end else if (addr < 10'h200) begin
      want = coef_shadow[addr[7:0]];
      known = coef_known[addr[7:0]];
    end else if (addr == ADDR_CONTROL) begin
      want = control_shadow;
    end else if (addr > ADDR_LOCK_LOSSES) begin
      want = '0;
    end else begin
      known = 0;
    end
    if (known && got !== want)
      error($sformatf("read of %03h %s returned %08h, expected %08h", addr, context_text, got, want));
  endtask

  task automatic read_and_check(input logic [9:0] addr, input string context_text);
    logic [31:0] data;
    port_read(addr, data);
    check_read(addr, data, context_text);
  endtask

  task automatic read_expect(input logic [9:0] addr, input logic [31:0] want, input string context_text);
    logic [31:0] data;
    port_read(addr, data);
    if (data !== want)
      error($sformatf("read of %03h %s returned %08h, expected %08h", addr, context_text, data, want));
  endtask

  // Timed writes of the running case, each raised just after the rising
  // edge that begins its cycle
  task automatic timed_write_loop(input int generation);
    int index;
    int cycle;
    index = 0;
    while (index < timed_writes.size()) begin
      @(posedge clk);
      if (generation != stream_generation || finished) return;
      cycle = current_cycle();
      if (cycle > int'(timed_writes[index].cycle)) begin
        error($sformatf("timed write to %03h due at cycle %0d: the port was still busy", timed_writes[index].addr,
                        timed_writes[index].cycle));
        index++;
      end else if (cycle == int'(timed_writes[index].cycle)) begin
        if (port_busy) begin
          error($sformatf("timed write to %03h due at cycle %0d: the port is still busy", timed_writes[index].addr,
                          cycle));
        end else begin
          #(0.01);
          port_write(timed_writes[index].addr, timed_writes[index].data);
        end
        index++;
      end
    end
  endtask

  // Timing of register reads. Both clocks come from fixed half periods, so
  // the time of every later edge is known, in picoseconds.
  function automatic longint to_ps(input real time_ns);
    return longint'($rtoi(time_ns * 1000.0 + 0.5));
  endfunction

  function automatic longint clk_edge_ps(input int edge_number);
    return to_ps(edge_time_ns[edge_count % 1024]) + longint'(edge_number - edge_count) * to_ps(clk_high_ns + clk_low_ns);
  endfunction

  function automatic longint rp_edge_ps(input int rp_edge_number);
    return to_ps(RP_FIRST_EDGE_NS) + longint'(rp_edge_number - 1) * to_ps(RP_PERIOD_NS);
  endfunction

  // First rp_clk edge after a time
  function automatic int rp_edge_after(input longint time_ps);
    int number;
    number = int'((time_ps - to_ps(RP_FIRST_EDGE_NS)) / to_ps(RP_PERIOD_NS)) + 1;
    while (rp_edge_ps(number) <= time_ps) number++;
    while (number > 1 && rp_edge_ps(number - 1) > time_ps) number--;
    return number;
  endfunction

  // First clk edge after a time
  function automatic int clk_edge_after(input longint time_ps);
    int number;
    number = edge_count;
    while (clk_edge_ps(number) <= time_ps) number++;
    while (clk_edge_ps(number - 1) > time_ps) number--;
    return number;
  endfunction

  // The rp_clk edge whose request the core performs in the cycle that
  // begins with clk edge access_edge, or 0 where none keeps the margin
  function automatic int rp_edge_for_access(input int access_edge);
    longint low_ps;
    int number;
    low_ps = clk_edge_ps(access_edge - ACCESS_EDGES - 1) + EDGE_MARGIN_PS;
    number = rp_edge_after(low_ps);
    if (rp_edge_ps(number) >= clk_edge_ps(access_edge - ACCESS_EDGES) - EDGE_MARGIN_PS) return 0;
    return number;
  endfunction

  // Cycle in which the core performs a request registered at an rp_clk
  // edge, or NO_CASE where a clk edge lies within the margin of it
  function automatic int access_cycle(input int rp_edge_number);
    int first;
    first = clk_edge_after(rp_edge_ps(rp_edge_number));
    if (clk_edge_ps(first) - rp_edge_ps(rp_edge_number) < EDGE_MARGIN_PS
        || rp_edge_ps(rp_edge_number) - clk_edge_ps(first - 1) < EDGE_MARGIN_PS)
      return NO_CASE;
    return first + ACCESS_EDGES - zero_edge;
  endfunction

  // Extra reset cycles that give every exact access of the case an rp_clk edge
  task automatic exact_access_delay(input int first_zero_edge, output int delay);
    bit fits;
    for (delay = 0; delay < MAX_START_DELAY; delay++) begin
      fits = 1;
      foreach (exact_accesses[i]) begin
        if (rp_edge_for_access(first_zero_edge + delay + int'(exact_accesses[i].cycle)) == 0) fits = 0;
      end
      if (fits) return;
    end
    fatal($sformatf("%s: no start within %0d cycles suits the exact accesses", case_name, MAX_START_DELAY));
  endtask

  // Reads raised just after the rising edge that begins their cycle, whose
  // value the case keeps steady while the core may perform them
  task automatic timed_read_loop(input int generation);
    logic [31:0] data;
    int performed;
    foreach (timed_reads[i]) begin
      wait_cycle(int'(timed_reads[i].cycle));
      if (generation != stream_generation || finished) return;
      if (current_cycle() != int'(timed_reads[i].cycle) || port_busy) begin
        error($sformatf("timed read of %03h due at cycle %0d: the port is busy", timed_reads[i].addr,
                        timed_reads[i].cycle));
        continue;
      end
      #(0.01);
      performed = access_cycle(rp_edge_after(to_ps($realtime) + 50));
      port_read(timed_reads[i].addr, data);
      if (performed == NO_CASE)
        $display("read of %03h raised in cycle %0d returned %08h", timed_reads[i].addr, timed_reads[i].cycle, data);
      else
        $display("read of %03h raised in cycle %0d, performed in cycle %0d, returned %08h", timed_reads[i].addr,
                 timed_reads[i].cycle, performed, data);
      if (data !== timed_reads[i].data)
        error($sformatf("timed read of %03h raised in cycle %0d returned %08h, expected %08h", timed_reads[i].addr,
                        timed_reads[i].cycle, data, timed_reads[i].data));
    end
  endtask

  // Reads and writes that the core performs in exactly the given cycle. The
  // request is raised 2 ns ahead of the rp_clk edge that leads to that cycle.
  task automatic exact_access_loop(input int generation);
    logic [31:0] data;
    int rp_edge;
    real raise_ns;
    string kind;
    foreach (exact_accesses[i]) begin
      kind = exact_accesses[i].write ? "write" : "read";
      rp_edge = rp_edge_for_access(zero_edge + int'(exact_accesses[i].cycle));
      if (rp_edge == 0)
        fatal($sformatf("bench: no rp_clk edge for the exact %s in cycle %0d", kind, exact_accesses[i].cycle));
      raise_ns = (rp_edge_ps(rp_edge) - 2000) / 1000.0;
      if (raise_ns < $realtime)
        fatal($sformatf("bench: exact %s in cycle %0d planned too late", kind, exact_accesses[i].cycle));
      #(raise_ns - $realtime);
      if (generation != stream_generation || finished) return;
      if (port_busy || rp_ack !== 1'b0)
        fatal($sformatf("the port is busy before the exact %s in cycle %0d", kind, exact_accesses[i].cycle));
      if (access_cycle(rp_edge_after(to_ps($realtime))) != int'(exact_accesses[i].cycle))
        fatal($sformatf("bench: exact %s raised at %0.3f ns misses cycle %0d", kind, $realtime,
                        exact_accesses[i].cycle));
      if (exact_accesses[i].write) begin
        port_write(exact_accesses[i].addr, exact_accesses[i].data);
        $display("write of %08h to %03h performed in cycle %0d", exact_accesses[i].data, exact_accesses[i].addr,
                 exact_accesses[i].cycle);
        continue;
      end
      port_read(exact_accesses[i].addr, data);
      $display("read of %03h performed in cycle %0d returned %08h", exact_accesses[i].addr, exact_accesses[i].cycle,
               data);
      if (data !== exact_accesses[i].data)
        error($sformatf("read of %03h performed in cycle %0d returned %08h, expected %08h", exact_accesses[i].addr,
                        exact_accesses[i].cycle, data, exact_accesses[i].data));
    end
  endtask

  // Run sequences

  task automatic power_up();
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    reset_fall_edge = 0;
    reset_fall_rp_edge = 0;
    rp_reset_fall_edge = 3;
    zero_edge = NO_CASE;

    // Outputs are judged once the reset has reached them from any start state
    repeat (8) @(posedge clk);
    outputs_judged = 1;
    repeat (3) @(posedge rp_clk);
    rp_outputs_judged = 1;
    repeat (3) @(posedge rp_clk);
    @(negedge rp_clk);
    #(1.0);
    rp_rst_n = 1'b1;
    repeat (4) @(posedge rp_clk);
    release_clk_reset();
    zero_edge = NO_CASE;
    wait_clocks(8);
  endtask

  task automatic preload();
    foreach (preload_writes[i]) port_write(preload_writes[i].addr, preload_writes[i].data);
    $display("%0d preload writes done at %0.1f ns", preload_writes.size(), $realtime);
  endtask

  // Case reset and configuration, then the stream from pair time 0. A case
  // with exact accesses holds rst_n low a little longer, until pair time 0
  // falls where every exact access has an rp_clk edge to go with.
  task automatic start_case();
    int delay;
    int planned_zero_edge;
    assert_clk_reset();
    delay = 0;
    if (exact_accesses.size() > 0) begin
      exact_access_delay(edge_count + 21, delay);
      $display("pair time 0 delayed by %0d cycles for the exact accesses", delay);
    end
    planned_zero_edge = edge_count + 21 + delay;
    wait_clocks(16 + delay);
    release_clk_reset();
    if (exact_accesses.size() > 0 && zero_edge != planned_zero_edge)
      fatal($sformatf("bench: pair time 0 at edge %0d, planned for %0d", zero_edge, planned_zero_edge));
    case_active = 1;
    stream_driven = 1;
    stream_generation++;
  endtask

  // A case with exact accesses starts from a case reset of its own, once the
  // case before it has run to its end
  task automatic start_next_case(input string name);
    case_active = 0;
    stream_driven = 0;
    stream_generation++;
    load_case(name);
    start_case();
  endtask

  task automatic configure_case();
    int generation;
    generation = stream_generation;
    fork
      timed_write_loop(generation);
      timed_read_loop(generation);
      exact_access_loop(generation);
    join_none
    foreach (config_writes[i]) begin
      port_write(config_writes[i].addr, config_writes[i].data);
      if (first_valid_pair >= 0 && acknowledge_cycle >= first_valid_pair)
        error($sformatf("configuration write to %03h acknowledged at cycle %0d, after the first valid pair",
                        config_writes[i].addr, acknowledge_cycle));
    end
  endtask

  // Reset of rst_n alone in mid-traffic, then the next case. The reset
  // falls in the cycle of the last line (or at +cut), and pair 0 of the next
  // case comes restart_pause cycles after that line. The design must drop
  // the random traffic that runs in between.
  task automatic restart_case(input string next_name);
    int cut;
    int next_zero_edge;
    logic [31:0] data;

    cut = cut_cycle_request >= 0 ? cut_cycle_request : stream_length - 1;
    if (cut >= stream_length) fatal($sformatf("+cut=%0d is past the end of %s", cut, case_name));
    wait_cycle(cut);
    if (port_busy) fatal($sformatf("a transfer is under way at the rst_n reset in cycle %0d", cut));
    next_zero_edge = zero_edge + cut + 1 + restart_pause;
    $display("rst_n reset in cycle %0d of %s", cut, case_name);

    #(period_ns * 0.3);
    filler_on = 1;
    rst_n = 1'b0;
    reset_fall_edge = edge_count;
    reset_fall_rp_edge = rp_edge_count;
    control_shadow = '0;
    case_active = 0;
    stream_driven = 0;
    stream_generation++;

    load_case(next_name);
    while (edge_count < next_zero_edge - 4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    zero_edge = edge_count + 4;
    reset_release_edge = edge_count;
    case_active = 1;
    stream_driven = 1;
    stream_generation++;

    // Read in the first cycle after the reset: reset values
    @(posedge clk);
    #(0.01);
    port_read_waiting(ADDR_CONTROL, data);
    if (data !== '0) error($sformatf("CONTROL read in the first cycle after rst_n returned %08h", data));
  endtask

  task automatic end_of_case();
    logic [31:0] data;
    wait_cycle(stream_length + 128);
    while (port_busy) @(posedge clk);
    foreach (end_reads[i]) begin
      port_read(end_reads[i].addr, data);
      if (data !== end_reads[i].data)
        error($sformatf("end read of %03h returned %08h, expected %08h", end_reads[i].addr, data,
                        end_reads[i].data));
    end
  endtask

  // Register port on its own: reset values, access types, stores, and a
  // request held across a reset of rst_n
  task automatic regport_idle_checks();
    logic [9:0] register_addresses [6];
    logic [9:0] unmapped_addresses [5];
    logic [31:0] pilot_patterns [4];
    logic [7:0] pilot_entries [4];

    register_addresses = '{ADDR_CONTROL, ADDR_STATUS, ADDR_FRAME_MISMATCH, ADDR_MASTER, ADDR_UPDATES,
                           ADDR_LOCK_LOSSES};
    unmapped_addresses = '{10'h206, 10'h20F, 10'h2FF, 10'h300, 10'h3FF};
    pilot_entries = '{8'h00, 8'h01, 8'h80, 8'hFF};
    pilot_patterns = '{32'hA5A5_5A5A, 32'h0123_4567, 32'hFFFF_FFFF, 32'h8000_0001};

    // Reset values and unmapped addresses
    foreach (register_addresses[i]) read_expect(register_addresses[i], '0, "after power-up");
    foreach (unmapped_addresses[i]) read_expect(unmapped_addresses[i], '0, "(unmapped)");

    // Writes to read-only and unmapped addresses are ignored, and a write of
    // ones to STATUS finds lock_lost clear
    for (int i = 1; i < 6; i++) port_write(register_addresses[i], '1);
    foreach (unmapped_addresses[i]) port_write(unmapped_addresses[i], '1);
    foreach (register_addresses[i]) read_expect(register_addresses[i], '0, "after writes of ones");
    foreach (unmapped_addresses[i]) read_expect(unmapped_addresses[i], '0, "after a write of ones");

    // Pilot store
    foreach (pilot_entries[i]) port_write({2'b00, pilot_entries[i]}, pilot_patterns[i]);
    foreach (pilot_entries[i]) read_and_check({2'b00, pilot_entries[i]}, "from the pilot store");

    // Coefficient store: two plans, then single words, which must leave
    // the other half of their row alone
    for (int carrier = 0; carrier < 4; carrier++) begin
      port_write(10'h100 + 10'(carrier), 32'h1000_0000 * (carrier + 1) + 32'h0011_2233);
      port_write(10'h1FC + 10'(carrier), ~(32'h0101_0101 * (carrier + 1)));
    end
    port_write(10'h1FD, 32'hDEAD_BEEF);
    port_write(10'h1FE, 32'h7F80_017F);
    for (int carrier = 0; carrier < 4; carrier++) begin
      read_and_check(10'h100 + 10'(carrier), "from the coefficient store");
      read_and_check(10'h1FC + 10'(carrier), "from the coefficient store");
    end

    // CONTROL fields, once the stores hold data
    port_write(ADDR_CONTROL, 32'h0000_3F03);
    read_and_check(ADDR_CONTROL, "after a write");
    port_write(ADDR_CONTROL, 32'h0000_0001);
    read_and_check(ADDR_CONTROL, "after a write");
    for (int i = 1; i < 6; i++) read_expect(register_addresses[i], '0, "with CONTROL set and no traffic");

    // A request raised during a reset of rst_n waits for its end and reads
    // reset values; the stores keep their contents
    port_write(ADDR_CONTROL, 32'h0000_2A01);
    assert_clk_reset();
    wait_clocks(4);
    fork
      begin
        logic [31:0] held_data;
        port_read_waiting(ADDR_CONTROL, held_data);
        if (held_data !== '0) error($sformatf("CONTROL read raised during a reset of rst_n returned %08h", held_data));
      end
    join_none
    wait_clocks(60);
    release_clk_reset();
    @(posedge clk);
    while (port_busy) @(posedge clk);
    foreach (register_addresses[i]) read_expect(register_addresses[i], '0, "after a reset of rst_n");
    foreach (pilot_entries[i]) read_and_check({2'b00, pilot_entries[i]}, "after a reset of rst_n");
    for (int carrier = 0; carrier < 4; carrier++) begin
      read_and_check(10'h100 + 10'(carrier), "after a reset of rst_n");
      read_and_check(10'h1FC + 10'(carrier), "after a reset of rst_n");
    end
    $display("register port checks without traffic done at %0.1f ns", $realtime);
  endtask

  // Reads of both stores while the case runs, aimed at the reloads early in
  // each block and at the pilot tests
  task automatic regport_traffic_reads();
    int start;
    int reads;
    logic [9:0] addr;
    logic [9:0] pilot_addresses [$];
    logic [9:0] coef_addresses [$];

    for (int i = 0; i < 256; i++) begin
      if (pilot_known[i]) pilot_addresses.push_back(10'(i));
      if (coef_known[i]) coef_addresses.push_back(10'h100 + 10'(i));
    end
    if (pilot_addresses.size() == 0 || coef_addresses.size() == 0) fatal("no known store entries to read");
    reads = 0;
    start = first_valid_pair > 0 ? first_valid_pair : 0;
    for (int block = 0; block < 12; block++) begin
      wait_cycle(start + 96 * block + 24 + block % 10);
      wait_port_slot(90);
      if (current_cycle() + 100 > stream_length) break;
      if (block % 3 == 2) addr = pilot_addresses[$urandom % pilot_addresses.size()];
      else addr = coef_addresses[$urandom % coef_addresses.size()];
      read_and_check(addr, "during traffic");
      reads++;
    end
    if (reads == 0) error("no store reads were made during traffic");
    $display("%0d store reads during traffic", reads);
  endtask

  // A pilot-store read raised two cycles before a burst of back-to-back
  // pilots, in the first burst that no timed write comes near
  task automatic pilot_burst_access();
    int start;
    int length;
    int entry;
    int chosen;
    logic [31:0] data;

    chosen = -1;
    start = -1;
    for (int cycle = 1; cycle < stream_length && chosen < 0; cycle++) begin
      if (stim_flags[cycle] == 2'b11 && stim_flags[cycle - 1] != 2'b11) start = cycle;
      if (start >= 0 && stim_flags[cycle] == 2'b11 && (cycle + 1 == stream_length || stim_flags[cycle + 1] != 2'b11)) begin
        length = cycle + 1 - start;
        if (length >= 14 && quiet_window(start - 2, length + 100) == start - 2) chosen = start;
      end
    end
    if (chosen < 0) fatal($sformatf("%s has no pilot burst of 14 cycles clear of the timed writes", case_name));

    entry = -1;
    for (int i = 0; i < 256; i++) begin
      if (pilot_known[i] && entry < 0) entry = i;
    end
    if (entry < 0) fatal("no known pilot entry to read");
    $display("pilot store read raised before the pilot burst at cycle %0d", chosen);

    wait_cycle(chosen - 2);
    if (port_busy) fatal("the port is busy before the pilot burst");
    #(0.01);
    port_transfer(1'b0, 10'(entry), '0, 0, data);
    check_read(10'(entry), data, "raised before a pilot burst");
  endtask

  // Resets of rp_rst_n alone while the stream runs
  task automatic assert_rp_reset();
    @(negedge rp_clk);
    #(1.0);
    rp_rst_n = 1'b0;
    rp_reset_fall_edge = rp_edge_count;
    lower_request();
  endtask

  task automatic release_rp_reset();
    @(negedge rp_clk);
    #(1.0);
    rp_rst_n = 1'b1;
    // First rp_clk cycle after the reset
    @(posedge rp_clk);
    #(1.0);
  endtask

  task automatic rp_reset_sequence();
    int start;
    logic [31:0] data;

    start = first_valid_pair > 0 ? first_valid_pair + 200 : 200;
    wait_cycle(start);
    wait_port_slot(500);
    if (current_cycle() + 500 > stream_length) fatal($sformatf("%s leaves no room for the rp_rst_n resets", case_name));
    port_busy = 1;
    $display("rp_rst_n resets from cycle %0d", current_cycle());

    // Cut a read while rp_ack is high, with the shortest reset allowed
    raise_request(1'b0, ADDR_CONTROL, '0);
    while (rp_ack !== 1'b1) @(negedge rp_clk);
    assert_rp_reset();
    repeat (4) @(posedge rp_clk);
    release_rp_reset();
    port_busy = 0;
    port_transfer(1'b0, ADDR_CONTROL, '0, 0, data);
    check_read(ADDR_CONTROL, data, "raised in the first cycle after rp_rst_n");

    // Cut a write of the value CONTROL already holds, before its acknowledge
    port_busy = 1;
    raise_request(1'b1, ADDR_CONTROL, control_shadow);
    @(posedge rp_clk);
    @(posedge rp_clk);
    assert_rp_reset();
    repeat (6) @(posedge rp_clk);
    release_rp_reset();
    port_busy = 0;
    port_transfer(1'b1, ADDR_CONTROL, control_shadow, 0, data);
    read_and_check(ADDR_CONTROL, "after a write cut by rp_rst_n");
  endtask

  // LOCK_LOSSES and the lock_lost bit of STATUS across the resets. A reset
  // of rp_rst_n alone, 96 cycles after the last timed write, must keep them
  // for the next timed read. After the case a reset of rst_n must clear both,
  // for a read raised in the first cycle after the reset and one after it.
  task automatic loss_rp_reset();
    int cycle;
    if (timed_writes.size() == 0) fatal($sformatf("%s has no timed write to place the rp_rst_n reset after", case_name));
    cycle = int'(timed_writes[$].cycle) + 96;
    foreach (timed_reads[i]) begin
      if (int'(timed_reads[i].cycle) > cycle - 96 && int'(timed_reads[i].cycle) < cycle + 100)
        fatal($sformatf("%s: timed read in cycle %0d is too close to the rp_rst_n reset", case_name,
                        timed_reads[i].cycle));
    end
    wait_cycle(cycle);
    if (port_busy) fatal($sformatf("a transfer is under way at the rp_rst_n reset in cycle %0d", cycle));
    port_busy = 1;
    $display("rp_rst_n reset in cycle %0d", current_cycle());
    assert_rp_reset();
    repeat (4) @(posedge rp_clk);
    release_rp_reset();
    port_busy = 0;
  endtask

  task automatic loss_clear(input logic [9:0] first_addr, input logic [9:0] second_addr);
    logic [31:0] data;
    case_active = 0;
    stream_driven = 0;
    stream_generation++;
    assert_clk_reset();
    wait_clocks(4);
    release_clk_reset();
    @(posedge clk);
    #(0.01);
    port_read_waiting(first_addr, data);
    $display("read of %03h raised in the first cycle after a reset of rst_n returned %08h", first_addr, data);
    if (data !== '0) error($sformatf("read of %03h in the first cycle after rst_n returned %08h", first_addr, data));
    read_expect(second_addr, '0, "after a reset of rst_n");
  endtask

  // Register-port transfers met by a reset of one domain alone

  function automatic real random_ns(input real low_ns, input real high_ns);
    return real'($urandom_range(int'(high_ns * 1000.0), int'(low_ns * 1000.0))) / 1000.0;
  endfunction

  function automatic logic [31:0] other_value(input logic [31:0] old);
    logic [31:0] value;
    value = $urandom;
    if (value == old) value = ~old;
    return value;
  endfunction

  function automatic logic [9:0] known_pilot(input int avoid);
    int entry;
    do entry = $urandom_range(255, 0);
    while (!pilot_known[entry] || entry == avoid);
    return 10'(entry);
  endfunction

  function automatic logic [31:0] random_control(input bit pilot_enable);
    return {18'd0, 6'($urandom_range(63, 1)), 6'd0, 1'b0, pilot_enable};
  endfunction

  task automatic wait_ack_level(input logic level, input string what);
    real start_ns;
    start_ns = $realtime;
    while (rp_ack !== level) begin
      @(negedge rp_clk);
      if ($realtime - start_ns > 20000.0) fatal($sformatf("rp_ack not %b within 20 us %s", level, what));
    end
  endtask

  // Lower the request a nanosecond after the sample, as port_transfer does
  task automatic trial_lower();
    int release_edge;
    #(1.0);
    lower_request();
    release_edge = rp_edge_count;
    do @(negedge rp_clk);
    while (rp_ack === 1'b1 && rp_edge_count - release_edge < 3);
    if (rp_ack !== 1'b0) error("rp_ack still high three rp_clk edges after the request fell");
    wait_ack_level(1'b0, "after the request fell");
    transfers_done++;
    port_busy = 0;
  endtask

  // rst_n alone, falling at the first change point after fall_ns
  task automatic pulse_clk_reset(input real fall_ns, input int low_cycles);
    if (fall_ns > $realtime) #(fall_ns - $realtime);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_fall_edge = edge_count;
    reset_fall_rp_edge = rp_edge_count;
    control_shadow = '0;
    trial_fall_ns = $realtime;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reset_release_edge = edge_count;
    trial_release_ns = $realtime;
    clk_reset_busy = 0;
  endtask

  task automatic ack_clk_reset(input real delay_ns, input int low_cycles);
    @(posedge rp_ack);
    pulse_clk_reset($realtime + delay_ns, low_cycles);
  endtask

  // The forked process takes its arguments when it starts, so the caller
  // yields before they can change
  task automatic start_clk_reset(input real fall_ns, input int low_cycles, input bit after_ack);
    clk_reset_busy = 1;
    fork
      if (after_ack) ack_clk_reset(fall_ns, low_cycles);
      else pulse_clk_reset(fall_ns, low_cycles);
    join_none
    #0;
  endtask

  task automatic start_burst(output int start_edge);
    @(posedge clk);
    start_edge = edge_count + 1;
    burst_end_edge = edge_count + 1000000;
    burst_on = 1;
  endtask

  // Trial writes to the stores are undone before the first case, also where
  // a faulty port wrote what the bench does not know of
  task automatic restore_preloads();
    bit done [1024];
    foreach (trial_addresses[i]) begin
      foreach (preload_writes[j]) begin
        if (preload_writes[j].addr == trial_addresses[i] && !done[trial_addresses[i]]) begin
          port_write(preload_writes[j].addr, preload_writes[j].data);
          done[trial_addresses[i]] = 1;
        end
      end
    end
    trial_addresses.delete();
  endtask

  // One transfer and a reset of rst_n alone. The kind sets the phase of the
  // transfer in which rst_n falls:
  //   0  request waiting, or raised while rst_n is low
  //   1  pilot-store access waiting for a burst of pilots
  //   2  access performed, its acknowledge not yet at rp_ack
  //   3  acknowledge seen with rp_req still high, next command on the pins
  //   4  acknowledge seen with rp_req still high, a STATUS write left as it was
  //   5  request lowered, rp_ack still high
  task automatic clk_reset_trial(input int kind, input int variant);
    string       names [6];
    string       text;
    logic        write;
    logic [9:0]  addr;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] control_after;
    logic [31:0] control_value;
    logic [9:0]  next_addr;
    logic [31:0] next_data;
    logic [9:0]  checked [$];
    real         edge_ns;
    real         fall_ns;
    int          choice;
    int          burst_start;
    int          low_cycles;
    int          hold;

    names = '{"with the request waiting", "with the access waiting for pilots", "after the access, before rp_ack",
              "after rp_ack", "after rp_ack", "after rp_req fell"};
    while (port_busy || clk_reset_busy || rst_n !== 1'b1 || edge_count - reset_release_edge < 20) @(posedge clk);
    wait_ack_level(1'b0, "before a trial");
    port_trials++;

    // Command: CONTROL, a store write or a store read
    if (kind == 1) choice = $urandom_range(1, 0) ? 1 : 3;
    else if (kind == 3) choice = 1;
    else if (kind == 4) choice = 5;
    else choice = $urandom_range(4, 0);
    case (choice)
      0: begin write = 1; addr = ADDR_CONTROL; data = random_control($urandom_range(1, 0)); end
      1: begin write = 1; addr = known_pilot(-1); data = other_value(pilot_shadow[addr[7:0]]); end
      2: begin
        write = 1;
        addr = trial_plan_base + 10'($urandom_range(3, 0));
        data = other_value(coef_shadow[addr[7:0]]);
      end
      3: begin write = 0; addr = known_pilot(-1); data = '0; end
      4: begin write = 0; addr = trial_plan_base + 10'($urandom_range(3, 0)); data = '0; end
      default: begin write = 1; addr = ADDR_STATUS; data = 32'h0000_0004; end
    endcase
    control_after = (kind == 0 && choice == 0) ? data : '0;
    if (addr < 10'h200) begin
      checked.push_back(addr);
      if (addr >= 10'h100) checked.push_back(addr ^ 10'h001);
      trial_addresses.push_back(addr);
    end
    if (write) text = $sformatf("write of %08h to %03h, rst_n falling %s", data, addr, names[kind]);
    else text = $sformatf("read of %03h, rst_n falling %s", addr, names[kind]);
    if (kind == 4) text = {text, ", command left as it was"};
    port_busy = 1;

    case (kind)
      0: begin
        // Fall before the rp_clk edge that captures the request, release
        // after the core has seen it
        @(posedge rp_clk);
        edge_ns = $realtime;
        fall_ns = edge_ns + random_ns(0.0, 2.0 * RP_PERIOD_NS - 2.5 - 1.3 * period_ns);
        low_cycles = int'((edge_ns + 2.0 * RP_PERIOD_NS + random_ns(5.0, 40.0) - fall_ns) / period_ns);
        start_clk_reset(fall_ns, low_cycles, 0);
        #(edge_ns + RP_PERIOD_NS + random_ns(1.0, 8.0) - $realtime);
        raise_request(write, addr, data);
      end
      1: begin
        start_burst(burst_start);
        repeat ($urandom_range(100, 16)) @(posedge clk);
        #(period_ns * 0.5);
        raise_request(write, addr, data);
        repeat ($urandom_range(20, 2)) @(posedge rp_clk);
        // The store stays held until the reset has reached the core
        low_cycles = $urandom_range(40, 4);
        burst_end_edge = edge_count + 5 + $urandom_range(low_cycles + 60, 0);
        start_clk_reset($realtime, low_cycles, 0);
      end
      2: begin
        // Fall after the access, before the third edge raises rp_ack
        @(posedge rp_clk);
        edge_ns = $realtime;
        #(random_ns(1.0, 8.0));
        raise_request(write, addr, data);
        start_clk_reset(edge_ns + RP_PERIOD_NS + random_ns(6.0, 17.0), $urandom_range(40, 4), 0);
      end
      3, 4: begin
        @(posedge rp_clk);
        #(random_ns(1.0, 8.0));
        start_clk_reset(random_ns(0.5, 9.0), kind == 3 ? $urandom_range(12, 6) : $urandom_range(40, 30), 1);
        raise_request(write, addr, data);
      end
      default: begin
        @(posedge rp_clk);
        #(random_ns(1.0, 8.0));
        raise_request(write, addr, data);
      end
    endcase

    wait_ack_level(1'b1, text);
    read_data = rp_rdata;

    // A request that the core had not taken before the reset is performed after it
    if ((kind == 0 || kind == 1) && (clk_reset_busy || ack_rise_ns < trial_release_ns))
      error($sformatf("rp_ack rose before rst_n did (%s)", text));

    // The requester moves on to its next command and holds rp_req
    if (kind == 3) begin
      #(1.0);
      case (variant)
        0: begin next_addr = known_pilot(addr); next_data = other_value(pilot_shadow[next_addr[7:0]]); end
        1: begin
          next_addr = trial_plan_base + 10'($urandom_range(3, 0));
          next_data = other_value(coef_shadow[next_addr[7:0]]);
        end
        default: begin next_addr = ADDR_CONTROL; next_data = random_control(0) & ~32'h3; end
      endcase
      if (next_addr < 10'h200) begin
        checked.push_back(next_addr);
        trial_addresses.push_back(next_addr);
      end
      rp_we = 1'b1;
      rp_addr = next_addr;
      rp_wdata = next_data;
      text = $sformatf("%s, %08h to %03h left on the pins", text, next_data, next_addr);
    end
    if (kind == 3 || kind == 4) begin
      hold = kind == 3 ? $urandom_range(11, 8) : $urandom_range(6, 4);
      repeat (hold) @(negedge rp_clk);
    end
    // trial_lower drops rp_req a nanosecond from now
    if (kind == 5) start_clk_reset($realtime + 1.0 + random_ns(0.0, 25.0), $urandom_range(40, 4), 0);
    trial_lower();

    if (!write) check_read(addr, read_data, $sformatf("(%s)", text));
    else if (addr < 10'h200) note_write(addr, data);

    // As in case 1, CONTROL written and read as soon as rp_ack is low
    if (kind == 4) begin
      control_value = random_control($urandom_range(1, 0));
      port_write(ADDR_CONTROL, control_value);
      read_expect(ADDR_CONTROL, control_value, $sformatf("after a write (%s)", text));
    end

    while (clk_reset_busy) @(posedge clk);
    if (kind != 4) read_expect(ADDR_CONTROL, control_after, $sformatf("after the reset (%s)", text));
    foreach (checked[i]) read_and_check(checked[i], $sformatf("after the reset (%s)", text));
    if (kind != 4) begin
      control_value = random_control($urandom_range(1, 0));
      port_write(ADDR_CONTROL, control_value);
      read_expect(ADDR_CONTROL, control_value, $sformatf("after a write (%s)", text));
    end
    burst_on = 0;
    $display("trial %0d: %s, rst_n low for %0d cycles from %0.3f ns", port_trials, text,
             reset_release_edge - reset_fall_edge, trial_fall_ns);
  endtask

  // A pilot-store write waiting for a burst of 300 to 1100 pilots, cut by
  // rp_rst_n alone. After the release the requester either writes the same
  // entry again (kind 0), writes CONTROL (kind 1), or stays idle while the
  // burst ends 3 to 7 rp_clk cycles after the release (kind 2), on the clk
  // edge nearest end_phase_ns after a falling edge of rp_clk.
  task automatic rp_reset_trial(input int kind, input real end_phase_ns);
    string       names [3];
    string       text;
    logic [9:0]  entry;
    logic [31:0] old_value;
    logic [31:0] cut_value;
    logic [31:0] new_value;
    logic [31:0] control_value;
    logic [31:0] data;
    int          burst_start;
    int          raise_cycle;
    int          fall_edges;
    int          low_cycles;
    int          length;
    int          soonest;
    int          rises;
    int          end_cycles;
    longint      phase_ps;
    longint      distance_ps;
    longint      best_ps;

    names = '{"the same entry written again", "CONTROL written", "requester idle"};
    while (port_busy || rp_ack !== 1'b0) @(posedge clk);
    port_trials++;
    port_write(ADDR_CONTROL, random_control($urandom_range(1, 0)));
    entry = known_pilot(-1);
    old_value = pilot_shadow[entry[7:0]];
    cut_value = other_value(old_value);
    new_value = other_value(old_value);
    if (new_value == cut_value) new_value = ~cut_value;
    trial_addresses.push_back(entry);

    // Request inside the burst, so that the core takes it while the store is held
    start_burst(burst_start);
    raise_cycle = kind == 2 ? $urandom_range(600, 220) : $urandom_range(200, 16);
    repeat (raise_cycle) @(posedge clk);
    #(period_ns * 0.5);
    port_busy = 1;
    raise_request(1'b1, entry, cut_value);
    fall_edges = $urandom_range(22, 2);
    repeat (fall_edges) @(posedge rp_clk);
    assert_rp_reset();
    low_cycles = $urandom_range(5, 3);
    repeat (low_cycles) @(posedge rp_clk);
    release_rp_reset();
    port_busy = 0;

    // End of the burst, counted from the first rp_clk cycle after the release
    soonest = edge_count + int'($ceil(150.0 / period_ns));
    end_cycles = 0;
    if (kind == 2) begin
      best_ps = -1;
      for (int n = int'($ceil((3.0 * RP_PERIOD_NS - 5.0) / period_ns)) + 1;
           n < int'($floor((7.0 * RP_PERIOD_NS - 5.0) / period_ns)); n++) begin
        phase_ps = (clk_edge_ps(edge_count + n) - to_ps(RP_FIRST_EDGE_NS + RP_PERIOD_NS / 2.0)) % to_ps(RP_PERIOD_NS);
        distance_ps = phase_ps - to_ps(end_phase_ns);
        if (distance_ps < 0) distance_ps = -distance_ps;
        if (distance_ps > to_ps(RP_PERIOD_NS) / 2) distance_ps = to_ps(RP_PERIOD_NS) - distance_ps;
        if (best_ps < 0 || distance_ps < best_ps) begin
          best_ps = distance_ps;
          end_cycles = n;
        end
      end
      burst_end_edge = edge_count + end_cycles;
    end else begin
      burst_end_edge = (burst_start + 299 > soonest ? burst_start + 299 : soonest) + $urandom_range(200, 0);
      if (burst_end_edge > burst_start + 1099) burst_end_edge = burst_start + 1099;
    end
    length = burst_end_edge - burst_start + 1;
    if (length < 300 || length > 1100 || (kind != 2 && burst_end_edge < soonest))
      fatal($sformatf("bench: pilot burst of %0d cycles planned for an rp_rst_n trial", length));
    text = $sformatf("write of %08h to %03h cut by rp_rst_n in a burst of %0d pilots, %s", cut_value, entry, length,
                     names[kind]);
    if (kind == 2) text = $sformatf("%s, burst ending %0d cycles after the release", text, end_cycles);

    case (kind)
      0: begin
        port_write(entry, new_value);
        read_and_check(entry, $sformatf("(%s)", text));
      end
      1: begin
        control_value = random_control($urandom_range(1, 0));
        port_transfer(1'b1, ADDR_CONTROL, control_value, 0, data);
        if (acknowledge_rp_edge - request_edge > 4)
          error($sformatf("CONTROL write acknowledged %0d rp_clk edges after its request (%s)",
                          acknowledge_rp_edge - request_edge, text));
        read_and_check(ADDR_CONTROL, $sformatf("(%s)", text));
      end
      default: begin
        rises = ack_rises;
        while (edge_count < burst_end_edge + int'($ceil(100.0 / period_ns))) @(posedge clk);
        if (ack_rises != rises)
          error($sformatf("rp_ack rose %0d times with the requester idle (%s)", ack_rises - rises, text));
      end
    endcase

    // The cut write is never performed
    while (edge_count < burst_end_edge + 16) @(posedge clk);
    burst_on = 0;
    if (kind != 0) read_and_check(entry, $sformatf("(%s)", text));
    if (kind == 2) begin
      port_write(ADDR_CONTROL, random_control($urandom_range(1, 0)));
      read_and_check(ADDR_CONTROL, $sformatf("(%s)", text));
    end
    $display("trial %0d: %s, request in pilot cycle %0d, rp_rst_n low %0d rp_clk edges after it for %0d cycles",
             port_trials, text, raise_cycle, fall_edges, low_cycles);
  endtask

  // Trials of the reset_clk run, before its cases: every phase twice, with
  // the three commands of case 2 left on the pins
  task automatic clk_reset_trials();
    int kinds [8];
    int variant;
    kinds = '{0, 1, 2, 3, 3, 3, 4, 5};
    for (int i = 0; i < 256; i++) begin
      if (!pilot_known[i]) fatal("rst_n trials: the pilot store is not known");
    end
    outputs_free = 1;
    deadline_ns = $realtime + 16 * 5000.0 + 50000.0;

    // A plan of our own, whose words the trials write and leave on the pins
    trial_plan_base = 10'h100 + 10'(4 * $urandom_range(63, 0));
    for (int carrier = 0; carrier < 4; carrier++) begin
      port_write(trial_plan_base + 10'(carrier), $urandom);
      trial_addresses.push_back(trial_plan_base + 10'(carrier));
    end

    for (int round = 0; round < 2; round++) begin
      variant = 0;
      foreach (kinds[i]) begin
        clk_reset_trial(kinds[i], variant);
        if (kinds[i] == 3) variant++;
      end
    end
    while (clk_reset_busy || port_busy) @(posedge clk);
    restore_preloads();
    $display("%0d register-port trials with rst_n alone done at %0.1f ns", port_trials, $realtime);
  endtask

  // Trials of the reset_rp run, before its case. The idle trials end their
  // bursts at 25 phases of rp_clk, 0.4 ns apart from a random start. A
  // one-cycle acknowledge pulse of the core then meets a sampling edge of
  // the front end in at least one of them, whichever clk period is run.
  task automatic rp_reset_trials();
    real first_phase_ns;
    for (int i = 0; i < 256; i++) begin
      if (!pilot_known[i]) fatal("rp_rst_n trials: the pilot store is not known");
    end
    outputs_free = 1;
    deadline_ns = $realtime + 31 * 5000.0 + 50000.0;
    for (int i = 0; i < 3; i++) begin
      rp_reset_trial(0, 0);
      rp_reset_trial(1, 0);
    end
    first_phase_ns = random_ns(0.0, RP_PERIOD_NS / 25.0);
    for (int i = 0; i < 25; i++) rp_reset_trial(2, first_phase_ns + i * RP_PERIOD_NS / 25.0);
    restore_preloads();
    $display("%0d register-port trials with rp_rst_n alone done at %0.1f ns", port_trials, $realtime);
  endtask

  // Plusargs and the cases of each run

  task automatic split_names(input string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from) case_names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endtask

  task automatic read_plusargs();
    string list;
    if (!$value$plusargs("test=%s", test_name)) fatal("no +test= given");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8888;
    if (period_ns < 0.1 || period_ns > 100.0) fatal($sformatf("+period_ns=%f is out of range", period_ns));
    if (!$value$plusargs("case_root=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("cut=%d", cut_cycle_request)) cut_cycle_request = -1;
    // rst_n stays low for pause - 3 cycles, and the specification asks for at least four
    if (!$value$plusargs("pause=%d", restart_pause)) restart_pause = 7;
    if (restart_pause < 7) fatal("+pause must be at least 7 cycles");

    // Both half periods are whole picoseconds and add up to the period
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;

    if ($value$plusargs("case=%s", list)) split_names(list);
    else if (test_name == "reset_clk") split_names("reset_a,reset_b");
    else if (test_name == "reset_rp") split_names("midframe");
    else if (test_name == "regport") split_names("reload");
    else if (test_name == "midframe_restart") split_names("midframe_restart,lock_losses,lock_lost");
    else if (test_name == "ramps") split_names("ramps,acquisition");
    else split_names(test_name);
  endtask

  function automatic bit known_test(input string name);
    string tests [12];
    tests = '{"virus", "reset_clk", "reset_rp", "midframe", "midframe_restart", "pilot_burst", "slx_misaligned",
              "gaps", "ramps", "quadrant", "reload", "regport"};
    foreach (tests[i]) begin
      if (tests[i] == name) return 1;
    end
    return 0;
  endfunction

  // Main sequence

  initial begin
    errors = 0;
    finished = 0;
    latency = -1;
    first_capture_edge = -1;
    sustained_length = 0;
    port_busy = 0;
    request_high = 0;
    transfers_done = 0;
    control_shadow = '0;
    for (int i = 0; i < 256; i++) begin
      pilot_known[i] = 0;
      coef_known[i] = 0;
    end
    outputs_judged = 0;
    rp_outputs_judged = 0;
    case_active = 0;
    stream_driven = 0;
    filler_on = 0;
    stream_generation = 0;
    pilot_waits_checked = 0;
    outputs_free = 0;
    burst_on = 0;
    burst_end_edge = 0;
    clk_reset_busy = 0;
    request_acks = 0;
    ack_rises = 0;
    port_trials = 0;

    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    eq_valid = 1'b0;
    eq_pilot = 1'b0;
    eq_data = '0;
    slx_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    period_ns = 0.8888;
    clk_high_ns = 0.444;
    clk_low_ns = 0.445;
    zero_edge = NO_CASE;
    reset_fall_edge = 0;
    reset_release_edge = 0;

    read_plusargs();
    $display("test %s, clk period %0.4f ns (%0.3f + %0.3f), cases from %s", test_name, period_ns, clk_high_ns,
             clk_low_ns, case_root);
    if (!known_test(test_name)) fatal($sformatf("unknown test %s", test_name));

    foreach (case_names[i]) read_setup(case_names[i], 1);

    power_up();
    if (test_name == "regport") regport_idle_checks();
    deadline_ns = $realtime + 300.0 * preload_writes.size() + 50000.0;
    preload();
    if (test_name == "reset_clk") clk_reset_trials();
    if (test_name == "reset_rp") rp_reset_trials();

    load_case(case_names[0]);
    if (test_name == "virus") begin
      longest_run(2'b01, sustained_start, sustained_length);
      if (sustained_length < 256)
        fatal($sformatf("%s: longest stretch of valid pairs is %0d cycles", case_name, sustained_length));
    end
    start_case();

    for (int index = 0; index < case_names.size(); index++) begin
      bit ends_whole;
      ends_whole = index == case_names.size() - 1 || starts_alone.exists(case_names[index + 1]);
      if (index > 0 && starts_alone.exists(case_names[index])) start_next_case(case_names[index]);
      else if (index > 0) restart_case(case_names[index]);
      configure_case();

      if (test_name == "pilot_burst") pilot_burst_access();
      if (test_name == "reset_rp") rp_reset_sequence();
      if (test_name == "regport") regport_traffic_reads();
      if (case_name == "lock_losses" || case_name == "lock_lost") loss_rp_reset();

      if (ends_whole) end_of_case();
      if (ends_whole && case_name == "lock_losses") loss_clear(ADDR_LOCK_LOSSES, ADDR_STATUS);
      if (ends_whole && case_name == "lock_lost") loss_clear(ADDR_STATUS, ADDR_LOCK_LOSSES);
    end

    if (test_name == "virus") begin
      $display("FIGURE symbols_per_cycle %0.2f", 8.0 * sustained_valid / sustained_length);
      $display("FIGURE port_transfers_per_update %0.2f", sustained_transfers / (sustained_length / 32.0));
      $display("FIGURE sustained_start_ns %0.1f", sustained_start_ns);
      $display("FIGURE sustained_end_ns %0.1f", sustained_end_ns);
      if (sustained_cycles != sustained_length) error("the sustained stretch was not measured whole");
      else if (sustained_valid != sustained_length)
        error($sformatf("%0d of %0d cycles of the sustained stretch carried symbols", sustained_valid,
                        sustained_length));
    end
    if (test_name == "pilot_burst") begin
      $display("%0d pilot store accesses checked against pilot bursts", pilot_waits_checked);
      if (pilot_waits_checked == 0) error("no pilot store access met a pilot burst");
    end
    if (latency < 0) error("no valid pair came out");
    else if (latency > 26) error($sformatf("latency %0d cycles is over the bound of 26", latency));
    $display("%0d port transfers, %0d errors", transfers_done, errors);
    finish_run();
  end

endmodule
