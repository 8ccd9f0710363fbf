// Fit engine and coefficient synthesizer of the tilt equalizer.
module teq_update
  import teq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               abort,
  input  logic               remove_correction,
  input  logic [7:0]         window_enable,
  input  logic [47:0]        window_first,
  input  logic [47:0]        window_last,
  output logic [5:0]         band_index,
  input  logic [11:0]        band_value,
  input  logic [11:0]        target,
  input  logic [11:0]        suck_thresh,
  input  logic signed [13:0] live_offset,
  input  logic signed [15:0] live_tilt,
  input  logic [5:0]         live_centre,
  input  logic [6:0]         live_width,
  input  logic [11:0]        live_depth,
  input  logic [13:0]        live_scale,
  output logic               busy,
  output logic               streaming,
  output logic               tap_valid,
  output logic [6:0]         tap_addr,
  output logic [11:0]        tap_data,
  output logic               swap,
  output logic               skipped,
  output logic signed [13:0] new_offset,
  output logic signed [15:0] new_tilt,
  output logic [5:0]         new_centre,
  output logic [6:0]         new_width,
  output logic [11:0]        new_depth,
  output logic [13:0]        new_scale,
  output logic signed [15:0] fit_slope,
  output logic signed [23:0] fit_offset,
  output logic [5:0]         fit_centre,
  output logic [6:0]         fit_width,
  output logic [11:0]        fit_depth,
  output logic [6:0]         fit_used
);

  localparam int TAG_W = 7;                                  // last flag and band
  localparam int MULTIPLICAND_W = 32;
  localparam int MULTIPLIER_W = 17;
  localparam int PRODUCT_W = MULTIPLICAND_W + MULTIPLIER_W;

  logic                              fit_busy;
  logic                              fit_done;
  logic                              synth_busy;
  logic signed [15:0]                slope;
  logic signed [23:0]                offset;
  logic [5:0]                        centre;
  logic [6:0]                        width;
  logic [11:0]                       depth;
  logic signed [13:0]                correction_offset;
  logic [13:0]                       scale;

  // SHAPE
  // The fit loads the live parameters at start, and the synthesizer the new
  // ones with no scaling, which it subtracts behind the shape.
  logic                              fit_shape_valid;
  logic [7:0]                        fit_shape_x4;
  logic [TAG_W-1:0]                  fit_shape_tag;
  logic                              synth_shape_load;
  logic                              synth_shape_valid;
  logic [7:0]                        synth_shape_x4;
  logic [TAG_W-1:0]                  synth_shape_tag;
  logic                              gain_valid;
  logic [TAG_W-1:0]                  gain_tag;
  logic signed [13:0]                gain;

  teq_shape #(
    .TAG_W (TAG_W)
  ) u_shape (
    .clk       (clk),
    .rst       (rst),
    .abort     (abort),
    .load      ((start && !busy) || synth_shape_load),
    .offset    (synth_busy ? correction_offset : live_offset),
    .tilt      (synth_busy ? slope : live_tilt),
    .centre    (synth_busy ? centre : live_centre),
    .width     (synth_busy ? width : live_width),
    .depth     (synth_busy ? depth : live_depth),
    .scale     (synth_busy ? 14'd0 : live_scale),
    .in_valid  (synth_busy ? synth_shape_valid : fit_shape_valid),
    .in_x4     (synth_busy ? synth_shape_x4 : fit_shape_x4),
    .in_tag    (synth_busy ? synth_shape_tag : fit_shape_tag),
    .out_valid (gain_valid),
    .out_tag   (gain_tag),
    .gain      (gain)
  );

  // SHARED MULTIPLIER
  logic                              fit_mul_start;
  logic signed [MULTIPLICAND_W-1:0]  fit_multiplicand;
  logic [MULTIPLIER_W-1:0]           fit_multiplier;
  logic                              synth_mul_start;
  logic signed [MULTIPLICAND_W-1:0]  synth_multiplicand;
  logic [MULTIPLIER_W-1:0]           synth_multiplier;
  logic                              mul_done;
  logic signed [PRODUCT_W-1:0]       mul_product;

  teq_serial_multiplier #(
    .MULTIPLICAND_W (MULTIPLICAND_W),
    .MULTIPLIER_W   (MULTIPLIER_W)
  ) u_multiplier (
    .clk          (clk),
    .rst          (rst),
    .abort        (abort),
    .start        (fit_mul_start || synth_mul_start),
    .multiplicand (synth_busy ? synth_multiplicand : fit_multiplicand),
    .multiplier   (synth_busy ? synth_multiplier : fit_multiplier),
    .done         (mul_done),
    .product      (mul_product)
  );

  // FIT ENGINE
  logic fit_skipped;

  teq_fit #(
    .TAG_W          (TAG_W),
    .MULTIPLICAND_W (MULTIPLICAND_W),
    .MULTIPLIER_W   (MULTIPLIER_W)
  ) u_fit (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .abort             (abort),
    .remove_correction (remove_correction),
    .window_enable     (window_enable),
    .window_first      (window_first),
    .window_last       (window_last),
    .band_index        (band_index),
    .band_value        (band_value),
    .target            (target),
    .suck_thresh       (suck_thresh),
    .shape_valid       (fit_shape_valid),
    .shape_x4          (fit_shape_x4),
    .shape_tag         (fit_shape_tag),
    .gain_valid        (gain_valid && !synth_busy),
    .gain_tag          (gain_tag),
    .gain              (gain),
    .mul_start         (fit_mul_start),
    .mul_multiplicand  (fit_multiplicand),
    .mul_multiplier    (fit_multiplier),
    .mul_done          (mul_done),
    .mul_product       (mul_product),
    .busy              (fit_busy),
    .done              (fit_done),
    .skipped           (fit_skipped),
    .slope             (slope),
    .offset            (offset),
    .centre            (centre),
    .width             (width),
    .depth             (depth),
    .used              (fit_used),
    .correction_offset (correction_offset)
  );

  // COEFFICIENT SYNTHESIZER
  logic synth_tap_valid;
  logic synth_swap;

  teq_synth #(
    .TAG_W          (TAG_W),
    .MULTIPLICAND_W (MULTIPLICAND_W),
    .MULTIPLIER_W   (MULTIPLIER_W)
  ) u_synth (
    .clk              (clk),
    .rst              (rst),
    .start            (fit_done),
    .abort            (abort),
    .shape_load       (synth_shape_load),
    .shape_valid      (synth_shape_valid),
    .shape_x4         (synth_shape_x4),
    .shape_tag        (synth_shape_tag),
    .gain_valid       (gain_valid && synth_busy),
    .gain_tag         (gain_tag),
    .gain             (gain),
    .mul_start        (synth_mul_start),
    .mul_multiplicand (synth_multiplicand),
    .mul_multiplier   (synth_multiplier),
    .mul_done         (mul_done),
    .mul_product      (mul_product),
    .busy             (synth_busy),
    .scale            (scale),
    .streaming        (streaming),
    .tap_valid        (synth_tap_valid),
    .tap_addr         (tap_addr),
    .tap_data         (tap_data),
    .swap             (synth_swap)
  );

  // OUTPUTS
  // Abort masks a write or swap already in its output register, so nothing
  // reaches the tap bus in the cycle in which abort rises.
  assign busy = fit_busy || synth_busy;
  assign skipped = fit_skipped;
  assign tap_valid = synth_tap_valid && !abort;
  assign swap = synth_swap && !abort;

  assign new_offset = correction_offset;
  assign new_tilt = slope;
  assign new_centre = centre;
  assign new_width = width;
  assign new_depth = depth;
  assign new_scale = scale;

  assign fit_slope = slope;
  assign fit_offset = offset;
  assign fit_centre = centre;
  assign fit_width = width;
  assign fit_depth = depth;

endmodule
