// One path of the meter mixer, the sum of four lane products shifted right by eight.
module teq_meter_mixer (
  input  logic             clk,
  input  logic [3:0][13:0] sample,
  input  logic [3:0][5:0]  one,                      // Booth digits of each lane's
  input  logic [3:0][5:0]  two,                      // coefficient, from the
  input  logic [3:0][5:0]  flip,                     // oscillator's registers
  output logic [18:0]      mix
);

  localparam int LANES = 4;
  localparam int SAMPLE_W = 14;
  localparam int DIGITS = 6;                           // radix-4 digits of a 12-bit coefficient
  localparam int ROW_W = SAMPLE_W + 1;
  localparam int SUM_W = 27;                           // four products of 8192 by 2047
  localparam int SHIFT = 8;
  localparam int OPERANDS = LANES * DIGITS + LANES;
  localparam int TOP_NEGATE = 2 * (DIGITS - 1);

  // Each row carries an inverted sign bit instead of a sign extension, which adds
  // 2^14 at its weight. One constant operand takes this off for all rows.
  function automatic logic [SUM_W-1:0] row_correction();
    logic [SUM_W-1:0] bias;
    bias = '0;
    for (int k = 0; k < DIGITS; k++) begin
      bias[ROW_W - 1 + 2 * k] = 1'b1;
    end
    return SUM_W'(0) - SUM_W'(LANES) * bias;
  endfunction

  localparam logic [SUM_W-1:0] CORRECTION = row_correction();

  logic [SUM_W-1:0] tree_sum;
  logic [SUM_W-1:0] tree_carry;
  logic [SUM_W-1:0] sum_q;
  logic [SUM_W-1:0] carry_q;
  logic [SUM_W-1:0] total;

  // PRODUCT SUM
  // Booth rows and their Wallace reduction form one function, so that an event
  // simulator evaluates them once per input change instead of once per gate.
  function automatic logic [2*SUM_W-1:0] product_sum(
    logic [LANES-1:0][SAMPLE_W-1:0] samples,
    logic [LANES-1:0][DIGITS-1:0]   ones,
    logic [LANES-1:0][DIGITS-1:0]   twos,
    logic [LANES-1:0][DIGITS-1:0]   flips
  );
    logic [OPERANDS-1:0][SUM_W-1:0] pool;
    logic [OPERANDS-1:0][SUM_W-1:0] next;
    logic [SAMPLE_W-1:0]            lane_sample;
    logic [ROW_W-1:0]               single;
    logic [ROW_W-1:0]               double;
    logic [DIGITS-1:0]              lane_ones;
    logic [DIGITS-1:0]              lane_twos;
    logic [DIGITS-1:0]              lane_flips;
    logic                           one;
    logic                           two;
    logic                           flip;
    logic [ROW_W-1:0]               partial;
    logic [SUM_W-1:0]               row;
    logic [SUM_W-1:0]               a;
    logic [SUM_W-1:0]               b;
    logic [SUM_W-1:0]               c;
    int                             count;
    int                             groups;

    // BOOTH ROWS
    // The oscillator gives each digit as one or two times the sample and a flip,
    // which holds the table value's sign. The +1 of a flipped digit sits in the free bits below the lane's next row.
    // The top digit's +1 of lane 0 rides on the constant, and the other three
    // lanes have operands of their own.
    pool = '0;
    pool[LANES * DIGITS] = CORRECTION;
    for (int l = 0; l < LANES; l++) begin
      lane_sample = samples[l];
      single = {lane_sample[SAMPLE_W-1], lane_sample};
      double = {lane_sample, 1'b0};
      lane_ones = ones[l];
      lane_twos = twos[l];
      lane_flips = flips[l];
      for (int k = 0; k < DIGITS; k++) begin
        one = lane_ones[k];
        two = lane_twos[k];
        flip = lane_flips[k];
        partial = (({ROW_W{one}} & single) | ({ROW_W{two}} & double)) ^ {ROW_W{flip}};
        row = SUM_W'({~partial[ROW_W-1], partial[ROW_W-2:0]}) << (2 * k);
        pool[l * DIGITS + k] = pool[l * DIGITS + k] | row;
        if (k < DIGITS - 1) begin
          pool[l * DIGITS + k + 1] = SUM_W'(flip) << (2 * k);
        end else if (l == 0) begin
          pool[LANES * DIGITS] = pool[LANES * DIGITS] | (SUM_W'(flip) << TOP_NEGATE);
        end else begin
          pool[LANES * DIGITS + l] = SUM_W'(flip) << TOP_NEGATE;
        end
      end
    end

    // WALLACE LEVELS
    count = OPERANDS;
    while (count > 2) begin
      groups = count / 3;
      next = '0;
      for (int g = 0; g < OPERANDS / 3; g++) begin
        if (g < groups) begin
          a = pool[3 * g];
          b = pool[3 * g + 1];
          c = pool[3 * g + 2];
          next[2 * g] = a ^ b ^ c;
          next[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < count % 3) begin
          next[2 * groups + r] = pool[3 * groups + r];
        end
      end
      pool = next;
      count = 2 * groups + count % 3;
    end
    return {pool[1], pool[0]};
  endfunction

  assign {tree_carry, tree_sum} = product_sum(sample, one, two, flip);

  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
  end

  // SCALE
  assign total = sum_q + carry_q;

  always_ff @(posedge clk) begin
    mix <= total[SUM_W-1:SHIFT];
  end

endmodule
