// Wallace tree of carry-save compressors reducing many operands to two.
module teq_csa_tree #(
  parameter int OPERANDS = 9,
  parameter int WIDTH = 30
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  // LEVEL ARITHMETIC
  function automatic int after_level(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(int level);
    int count;
    count = OPERANDS;
    for (int l = 0; l < level; l++) begin
      count = after_level(count);
    end
    return count;
  endfunction

  function automatic int base_of(int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++) begin
      base += count_at(l);
    end
    return base;
  endfunction

  function automatic int depth();
    int level;
    level = 0;
    while (count_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = depth();
  localparam int POOL = base_of(LEVELS) + 2;

  // Every level appends its outputs to one pool, so each entry has exactly one driver
  logic [WIDTH-1:0] pool [POOL];

  for (genvar n = 0; n < OPERANDS; n++) begin : load
    assign pool[n] = operand[n];
  end

  // COMPRESSION LEVELS
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int COUNT = count_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int IN_BASE = base_of(l);
    localparam int OUT_BASE = base_of(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : group
      teq_csa #(
        .WIDTH (WIDTH)
      ) u_csa (
        .a     (pool[IN_BASE + 3 * g]),
        .b     (pool[IN_BASE + 3 * g + 1]),
        .c     (pool[IN_BASE + 3 * g + 2]),
        .sum   (pool[OUT_BASE + 2 * g]),
        .carry (pool[OUT_BASE + 2 * g + 1])
      );
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : pass
      assign pool[OUT_BASE + 2 * GROUPS + r] = pool[IN_BASE + 3 * GROUPS + r];
    end
  end

  assign sum = pool[POOL - 2];
  assign carry = pool[POOL - 1];

endmodule
