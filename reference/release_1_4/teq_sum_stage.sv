// Product accumulation of one phase, from carry-save products to the new partial sum.
module teq_sum_stage
  import teq_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               product_clear,
  input  logic [PRODUCT_GROUPS-1:0][SAMPLE_W+TAP_W:0]       product_sum_q,
  input  logic [PRODUCT_GROUPS-1:0][SAMPLE_W+TAP_W:0]       product_carry_q,
  input  logic [SUM_W-1:0]                                   in_sum_q,
  output logic [SUM_W-1:0]                                   sum
);

  localparam int DIGITS = TAP_W / 2;
  localparam int EARLY_SUM = SUM_HOP > 2 ? 1 : 0;
  localparam int OPERANDS = 2 * PRODUCT_GROUPS + 1 + EARLY_SUM;

  // Every product carries the Booth row bias, and one constant operand
  // takes it off for all products of the phase at once.
  function automatic logic [SUM_W-1:0] phase_correction();
    logic [SUM_W-1:0] bias;
    bias = '0;
    for (int k = 0; k < DIGITS; k++) begin
      bias[SAMPLE_W + 2 * k] = 1'b1;
    end
    return SUM_W'(0) - SUM_W'(TAPS_PER_TILE) * bias;
  endfunction

  localparam logic [SUM_W-1:0] CORRECTION = phase_correction();

  logic [OPERANDS-1:0][SUM_W-1:0] operand;
  logic [SUM_W-1:0]               tree_sum;
  logic [SUM_W-1:0]               tree_carry;
  logic [SUM_W-1:0]               phase_sum_q;
  logic [SUM_W-1:0]               phase_carry_q;
  logic [SUM_W-1:0]               merged_sum;
  logic [SUM_W-1:0]               merged_carry;

  // PRODUCT MERGE
  // Each group's sum and carry hold one or two taps' products
  for (genvar g = 0; g < PRODUCT_GROUPS; g++) begin : group
    assign operand[2 * g] = SUM_W'(product_sum_q[g]);
    assign operand[2 * g + 1] = SUM_W'(product_carry_q[g]);
  end

  assign operand[2 * PRODUCT_GROUPS] = CORRECTION;

  teq_csa_tree #(
    .OPERANDS (OPERANDS),
    .WIDTH    (SUM_W)
  ) u_product_tree (
    .operand (operand),
    .sum     (tree_sum),
    .carry   (tree_carry)
  );

  // SECOND PRODUCT REGISTER
  // product_clear also covers the first product register, which has no reset of its own
  always_ff @(posedge clk) begin
    if (product_clear) begin
      phase_sum_q <= '0;
      phase_carry_q <= '0;
    end else begin
      phase_sum_q <= tree_sum;
      phase_carry_q <= tree_carry;
    end
  end

  // ACCUMULATE
  // With three sum registers per hop the incoming sum is due one cycle before
  // the add, so it joins the product tree and the last stage keeps only the adder.
  if (EARLY_SUM != 0) begin : early_sum
    assign operand[OPERANDS-1] = in_sum_q;
    assign merged_sum = phase_sum_q;
    assign merged_carry = phase_carry_q;
  end else begin : late_sum
    teq_csa #(
      .WIDTH (SUM_W)
    ) u_accumulate (
      .a     (in_sum_q),
      .b     (phase_sum_q),
      .c     (phase_carry_q),
      .sum   (merged_sum),
      .carry (merged_carry)
    );
  end

  teq_prefix_adder #(
    .WIDTH (SUM_W)
  ) u_adder (
    .a   (merged_sum),
    .b   (merged_carry),
    .sum (sum)
  );

endmodule
