// Eight-sample window and the realigned outgoing sample word.
module teq_window
  import teq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_q,
  input  logic [LANES*SAMPLE_W-1:0]           in_sample,
  input  logic [LANES-1:0]                    in_sample_valid,
  output logic [2*LANES-1:0][SAMPLE_W-1:0]    window_q,        // w[0] oldest, w[7] newest
  output logic [2*LANES-1:0]                  window_valid_q,
  output logic [LANES*SAMPLE_W-1:0]           out_sample,
  output logic [LANES-1:0]                    out_sample_valid
);

  localparam int OLDEST_OUT = LANES - REALIGN;   // window position of outgoing lane 0

  always_ff @(posedge clk) begin
    if (rst_q) begin
      window_q <= '0;
      window_valid_q <= '0;
    end else begin
      window_q <= {in_sample, window_q[2*LANES-1:LANES]};
      window_valid_q <= {in_sample_valid, window_valid_q[2*LANES-1:LANES]};
    end
  end

  // OUTGOING WORD
  assign out_sample = window_q[OLDEST_OUT+LANES-1:OLDEST_OUT];
  assign out_sample_valid = window_valid_q[OLDEST_OUT+LANES-1:OLDEST_OUT];

endmodule
