// Swept band-power meter over 64 bands and eight channel windows.
module teq_meter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        abort,
  input  logic        source_adc,
  input  logic [3:0]  dwell_log2,
  input  logic [7:0]  window_enable,
  input  logic [47:0] window_first,
  input  logic [47:0] window_last,
  input  logic [55:0] eq_lanes,
  input  logic        eq_valid,
  input  logic [55:0] adc_lanes,
  output logic        busy,
  output logic        band_write,
  output logic [5:0]  band_index,
  output logic [11:0] band_value,
  output logic        done,
  output logic        measured_adc,
  output logic [95:0] window_power
);

  localparam int LANES = 4;
  localparam int SAMPLE_W = 14;
  localparam int WINDOWS = 8;
  localparam int LEVEL_W = 12;

  logic                           meter_clk;
  logic                           comb_clk;
  logic                           output_clk;
  logic                           bank_clk;
  logic                           result_clk;
  logic                           commit_now;

  logic                           source_q;
  logic [3:0]                     dwell_q;
  logic [WINDOWS-1:0]             enable_q;

  logic [LANES-1:0][SAMPLE_W-1:0] sample_q;
  logic [LANES-1:0][SAMPLE_W-1:0] sample_delay_q;

  logic                           restart;
  logic                           strobe;
  logic                           counted;
  logic                           clear;
  logic                           last_output;
  logic [4:1]                     restart_pipe;
  logic [7:1]                     strobe_pipe;
  logic [8:1]                     counted_pipe;
  logic [8:1]                     clear_pipe;
  logic [8:1]                     last_pipe;

  logic [LANES-1:0][5:0]          cos_one;           // Booth digits of the cosine
  logic [LANES-1:0][5:0]          cos_two;
  logic [LANES-1:0][5:0]          cos_flip;
  logic [LANES-1:0][5:0]          sin_one;           // and of the sine
  logic [LANES-1:0][5:0]          sin_two;
  logic [LANES-1:0][5:0]          sin_flip;
  logic [18:0]                    mix_in_phase;
  logic [18:0]                    mix_quadrature;
  logic [15:0]                    decimated_in_phase;
  logic [15:0]                    decimated_quadrature;

  logic [40:0]                    band_power;
  logic                           band_done;
  logic [5:0]                     result_band;
  logic                           adding;
  logic                           converting;
  logic [3:0]                     step;
  logic                           commit;
  logic                           read_window;
  logic [47:0]                    head;
  logic                           band_next;
  logic                           window_ready;
  logic [LEVEL_W-1:0]             level;
  logic [WINDOWS-1:0][LEVEL_W-1:0] window_level;

  // CLOCK GATES
  // The meter's registers run on gated clocks and take no reset, because the gate
  // is shut while rst is high. Start loads every one of them that decides what
  // reaches the ports. Only busy, the pulses and measured_adc run on clk, and the
  // window levels have a gate of their own that reset opens.
  teq_clock_gate u_meter_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (scan_en),
    .gated_clk   (meter_clk)
  );

  teq_clock_gate u_comb_gate (
    .clk         (clk),
    .enable      (busy & strobe_pipe[6]),
    .test_enable (scan_en),
    .gated_clk   (comb_clk)
  );

  teq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (busy & strobe_pipe[7]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  teq_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (busy & ((adding & step[0]) | converting)),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  teq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (rst | commit_now),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // SWEEP STATE
  // Abort ends the sweep at once. Every pulse is masked by busy, so nothing left
  // in the stopped pipeline reaches the ports.
  assign commit_now = busy & ~abort & commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      band_write <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= ~abort & (start | (busy & ~commit));
      band_write <= busy & ~abort & band_next;
      done <= commit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      measured_adc <= 1'b0;
    end else if (start & ~abort) begin
      measured_adc <= source_adc;
    end
  end

  // SWEEP SETTINGS
  always_ff @(posedge meter_clk) begin
    if (start) begin
      source_q <= source_adc;
      dwell_q <= dwell_log2;
      enable_q <= window_enable;
    end
  end

  // LANE CAPTURE
  // Band k's first cycle is cycle s + 1 + 40 k (2 + 2^dwell) for a start pulse in
  // cycle s. Lane 0 of the word on the lane inputs in that cycle is the band's
  // sample 0, and the band takes every word up to the next band's first cycle.
  always_ff @(posedge meter_clk) begin
    if (source_q) begin
      sample_q <= adc_lanes;
    end else if (eq_valid) begin
      sample_q <= eq_lanes;
    end else begin
      sample_q <= '0;
    end
    sample_delay_q <= sample_q;
  end

  // BAND SEQUENCE
  teq_meter_sequencer u_sequencer (
    .clk         (meter_clk),
    .start       (start),
    .dwell_log2  (dwell_q),
    .restart     (restart),
    .strobe      (strobe),
    .counted     (counted),
    .clear       (clear),
    .last_output (last_output)
  );

  // MARK PIPELINE
  // Stage n holds the marks of the input cycle whose data is n registers deep:
  // mixer outputs at 4, the second integrator at 6, the first comb at 7 and
  // decimated outputs at 8.
  always_ff @(posedge meter_clk) begin
    if (start) begin
      restart_pipe <= '0;
      strobe_pipe <= '0;
      counted_pipe <= '0;
      clear_pipe <= '0;
      last_pipe <= '0;
    end else begin
      restart_pipe <= {restart_pipe[3:1], restart};
      strobe_pipe <= {strobe_pipe[6:1], strobe};
      counted_pipe <= {counted_pipe[7:1], counted};
      clear_pipe <= {clear_pipe[7:1], clear};
      last_pipe <= {last_pipe[7:1], last_output};
    end
  end

  // OSCILLATOR
  teq_meter_nco u_nco (
    .clk           (meter_clk),
    .start         (start),
    .restart       (restart),
    .band_end      (last_output),
    .cos_one       (cos_one),
    .cos_two       (cos_two),
    .cos_flip      (cos_flip),
    .sin_one       (sin_one),
    .sin_two       (sin_two),
    .sin_flip      (sin_flip)
  );

  // MIXER
  teq_meter_mixer u_mixer_in_phase (
    .clk       (meter_clk),
    .sample    (sample_delay_q),
    .one       (cos_one),
    .two       (cos_two),
    .flip      (cos_flip),
    .mix       (mix_in_phase)
  );

  teq_meter_mixer u_mixer_quadrature (
    .clk       (meter_clk),
    .sample    (sample_delay_q),
    .one       (sin_one),
    .two       (sin_two),
    .flip      (sin_flip),
    .mix       (mix_quadrature)
  );

  // DECIMATORS
  teq_meter_cic #(
    .NEGATE (1'b0)
  ) u_cic_in_phase (
    .clk        (meter_clk),
    .comb_clk   (comb_clk),
    .output_clk (output_clk),
    .restart    (restart_pipe[4]),
    .mix        (mix_in_phase),
    .decimated  (decimated_in_phase)
  );

  teq_meter_cic #(
    .NEGATE (1'b1)
  ) u_cic_quadrature (
    .clk        (meter_clk),
    .comb_clk   (comb_clk),
    .output_clk (output_clk),
    .restart    (restart_pipe[4]),
    .mix        (mix_quadrature),
    .decimated  (decimated_quadrature)
  );

  // BAND POWER
  teq_meter_power u_power (
    .clk         (meter_clk),
    .start       (start),
    .load        (counted_pipe[8]),
    .clear       (clear_pipe[8]),
    .last_output (last_pipe[8]),
    .in_phase    (decimated_in_phase),
    .quadrature  (decimated_quadrature),
    .band_power  (band_power),
    .band_done   (band_done)
  );

  // RESULTS
  teq_meter_results u_results (
    .clk        (meter_clk),
    .start      (start),
    .band_done  (band_done),
    .band       (result_band),
    .adding     (adding),
    .converting (converting),
    .step       (step),
    .commit     (commit)
  );

  teq_meter_windows u_windows (
    .clk           (meter_clk),
    .bank_clk      (bank_clk),
    .band_done     (band_done),
    .adding        (adding),
    .step          (step),
    .band          (result_band),
    .window_enable (enable_q),
    .window_first  (window_first),
    .window_last   (window_last),
    .band_power    (band_power),
    .write_back    (window_ready),
    .level         (level),
    .head          (head),
    .window_level  (window_level)
  );

  // LOG CONVERTER
  // The band power is read in the cycle of band_done and the window sums in the
  // first eight conversion steps, so the two never meet.
  assign read_window = converting & ~step[3];

  teq_log_db u_log (
    .clk          (meter_clk),
    .start        (start),
    .band_valid   (band_done),
    .window_valid (read_window),
    .window_power (head),
    .band_power   (48'(band_power)),
    .dwell_log2   (dwell_q),
    .band_next    (band_next),
    .window_ready (window_ready),
    .level        (level)
  );

  assign band_index = result_band;
  assign band_value = level;

  // WINDOW LEVELS
  always_ff @(posedge result_clk) begin
    if (rst) begin
      window_power <= '0;
    end else begin
      window_power <= window_level;
    end
  end

endmodule
