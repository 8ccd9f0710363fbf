// Chain end under tile 15: rounding, saturation and the eq output registers.
module teq_chain_end
  import teq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     chain_rst,      // tile 15's reset hop
  input  logic [LANES*SUM_W-1:0]   tile_sum,
  input  logic                     tile_sum_valid,
  output logic                     eq_valid,
  output logic [LANES*OUT_W-1:0]   eq_data,
  output logic                     meter_valid,
  output logic [LANES*OUT_W-1:0]   meter_sample
);

  localparam int QUOTIENT_W = SUM_W - TAP_FRAC;   // 19 bits above the binary point

  logic                          clear;

  logic [LANES-1:0][SUM_W-1:0]   end_q;
  logic                          end_valid_q;

  logic [LANES-1:0][OUT_W-1:0]   rounded;
  logic [LANES-1:0][OUT_W-1:0]   round_q;
  logic                          round_valid_q;

  logic [LANES-1:0][OUT_W-1:0]   eq_q;
  logic                          eq_valid_q;

  logic [LANES-1:0][OUT_W-1:0]   meter_q;
  logic                          meter_valid_q;

  // Valid flags clear with the core reset and again when its hop along the
  // chain arrives, so no group from before the reset is marked valid.
  assign clear = rst | chain_rst;

  // SUM CAPTURE
  always_ff @(posedge clk) begin
    if (clear) begin
      end_valid_q <= 1'b0;
    end else begin
      end_valid_q <= tile_sum_valid;
    end
    end_q <= tile_sum;
  end

  // ROUND HALF TO EVEN AND SATURATE
  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [QUOTIENT_W-1:0] quotient;
    logic                  round_up;
    logic [QUOTIENT_W:0]   sum;
    logic                  in_range;

    assign quotient = end_q[l][SUM_W-1:TAP_FRAC];
    assign round_up = end_q[l][TAP_FRAC-1] & (end_q[l][TAP_FRAC] | (|end_q[l][TAP_FRAC-2:0]));
    assign sum = {quotient[QUOTIENT_W-1], quotient} + (QUOTIENT_W+1)'(round_up);
    assign in_range = &sum[QUOTIENT_W:OUT_W-1] | ~|sum[QUOTIENT_W:OUT_W-1];
    assign rounded[l] = in_range ? sum[OUT_W-1:0] : {sum[QUOTIENT_W], {(OUT_W-1){~sum[QUOTIENT_W]}}};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      round_valid_q <= 1'b0;
    end else begin
      round_valid_q <= end_valid_q;
    end
    round_q <= rounded;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (clear) begin
      eq_valid_q <= 1'b0;
    end else begin
      eq_valid_q <= round_valid_q;
    end
    eq_q <= round_q;
  end

  assign eq_valid = eq_valid_q;
  assign eq_data = eq_q;

  // METER INPUT STAGE
  // One register toward the meter in the middle of the strip. It follows
  // eq_q rather than round_q, because synthesis merges two registers with
  // the same input and the meter would then load the pin registers.
  always_ff @(posedge clk) begin
    if (clear) begin
      meter_valid_q <= 1'b0;
    end else begin
      meter_valid_q <= eq_valid_q;
    end
    meter_q <= eq_q;
  end

  assign meter_valid = meter_valid_q;
  assign meter_sample = meter_q;

endmodule
