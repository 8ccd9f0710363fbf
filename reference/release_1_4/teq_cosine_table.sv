// Cosine of the tap synthesis phase from a quarter-wave table.
module teq_cosine_table
  import teq_pkg::*;
(
  input  logic [8:0]         phase,         // q, 0 to 8M-1
  output logic signed [11:0] value
);

  localparam int M = UNIQUE_TAPS;

  logic [6:0]  index;
  logic        negate;
  logic [10:0] magnitude;

  // QUARTER-WAVE FOLD
  always_comb begin
    if (phase <= 9'(2 * M)) begin
      index = 7'(phase);
      negate = 1'b0;
    end else if (phase <= 9'(4 * M)) begin
      index = 7'(9'(4 * M) - phase);
      negate = 1'b1;
    end else if (phase < 9'(6 * M)) begin
      index = 7'(phase - 9'(4 * M));
      negate = 1'b1;
    end else begin
      index = 7'(9'(8 * M) - phase);
      negate = 1'b0;
    end
  end

  // QUARTER TABLE
  // COSM[q] = round(2047 cos(2 pi q / 8M)) for q = 0 to 2M, generated with
  // Python round() by tests/update_smoke/tables.py, which also checks these
  // items. Only odd q are ever addressed, so the exact tie at q = 32 for
  // M = 24 (1023.5) never reaches a tap.
  always_comb begin
    if (M == 24) begin
      case (index)
        7'd0: magnitude = 11'd2047;
        7'd1: magnitude = 11'd2046;
        7'd2: magnitude = 11'd2043;
        7'd3: magnitude = 11'd2037;
        7'd4: magnitude = 11'd2029;
        7'd5: magnitude = 11'd2020;
        7'd6: magnitude = 11'd2008;
        7'd7: magnitude = 11'd1994;
        7'd8: magnitude = 11'd1977;
        7'd9: magnitude = 11'd1959;
        7'd10: magnitude = 11'd1938;
        7'd11: magnitude = 11'd1916;
        7'd12: magnitude = 11'd1891;
        7'd13: magnitude = 11'd1865;
        7'd14: magnitude = 11'd1836;
        7'd15: magnitude = 11'd1805;
        7'd16: magnitude = 11'd1773;
        7'd17: magnitude = 11'd1738;
        7'd18: magnitude = 11'd1702;
        7'd19: magnitude = 11'd1664;
        7'd20: magnitude = 11'd1624;
        7'd21: magnitude = 11'd1582;
        7'd22: magnitude = 11'd1539;
        7'd23: magnitude = 11'd1494;
        7'd24: magnitude = 11'd1447;
        7'd25: magnitude = 11'd1399;
        7'd26: magnitude = 11'd1350;
        7'd27: magnitude = 11'd1299;
        7'd28: magnitude = 11'd1246;
        7'd29: magnitude = 11'd1192;
        7'd30: magnitude = 11'd1137;
        7'd31: magnitude = 11'd1081;
        7'd32: magnitude = 11'd1024;
        7'd33: magnitude = 11'd965;
        7'd34: magnitude = 11'd905;
        7'd35: magnitude = 11'd845;
        7'd36: magnitude = 11'd783;
        7'd37: magnitude = 11'd721;
        7'd38: magnitude = 11'd658;
        7'd39: magnitude = 11'd594;
        7'd40: magnitude = 11'd530;
        7'd41: magnitude = 11'd465;
        7'd42: magnitude = 11'd399;
        7'd43: magnitude = 11'd333;
        7'd44: magnitude = 11'd267;
        7'd45: magnitude = 11'd201;
        7'd46: magnitude = 11'd134;
        7'd47: magnitude = 11'd67;
        7'd48: magnitude = 11'd0;
        default: magnitude = '0;
      endcase
    end else if (M == 32) begin
      case (index)
        7'd0: magnitude = 11'd2047;
        7'd1: magnitude = 11'd2046;
        7'd2: magnitude = 11'd2045;
        7'd3: magnitude = 11'd2041;
        7'd4: magnitude = 11'd2037;
        7'd5: magnitude = 11'd2032;
        7'd6: magnitude = 11'd2025;
        7'd7: magnitude = 11'd2017;
        7'd8: magnitude = 11'd2008;
        7'd9: magnitude = 11'd1997;
        7'd10: magnitude = 11'd1986;
        7'd11: magnitude = 11'd1973;
        7'd12: magnitude = 11'd1959;
        7'd13: magnitude = 11'd1944;
        7'd14: magnitude = 11'd1927;
        7'd15: magnitude = 11'd1910;
        7'd16: magnitude = 11'd1891;
        7'd17: magnitude = 11'd1871;
        7'd18: magnitude = 11'd1850;
        7'd19: magnitude = 11'd1828;
        7'd20: magnitude = 11'd1805;
        7'd21: magnitude = 11'd1781;
        7'd22: magnitude = 11'd1756;
        7'd23: magnitude = 11'd1729;
        7'd24: magnitude = 11'd1702;
        7'd25: magnitude = 11'd1674;
        7'd26: magnitude = 11'd1644;
        7'd27: magnitude = 11'd1614;
        7'd28: magnitude = 11'd1582;
        7'd29: magnitude = 11'd1550;
        7'd30: magnitude = 11'd1517;
        7'd31: magnitude = 11'd1483;
        7'd32: magnitude = 11'd1447;
        7'd33: magnitude = 11'd1411;
        7'd34: magnitude = 11'd1375;
        7'd35: magnitude = 11'd1337;
        7'd36: magnitude = 11'd1299;
        7'd37: magnitude = 11'd1259;
        7'd38: magnitude = 11'd1219;
        7'd39: magnitude = 11'd1179;
        7'd40: magnitude = 11'd1137;
        7'd41: magnitude = 11'd1095;
        7'd42: magnitude = 11'd1052;
        7'd43: magnitude = 11'd1009;
        7'd44: magnitude = 11'd965;
        7'd45: magnitude = 11'd920;
        7'd46: magnitude = 11'd875;
        7'd47: magnitude = 11'd830;
        7'd48: magnitude = 11'd783;
        7'd49: magnitude = 11'd737;
        7'd50: magnitude = 11'd690;
        7'd51: magnitude = 11'd642;
        7'd52: magnitude = 11'd594;
        7'd53: magnitude = 11'd546;
        7'd54: magnitude = 11'd497;
        7'd55: magnitude = 11'd449;
        7'd56: magnitude = 11'd399;
        7'd57: magnitude = 11'd350;
        7'd58: magnitude = 11'd300;
        7'd59: magnitude = 11'd251;
        7'd60: magnitude = 11'd201;
        7'd61: magnitude = 11'd151;
        7'd62: magnitude = 11'd100;
        7'd63: magnitude = 11'd50;
        7'd64: magnitude = 11'd0;
        default: magnitude = '0;
      endcase
    end else begin
      case (index)
        7'd0: magnitude = 11'd2047;
        7'd1: magnitude = 11'd2047;
        7'd2: magnitude = 11'd2045;
        7'd3: magnitude = 11'd2043;
        7'd4: magnitude = 11'd2041;
        7'd5: magnitude = 11'd2037;
        7'd6: magnitude = 11'd2033;
        7'd7: magnitude = 11'd2028;
        7'd8: magnitude = 11'd2022;
        7'd9: magnitude = 11'd2015;
        7'd10: magnitude = 11'd2008;
        7'd11: magnitude = 11'd1999;
        7'd12: magnitude = 11'd1990;
        7'd13: magnitude = 11'd1981;
        7'd14: magnitude = 11'd1970;
        7'd15: magnitude = 11'd1959;
        7'd16: magnitude = 11'd1947;
        7'd17: magnitude = 11'd1934;
        7'd18: magnitude = 11'd1920;
        7'd19: magnitude = 11'd1906;
        7'd20: magnitude = 11'd1891;
        7'd21: magnitude = 11'd1875;
        7'd22: magnitude = 11'd1859;
        7'd23: magnitude = 11'd1842;
        7'd24: magnitude = 11'd1824;
        7'd25: magnitude = 11'd1805;
        7'd26: magnitude = 11'd1786;
        7'd27: magnitude = 11'd1766;
        7'd28: magnitude = 11'd1745;
        7'd29: magnitude = 11'd1724;
        7'd30: magnitude = 11'd1702;
        7'd31: magnitude = 11'd1679;
        7'd32: magnitude = 11'd1656;
        7'd33: magnitude = 11'd1632;
        7'd34: magnitude = 11'd1608;
        7'd35: magnitude = 11'd1582;
        7'd36: magnitude = 11'd1557;
        7'd37: magnitude = 11'd1530;
        7'd38: magnitude = 11'd1503;
        7'd39: magnitude = 11'd1476;
        7'd40: magnitude = 11'd1447;
        7'd41: magnitude = 11'd1419;
        7'd42: magnitude = 11'd1390;
        7'd43: magnitude = 11'd1360;
        7'd44: magnitude = 11'd1329;
        7'd45: magnitude = 11'd1299;
        7'd46: magnitude = 11'd1267;
        7'd47: magnitude = 11'd1235;
        7'd48: magnitude = 11'd1203;
        7'd49: magnitude = 11'd1170;
        7'd50: magnitude = 11'd1137;
        7'd51: magnitude = 11'd1104;
        7'd52: magnitude = 11'd1070;
        7'd53: magnitude = 11'd1035;
        7'd54: magnitude = 11'd1000;
        7'd55: magnitude = 11'd965;
        7'd56: magnitude = 11'd929;
        7'd57: magnitude = 11'd893;
        7'd58: magnitude = 11'd857;
        7'd59: magnitude = 11'd820;
        7'd60: magnitude = 11'd783;
        7'd61: magnitude = 11'd746;
        7'd62: magnitude = 11'd709;
        7'd63: magnitude = 11'd671;
        7'd64: magnitude = 11'd633;
        7'd65: magnitude = 11'd594;
        7'd66: magnitude = 11'd556;
        7'd67: magnitude = 11'd517;
        7'd68: magnitude = 11'd478;
        7'd69: magnitude = 11'd439;
        7'd70: magnitude = 11'd399;
        7'd71: magnitude = 11'd360;
        7'd72: magnitude = 11'd320;
        7'd73: magnitude = 11'd280;
        7'd74: magnitude = 11'd241;
        7'd75: magnitude = 11'd201;
        7'd76: magnitude = 11'd161;
        7'd77: magnitude = 11'd121;
        7'd78: magnitude = 11'd80;
        7'd79: magnitude = 11'd40;
        7'd80: magnitude = 11'd0;
        default: magnitude = '0;
      endcase
    end
  end

  assign value = negate ? -signed'({1'b0, magnitude}) : signed'({1'b0, magnitude});

endmodule
