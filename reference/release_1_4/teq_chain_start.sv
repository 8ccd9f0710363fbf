// Chain start under tile 0: ADC capture, zero fill, reset and tap bus launch.
module teq_chain_start
  import teq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          adc_valid,
  input  logic [LANES*SAMPLE_W-1:0]     adc_data,
  input  logic                          launch_tap_valid,
  input  logic [TAP_ADDR_W-1:0]         launch_tap_addr,
  input  logic [TAP_W-1:0]              launch_tap_data,
  input  logic                          launch_swap,
  output logic                          tile_rst,
  output logic [LANES*SAMPLE_W-1:0]     tile_sample,
  output logic [LANES-1:0]              tile_sample_valid,
  output logic                          tile_tap_valid,
  output logic [TAP_ADDR_W-1:0]         tile_tap_addr,
  output logic [TAP_W-1:0]              tile_tap_data,
  output logic                          tile_swap,
  output logic [LANES*OUT_W-1:0]        meter_sample
);

  // Samples by which fill_q delays the stream, so that tile 0 sees the
  // alignment of every later tile (zero at four taps).
  localparam int FILL_DELAY = (15 * TAPS_PER_TILE) % LANES;

  logic                             rst_q;

  logic                             adc_valid_q;
  logic [LANES-1:0][SAMPLE_W-1:0]   adc_q;

  logic [LANES-1:0][SAMPLE_W-1:0]   filled;
  logic [LANES-1:0][SAMPLE_W-1:0]   fill_next;
  logic [LANES-1:0]                 fill_valid_next;
  logic [LANES-1:0][SAMPLE_W-1:0]   fill_q;
  logic [LANES-1:0]                 fill_valid_q;

  logic                             launch_tap_valid_q;
  logic [TAP_ADDR_W-1:0]            launch_tap_addr_q;
  logic [TAP_W-1:0]                 launch_tap_data_q;
  logic                             launch_swap_q;

  logic [LANES-1:0][OUT_W-1:0]      meter_q;

  // RESET HOP
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign tile_rst = rst_q;

  // PIN CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      adc_valid_q <= 1'b0;
    end else begin
      adc_valid_q <= adc_valid;
    end
    adc_q <= adc_data;
  end

  // ZERO FILL
  assign filled = adc_valid_q ? adc_q : '0;

  if (FILL_DELAY == 0) begin : aligned
    assign fill_next = filled;
    assign fill_valid_next = {LANES{adc_valid_q}};
  end else begin : realigned
    logic [FILL_DELAY-1:0][SAMPLE_W-1:0] carry_q;   // newest lanes of the previous word
    logic                                carry_valid_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        carry_valid_q <= 1'b0;
      end else begin
        carry_valid_q <= adc_valid_q;
      end
      carry_q <= filled[LANES-1:LANES-FILL_DELAY];
    end

    assign fill_next = {filled[LANES-FILL_DELAY-1:0], carry_q};
    assign fill_valid_next = {{(LANES-FILL_DELAY){adc_valid_q}}, {FILL_DELAY{carry_valid_q}}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_q <= '0;
    end else begin
      fill_valid_q <= fill_valid_next;
    end
    fill_q <= fill_next;
  end

  assign tile_sample = fill_q;
  assign tile_sample_valid = fill_valid_q;

  // TAP BUS LAUNCH
  always_ff @(posedge clk) begin
    if (rst) begin
      launch_tap_valid_q <= 1'b0;
      launch_swap_q <= 1'b0;
    end else begin
      launch_tap_valid_q <= launch_tap_valid;
      launch_swap_q <= launch_swap;
    end
    launch_tap_addr_q <= launch_tap_addr;
    launch_tap_data_q <= launch_tap_data;
  end

  assign tile_tap_valid = launch_tap_valid_q;
  assign tile_tap_addr = launch_tap_addr_q;
  assign tile_tap_data = launch_tap_data_q;
  assign tile_swap = launch_swap_q;

  // METER INPUT STAGE
  // One register toward the meter in the middle of the strip.
  for (genvar l = 0; l < LANES; l++) begin : meter_lane
    always_ff @(posedge clk) begin
      meter_q[l] <= {{(OUT_W-SAMPLE_W){fill_q[l][SAMPLE_W-1]}}, fill_q[l]};
    end
  end

  assign meter_sample = meter_q;

endmodule
