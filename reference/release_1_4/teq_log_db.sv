// Converter from a 48-bit power to a 12-bit level in 1/16 dB. The power is a
// window sum while window_valid is high and a band power otherwise.
module teq_log_db (
  input  logic        clk,
  input  logic        start,
  input  logic        band_valid,
  input  logic        window_valid,
  input  logic [47:0] window_power,
  input  logic [47:0] band_power,
  input  logic [3:0]  dwell_log2,
  output logic        band_next,                       // a band level enters level at the next edge
  output logic        window_ready,                    // level holds a window level
  output logic [11:0] level
);

  localparam int POWER_W = 48;
  localparam int FRACTION_W = 6;
  localparam int LEVEL_W = 12;
  localparam int PRODUCT_W = 24;

  // Fraction table, round(64 log2(1 + f / 64)) for f = 0 to 63, generated
  function automatic logic [5:0] log64(logic [5:0] fraction);
    case (fraction)
      6'd0: log64 = 6'd0;
      6'd1: log64 = 6'd1;
      6'd2: log64 = 6'd3;
      6'd3: log64 = 6'd4;
      6'd4: log64 = 6'd6;
      6'd5: log64 = 6'd7;
      6'd6: log64 = 6'd8;
      6'd7: log64 = 6'd10;
      6'd8: log64 = 6'd11;
      6'd9: log64 = 6'd12;
      6'd10: log64 = 6'd13;
      6'd11: log64 = 6'd15;
      6'd12: log64 = 6'd16;
      6'd13: log64 = 6'd17;
      6'd14: log64 = 6'd18;
      6'd15: log64 = 6'd19;
      6'd16: log64 = 6'd21;
      6'd17: log64 = 6'd22;
      6'd18: log64 = 6'd23;
      6'd19: log64 = 6'd24;
      6'd20: log64 = 6'd25;
      6'd21: log64 = 6'd26;
      6'd22: log64 = 6'd27;
      6'd23: log64 = 6'd28;
      6'd24: log64 = 6'd29;
      6'd25: log64 = 6'd30;
      6'd26: log64 = 6'd31;
      6'd27: log64 = 6'd32;
      6'd28: log64 = 6'd34;
      6'd29: log64 = 6'd35;
      6'd30: log64 = 6'd35;
      6'd31: log64 = 6'd36;
      6'd32: log64 = 6'd37;
      6'd33: log64 = 6'd38;
      6'd34: log64 = 6'd39;
      6'd35: log64 = 6'd40;
      6'd36: log64 = 6'd41;
      6'd37: log64 = 6'd42;
      6'd38: log64 = 6'd43;
      6'd39: log64 = 6'd44;
      6'd40: log64 = 6'd45;
      6'd41: log64 = 6'd46;
      6'd42: log64 = 6'd47;
      6'd43: log64 = 6'd47;
      6'd44: log64 = 6'd48;
      6'd45: log64 = 6'd49;
      6'd46: log64 = 6'd50;
      6'd47: log64 = 6'd51;
      6'd48: log64 = 6'd52;
      6'd49: log64 = 6'd52;
      6'd50: log64 = 6'd53;
      6'd51: log64 = 6'd54;
      6'd52: log64 = 6'd55;
      6'd53: log64 = 6'd56;
      6'd54: log64 = 6'd56;
      6'd55: log64 = 6'd57;
      6'd56: log64 = 6'd58;
      6'd57: log64 = 6'd59;
      6'd58: log64 = 6'd60;
      6'd59: log64 = 6'd60;
      6'd60: log64 = 6'd61;
      6'd61: log64 = 6'd62;
      6'd62: log64 = 6'd63;
      6'd63: log64 = 6'd63;
      default: log64 = 6'd0;
    endcase
  endfunction

  logic [5:0]                      exponent;
  logic [FRACTION_W-1:0]           fraction;
  logic [5:0]                      exponent_q;
  logic [FRACTION_W-1:0]           fraction_q;
  logic                            nonzero_q;
  logic [1:0]                      tag_q;
  logic [5:0]                      octaves;
  logic [LEVEL_W-1:0]              scaled_q;
  logic                            positive_q;
  logic [1:0]                      scaled_tag_q;
  logic [4:0][PRODUCT_W-1:0]       term;
  logic [PRODUCT_W-1:0]            product_sum;
  logic [PRODUCT_W-1:0]            product_carry;
  logic [PRODUCT_W-1:0]            product;

  // LEADING ONE
  // The search is one function, so that an event simulator evaluates it once per
  // change of the power. Bit p + j of the padded word is bit p - 6 + j of the
  // power, zero below bit 0.
  function automatic logic [5+FRACTION_W:0] leading_one(logic [POWER_W-1:0] value);
    logic [POWER_W+FRACTION_W-1:0] padded;
    logic                          first;
    logic [5:0]                    position;
    logic [FRACTION_W-1:0]         below;
    padded = {value, {FRACTION_W{1'b0}}};
    position = '0;
    below = '0;
    for (int p = 0; p < POWER_W; p++) begin
      first = value[p] & ~(|(value >> (p + 1)));
      position = position | ({6{first}} & 6'(p));
      below = below | ({FRACTION_W{first}} & padded[p +: FRACTION_W]);
    end
    return {position, below};
  endfunction

  // Both inputs are searched and the select comes last, so that the search
  // does not wait for window_valid and its fanout of 48.
  assign {exponent, fraction} = window_valid ? leading_one(window_power) : leading_one(band_power);

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    fraction_q <= fraction;
    nonzero_q <= window_valid ? |window_power : |band_power;
  end

  // LEVEL IN 1/64 OCTAVE
  // 64 e + LOG64[f] - 64 dwell is negative exactly when e is below the dwell.
  assign octaves = exponent_q - {2'b00, dwell_log2};

  always_ff @(posedge clk) begin
    scaled_q <= {octaves, log64(fraction_q)};
    positive_q <= nonzero_q & (exponent_q >= {2'b00, dwell_log2});
  end

  // CONVERSION TO 1/16 DB
  // 3083 = 2^11 + 2^10 + 2^3 + 2^1 + 2^0. The level never exceeds 2311, so only
  // the clamp at zero is built.
  assign term[0] = PRODUCT_W'(scaled_q) << 11;
  assign term[1] = PRODUCT_W'(scaled_q) << 10;
  assign term[2] = PRODUCT_W'(scaled_q) << 3;
  assign term[3] = PRODUCT_W'(scaled_q) << 1;
  assign term[4] = PRODUCT_W'(scaled_q);

  teq_csa_tree #(
    .OPERANDS (5),
    .WIDTH    (PRODUCT_W)
  ) u_product (
    .operand (term),
    .sum     (product_sum),
    .carry   (product_carry)
  );

  assign product = product_sum + product_carry;

  always_ff @(posedge clk) begin
    level <= positive_q ? product[PRODUCT_W-1:PRODUCT_W-LEVEL_W] : '0;
  end

  // TAGS
  always_ff @(posedge clk) begin
    if (start) begin
      tag_q <= '0;
      scaled_tag_q <= '0;
      window_ready <= 1'b0;
    end else begin
      tag_q <= {window_valid, band_valid};
      scaled_tag_q <= tag_q;
      window_ready <= scaled_tag_q[1];
    end
  end

  assign band_next = scaled_tag_q[0];

endmodule
