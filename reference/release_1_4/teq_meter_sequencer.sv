// Band sequencer of the power meter, marking each input cycle of a sweep.
module teq_meter_sequencer (
  input  logic       clk,
  input  logic       start,
  input  logic [3:0] dwell_log2,
  output logic       restart,              // first cycle of a band
  output logic       strobe,               // last cycle of a decimation period
  output logic       counted,              // output enters the band power
  output logic       clear,                // first counted output of the band
  output logic       last_output           // also the last cycle of the band
);

  localparam int DECIMATION = 40;
  localparam int BANDS = 64;

  logic        running;
  logic [5:0]  tick;                       // cycle within the decimation period
  logic [10:0] output_index;               // decimated outputs of the band so far
  logic [5:0]  band;
  logic [10:0] final_index;

  // OUTPUT MARKS
  assign final_index = (11'd1 << dwell_log2) + 11'd1;
  assign strobe = running & (tick == 6'(DECIMATION - 1));
  assign restart = running & (tick == 6'd0) & (output_index == 11'd0);
  assign counted = strobe & (output_index[10:1] != 10'd0);
  assign clear = strobe & (output_index == 11'd2);
  assign last_output = strobe & (output_index == final_index);

  // BAND COUNTERS
  // The start pulse clears the counters, so band 0 begins in the cycle after it.
  always_ff @(posedge clk) begin
    if (start) begin
      running <= 1'b1;
      tick <= '0;
      output_index <= '0;
      band <= '0;
    end else if (strobe) begin
      tick <= '0;
      if (last_output) begin
        output_index <= '0;
        band <= band + 6'd1;
        running <= (band != 6'(BANDS - 1));
      end else begin
        output_index <= output_index + 11'd1;
      end
    end else if (running) begin
      tick <= tick + 6'd1;
    end
  end

endmodule
