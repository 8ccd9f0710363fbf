// Event pulses recovered from the toggles of the other clock domain.
module teq_event_rx #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             hold,          // either domain in reset
  input  logic [WIDTH-1:0] event_toggle,
  output logic [WIDTH-1:0] event_pulse
);

  logic [WIDTH-1:0] seen_q;
  logic             hold_q;

  // The copy runs every cycle. While either domain is in reset, and for one
  // cycle after, a change is taken without an event, because the sender may
  // have cleared its toggle in a cycle that this side never sampled.
  always_ff @(posedge clk) begin
    seen_q <= event_toggle;
    hold_q <= hold;
  end

  assign event_pulse = (event_toggle ^ seen_q) & {WIDTH{~hold & ~hold_q}};

endmodule
