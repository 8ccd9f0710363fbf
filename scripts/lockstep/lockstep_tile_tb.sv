module lockstep_tile_tb;

  import teq_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // SHARED INPUTS
  logic                          clk = 1'b0;
  logic [3:0]                    tile_index = '0;
  logic                          in_rst = 1'b1;
  logic [LANES*SAMPLE_W-1:0]     in_sample = '0;
  logic [LANES-1:0]              in_sample_valid = '0;
  logic [LANES*SUM_W-1:0]        in_sum = '0;
  logic                          in_tap_valid = 1'b0;
  logic [TAP_ADDR_W-1:0]         in_tap_addr = '0;
  logic [TAP_W-1:0]              in_tap_data = '0;
  logic                          in_swap = 1'b0;
  logic                          scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0]   scan_in = '0;

  // OUTPUTS OF EACH COPY
  logic                          new_out_rst, ref_out_rst;
  logic [LANES*SAMPLE_W-1:0]     new_out_sample, ref_out_sample;
  logic [LANES-1:0]              new_out_sample_valid, ref_out_sample_valid;
  logic [LANES*SUM_W-1:0]        new_out_sum, ref_out_sum;
  logic                          new_out_sum_valid, ref_out_sum_valid;
  logic                          new_out_tap_valid, ref_out_tap_valid;
  logic [TAP_ADDR_W-1:0]         new_out_tap_addr, ref_out_tap_addr;
  logic [TAP_W-1:0]              new_out_tap_data, ref_out_tap_data;
  logic                          new_out_swap, ref_out_swap;
  logic [TILE_SCAN_CHAINS-1:0]   new_scan_out, ref_scan_out;

  teq_tile u_new (
    .clk              (clk),
    .tile_index       (tile_index),
    .in_rst           (in_rst),
    .out_rst          (new_out_rst),
    .in_sample        (in_sample),
    .out_sample       (new_out_sample),
    .in_sample_valid  (in_sample_valid),
    .out_sample_valid (new_out_sample_valid),
    .in_sum           (in_sum),
    .out_sum          (new_out_sum),
    .out_sum_valid    (new_out_sum_valid),
    .in_tap_valid     (in_tap_valid),
    .out_tap_valid    (new_out_tap_valid),
    .in_tap_addr      (in_tap_addr),
    .out_tap_addr     (new_out_tap_addr),
    .in_tap_data      (in_tap_data),
    .out_tap_data     (new_out_tap_data),
    .in_swap          (in_swap),
    .out_swap         (new_out_swap),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (new_scan_out)
  );

  ref_teq_tile u_ref (
    .clk              (clk),
    .tile_index       (tile_index),
    .in_rst           (in_rst),
    .out_rst          (ref_out_rst),
    .in_sample        (in_sample),
    .out_sample       (ref_out_sample),
    .in_sample_valid  (in_sample_valid),
    .out_sample_valid (ref_out_sample_valid),
    .in_sum           (in_sum),
    .out_sum          (ref_out_sum),
    .out_sum_valid    (ref_out_sum_valid),
    .in_tap_valid     (in_tap_valid),
    .out_tap_valid    (ref_out_tap_valid),
    .in_tap_addr      (in_tap_addr),
    .out_tap_addr     (ref_out_tap_addr),
    .in_tap_data      (in_tap_data),
    .out_tap_data     (ref_out_tap_data),
    .in_swap          (in_swap),
    .out_swap         (ref_out_swap),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (ref_scan_out)
  );

  // RUN STATE
  real period_ns = 0.8333;
  int seed = 1;
  int cycles = 100000;
  int cycle = 0;
  int mismatches = 0;
  int show_limit = 16;

  // RANDOM NUMBERS
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  // COMPARE
  function automatic void compare(string port, logic [127:0] new_value, logic [127:0] ref_value, string phase);
    if (new_value !== ref_value) begin
      mismatches++;
      if (mismatches <= show_limit)
        $display("MISMATCH cycle %0d %s %s: teq_tile 0x%0h, release 1.4 0x%0h", cycle, phase, port, new_value,
                 ref_value);
    end
  endfunction

  function automatic void compare_outputs(string phase);
    compare("out_rst", 128'(new_out_rst), 128'(ref_out_rst), phase);
    compare("out_sample", 128'(new_out_sample), 128'(ref_out_sample), phase);
    compare("out_sample_valid", 128'(new_out_sample_valid), 128'(ref_out_sample_valid), phase);
    compare("out_sum", 128'(new_out_sum), 128'(ref_out_sum), phase);
    compare("out_sum_valid", 128'(new_out_sum_valid), 128'(ref_out_sum_valid), phase);
    compare("out_tap_valid", 128'(new_out_tap_valid), 128'(ref_out_tap_valid), phase);
    compare("out_tap_addr", 128'(new_out_tap_addr), 128'(ref_out_tap_addr), phase);
    compare("out_tap_data", 128'(new_out_tap_data), 128'(ref_out_tap_data), phase);
    compare("out_swap", 128'(new_out_swap), 128'(ref_out_swap), phase);
    compare("scan_out", 128'(new_scan_out), 128'(ref_scan_out), phase);
  endfunction

  // COVERAGE
  int resets = 0;
  int swaps = 0;
  int own_writes = 0;
  int other_writes = 0;
  int valid_lanes = 0;
  int sum_valid_cycles = 0;
  int index_changes = 0;

  // STIMULUS
  // A setting lasts a few thousand cycles: the share of lanes with a valid
  // sample, of tap writes and of swaps, and how many of the writes go to the
  // tile's own taps. tile_index changes now and then, although the top ties
  // it, and the reset comes every few thousand cycles for 1 to 12 cycles.
  int valid_percent = 100;
  int write_percent = 10;
  int swap_percent = 1;
  int own_percent = 80;
  int setting_left = 0;
  int reset_left = 8;
  int next_reset = 0;

  function automatic logic [TAP_ADDR_W-1:0] own_address();
    return TAP_ADDR_W'(TAPS_PER_TILE * (TILES - 1 - int'(tile_index)) + below(TAPS_PER_TILE));
  endfunction

  function automatic void drive_inputs();
    if (setting_left == 0) begin
      setting_left = between(500, 5000);
      valid_percent = chance(30) ? 100 : between(0, 100);
      write_percent = between(0, 40);
      swap_percent = chance(20) ? 20 : between(0, 3);
      own_percent = between(30, 100);
      if (chance(30)) begin
        tile_index = 4'(below(TILES));
        index_changes++;
      end
    end
    setting_left--;

    if (reset_left > 0) begin
      reset_left--;
      in_rst = reset_left != 0;
    end else if (cycle >= next_reset) begin
      in_rst = 1'b1;
      reset_left = between(1, 12);
      next_reset = cycle + between(1000, 8000);
      resets++;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      in_sample[SAMPLE_W*lane +: SAMPLE_W] = chance(5) ? (chance(50) ? 12'h7FF : 12'h800) : SAMPLE_W'(random32());
      in_sample_valid[lane] = chance(valid_percent);
      in_sum[SUM_W*lane +: SUM_W] = chance(20) ? SUM_W'(between(-4096, 4096)) : SUM_W'(random32());
    end
    in_tap_valid = chance(write_percent);
    if (chance(own_percent))
      in_tap_addr = own_address();
    else
      in_tap_addr = TAP_ADDR_W'(random32());
    in_tap_data = TAP_W'(random32());
    in_swap = chance(swap_percent);
    scan_in = TILE_SCAN_CHAINS'(random32());
  endfunction

  function automatic void count_inputs();
    logic [TAP_ADDR_W-1:0] base;

    base = TAP_ADDR_W'(TAPS_PER_TILE * (TILES - 1 - int'(tile_index)));
    if (in_tap_valid) begin
      if (in_tap_addr >= base && in_tap_addr < base + TAP_ADDR_W'(TAPS_PER_TILE))
        own_writes++;
      else
        other_writes++;
    end
    if (in_swap)
      swaps++;
    for (int lane = 0; lane < LANES; lane++)
      valid_lanes += int'(in_sample_valid[lane]);
  endfunction

  // REPORT
  function automatic int check_nonzero(string what, int count);
    if (count == 0) begin
      $display("COVERAGE MISSING %s", what);
      return 1;
    end
    return 0;
  endfunction

  function automatic void report();
    int missing;

    $display("seed %0d: %0d clk cycles, %0d resets, %0d swaps, %0d writes to own taps, %0d to others", seed, cycle,
             resets, swaps, own_writes, other_writes);
    $display("%0d valid lanes, out_sum_valid in %0d cycles, %0d tile_index changes", valid_lanes, sum_valid_cycles,
             index_changes);
    // A run that stopped at a mismatch is judged by the mismatch alone
    missing = 0;
    if (mismatches != 0) begin
      $display("LOCKSTEP teq_tile seed %0d FAIL: %0d mismatches, the first in the lines above", seed, mismatches);
      return;
    end
    missing += check_nonzero("resets", resets);
    missing += check_nonzero("swaps", swaps);
    missing += check_nonzero("writes to own taps", own_writes);
    missing += check_nonzero("writes to other taps", other_writes);
    missing += check_nonzero("out_sum_valid", sum_valid_cycles);
    if (missing != 0)
      $display("LOCKSTEP teq_tile seed %0d FAIL: %0d coverage counts are zero", seed, missing);
    else
      $display("LOCKSTEP teq_tile seed %0d PASS", seed);
  endfunction

  // CLOCK AND SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'hC2B2_AE3D_27D4_EB4F ^ 64'(seed);
    repeat (8)
      void'(random32());
    tile_index = 4'(below(TILES));
    next_reset = between(1000, 8000);

    while (cycle < cycles && mismatches == 0) begin
      clk = 1'b1;
      #(period_ns / 4.0);
      compare_outputs("after the edge");
      if (new_out_sum_valid === 1'b1)
        sum_valid_cycles++;
      #(period_ns / 4.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      drive_inputs();
      count_inputs();
      #(period_ns / 8.0);
      compare_outputs("before the edge");
      #(period_ns / 8.0);
      cycle++;
    end
    report();
    $finish;
  end

endmodule
