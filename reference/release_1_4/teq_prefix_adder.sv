// Kogge-Stone parallel-prefix adder, modulo 2^WIDTH.
module teq_prefix_adder #(
  parameter int WIDTH = 30
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  function automatic int prefix_levels();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels();

  logic [LEVELS:0][WIDTH-1:0] generate_bit;
  logic [LEVELS:0][WIDTH-1:0] propagate_bit;

  assign generate_bit[0] = a & b;
  assign propagate_bit[0] = a ^ b;

  // PREFIX LEVELS
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int SPAN = 1 << l;

    for (genvar i = 0; i < WIDTH; i++) begin : column
      if (i < SPAN) begin : done
        assign generate_bit[l + 1][i] = generate_bit[l][i];
        assign propagate_bit[l + 1][i] = propagate_bit[l][i];
      end else begin : merge
        assign generate_bit[l + 1][i] = generate_bit[l][i] | (propagate_bit[l][i] & generate_bit[l][i - SPAN]);
        assign propagate_bit[l + 1][i] = propagate_bit[l][i] & propagate_bit[l][i - SPAN];
      end
    end
  end

  // SUM
  assign sum = propagate_bit[0] ^ {generate_bit[LEVELS][WIDTH-2:0], 1'b0};

endmodule
