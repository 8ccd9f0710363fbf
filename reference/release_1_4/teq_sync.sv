// Two-flop synchronizer for a level from an asynchronous pin.
module teq_sync (
  input  logic clk,
  input  logic async_level,
  output logic sync_level
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= async_level;
    second_q <= first_q;
  end

  assign sync_level = second_q;

endmodule
