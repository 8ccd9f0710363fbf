// Radix-4 Booth multiply of one or two samples by their recoded taps, summed
// in carry-save form ahead of the product register.
module teq_booth_mul
  import teq_pkg::*;
#(
  parameter int TAPS = 1                                      // 1 or 2 products in one register pair
) (
  input  logic                                   clk,
  input  logic [TAPS-1:0][SAMPLE_W-1:0]          sample,
  input  logic [TAPS-1:0][TAP_W/2-1:0]           digit_neg,
  input  logic [TAPS-1:0][TAP_W/2-1:0]           digit_one,
  input  logic [TAPS-1:0][TAP_W/2-1:0]           digit_two,
  output logic [SAMPLE_W+TAP_W+TAPS-2:0]         product_sum_q,
  output logic [SAMPLE_W+TAP_W+TAPS-2:0]         product_carry_q
);

  localparam int DIGITS = TAP_W / 2;
  localparam int PRODUCT_W = SAMPLE_W + TAP_W;
  localparam int GROUP_W = PRODUCT_W + TAPS - 1;  // each biased product is below 2^24
  localparam int ROW_W = SAMPLE_W + 1;
  localparam int ROWS = TAPS * DIGITS + 1;

  logic [ROWS-1:0][GROUP_W-1:0] row;
  logic [TAPS-1:0]              last_increment;
  logic [GROUP_W-1:0]           tree_sum;
  logic [GROUP_W-1:0]           tree_carry;

  // PARTIAL PRODUCTS
  // Digit k's row starts at bit 2k, so bits 2k-2 and 2k-1 of it are free: the
  // two's complement +1 of digit k-1 goes there. The last digit's +1 has no
  // such row and goes to the increment row.
  for (genvar t = 0; t < TAPS; t++) begin : tap
    for (genvar k = 0; k < DIGITS; k++) begin : digit
      logic [ROW_W-1:0]   selected;
      logic [ROW_W-1:0]   partial;
      logic [GROUP_W-1:0] shifted;

      assign selected = ({ROW_W{digit_one[t][k]}} & {sample[t][SAMPLE_W-1], sample[t]})
                      | ({ROW_W{digit_two[t][k]}} & {sample[t], 1'b0});
      assign partial = selected ^ {ROW_W{digit_neg[t][k]}};

      // The inverted sign bit adds 2^12 to each row, and the sum stage takes the total off
      assign shifted = GROUP_W'({~partial[ROW_W-1], partial[ROW_W-2:0]}) << (2 * k);
      if (k == 0) begin : first
        assign row[t * DIGITS + k] = shifted;
      end else begin : next
        assign row[t * DIGITS + k] = shifted | (GROUP_W'(digit_neg[t][k - 1]) << (2 * k - 2));
      end
    end

    assign last_increment[t] = digit_neg[t][DIGITS - 1];
  end

  // INCREMENT ROW
  // The last digits' +1s share bit 2(DIGITS-1); with two taps a half adder joins them.
  if (TAPS == 1) begin : single
    assign row[ROWS - 1] = GROUP_W'(last_increment[0]) << (2 * DIGITS - 2);
  end else begin : pair
    assign row[ROWS - 1] = GROUP_W'({last_increment[0] & last_increment[1], last_increment[0] ^ last_increment[1]})
                           << (2 * DIGITS - 2);
  end

  // COMPRESSION
  // A product with the row bias lies in [0, 2^24), so neither the tree's
  // dropped top carry nor the pair's sum can wrap GROUP_W bits.
  teq_csa_tree #(
    .OPERANDS (ROWS),
    .WIDTH    (GROUP_W)
  ) u_tree (
    .operand (row),
    .sum     (tree_sum),
    .carry   (tree_carry)
  );

  // FIRST PRODUCT REGISTER
  // No reset here. The sum stage discards this register's contents in the
  // cycle after a reset, which keeps two fifths of the flops off the reset net.
  always_ff @(posedge clk) begin
    product_sum_q <= tree_sum;
    product_carry_q <= tree_carry;
  end

endmodule
