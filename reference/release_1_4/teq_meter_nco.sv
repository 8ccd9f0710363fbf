// Numerically controlled oscillator of the power meter, one phase per lane. It
// gives each lane's cosine and sine as registered radix-4 Booth digits.
module teq_meter_nco (
  input  logic             clk,
  input  logic             start,
  input  logic             restart,
  input  logic             band_end,
  output logic [3:0][5:0]  cos_one,
  output logic [3:0][5:0]  cos_two,
  output logic [3:0][5:0]  cos_flip,
  output logic [3:0][5:0]  sin_one,
  output logic [3:0][5:0]  sin_two,
  output logic [3:0][5:0]  sin_flip
);

  localparam int LANES = 4;
  localparam int QUARTER = 80;

  // A phase counts steps of 2 pi / 320 and is held as {quadrant, residue} with
  // the residue below 80, so the modulo-320 wrap is the carry out of the residue.
  function automatic logic [8:0] phase_add(logic [8:0] a, logic [8:0] b);
    logic [7:0] residue;
    logic       wrap;
    residue = {1'b0, a[6:0]} + {1'b0, b[6:0]};
    wrap = (residue >= 8'(QUARTER));
    if (wrap) begin
      residue = residue - 8'(QUARTER);
    end
    return {a[8:7] + b[8:7] + {1'b0, wrap}, residue[6:0]};
  endfunction

  // Quarter-wave cosine table, round(2047 cos(2 pi i / 320)) for i = 0 to 80, generated
  function automatic logic [10:0] quarter_cos(logic [6:0] index);
    case (index)
      7'd0: quarter_cos = 11'd2047;
      7'd1: quarter_cos = 11'd2047;
      7'd2: quarter_cos = 11'd2045;
      7'd3: quarter_cos = 11'd2043;
      7'd4: quarter_cos = 11'd2041;
      7'd5: quarter_cos = 11'd2037;
      7'd6: quarter_cos = 11'd2033;
      7'd7: quarter_cos = 11'd2028;
      7'd8: quarter_cos = 11'd2022;
      7'd9: quarter_cos = 11'd2015;
      7'd10: quarter_cos = 11'd2008;
      7'd11: quarter_cos = 11'd1999;
      7'd12: quarter_cos = 11'd1990;
      7'd13: quarter_cos = 11'd1981;
      7'd14: quarter_cos = 11'd1970;
      7'd15: quarter_cos = 11'd1959;
      7'd16: quarter_cos = 11'd1947;
      7'd17: quarter_cos = 11'd1934;
      7'd18: quarter_cos = 11'd1920;
      7'd19: quarter_cos = 11'd1906;
      7'd20: quarter_cos = 11'd1891;
      7'd21: quarter_cos = 11'd1875;
      7'd22: quarter_cos = 11'd1859;
      7'd23: quarter_cos = 11'd1842;
      7'd24: quarter_cos = 11'd1824;
      7'd25: quarter_cos = 11'd1805;
      7'd26: quarter_cos = 11'd1786;
      7'd27: quarter_cos = 11'd1766;
      7'd28: quarter_cos = 11'd1745;
      7'd29: quarter_cos = 11'd1724;
      7'd30: quarter_cos = 11'd1702;
      7'd31: quarter_cos = 11'd1679;
      7'd32: quarter_cos = 11'd1656;
      7'd33: quarter_cos = 11'd1632;
      7'd34: quarter_cos = 11'd1608;
      7'd35: quarter_cos = 11'd1582;
      7'd36: quarter_cos = 11'd1557;
      7'd37: quarter_cos = 11'd1530;
      7'd38: quarter_cos = 11'd1503;
      7'd39: quarter_cos = 11'd1476;
      7'd40: quarter_cos = 11'd1447;
      7'd41: quarter_cos = 11'd1419;
      7'd42: quarter_cos = 11'd1390;
      7'd43: quarter_cos = 11'd1360;
      7'd44: quarter_cos = 11'd1329;
      7'd45: quarter_cos = 11'd1299;
      7'd46: quarter_cos = 11'd1267;
      7'd47: quarter_cos = 11'd1235;
      7'd48: quarter_cos = 11'd1203;
      7'd49: quarter_cos = 11'd1170;
      7'd50: quarter_cos = 11'd1137;
      7'd51: quarter_cos = 11'd1104;
      7'd52: quarter_cos = 11'd1070;
      7'd53: quarter_cos = 11'd1035;
      7'd54: quarter_cos = 11'd1000;
      7'd55: quarter_cos = 11'd965;
      7'd56: quarter_cos = 11'd929;
      7'd57: quarter_cos = 11'd893;
      7'd58: quarter_cos = 11'd857;
      7'd59: quarter_cos = 11'd820;
      7'd60: quarter_cos = 11'd783;
      7'd61: quarter_cos = 11'd746;
      7'd62: quarter_cos = 11'd709;
      7'd63: quarter_cos = 11'd671;
      7'd64: quarter_cos = 11'd633;
      7'd65: quarter_cos = 11'd594;
      7'd66: quarter_cos = 11'd556;
      7'd67: quarter_cos = 11'd517;
      7'd68: quarter_cos = 11'd478;
      7'd69: quarter_cos = 11'd439;
      7'd70: quarter_cos = 11'd399;
      7'd71: quarter_cos = 11'd360;
      7'd72: quarter_cos = 11'd320;
      7'd73: quarter_cos = 11'd280;
      7'd74: quarter_cos = 11'd241;
      7'd75: quarter_cos = 11'd201;
      7'd76: quarter_cos = 11'd161;
      7'd77: quarter_cos = 11'd121;
      7'd78: quarter_cos = 11'd80;
      7'd79: quarter_cos = 11'd40;
      7'd80: quarter_cos = 11'd0;
      default: quarter_cos = 11'd0;
    endcase
  endfunction

  // Radix-4 Booth digits of a signed table value: digit k of the magnitude is
  // one or two times the sample, and flip inverts its row for a negative digit
  // of a positive value or a positive digit of a negative one. Digit -0 (all
  // three bits set) is coded as zero. The mixer then starts from registered
  // digits, with no recoding on its path.
  function automatic logic [17:0] booth_digits(logic [10:0] magnitude, logic negative);
    logic [12:0] coefficient;                        // magnitude with a zero below
    logic [5:0]  one;
    logic [5:0]  two;
    logic [5:0]  flip;
    logic        high;
    logic        middle;
    logic        low;
    coefficient = {1'b0, magnitude, 1'b0};
    for (int k = 0; k < 6; k++) begin
      high = coefficient[2 * k + 2];
      middle = coefficient[2 * k + 1];
      low = coefficient[2 * k];
      one[k] = middle ^ low;
      two[k] = (high & ~middle & ~low) | (~high & middle & low);
      flip[k] = (high & ~(middle & low)) ^ negative;
    end
    return {flip, two, one};
  endfunction

  logic [LANES-1:1][8:0] offset;           // phase of lane l in a band's first cycle
  logic [8:0]            step;             // advance per cycle, four samples
  logic [LANES-1:0][8:0] phase;

  // BAND CONSTANTS
  // Band k advances by 2k+1 per sample, so each new band adds 2l to the offset
  // of lane l and 8 to the step.
  always_ff @(posedge clk) begin
    if (start) begin
      step <= 9'd4;
      for (int l = 1; l < LANES; l++) begin
        offset[l] <= 9'(l);
      end
    end else if (band_end) begin
      step <= phase_add(step, 9'd8);
      for (int l = 1; l < LANES; l++) begin
        offset[l] <= phase_add(offset[l], 9'(2 * l));
      end
    end
  end

  // LANE PHASES
  always_ff @(posedge clk) begin
    phase[0] <= restart ? 9'd0 : phase_add(phase[0], step);
    for (int l = 1; l < LANES; l++) begin
      phase[l] <= restart ? offset[l] : phase_add(phase[l], step);
    end
  end

  // TABLE LOOKUP
  // Odd quadrants read the table mirrored. The sine is the cosine a quarter turn
  // back, so it takes the other of the two indices.
  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [6:0] mirrored;
    logic [6:0] cos_index;
    logic [6:0] sin_index;

    assign mirrored = 7'(QUARTER) - phase[l][6:0];
    assign cos_index = phase[l][7] ? mirrored : phase[l][6:0];
    assign sin_index = phase[l][7] ? phase[l][6:0] : mirrored;

    always_ff @(posedge clk) begin
      {cos_flip[l], cos_two[l], cos_one[l]} <= booth_digits(quarter_cos(cos_index), phase[l][8] ^ phase[l][7]);
      {sin_flip[l], sin_two[l], sin_one[l]} <= booth_digits(quarter_cos(sin_index), phase[l][8]);
    end
  end

endmodule
