// Radix-4 Booth recoding of one tap into six signed digits.
module teq_booth_recode
  import teq_pkg::*;
(
  input  logic [TAP_W-1:0]   tap,
  output logic [TAP_W/2-1:0] digit_neg,
  output logic [TAP_W/2-1:0] digit_one,
  output logic [TAP_W/2-1:0] digit_two
);

  localparam int DIGITS = TAP_W / 2;

  logic [TAP_W:0] extended;                  // tap with a zero below bit 0

  assign extended = {tap, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : digit
    logic high;
    logic middle;
    logic low;

    assign high = extended[2 * k + 2];
    assign middle = extended[2 * k + 1];
    assign low = extended[2 * k];

    // Digit -0 (all three bits set) is coded as plain zero to keep its row quiet
    assign digit_neg[k] = high & ~(middle & low);
    assign digit_one[k] = middle ^ low;
    assign digit_two[k] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
