// cpr_distance over its whole input domain, and the history memory's ports
`timescale 1ns / 1ps

module part_units_tb;

  localparam real CLK_HALF_NS = 0.4;
  localparam int  MAX_ERRORS = 10;
  localparam int  PART_CODES = 1 << 9;
  localparam int  HISTORY_WORDS = 32;
  localparam int  AGE_CYCLES = 40;
  localparam int  RANDOM_CYCLES = 2000;
  localparam int  SWEPT_PAIRS = 2 * PART_CODES * PART_CODES;
  localparam int  HISTORY_STEPS = (HISTORY_WORDS - 1) * AGE_CYCLES + 2 * 46 + RANDOM_CYCLES + 1;

  // Distance width W = min(15, 46 / (P/2)) for P = 4, 6 and 8
  function automatic int field_width(input int phases);
    return (46 / (phases / 2) < 15) ? 46 / (phases / 2) : 15;
  endfunction

  localparam int UNITS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int swept_pairs = 0;
  int distance_checks = 0;
  int history_steps = 0;
  int history_reads = 0;
  string first_error = "";

  always @(posedge clk) cycle <= cycle + 1;

  // A run that made fewer steps or checks than planned fails. Only reads of
  // the first cycles find a word not yet written.
  task automatic finish_run();
    $display("%0d distances and %0d history reads checked in %0d cycles", distance_checks, history_reads, cycle);
    if (errors == 0 && (swept_pairs != SWEPT_PAIRS || distance_checks < UNITS * SWEPT_PAIRS
                        || history_steps != HISTORY_STEPS || history_reads < HISTORY_STEPS - HISTORY_WORDS)) begin
      errors++;
      first_error = $sformatf("cycle %0d: fewer steps or checks than planned", cycle);
    end
    if (errors == 0) $display("PART UNITS PASS");
    else $display("PART UNITS FAIL: %s (%0d in all)", first_error, errors);
    $finish;
  endtask

  task automatic error(input string message);
    errors++;
    if (errors == 1) first_error = $sformatf("cycle %0d: %s", cycle, message);
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  // Inputs change a quarter period after the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #(CLK_HALF_NS / 2.0);
  endtask

  // Distance units, one for each even P
  logic signed [8:0] rotated_re = '0;
  logic signed [8:0] rotated_im = '0;
  logic              valid = 1'b0;
  logic [14:0]       distance [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    localparam int WIDTH = field_width(4 + 2 * unit);

    logic [WIDTH-1:0] unit_distance;

    cpr_distance #(
      .WIDTH (WIDTH)
    ) u_distance (
      .clk        (clk),
      .rst_n      (rst_n),
      .rotated_re (rotated_re),
      .rotated_im (rotated_im),
      .valid      (valid),
      .distance   (unit_distance)
    );

    assign distance[unit] = 15'(unit_distance);
  end

  // Expected distance, from the specification's definition
  function automatic int level(input int value);
    if (value >= 64) return 96;
    if (value >= 0) return 32;
    if (value >= -64) return -32;
    return -96;
  endfunction

  function automatic int slice_error(input int value);
    int difference;
    difference = value - level(value);
    if (difference > 63) return 63;
    if (difference < -64) return -64;
    return difference;
  endfunction

  function automatic int expected_distance(input int re, input int im, input int phases);
    int square_sum;
    int limit;
    square_sum = slice_error(re) * slice_error(re) + slice_error(im) * slice_error(im);
    limit = (1 << field_width(phases)) - 1;
    return (square_sum < limit) ? square_sum : limit;
  endfunction

  // A pair's rotated parts are sampled by one edge, and its valid bit and
  // the reset by the next, which also registers its distance. The bench
  // keeps the two pairs in flight.
  typedef struct {
    bit known;
    int re;
    int im;
    bit valid;
    bit reset;
  } pair_t;

  pair_t flight [2];

  task automatic check_pair(input pair_t pair);
    int want;
    for (int unit = 0; unit < UNITS; unit++) begin
      distance_checks++;
      want = (pair.reset || !pair.valid) ? 0 : expected_distance(pair.re, pair.im, 4 + 2 * unit);
      if (distance[unit] !== 15'(want))
        error($sformatf("P=%0d re=%0d im=%0d valid=%0d reset=%0d: distance %0d, expected %0d", 4 + 2 * unit,
                        pair.re, pair.im, pair.valid, pair.reset, distance[unit], want));
    end
  endtask

  task automatic distance_step(input int re, input int im, input bit pair_valid, input bit reset);
    if (flight[1].known) check_pair(flight[1]);
    rotated_re = 9'(re);
    rotated_im = 9'(im);
    valid = flight[0].valid;
    rst_n = !flight[0].reset;
    flight[1] = flight[0];
    flight[0] = '{known: 1'b1, re: re, im: im, valid: pair_valid, reset: reset};
    next_cycle();
  endtask

  task automatic distance_flush();
    repeat (2) distance_step(0, 0, 1'b0, 1'b0);
  endtask

  // Every part pair, valid throughout, or with random valid bits and each
  // pair in the other order
  task automatic distance_sweep(input bit random_valid);
    int re;
    int im;
    for (int code = 0; code < PART_CODES * PART_CODES; code++) begin
      re = code / PART_CODES - PART_CODES / 2;
      im = code % PART_CODES - PART_CODES / 2;
      swept_pairs++;
      if (random_valid) distance_step(im, re, 1'($urandom), 1'b0);
      else distance_step(re, im, 1'b1, 1'b0);
    end
  endtask

  // Reset in mid-traffic with far points, then traffic from the first cycle
  task automatic distance_reset();
    for (int step = 0; step < 6; step++) distance_step(-256, 255, 1'b1, 1'b1);
    for (int step = 0; step < 6; step++) distance_step(-200 + step, 130 - step, 1'b1, 1'b0);
  endtask

  // History memory
  logic [4:0]  write_address = '0;
  logic [45:0] write_data = '0;
  logic [4:0]  read_address = '0;
  logic [45:0] read_data;

  cpr_history_ram u_history (
    .clk           (clk),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  logic [45:0] stored [HISTORY_WORDS];
  bit          written [HISTORY_WORDS];
  logic [4:0]  sampled_write_address;
  logic [45:0] sampled_write_data;
  logic [4:0]  sampled_read_address;
  bit          sampled = 1'b0;

  function automatic logic [45:0] random_word();
    return {14'($urandom), 32'($urandom)};
  endfunction

  // Both ports take the inputs driven in one cycle at the next edge. A read finds
  // every write made at an earlier edge, and its data is registered by the
  // edge that takes its address. The bench never reads the address that it
  // writes in the same cycle.
  task automatic history_step(input logic [4:0] address, input logic [45:0] data, input int age);
    if (sampled) begin
      history_reads += written[sampled_read_address];
      if (written[sampled_read_address] && read_data !== stored[sampled_read_address])
        error($sformatf("history read of %0d returned %012h, expected %012h", sampled_read_address, read_data,
                        stored[sampled_read_address]));
      stored[sampled_write_address] = sampled_write_data;
      written[sampled_write_address] = 1'b1;
    end
    write_address = address;
    write_data = data;
    read_address = address - 5'(age);
    sampled_write_address = write_address;
    sampled_write_data = write_data;
    sampled_read_address = read_address;
    sampled = 1'b1;
    history_steps++;
    next_cycle();
  endtask

  task automatic history_checks();
    logic [4:0] address;
    int age;

    // Every age from one cycle to 31, in address order
    address = '0;
    for (age = 1; age < HISTORY_WORDS; age++) begin
      for (int step = 0; step < AGE_CYCLES; step++) begin
        history_step(address, random_word(), age);
        address++;
      end
    end

    // Walking one and walking zero through every bit
    for (int bit_index = 0; bit_index < 46; bit_index++) begin
      history_step(address, 46'(1) << bit_index, 1);
      address++;
      history_step(address, ~(46'(1) << bit_index), 1);
      address++;
    end

    // Random addresses and ages
    for (int step = 0; step < RANDOM_CYCLES; step++)
      history_step(5'($urandom), random_word(), 1 + $urandom_range(30));
    history_step(address, '0, 1);
  endtask

  initial begin
    flight[0] = '{known: 1'b0, re: 0, im: 0, valid: 1'b0, reset: 1'b1};
    flight[1] = flight[0];
    next_cycle();

    for (int step = 0; step < 4; step++) distance_step(100, -100, 1'b1, 1'b1);
    distance_sweep(1'b0);
    distance_reset();
    distance_sweep(1'b1);
    distance_flush();

    history_checks();
    finish_run();
  end

endmodule
