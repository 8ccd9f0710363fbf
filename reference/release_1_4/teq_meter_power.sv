// Band power accumulation, squaring each decimated pair by shift and add.
module teq_meter_power (
  input  logic        clk,
  input  logic        start,
  input  logic        load,                            // counted output ready
  input  logic        clear,                           // first counted output of the band
  input  logic        last_output,
  input  logic [15:0] in_phase,
  input  logic [15:0] quadrature,
  output logic [40:0] band_power,
  output logic        band_done                        // band_power final
);

  localparam int MAGNITUDE_W = 15;                     // a decimated output stays within 25588
  localparam int CAND_W = 2 * MAGNITUDE_W - 1;
  localparam int POWER_W = 41;                         // 2^10 outputs of 2 x 25588^2
  localparam int HIGH_W = POWER_W - CAND_W;
  localparam int STEPS = 2 * MAGNITUDE_W;

  logic [15:0]            in_phase_abs;
  logic [15:0]            quadrature_abs;
  logic [MAGNITUDE_W-1:0] multiplier;
  logic [CAND_W-1:0]      multiplicand;
  logic [CAND_W-1:0]      addend_q;
  logic [4:0]             remaining;
  logic                   to_quadrature;
  logic                   band_last;
  logic [1:0]             finishing;
  logic [CAND_W:0]        low_sum;
  logic [CAND_W-1:0]      low;
  logic                   carry_q;
  logic [HIGH_W-1:0]      high;

  // MAGNITUDES
  assign in_phase_abs = in_phase[15] ? 16'd0 - in_phase : in_phase;
  assign quadrature_abs = quadrature[15] ? 16'd0 - quadrature : quadrature;

  // STEP COUNT
  // Fifteen steps square the in-phase output, then fifteen the quadrature output.
  // Outputs come 40 cycles apart, so a square always ends before the next load.
  assign to_quadrature = (remaining == 5'(MAGNITUDE_W + 1));

  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= '0;
      finishing <= '0;
      band_done <= 1'b0;
    end else begin
      finishing <= {finishing[0], (remaining == 5'd1) & band_last};
      band_done <= finishing[1];
      if (load) begin
        remaining <= 5'(STEPS);
      end else if (remaining != 5'd0) begin
        remaining <= remaining - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      band_last <= last_output;
    end
  end

  // SHIFT AND ADD
  // The multiplier runs out to zero after each square, so the sum holds between squares.
  always_ff @(posedge clk) begin
    if (load) begin
      multiplier <= in_phase_abs[MAGNITUDE_W-1:0];
      multiplicand <= CAND_W'(in_phase_abs[MAGNITUDE_W-1:0]);
    end else if (to_quadrature) begin
      multiplier <= quadrature_abs[MAGNITUDE_W-1:0];
      multiplicand <= CAND_W'(quadrature_abs[MAGNITUDE_W-1:0]);
    end else begin
      multiplier <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      addend_q <= '0;
    end else begin
      addend_q <= multiplier[0] ? multiplicand : '0;
    end
  end

  // ACCUMULATION
  // The carry out of the low 29 bits reaches the high bits one cycle later, so
  // band_done waits for it.
  assign low_sum = {1'b0, low} + {1'b0, addend_q};

  always_ff @(posedge clk) begin
    if (load & clear) begin
      low <= '0;
      carry_q <= 1'b0;
      high <= '0;
    end else begin
      low <= low_sum[CAND_W-1:0];
      carry_q <= low_sum[CAND_W];
      high <= high + HIGH_W'(carry_q);
    end
  end

  assign band_power = {high, low};

endmodule
