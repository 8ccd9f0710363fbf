// Shadow and active taps of one tile, with address decode and swap.
module teq_tap_bank
  import teq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_q,
  input  logic                                 scan_en,
  input  logic [3:0]                           tile_index,
  input  logic                                 tap_valid,
  input  logic [TAP_ADDR_W-1:0]                tap_addr,
  input  logic [TAP_W-1:0]                     tap_data,
  input  logic                                 swap,
  output logic [TAPS_PER_TILE-1:0][TAP_W/2-1:0] active_neg_q,
  output logic [TAPS_PER_TILE-1:0][TAP_W/2-1:0] active_one_q,
  output logic [TAPS_PER_TILE-1:0][TAP_W/2-1:0] active_two_q
);

  localparam int DIGITS = TAP_W / 2;
  localparam logic [TAP_W-1:0] UNIT_TAP = TAP_W'((1 << TAP_FRAC) - 1);   // 2047, tap 0 after reset

  logic [TAP_ADDR_W-1:0] tile_base;        // global index of slot 0
  logic                  chain_end;
  logic                  active_clk;
  logic                  active_enable;

  logic [TAPS_PER_TILE-1:0][TAP_W-1:0]  reset_tap;
  logic [TAPS_PER_TILE-1:0][TAP_W-1:0]  shadow;
  logic [TAPS_PER_TILE-1:0][DIGITS-1:0] shadow_neg;
  logic [TAPS_PER_TILE-1:0][DIGITS-1:0] shadow_one;
  logic [TAPS_PER_TILE-1:0][DIGITS-1:0] shadow_two;
  logic [TAPS_PER_TILE-1:0][DIGITS-1:0] reset_neg;
  logic [TAPS_PER_TILE-1:0][DIGITS-1:0] reset_one;
  logic [TAPS_PER_TILE-1:0][DIGITS-1:0] reset_two;

  // ADDRESS DECODE
  assign tile_base = TAP_ADDR_W'(TAPS_PER_TILE * (TILES - 1)) - TAP_ADDR_W'(TAPS_PER_TILE) * TAP_ADDR_W'(tile_index);
  assign chain_end = tile_index == 4'(TILES - 1);

  // SHADOW SLOTS
  for (genvar j = 0; j < TAPS_PER_TILE; j++) begin : slot
    logic             write_hit;
    logic             shadow_clk;
    logic [TAP_W-1:0] shadow_q;

    assign write_hit = tap_valid & (tap_addr == tile_base + TAP_ADDR_W'(j));

    if (j == 0) begin : unit
      assign reset_tap[j] = chain_end ? UNIT_TAP : '0;
    end else begin : zero
      assign reset_tap[j] = '0;
    end

    teq_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (write_hit | rst_q),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (rst_q) begin
        shadow_q <= reset_tap[j];
      end else begin
        shadow_q <= tap_data;
      end
    end

    assign shadow[j] = shadow_q;
  end

  // ACTIVE TAPS
  // The active set is held Booth recoded, so the recoding sits behind the
  // swap gate instead of in every multiplier's first stage. Both candidates
  // are recoded ahead of the reset select to keep the late reset net short.
  assign active_enable = swap | rst_q;

  for (genvar j = 0; j < TAPS_PER_TILE; j++) begin : recode
    teq_booth_recode u_shadow_recode (
      .tap       (shadow[j]),
      .digit_neg (shadow_neg[j]),
      .digit_one (shadow_one[j]),
      .digit_two (shadow_two[j])
    );

    teq_booth_recode u_reset_recode (
      .tap       (reset_tap[j]),
      .digit_neg (reset_neg[j]),
      .digit_one (reset_one[j]),
      .digit_two (reset_two[j])
    );
  end

  teq_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst_q) begin
      active_neg_q <= reset_neg;
      active_one_q <= reset_one;
      active_two_q <= reset_two;
    end else begin
      active_neg_q <= shadow_neg;
      active_one_q <= shadow_one;
      active_two_q <= shadow_two;
    end
  end

endmodule
