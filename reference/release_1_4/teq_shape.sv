// Correction gain in 1/16 dB at one quarter-band position per cycle.
module teq_shape #(
  parameter int TAG_W = 7
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       abort,
  input  logic                       load,
  input  logic signed [13:0]         offset,
  input  logic signed [15:0]         tilt,
  input  logic [5:0]                 centre,
  input  logic [6:0]                 width,
  input  logic [11:0]                depth,
  input  logic [13:0]                scale,
  input  logic                       in_valid,
  input  logic [7:0]                 in_x4,
  input  logic [TAG_W-1:0]           in_tag,
  output logic                       out_valid,
  output logic [TAG_W-1:0]           out_tag,
  output logic signed [13:0]         gain                    // saturated to 14 bits
);

  localparam int STAGES = 7;
  localparam int TRIANGLE_W = 9;
  localparam int RECIPROCAL_W = 15;
  localparam int WEIGHT_W = 17;                              // triangle * recip, at most 65536
  localparam int LINEAR_W = 17;                              // exact gain before saturation

  // floor(65536 / 4W) for W = 1 to 127, and 0 for W = 0
  function automatic logic [128*RECIPROCAL_W-1:0] reciprocal_table();
    logic [128*RECIPROCAL_W-1:0] entries;
    entries = '0;
    for (int w = 1; w < 128; w++) begin
      entries[RECIPROCAL_W*w +: RECIPROCAL_W] = RECIPROCAL_W'(65536 / (4 * w));
    end
    return entries;
  endfunction

  localparam logic [128*RECIPROCAL_W-1:0] RECIPROCAL = reciprocal_table();

  // PARAMETERS
  logic signed [13:0]         offset_q;
  logic signed [15:0]         tilt_q;
  logic [7:0]                 centre_q;                      // 4c
  logic [8:0]                 width_q;                       // 4W
  logic [11:0]                depth_q;
  logic [13:0]                scale_q;
  logic [RECIPROCAL_W-1:0]    reciprocal_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_q <= '0;
      tilt_q <= '0;
      centre_q <= '0;
      width_q <= '0;
      depth_q <= '0;
      scale_q <= '0;
      reciprocal_q <= '0;
    end else if (load) begin
      offset_q <= offset;
      tilt_q <= tilt;
      centre_q <= {centre, 2'b00};
      width_q <= {width, 2'b00};
      depth_q <= depth;
      scale_q <= scale;
      reciprocal_q <= RECIPROCAL[RECIPROCAL_W*width +: RECIPROCAL_W];
    end
  end

  // TAG PIPELINE
  logic [STAGES-1:0]            valid_q;
  logic [STAGES-1:0][TAG_W-1:0] tag_q;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      valid_q <= '0;
      tag_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
      tag_q <= {tag_q[STAGES-2:0], in_tag};
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_tag = tag_q[STAGES-1];

  // STAGE 1 POSITION
  logic [7:0] x4_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      x4_q <= '0;
    end else begin
      x4_q <= in_x4;
    end
  end

  // STAGES 2 AND 3 TILT PRODUCT AND TRIANGLE
  logic signed [9:0]        distance;
  logic [8:0]               distance_abs;
  logic [TRIANGLE_W-1:0]    triangle_q;
  logic signed [23:0]       tilt_product;                    // tilt * x4, end of stage 3

  assign distance = signed'({2'b00, x4_q}) - signed'({2'b00, centre_q});
  assign distance_abs = distance[9] ? 9'(-distance) : 9'(distance);

  always_ff @(posedge clk) begin
    if (rst) begin
      triangle_q <= '0;
    end else begin
      triangle_q <= (width_q > distance_abs) ? width_q - distance_abs : '0;
    end
  end

  teq_multiplier #(
    .A_W       (16),
    .B_W       (8),
    .PRODUCT_W (24)
  ) u_tilt_product (
    .clk     (clk),
    .rst     (rst),
    .a       (tilt_q),
    .b       (x4_q),
    .product (tilt_product)
  );

  // STAGES 3 AND 4 WEIGHT
  logic signed [RECIPROCAL_W+TRIANGLE_W:0] weight_product;  // end of stage 4

  teq_multiplier #(
    .A_W (RECIPROCAL_W + 1),
    .B_W (TRIANGLE_W)
  ) u_weight (
    .clk     (clk),
    .rst     (rst),
    .a       (signed'({1'b0, reciprocal_q})),
    .b       (triangle_q),
    .product (weight_product)
  );

  // STAGE 4 LINEAR PART
  // base_q holds offset - scale + 1, so that adding ~(tilt term) subtracts it.
  // It settles one cycle after a load, before the first position reaches it.
  logic signed [LINEAR_W-1:0] base_q;
  logic [LINEAR_W-1:0]        linear;
  logic signed [LINEAR_W-1:0] linear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      base_q <= '0;
    end else begin
      base_q <= LINEAR_W'(offset_q) - signed'(LINEAR_W'(scale_q)) + LINEAR_W'(1);
    end
  end

  teq_prefix_adder #(
    .WIDTH (LINEAR_W)
  ) u_linear (
    .a   (base_q),
    .b   (~LINEAR_W'(tilt_product >>> 10)),
    .sum (linear)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      linear_q <= '0;
    end else begin
      linear_q <= linear;
    end
  end

  // STAGES 5 AND 6 DIP PRODUCT
  logic signed [29:0]         dip_product;                   // end of stage 6
  logic signed [LINEAR_W-1:0] linear_5_q;
  logic signed [LINEAR_W-1:0] linear_6_q;

  teq_multiplier #(
    .A_W (13),
    .B_W (WEIGHT_W)
  ) u_dip (
    .clk     (clk),
    .rst     (rst),
    .a       (signed'({1'b0, depth_q})),
    .b       (WEIGHT_W'(weight_product)),
    .product (dip_product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      linear_5_q <= '0;
      linear_6_q <= '0;
    end else begin
      linear_5_q <= linear_q;
      linear_6_q <= linear_5_q;
    end
  end

  // STAGE 7 GAIN
  logic [LINEAR_W-1:0]        total;
  logic signed [LINEAR_W-1:0] exact;

  teq_prefix_adder #(
    .WIDTH (LINEAR_W)
  ) u_gain (
    .a   (linear_6_q),
    .b   (LINEAR_W'(dip_product >>> 16)),
    .sum (total)
  );

  assign exact = signed'(total);

  always_ff @(posedge clk) begin
    if (rst) begin
      gain <= '0;
    end else if (exact > LINEAR_W'(8191)) begin
      gain <= 14'sd8191;
    end else if (exact < -LINEAR_W'(8192)) begin
      gain <= -14'sd8192;
    end else begin
      gain <= 14'(exact);
    end
  end

endmodule
