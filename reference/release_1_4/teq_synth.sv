// Coefficient synthesizer from the correction shape by frequency sampling.
module teq_synth
  import teq_pkg::*;
#(
  parameter int TAG_W = 7,
  parameter int MULTIPLICAND_W = 32,
  parameter int MULTIPLIER_W = 17
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          start,
  input  logic                                          abort,
  output logic                                          shape_load,
  output logic                                          shape_valid,
  output logic [7:0]                                    shape_x4,
  output logic [TAG_W-1:0]                              shape_tag,
  input  logic                                          gain_valid,
  input  logic [TAG_W-1:0]                              gain_tag,
  input  logic signed [13:0]                            gain,
  output logic                                          mul_start,
  output logic signed [MULTIPLICAND_W-1:0]              mul_multiplicand,
  output logic [MULTIPLIER_W-1:0]                       mul_multiplier,
  input  logic                                          mul_done,
  input  logic signed [MULTIPLICAND_W+MULTIPLIER_W-1:0] mul_product,
  output logic                                          busy,
  output logic [13:0]                                   scale,
  output logic                                          streaming,
  output logic                                          tap_valid,
  output logic [TAP_ADDR_W-1:0]                         tap_addr,
  output logic [TAP_W-1:0]                              tap_data,
  output logic                                          swap
);

  localparam int M = UNIQUE_TAPS;
  localparam int PHASE_W = 9;                                // q, 0 to 8M-1
  localparam int ACC_W = 32;                                 // M * 24460 * 2047 < 2^31
  localparam int PRODUCT_W = MULTIPLICAND_W + MULTIPLIER_W;
  localparam int ROUNDED_W = PRODUCT_W - 35;
  localparam int PEAK_LIMIT = 56;                            // 3.5 dB, largest gain 1.496
  localparam int STAGES = 6;                                 // flag stages behind the shape

  // KM = round(2^21 / M). The integer form rounds half up, which cannot
  // differ from half to even since 2^21 / M is never a half for M = 24 to 40.
  localparam int KM = (2 ** 22 + M) / (2 * M);

  // x4_j = floor((2j+1) 160 / M) - 2, clamped to 0 to 252
  function automatic logic [8*M-1:0] design_positions();
    logic [8*M-1:0] positions;
    int             x4;
    for (int j = 0; j < M; j++) begin
      x4 = (2 * j + 1) * 160 / M - 2;
      if (x4 < 0) begin
        x4 = 0;
      end
      if (x4 > 252) begin
        x4 = 252;
      end
      positions[8*j +: 8] = 8'(x4);
    end
    return positions;
  endfunction

  localparam logic [8*M-1:0] DESIGN_X4 = design_positions();

  typedef enum logic [3:0] {
    IDLE,
    PEAK_LOAD,
    PEAK,
    SCALE,
    TAP_PASS,
    DRAIN,
    SWAP,
    FINISH
  } state_t;

  state_t state_q;

  // SOURCE
  // One pass over j finds the peak gain, then j runs M times, once per tap i.
  // The shape keeps its parameters for both passes, and the scaling is
  // subtracted behind it.
  logic       source_valid_q;
  logic [5:0] source_j_q;
  logic [5:0] source_i_q;
  logic       source_first;
  logic       source_last;
  logic       source_final;

  assign source_first = (source_j_q == 6'd0);
  assign source_last = (source_j_q == 6'(M - 1));
  assign source_final = source_last && (state_q != TAP_PASS || source_i_q == 6'(M - 1));
  assign shape_valid = source_valid_q;
  assign shape_x4 = DESIGN_X4[8*source_j_q +: 8];
  assign shape_tag = TAG_W'({source_last, source_first});
  assign shape_load = (state_q == PEAK_LOAD);

  // PEAK
  logic signed [13:0] peak_q;
  logic signed [13:0] peak;
  logic signed [14:0] excess;

  assign peak = (gain_tag[0] || gain > peak_q) ? gain : peak_q;
  assign excess = 15'(peak_q) - 15'(PEAK_LIMIT);

  // STAGE FLAGS
  // Stage s of the pipeline behind the shape holds its flags in entry s-1.
  logic [STAGES-1:0]      stage_valid_q;
  logic [STAGES-1:0][1:0] stage_tag_q;                       // last, first

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      stage_valid_q <= '0;
      stage_tag_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], gain_valid && (state_q == TAP_PASS)};
      stage_tag_q <= {stage_tag_q[STAGES-2:0], gain_tag[1:0]};
    end
  end

  // STAGE 1 SCALING AND CLAMP
  // Gains below -2048 (-128 dB) all give a shift above 15, so clamping there
  // keeps the multiply by 2721 to twelve bits.
  logic signed [14:0] scaled;                                // G' = G - scale
  logic signed [11:0] gain_q;

  assign scaled = 15'(gain) - signed'(15'(scale));

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_q <= '0;
    end else begin
      gain_q <= (scaled < -15'sd2048) ? -12'sd2048 : 12'(scaled);
    end
  end

  // STAGES 2 AND 3 LEVEL AND PHASE
  logic signed [23:0]   level_product;                       // G' * 2721, end of stage 3
  logic [PHASE_W-1:0]   odd_q;                               // 2i+1
  logic [PHASE_W-1:0]   phase_step;                          // 2(2i+1)
  logic [PHASE_W:0]     phase_sum;
  logic [PHASE_W-1:0]   phase_q;                             // q, end of stage 2
  logic signed [11:0]   cosine;
  logic signed [11:0]   cosine_q;                            // end of stage 3

  teq_multiplier #(
    .A_W (12),
    .B_W (12)
  ) u_level (
    .clk     (clk),
    .rst     (rst),
    .a       (gain_q),
    .b       (12'd2721),
    .product (level_product)
  );

  assign phase_step = {odd_q[PHASE_W-2:0], 1'b0};
  assign phase_sum = {1'b0, phase_q} + {1'b0, phase_step};

  teq_cosine_table u_cosine_table (
    .phase (phase_q),
    .value (cosine)
  );

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      odd_q <= PHASE_W'(1);
      phase_q <= '0;
      cosine_q <= '0;
    end else begin
      if (stage_valid_q[0] && stage_tag_q[0][0]) begin
        phase_q <= odd_q;
      end else if (stage_valid_q[0]) begin
        phase_q <= (phase_sum >= (PHASE_W+1)'(8 * M)) ? PHASE_W'(phase_sum - (PHASE_W+1)'(8 * M)) : PHASE_W'(phase_sum);
      end
      if (stage_valid_q[0] && stage_tag_q[0][1]) begin
        odd_q <= odd_q + PHASE_W'(2);
      end
      if (state_q == IDLE) begin
        odd_q <= PHASE_W'(1);
      end
      cosine_q <= cosine;
    end
  end

  // STAGE 4 LINEAR GAIN
  logic signed [11:0]   level;                               // L, 1/64 octave
  logic signed [5:0]    octave;
  logic [4:0]           shift;
  logic [14:0]          fraction_value;
  logic [14:0]          amplitude_q;                         // A_j
  logic signed [11:0]   cosine_4_q;

  assign level = 12'(level_product >>> 12);
  assign octave = level[11:6];
  assign shift = (octave < -6'sd15) ? 5'd16 : 5'(-octave);

  teq_exp_table u_exp_table (
    .fraction (level[5:0]),
    .value    (fraction_value)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      amplitude_q <= '0;
      cosine_4_q <= '0;
    end else begin
      amplitude_q <= (shift > 5'd15) ? 15'd0 : fraction_value >> shift;
      cosine_4_q <= cosine_q;
    end
  end

  // STAGES 5 TO 7 MULTIPLY-ACCUMULATE
  logic signed [26:0]      term;                             // A_j * COSM, end of stage 6
  logic [ACC_W-1:0]        total;
  logic signed [ACC_W-1:0] accumulator_q;
  logic                    accumulated_q;                    // accumulator holds a whole acc_i

  teq_multiplier #(
    .A_W (12),
    .B_W (15)
  ) u_term (
    .clk     (clk),
    .rst     (rst),
    .a       (cosine_4_q),
    .b       (amplitude_q),
    .product (term)
  );

  teq_prefix_adder #(
    .WIDTH (ACC_W)
  ) u_accumulate (
    .a   (accumulator_q),
    .b   (ACC_W'(term)),
    .sum (total)
  );

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      accumulator_q <= '0;
      accumulated_q <= 1'b0;
    end else begin
      if (stage_valid_q[5] && stage_tag_q[5][0]) begin
        accumulator_q <= ACC_W'(term);
      end else if (stage_valid_q[5]) begin
        accumulator_q <= total;
      end
      accumulated_q <= stage_valid_q[5] && stage_tag_q[5][1];
    end
  end

  // TAP SCALING
  // The serial multiply of acc_i by KM and the two writes of g_i take about
  // 20 cycles, which fit inside the M >= 24 cycles of the next acc_i.
  logic signed [ROUNDED_W:0]  rounded;
  logic                       tap_ready_q;
  logic                       second_write_q;
  logic [5:0]                 tap_i_q;

  assign mul_start = accumulated_q;
  assign mul_multiplicand = MULTIPLICAND_W'(accumulator_q);
  assign mul_multiplier = MULTIPLIER_W'(KM);
  assign rounded = (ROUNDED_W+1)'(mul_product >>> 35) + signed'((ROUNDED_W+1)'(mul_product[34]));

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      tap_ready_q <= 1'b0;
      second_write_q <= 1'b0;
      tap_i_q <= '0;
      tap_valid <= 1'b0;
      tap_addr <= '0;
      tap_data <= '0;
    end else begin
      tap_valid <= 1'b0;
      if (state_q == IDLE) begin
        tap_i_q <= '0;
      end
      if (mul_done && state_q != IDLE) begin
        tap_ready_q <= 1'b1;
        tap_data <= 12'(rounded);
      end
      if (tap_ready_q) begin
        tap_ready_q <= 1'b0;
        second_write_q <= 1'b1;
        tap_valid <= 1'b1;
        tap_addr <= TAP_ADDR_W'(M - 1) - TAP_ADDR_W'(tap_i_q);
      end
      if (second_write_q) begin
        second_write_q <= 1'b0;
        tap_valid <= 1'b1;
        tap_addr <= TAP_ADDR_W'(M) + TAP_ADDR_W'(tap_i_q);
        tap_i_q <= tap_i_q + 1'b1;
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state_q <= IDLE;
      source_valid_q <= 1'b0;
      source_j_q <= '0;
      source_i_q <= '0;
      peak_q <= '0;
      scale <= '0;
      streaming <= 1'b0;
      swap <= 1'b0;
    end else begin
      swap <= 1'b0;

      if (source_valid_q) begin
        source_j_q <= source_last ? 6'd0 : source_j_q + 1'b1;
        if (source_last) begin
          source_i_q <= source_i_q + 1'b1;
        end
        if (source_final) begin
          source_valid_q <= 1'b0;
        end
      end

      if (tap_ready_q) begin
        streaming <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= PEAK_LOAD;
            scale <= '0;
          end
        end

        PEAK_LOAD: begin
          state_q <= PEAK;
          source_valid_q <= 1'b1;
          source_j_q <= '0;
          source_i_q <= '0;
        end

        PEAK: begin
          if (gain_valid) begin
            peak_q <= peak;
          end
          if (gain_valid && gain_tag[1]) begin
            state_q <= SCALE;
          end
        end

        SCALE: begin
          scale <= (excess > 0) ? 14'(excess) : '0;
          state_q <= TAP_PASS;
          source_valid_q <= 1'b1;
          source_j_q <= '0;
          source_i_q <= '0;
        end

        TAP_PASS: begin
          if (mul_done && tap_i_q == 6'(M - 1)) begin
            state_q <= DRAIN;
          end
        end

        DRAIN: begin
          if (second_write_q) begin
            state_q <= SWAP;
          end
        end

        SWAP: begin
          state_q <= FINISH;
          swap <= 1'b1;
        end

        default: begin
          state_q <= IDLE;
          streaming <= 1'b0;
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE);

endmodule
