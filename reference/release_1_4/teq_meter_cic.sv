// Second-order CIC decimator of one mixer path.
module teq_meter_cic #(
  parameter bit NEGATE = 1'b0                          // integrate minus the mixer output
) (
  input  logic        clk,
  input  logic        comb_clk,                        // strobe cycles only
  input  logic        output_clk,                      // one cycle after each strobe
  input  logic        restart,                         // with the band's first mixer output
  input  logic [18:0] mix,
  output logic [15:0] decimated
);

  localparam int W = 32;
  localparam int MIX_W = 19;
  localparam int SHIFT = 14;

  logic [W-1:0] mix_wide;
  logic [W-1:0] first_next;
  logic [W-1:0] integrator1;
  logic [W-1:0] integrator2;
  logic         restart_q;
  logic [W-1:0] delay1;
  logic [W-1:0] delay2;
  logic [W-1:0] comb1;
  logic [W-1:0] comb2;

  // INTEGRATORS
  // The filter is cleared at a band's first sample by zeroing both integrators
  // after the add, and the combs are never cleared. A counted output depends only
  // on the band's own last 79 samples, and the second difference of the combs
  // removes the constant and ramp that this leaves, so every counted output equals
  // that of a filter cleared before the band. Outputs 0 and 1 differ, and are
  // discarded.
  assign mix_wide = {{(W - MIX_W){mix[MIX_W-1]}}, mix};
  assign first_next = NEGATE ? integrator1 - mix_wide : integrator1 + mix_wide;

  // The second integrator trails the first by one cycle, so it is zeroed one cycle
  // later, after it has taken the previous band's last sample.
  always_ff @(posedge clk) begin
    restart_q <= restart;
    if (restart) begin
      integrator1 <= '0;
    end else begin
      integrator1 <= first_next;
    end
    if (restart_q) begin
      integrator2 <= '0;
    end else begin
      integrator2 <= integrator2 + integrator1;
    end
  end

  // COMBS
  always_ff @(posedge comb_clk) begin
    delay1 <= integrator2;
    comb1 <= integrator2 - delay1;
  end

  // The output never exceeds 1600 times a 19-bit mix, so bits 31 and 30 are sign copies
  assign comb2 = comb1 - delay2;

  always_ff @(posedge output_clk) begin
    delay2 <= comb1;
    decimated <= comb2[SHIFT+15:SHIFT];
  end

endmodule
