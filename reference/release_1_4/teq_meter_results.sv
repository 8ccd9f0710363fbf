// Result sequencing of a sweep: band levels, window sums, window levels and commit.
module teq_meter_results (
  input  logic       clk,
  input  logic       start,
  input  logic       band_done,
  output logic [5:0] band,                             // band of the power being reported
  output logic       adding,                           // window sums take the band power
  output logic       converting,                       // window levels after band 63
  output logic [3:0] step,
  output logic       commit                            // window levels final
);

  localparam int STEPS = 16;
  localparam int BANDS = 64;

  // STEP SEQUENCE
  // A band's power is added to the windows in sixteen steps, two per window.
  // After band 63 the bank turns sixteen times, eight to read the sums and
  // eight more to bring every level back to its window's place.
  always_ff @(posedge clk) begin
    if (start) begin
      band <= '0;
      adding <= 1'b0;
      converting <= 1'b0;
      step <= '0;
      commit <= 1'b0;
    end else begin
      commit <= converting & (step == 4'(STEPS - 1));
      if (band_done) begin
        adding <= 1'b1;
        step <= '0;
      end else if (adding) begin
        adding <= (step != 4'(STEPS - 1));
        step <= step + 4'd1;
        if (step == 4'(STEPS - 1)) begin
          converting <= (band == 6'(BANDS - 1));
          band <= band + 6'd1;
        end
      end else if (converting) begin
        converting <= (step != 4'(STEPS - 1));
        step <= step + 4'd1;
      end
    end
  end

endmodule
