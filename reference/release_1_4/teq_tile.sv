// Four-phase FIR tile of the tilt equalizer chain.
module teq_tile
  import teq_pkg::*;
(
  input  logic                          clk,
  input  logic [3:0]                    tile_index,
  input  logic                          in_rst,
  output logic                          out_rst,
  input  logic [LANES*SAMPLE_W-1:0]     in_sample,
  output logic [LANES*SAMPLE_W-1:0]     out_sample,
  input  logic [LANES-1:0]              in_sample_valid,
  output logic [LANES-1:0]              out_sample_valid,
  input  logic [LANES*SUM_W-1:0]        in_sum,
  output logic [LANES*SUM_W-1:0]        out_sum,
  output logic                          out_sum_valid,
  input  logic                          in_tap_valid,
  output logic                          out_tap_valid,
  input  logic [TAP_ADDR_W-1:0]         in_tap_addr,
  output logic [TAP_ADDR_W-1:0]         out_tap_addr,
  input  logic [TAP_W-1:0]              in_tap_data,
  output logic [TAP_W-1:0]              out_tap_data,
  input  logic                          in_swap,
  output logic                          out_swap,
  input  logic                          scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out
);

  localparam int DIGITS = TAP_W / 2;
  localparam int PRODUCT_W = SAMPLE_W + TAP_W;

  logic rst_q;
  logic product_clear_q;                      // first product register may hold pre-reset products
  logic product_clear;

  logic [2*LANES-1:0][SAMPLE_W-1:0] window_q;
  logic [2*LANES-1:0]               window_valid_q;

  logic                  tap_valid;
  logic [TAP_ADDR_W-1:0] tap_addr;
  logic [TAP_W-1:0]      tap_data;
  logic                  swap;

  logic [TAPS_PER_TILE-1:0][DIGITS-1:0] active_neg_q;
  logic [TAPS_PER_TILE-1:0][DIGITS-1:0] active_one_q;
  logic [TAPS_PER_TILE-1:0][DIGITS-1:0] active_two_q;

  logic [LANES-1:0][PRODUCT_GROUPS-1:0][PRODUCT_W:0] product_sum_q;
  logic [LANES-1:0][PRODUCT_GROUPS-1:0][PRODUCT_W:0] product_carry_q;

  logic [LANES-1:0][SUM_W-1:0] in_sum_q;
  logic [LANES-1:0][SUM_W-1:0] stage_sum;
  logic [LANES-1:0][SUM_W-1:0] out_sum_q;
  logic [2:0]                  sum_valid_q;  // follows the product path

  // RESET HOP
  always_ff @(posedge clk) begin
    rst_q <= in_rst;
  end

  assign out_rst = rst_q;

  always_ff @(posedge clk) begin
    product_clear_q <= rst_q;
  end

  assign product_clear = rst_q | product_clear_q;

  // SAMPLE WINDOW
  teq_window u_window (
    .clk              (clk),
    .rst_q            (rst_q),
    .in_sample        (in_sample),
    .in_sample_valid  (in_sample_valid),
    .window_q         (window_q),
    .window_valid_q   (window_valid_q),
    .out_sample       (out_sample),
    .out_sample_valid (out_sample_valid)
  );

  // CONTROL PIPELINE
  teq_ctrl_pipe u_ctrl_pipe (
    .clk           (clk),
    .rst_q         (rst_q),
    .in_tap_valid  (in_tap_valid),
    .in_tap_addr   (in_tap_addr),
    .in_tap_data   (in_tap_data),
    .in_swap       (in_swap),
    .tap_valid     (tap_valid),
    .tap_addr      (tap_addr),
    .tap_data      (tap_data),
    .swap          (swap),
    .out_tap_valid (out_tap_valid),
    .out_tap_addr  (out_tap_addr),
    .out_tap_data  (out_tap_data),
    .out_swap      (out_swap)
  );

  // TAPS
  teq_tap_bank u_tap_bank (
    .clk          (clk),
    .rst_q        (rst_q),
    .scan_en      (scan_en),
    .tile_index   (tile_index),
    .tap_valid    (tap_valid),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .swap         (swap),
    .active_neg_q (active_neg_q),
    .active_one_q (active_one_q),
    .active_two_q (active_two_q)
  );

  // PRODUCTS
  // Phase i slot j multiplies tap j by window sample 4 + i - j. Slots 2g and
  // 2g+1 are summed in carry-save form into group g's product register, and
  // a last odd slot has a group of its own.
  for (genvar i = 0; i < LANES; i++) begin : phase
    for (genvar g = 0; g < PRODUCT_GROUPS; g++) begin : group
      localparam int FIRST = 2 * g;
      localparam int GROUP_TAPS = (FIRST + 1 < TAPS_PER_TILE) ? 2 : 1;

      logic [GROUP_TAPS-1:0][SAMPLE_W-1:0] sample;
      logic [GROUP_TAPS-1:0][DIGITS-1:0]   digit_neg;
      logic [GROUP_TAPS-1:0][DIGITS-1:0]   digit_one;
      logic [GROUP_TAPS-1:0][DIGITS-1:0]   digit_two;
      logic [PRODUCT_W+GROUP_TAPS-2:0]     group_sum_q;
      logic [PRODUCT_W+GROUP_TAPS-2:0]     group_carry_q;

      for (genvar t = 0; t < GROUP_TAPS; t++) begin : slot
        assign sample[t] = window_q[LANES + i - FIRST - t];
        assign digit_neg[t] = active_neg_q[FIRST + t];
        assign digit_one[t] = active_one_q[FIRST + t];
        assign digit_two[t] = active_two_q[FIRST + t];
      end

      teq_booth_mul #(
        .TAPS (GROUP_TAPS)
      ) u_mul (
        .clk             (clk),
        .sample          (sample),
        .digit_neg       (digit_neg),
        .digit_one       (digit_one),
        .digit_two       (digit_two),
        .product_sum_q   (group_sum_q),
        .product_carry_q (group_carry_q)
      );

      // A single product is below 2^24 with its bias, so it takes a zero on top
      assign product_sum_q[i][g] = (PRODUCT_W + 1)'(group_sum_q);
      assign product_carry_q[i][g] = (PRODUCT_W + 1)'(group_carry_q);
    end

    teq_sum_stage u_sum_stage (
      .clk             (clk),
      .product_clear   (product_clear),
      .product_sum_q   (product_sum_q[i]),
      .product_carry_q (product_carry_q[i]),
      .in_sum_q        (in_sum_q[i]),
      .sum             (stage_sum[i])
    );
  end

  // PARTIAL SUM REGISTERS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_sum_q <= '0;
      out_sum_q <= '0;
    end else begin
      in_sum_q <= in_sum;
      out_sum_q <= stage_sum;
    end
  end

  assign out_sum = out_sum_q;

  // GROUP VALID
  always_ff @(posedge clk) begin
    if (rst_q) begin
      sum_valid_q <= '0;
    end else begin
      sum_valid_q <= {sum_valid_q[1:0], window_valid_q[2*LANES-1]};
    end
  end

  assign out_sum_valid = sum_valid_q[2];

  // SCAN
  // Scan chains are stitched after synthesis, so the RTL leaves them open
  assign scan_out = '0;

endmodule
