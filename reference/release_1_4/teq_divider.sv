// Serial restoring divider of magnitudes, one quotient bit per cycle.
module teq_divider #(
  parameter int DIVIDEND_W = 43,
  parameter int DIVISOR_W = 23
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  abort,
  input  logic                  start,
  input  logic [DIVIDEND_W-1:0] dividend,
  input  logic [DIVISOR_W-1:0]  divisor,
  output logic                  done,
  output logic [DIVIDEND_W-1:0] quotient
);

  function automatic int count_width();
    int bits;
    bits = 1;
    while ((1 << bits) <= DIVIDEND_W) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int COUNT_W = count_width();

  logic [DIVISOR_W-1:0]  divisor_q;
  logic [DIVISOR_W-1:0]  remainder_q;
  logic [DIVIDEND_W-1:0] shift_q;                            // dividend bits, then quotient bits
  logic [COUNT_W-1:0]    count_q;
  logic [DIVISOR_W:0]    partial;
  logic [DIVISOR_W+1:0]  trial;
  logic [DIVISOR_W+1:0]  trial_sum;
  logic [DIVISOR_W+1:0]  trial_carry;

  // TRIAL SUBTRACT
  // partial + ~divisor + 1 through a carry-save stage and a prefix adder
  assign partial = {remainder_q, shift_q[DIVIDEND_W-1]};

  teq_csa #(
    .WIDTH (DIVISOR_W + 2)
  ) u_trial_csa (
    .a     ({1'b0, partial}),
    .b     (~{2'b00, divisor_q}),
    .c     ((DIVISOR_W+2)'(1)),
    .sum   (trial_sum),
    .carry (trial_carry)
  );

  teq_prefix_adder #(
    .WIDTH (DIVISOR_W + 2)
  ) u_trial (
    .a   (trial_sum),
    .b   (trial_carry),
    .sum (trial)
  );

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      divisor_q <= '0;
      remainder_q <= '0;
      shift_q <= '0;
      count_q <= '0;
      done <= 1'b0;
    end else if (start) begin
      divisor_q <= divisor;
      remainder_q <= '0;
      shift_q <= dividend;
      count_q <= COUNT_W'(DIVIDEND_W);
      done <= 1'b0;
    end else if (count_q != '0) begin
      remainder_q <= trial[DIVISOR_W+1] ? DIVISOR_W'(partial) : DIVISOR_W'(trial);
      shift_q <= {shift_q[DIVIDEND_W-2:0], ~trial[DIVISOR_W+1]};
      count_q <= count_q - 1'b1;
      done <= (count_q == COUNT_W'(1));
    end else begin
      done <= 1'b0;
    end
  end

  assign quotient = shift_q;

endmodule
