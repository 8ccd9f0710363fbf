// Two-cycle multiplier of a signed operand by an unsigned one, carry-save in between.
module teq_multiplier #(
  parameter int A_W = 16,                                    // signed
  parameter int B_W = 8,                                     // unsigned, at least 2
  parameter int PRODUCT_W = A_W + B_W
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic signed [A_W-1:0]       a,
  input  logic [B_W-1:0]              b,
  output logic signed [PRODUCT_W-1:0] product
);

  logic [B_W-1:0][PRODUCT_W-1:0] row;
  logic [PRODUCT_W-1:0]          tree_sum;
  logic [PRODUCT_W-1:0]          tree_carry;
  logic [PRODUCT_W-1:0]          sum_q;
  logic [PRODUCT_W-1:0]          carry_q;
  logic [PRODUCT_W-1:0]          total;

  // PARTIAL PRODUCTS
  for (genvar i = 0; i < B_W; i++) begin : partial
    assign row[i] = b[i] ? PRODUCT_W'(a) << i : '0;
  end

  teq_csa_tree #(
    .OPERANDS (B_W),
    .WIDTH    (PRODUCT_W)
  ) u_tree (
    .operand (row),
    .sum     (tree_sum),
    .carry   (tree_carry)
  );

  // CARRY-SAVE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      sum_q <= tree_sum;
      carry_q <= tree_carry;
    end
  end

  // FINAL ADD
  teq_prefix_adder #(
    .WIDTH (PRODUCT_W)
  ) u_adder (
    .a   (sum_q),
    .b   (carry_q),
    .sum (total)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product <= '0;
    end else begin
      product <= total;
    end
  end

endmodule
