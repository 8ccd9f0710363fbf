// Radix-4 Booth serial multiplier, two bits of the wide operand per cycle.
module teq_serial_multiplier #(
  parameter int MULTIPLICAND_W = 32,                         // signed, even, taken two bits a cycle
  parameter int MULTIPLIER_W = 17                            // unsigned, held in parallel
) (
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic                                           abort,
  input  logic                                           start,
  input  logic signed [MULTIPLICAND_W-1:0]               multiplicand,
  input  logic [MULTIPLIER_W-1:0]                        multiplier,
  output logic                                           done,
  output logic signed [MULTIPLICAND_W+MULTIPLIER_W-1:0]  product
);

  localparam int STEPS = MULTIPLICAND_W / 2;
  localparam int HIGH_W = MULTIPLIER_W + 4;                  // running sum, below 2^(MULTIPLIER_W+2)

  function automatic int count_width();
    int bits;
    bits = 1;
    while ((1 << bits) <= STEPS) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int COUNT_W = count_width();

  logic [MULTIPLIER_W-1:0]          multiplier_q;
  logic [MULTIPLICAND_W-1:0]        low_q;                   // multiplicand bits, then product bits
  logic                             previous_q;              // bit below the present Booth digit
  logic signed [HIGH_W-1:0]         high_q;
  logic [COUNT_W-1:0]               count_q;
  logic [2:0]                       window;
  logic [HIGH_W-1:0]                single;
  logic [HIGH_W-1:0]                magnitude;
  logic                             negative;
  logic [HIGH_W-1:0]                step_sum;
  logic [HIGH_W-1:0]                step_carry;
  logic [HIGH_W-1:0]                sum;

  // BOOTH DIGIT
  // A negative digit adds ~magnitude + 1 through a carry-save stage.
  assign window = {low_q[1:0], previous_q};
  assign single = HIGH_W'(multiplier_q);
  assign negative = window[2] && !(window[1] && window[0]);

  always_comb begin
    case (window)
      3'b001,
      3'b010,
      3'b101,
      3'b110: magnitude = single;
      3'b011,
      3'b100: magnitude = single << 1;
      default: magnitude = '0;
    endcase
  end

  teq_csa #(
    .WIDTH (HIGH_W)
  ) u_step_csa (
    .a     (high_q),
    .b     (negative ? ~magnitude : magnitude),
    .c     (HIGH_W'(negative)),
    .sum   (step_sum),
    .carry (step_carry)
  );

  teq_prefix_adder #(
    .WIDTH (HIGH_W)
  ) u_step (
    .a   (step_sum),
    .b   (step_carry),
    .sum (sum)
  );

  // STEPS
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      multiplier_q <= '0;
      low_q <= '0;
      previous_q <= 1'b0;
      high_q <= '0;
      count_q <= '0;
      done <= 1'b0;
    end else if (start) begin
      multiplier_q <= multiplier;
      low_q <= multiplicand;
      previous_q <= 1'b0;
      high_q <= '0;
      count_q <= COUNT_W'(STEPS);
      done <= 1'b0;
    end else if (count_q != '0) begin
      high_q <= signed'(sum) >>> 2;
      low_q <= {sum[1:0], low_q[MULTIPLICAND_W-1:2]};
      previous_q <= low_q[1];
      count_q <= count_q - 1'b1;
      done <= (count_q == COUNT_W'(1));
    end else begin
      done <= 1'b0;
    end
  end

  assign product = {high_q[MULTIPLIER_W-1:0], low_q};

endmodule
