// Octave fraction table of the linear gain step.
module teq_exp_table (
  input  logic [5:0]  fraction,
  output logic [14:0] value
);

  // EXP64[f] = round(2^14 * 2^(f / 64)), generated with Python round() by
  // tests/update_smoke/tables.py, which also checks these items
  always_comb begin
    case (fraction)
      6'd0: value = 15'd16384;
      6'd1: value = 15'd16562;
      6'd2: value = 15'd16743;
      6'd3: value = 15'd16925;
      6'd4: value = 15'd17109;
      6'd5: value = 15'd17296;
      6'd6: value = 15'd17484;
      6'd7: value = 15'd17674;
      6'd8: value = 15'd17867;
      6'd9: value = 15'd18061;
      6'd10: value = 15'd18258;
      6'd11: value = 15'd18457;
      6'd12: value = 15'd18658;
      6'd13: value = 15'd18861;
      6'd14: value = 15'd19066;
      6'd15: value = 15'd19274;
      6'd16: value = 15'd19484;
      6'd17: value = 15'd19696;
      6'd18: value = 15'd19911;
      6'd19: value = 15'd20127;
      6'd20: value = 15'd20347;
      6'd21: value = 15'd20568;
      6'd22: value = 15'd20792;
      6'd23: value = 15'd21019;
      6'd24: value = 15'd21247;
      6'd25: value = 15'd21479;
      6'd26: value = 15'd21713;
      6'd27: value = 15'd21949;
      6'd28: value = 15'd22188;
      6'd29: value = 15'd22430;
      6'd30: value = 15'd22674;
      6'd31: value = 15'd22921;
      6'd32: value = 15'd23170;
      6'd33: value = 15'd23423;
      6'd34: value = 15'd23678;
      6'd35: value = 15'd23936;
      6'd36: value = 15'd24196;
      6'd37: value = 15'd24460;
      6'd38: value = 15'd24726;
      6'd39: value = 15'd24995;
      6'd40: value = 15'd25268;
      6'd41: value = 15'd25543;
      6'd42: value = 15'd25821;
      6'd43: value = 15'd26102;
      6'd44: value = 15'd26386;
      6'd45: value = 15'd26674;
      6'd46: value = 15'd26964;
      6'd47: value = 15'd27258;
      6'd48: value = 15'd27554;
      6'd49: value = 15'd27855;
      6'd50: value = 15'd28158;
      6'd51: value = 15'd28464;
      6'd52: value = 15'd28774;
      6'd53: value = 15'd29088;
      6'd54: value = 15'd29405;
      6'd55: value = 15'd29725;
      6'd56: value = 15'd30048;
      6'd57: value = 15'd30376;
      6'd58: value = 15'd30706;
      6'd59: value = 15'd31041;
      6'd60: value = 15'd31379;
      6'd61: value = 15'd31720;
      6'd62: value = 15'd32066;
      6'd63: value = 15'd32415;
      default: value = '0;
    endcase
  end

endmodule
