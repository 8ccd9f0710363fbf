// Least-squares tilt and offset fit and suckout search over the band results.
module teq_fit #(
  parameter int TAG_W = 7,
  parameter int MULTIPLICAND_W = 32,
  parameter int MULTIPLIER_W = 17
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          start,
  input  logic                                          abort,
  input  logic                                          remove_correction,
  input  logic [7:0]                                    window_enable,
  input  logic [47:0]                                   window_first,
  input  logic [47:0]                                   window_last,
  output logic [5:0]                                    band_index,
  input  logic [11:0]                                   band_value,
  input  logic [11:0]                                   target,
  input  logic [11:0]                                   suck_thresh,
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
  output logic                                          done,
  output logic                                          skipped,
  output logic signed [15:0]                            slope,
  output logic signed [23:0]                            offset,
  output logic [5:0]                                    centre,
  output logic [6:0]                                    width,
  output logic [11:0]                                   depth,
  output logic [6:0]                                    used,
  output logic signed [13:0]                            correction_offset
);

  // WIDTHS
  // Sized for the worst case over the port ranges, including a removal with
  // extreme live parameters, so that every result is exact.
  localparam int Y_W = 15;
  localparam int SX_W = 11;
  localparam int SXX_W = 17;
  localparam int SY_W = 21;
  localparam int SXY_W = 26;
  localparam int DENOMINATOR_W = 23;
  localparam int DIFFERENCE_W = 32;
  localparam int DIVIDEND_W = DIFFERENCE_W + 8;
  localparam int OFFSET_W = 24;
  localparam int LINE_W = 24;
  localparam int RESIDUAL_W = 17;
  localparam int DEPTH_W = 16;                               // before the 12-bit limit
  localparam int CORRECTION_W = 17;                          // offset_c before saturation

  typedef enum logic [4:0] {
    IDLE,
    SUMS,
    COUNT_CHECK,
    N_TIMES_SXX,
    SX_SQUARED,
    N_TIMES_SXY,
    SX_TIMES_SY,
    SLOPE_PREPARE,
    SLOPE_DIVIDE,
    SLOPE_TIMES_SX,
    OFFSET_PREPARE,
    OFFSET_DIVIDE,
    RESIDUAL_START,
    RESIDUAL_SCAN,
    DEPTH_CHECK,
    WIDTH_START,
    WIDTH_SCAN,
    RESULTS,
    FINISH,
    SKIPPED
  } state_t;

  state_t state_q;

  // BAND SOURCE
  logic       source_valid_q;
  logic [5:0] source_k_q;
  logic       source_down_q;                                 // descending pass
  logic       source_last;

  assign source_last = source_down_q ? (source_k_q == 6'd0) : (source_k_q == 6'd63);
  assign shape_valid = source_valid_q;
  assign shape_x4 = {source_k_q, 2'b00};
  assign shape_tag = TAG_W'({source_last, source_k_q});

  // STAGE A BAND READ
  // The band value is registered as read, and y is formed in the next stage.
  logic                  remove_q;
  logic [11:0]           target_q;
  logic [11:0]           threshold_q;
  logic [5:0]            gain_k;
  logic                  gain_last;
  logic                  window_hit;
  logic [63:0]           used_mask_q;
  logic                  read_valid_q;
  logic                  read_last_q;
  logic                  read_used_q;
  logic [5:0]            read_k_q;
  logic [11:0]           read_band_q;
  logic signed [Y_W-1:0] read_removal_q;                     // Gc_live(4k), or 0

  assign gain_k = gain_tag[5:0];
  assign gain_last = gain_tag[6];
  assign band_index = gain_k;

  always_comb begin
    window_hit = (window_enable == 8'd0);
    for (int w = 0; w < 8; w++) begin
      if (window_enable[w] && window_first[6*w +: 6] <= gain_k && gain_k <= window_last[6*w +: 6]) begin
        window_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      read_valid_q <= 1'b0;
      read_last_q <= 1'b0;
      read_used_q <= 1'b0;
      read_k_q <= '0;
      read_band_q <= '0;
      read_removal_q <= '0;
    end else begin
      read_valid_q <= gain_valid;
      read_last_q <= gain_last;
      read_used_q <= (state_q == SUMS) ? window_hit : used_mask_q[gain_k];
      read_k_q <= gain_k;
      read_band_q <= band_value;
      read_removal_q <= remove_q ? Y_W'(gain) : '0;
    end
  end

  // STAGE Y INPUT SPECTRUM
  logic                  y_valid_q;
  logic                  y_last_q;
  logic                  y_used_q;
  logic [5:0]            y_k_q;
  logic signed [Y_W-1:0] y_q;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      y_valid_q <= 1'b0;
      y_last_q <= 1'b0;
      y_used_q <= 1'b0;
      y_k_q <= '0;
      y_q <= '0;
    end else begin
      y_valid_q <= read_valid_q;
      y_last_q <= read_last_q;
      y_used_q <= read_used_q;
      y_k_q <= read_k_q;
      y_q <= signed'(Y_W'(read_band_q)) - read_removal_q;
    end
  end

  // STAGE B SUMS AND RESIDUAL
  // Sxy and Sxx add the running tails of y and k over the bands above the
  // present one, so the descending pass needs no multiplier.
  logic [6:0]                   count_q;                     // N
  logic [SX_W-1:0]              tail_x_q;                    // Sx once the pass ends
  logic signed [SY_W-1:0]       tail_y_q;                    // Sy once the pass ends
  logic [SXX_W-1:0]             sum_xx_q;
  logic signed [SXY_W-1:0]      sum_xy_q;
  logic signed [15:0]           slope_work_q;
  logic signed [LINE_W-1:0]     line_q;                      // offset + slope * k
  logic [SY_W-1:0]              tail_y_next;
  logic [SXY_W-1:0]             sum_xy_next;
  logic [LINE_W-1:0]            line_next;
  logic signed [RESIDUAL_W-1:0] residual;
  logic                         b_valid_q;
  logic                         b_last_q;
  logic                         b_used_q;
  logic [5:0]                   b_k_q;
  logic signed [RESIDUAL_W-1:0] b_residual_q;

  assign residual = RESIDUAL_W'(y_q) - RESIDUAL_W'(line_q >>> 8);

  teq_prefix_adder #(
    .WIDTH (SY_W)
  ) u_tail_y (
    .a   (tail_y_q),
    .b   (SY_W'(y_q)),
    .sum (tail_y_next)
  );

  teq_prefix_adder #(
    .WIDTH (SXY_W)
  ) u_sum_xy (
    .a   (sum_xy_q),
    .b   (SXY_W'(tail_y_q)),
    .sum (sum_xy_next)
  );

  teq_prefix_adder #(
    .WIDTH (LINE_W)
  ) u_line (
    .a   (line_q),
    .b   (LINE_W'(slope_work_q)),
    .sum (line_next)
  );

  // STAGE C MINIMUM AND HALF-DEPTH EDGES
  logic signed [RESIDUAL_W-1:0] residual_min_q;
  logic [5:0]                   centre_work_q;
  logic [DEPTH_W-1:0]           depth_work_q;
  logic                         absent_q;                    // no suckout above the threshold
  logic [5:0]                   left_q;
  logic [5:0]                   right_q;
  logic                         right_found_q;
  logic signed [RESIDUAL_W+1:0] half_depth_test;
  logic                         below_half;

  assign half_depth_test = 2 * (RESIDUAL_W+2)'(b_residual_q) + signed'((RESIDUAL_W+2)'(depth_work_q));
  assign below_half = b_used_q && (half_depth_test < 0);

  // ARITHMETIC
  logic [DENOMINATOR_W-1:0]          denominator_q;          // D
  logic signed [DIFFERENCE_W-1:0]    difference_q;
  logic signed [OFFSET_W-1:0]        offset_work_q;
  logic                              negative_q;
  logic [DIFFERENCE_W-1:0]           magnitude_q;
  logic                              divide_start_q;
  logic [DIVIDEND_W-1:0]             dividend;
  logic [DENOMINATOR_W-1:0]          divisor;
  logic                              divide_done;
  logic [DIVIDEND_W-1:0]             quotient;
  logic signed [15:0]                slope_saturated;
  logic signed [DIFFERENCE_W-1:0]    sy_scaled;

  // SUBTRACTOR
  // One subtractor serves D, the numerators and the magnitudes, as
  // minuend + ~subtrahend + 1 through a carry-save stage. Its operand select
  // comes from two flags set on the state changes, not from a state decode.
  logic                              negate_q;               // magnitude of difference_q
  logic                              from_sy_q;              // 256 Sy - product
  logic [DIFFERENCE_W-1:0]           minuend;
  logic [DIFFERENCE_W-1:0]           subtrahend;
  logic [DIFFERENCE_W-1:0]           subtract_sum;
  logic [DIFFERENCE_W-1:0]           subtract_carry;
  logic signed [DIFFERENCE_W-1:0]    difference;

  always_comb begin
    if (negate_q) begin
      minuend = '0;
      subtrahend = difference_q;
    end else if (from_sy_q) begin
      minuend = sy_scaled;
      subtrahend = DIFFERENCE_W'(mul_product);
    end else begin
      minuend = difference_q;
      subtrahend = DIFFERENCE_W'(mul_product);
    end
  end

  teq_csa #(
    .WIDTH (DIFFERENCE_W)
  ) u_subtract_csa (
    .a     (minuend),
    .b     (~subtrahend),
    .c     (DIFFERENCE_W'(1)),
    .sum   (subtract_sum),
    .carry (subtract_carry)
  );

  teq_prefix_adder #(
    .WIDTH (DIFFERENCE_W)
  ) u_subtract (
    .a   (subtract_sum),
    .b   (subtract_carry),
    .sum (difference)
  );

  // DIVIDER
  assign dividend = (state_q == SLOPE_DIVIDE) ? {magnitude_q, 8'd0} : DIVIDEND_W'(magnitude_q);
  assign divisor = (state_q == SLOPE_DIVIDE) ? denominator_q : DENOMINATOR_W'(count_q);
  assign sy_scaled = DIFFERENCE_W'(tail_y_q) <<< 8;

  always_comb begin
    if (!negative_q && quotient > DIVIDEND_W'(32767)) begin
      slope_saturated = 16'sd32767;
    end else if (negative_q && quotient > DIVIDEND_W'(32768)) begin
      slope_saturated = -16'sd32768;
    end else if (negative_q) begin
      slope_saturated = -signed'(16'(quotient));
    end else begin
      slope_saturated = signed'(16'(quotient));
    end
  end

  teq_divider #(
    .DIVIDEND_W (DIVIDEND_W),
    .DIVISOR_W  (DENOMINATOR_W)
  ) u_divider (
    .clk      (clk),
    .rst      (rst),
    .abort    (abort),
    .start    (divide_start_q),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (quotient)
  );

  // MULTIPLIER OPERANDS
  logic mul_start_q;

  assign mul_start = mul_start_q;

  always_comb begin
    case (state_q)
      N_TIMES_SXX: begin
        mul_multiplicand = MULTIPLICAND_W'(signed'({1'b0, sum_xx_q}));
        mul_multiplier = MULTIPLIER_W'(count_q);
      end
      SX_SQUARED: begin
        mul_multiplicand = MULTIPLICAND_W'(signed'({1'b0, tail_x_q}));
        mul_multiplier = MULTIPLIER_W'(tail_x_q);
      end
      N_TIMES_SXY: begin
        mul_multiplicand = MULTIPLICAND_W'(sum_xy_q);
        mul_multiplier = MULTIPLIER_W'(count_q);
      end
      SX_TIMES_SY: begin
        mul_multiplicand = MULTIPLICAND_W'(tail_y_q);
        mul_multiplier = MULTIPLIER_W'(tail_x_q);
      end
      default: begin
        mul_multiplicand = MULTIPLICAND_W'(slope_work_q);
        mul_multiplier = MULTIPLIER_W'(tail_x_q);
      end
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state_q <= IDLE;
      source_valid_q <= 1'b0;
      source_k_q <= '0;
      source_down_q <= 1'b0;
      remove_q <= 1'b0;
      target_q <= '0;
      threshold_q <= '0;
      used_mask_q <= '0;
      count_q <= '0;
      tail_x_q <= '0;
      tail_y_q <= '0;
      sum_xx_q <= '0;
      sum_xy_q <= '0;
      line_q <= '0;
      b_valid_q <= 1'b0;
      b_last_q <= 1'b0;
      b_used_q <= 1'b0;
      b_k_q <= '0;
      b_residual_q <= '0;
      residual_min_q <= '0;
      centre_work_q <= '0;
      depth_work_q <= '0;
      absent_q <= 1'b0;
      left_q <= '0;
      right_q <= '0;
      right_found_q <= 1'b0;
      denominator_q <= '0;
      difference_q <= '0;
      negative_q <= 1'b0;
      magnitude_q <= '0;
      negate_q <= 1'b0;
      from_sy_q <= 1'b0;
      slope_work_q <= '0;
      offset_work_q <= '0;
      mul_start_q <= 1'b0;
      divide_start_q <= 1'b0;
    end else begin
      mul_start_q <= 1'b0;
      divide_start_q <= 1'b0;

      // Band source
      if (source_valid_q) begin
        source_k_q <= source_down_q ? source_k_q - 1'b1 : source_k_q + 1'b1;
        if (source_last) begin
          source_valid_q <= 1'b0;
        end
      end

      // Stage B
      b_valid_q <= y_valid_q && (state_q != SUMS);
      b_last_q <= y_last_q;
      b_used_q <= y_used_q;
      b_k_q <= y_k_q;
      b_residual_q <= residual;
      if (y_valid_q && state_q == SUMS) begin
        sum_xy_q <= sum_xy_next;
        sum_xx_q <= sum_xx_q + SXX_W'(tail_x_q);
        used_mask_q[y_k_q] <= y_used_q;
        if (y_used_q) begin
          count_q <= count_q + 1'b1;
          tail_x_q <= tail_x_q + SX_W'(y_k_q);
          tail_y_q <= tail_y_next;
        end
      end
      if (y_valid_q && state_q != SUMS) begin
        line_q <= line_next;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SUMS;
            remove_q <= remove_correction;
            target_q <= target;
            threshold_q <= suck_thresh;
            source_valid_q <= 1'b1;
            source_k_q <= 6'd63;
            source_down_q <= 1'b1;
            count_q <= '0;
            tail_x_q <= '0;
            tail_y_q <= '0;
            sum_xx_q <= '0;
            sum_xy_q <= '0;
          end
        end

        SUMS: begin
          if (y_valid_q && y_last_q) begin
            state_q <= COUNT_CHECK;
          end
        end

        COUNT_CHECK: begin
          if (count_q < 7'd2) begin
            state_q <= SKIPPED;
          end else begin
            state_q <= N_TIMES_SXX;
            mul_start_q <= 1'b1;
          end
        end

        N_TIMES_SXX: begin
          if (mul_done) begin
            difference_q <= DIFFERENCE_W'(mul_product);
            state_q <= SX_SQUARED;
            mul_start_q <= 1'b1;
          end
        end

        SX_SQUARED: begin
          if (mul_done) begin
            denominator_q <= DENOMINATOR_W'(difference);
            state_q <= N_TIMES_SXY;
            mul_start_q <= 1'b1;
          end
        end

        N_TIMES_SXY: begin
          if (mul_done) begin
            difference_q <= DIFFERENCE_W'(mul_product);
            state_q <= SX_TIMES_SY;
            mul_start_q <= 1'b1;
          end
        end

        SX_TIMES_SY: begin
          if (mul_done) begin
            difference_q <= difference;
            state_q <= SLOPE_PREPARE;
            negate_q <= 1'b1;
          end
        end

        SLOPE_PREPARE: begin
          negate_q <= 1'b0;
          negative_q <= difference_q[DIFFERENCE_W-1];
          magnitude_q <= difference_q[DIFFERENCE_W-1] ? DIFFERENCE_W'(difference) : DIFFERENCE_W'(difference_q);
          state_q <= SLOPE_DIVIDE;
          divide_start_q <= 1'b1;
        end

        SLOPE_DIVIDE: begin
          if (divide_done) begin
            slope_work_q <= slope_saturated;
            state_q <= SLOPE_TIMES_SX;
            from_sy_q <= 1'b1;
            mul_start_q <= 1'b1;
          end
        end

        SLOPE_TIMES_SX: begin
          if (mul_done) begin
            difference_q <= difference;
            state_q <= OFFSET_PREPARE;
            from_sy_q <= 1'b0;
            negate_q <= 1'b1;
          end
        end

        OFFSET_PREPARE: begin
          negate_q <= 1'b0;
          negative_q <= difference_q[DIFFERENCE_W-1];
          magnitude_q <= difference_q[DIFFERENCE_W-1] ? DIFFERENCE_W'(difference) : DIFFERENCE_W'(difference_q);
          state_q <= OFFSET_DIVIDE;
          divide_start_q <= 1'b1;
        end

        OFFSET_DIVIDE: begin
          if (divide_done) begin
            offset_work_q <= negative_q ? -signed'(OFFSET_W'(quotient)) : signed'(OFFSET_W'(quotient));
            state_q <= RESIDUAL_START;
          end
        end

        RESIDUAL_START: begin
          line_q <= LINE_W'(offset_work_q);
          residual_min_q <= {1'b0, {(RESIDUAL_W-1){1'b1}}};
          centre_work_q <= '0;
          state_q <= RESIDUAL_SCAN;
          source_valid_q <= 1'b1;
          source_k_q <= 6'd0;
          source_down_q <= 1'b0;
        end

        RESIDUAL_SCAN: begin
          if (b_valid_q && b_used_q && b_residual_q < residual_min_q) begin
            residual_min_q <= b_residual_q;
            centre_work_q <= b_k_q;
          end
          if (b_valid_q && b_last_q) begin
            state_q <= DEPTH_CHECK;
          end
        end

        DEPTH_CHECK: begin
          depth_work_q <= DEPTH_W'(-residual_min_q);
          absent_q <= (residual_min_q >= 0) || (DEPTH_W'(-residual_min_q) < DEPTH_W'(threshold_q));
          state_q <= WIDTH_START;
        end

        WIDTH_START: begin
          if (absent_q) begin
            state_q <= RESULTS;
          end else begin
            line_q <= LINE_W'(offset_work_q);
            left_q <= '0;
            right_q <= 6'd63;
            right_found_q <= 1'b0;
            state_q <= WIDTH_SCAN;
            source_valid_q <= 1'b1;
            source_k_q <= 6'd0;
            source_down_q <= 1'b0;
          end
        end

        WIDTH_SCAN: begin
          if (b_valid_q && !below_half && b_k_q < centre_work_q) begin
            left_q <= b_k_q + 1'b1;
          end
          if (b_valid_q && !below_half && b_k_q > centre_work_q && !right_found_q) begin
            right_q <= b_k_q - 1'b1;
            right_found_q <= 1'b1;
          end
          if (b_valid_q && b_last_q) begin
            state_q <= RESULTS;
          end
        end

        RESULTS: begin
          state_q <= FINISH;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // HELD RESULTS
  // The depth and offset_c are limited to their 12-bit and 14-bit fields, and
  // the synthesizer uses the limited values, so the live parameters describe
  // the taps exactly.
  logic signed [CORRECTION_W-1:0] correction;

  assign correction = CORRECTION_W'(signed'({1'b0, target_q})) - CORRECTION_W'(offset_work_q >>> 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      slope <= '0;
      offset <= '0;
      centre <= '0;
      width <= '0;
      depth <= '0;
      used <= '0;
      correction_offset <= '0;
    end else if (!abort && state_q == RESULTS) begin
      slope <= slope_work_q;
      offset <= offset_work_q;
      centre <= absent_q ? 6'd0 : centre_work_q;
      width <= absent_q ? 7'd0 : 7'(right_q) - 7'(left_q) + 7'd1;
      if (absent_q) begin
        depth <= '0;
      end else if (depth_work_q > DEPTH_W'(4095)) begin
        depth <= 12'd4095;
      end else begin
        depth <= 12'(depth_work_q);
      end
      if (correction > CORRECTION_W'(8191)) begin
        correction_offset <= 14'sd8191;
      end else if (correction < -CORRECTION_W'(8192)) begin
        correction_offset <= -14'sd8192;
      end else begin
        correction_offset <= 14'(correction);
      end
      used <= count_q;
    end else if (!abort && state_q == COUNT_CHECK && count_q < 7'd2) begin
      used <= count_q;
    end
  end

  assign busy = (state_q != IDLE);
  assign done = (state_q == FINISH);
  assign skipped = (state_q == SKIPPED);

endmodule
