// Toggle register that carries one-cycle events into the other clock domain.
module teq_event_tx #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] event_pulse,
  output logic [WIDTH-1:0] event_toggle
);

  logic [WIDTH-1:0] toggle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_q <= '0;
    end else begin
      toggle_q <= toggle_q ^ event_pulse;
    end
  end

  assign event_toggle = toggle_q;

endmodule
