// Channel window sums of the power meter, rotated through one shared adder.
module teq_meter_windows (
  input  logic             clk,
  input  logic             bank_clk,                   // runs only while the bank turns
  input  logic             band_done,
  input  logic             adding,
  input  logic [3:0]       step,
  input  logic [5:0]       band,
  input  logic [7:0]       window_enable,
  input  logic [47:0]      window_first,
  input  logic [47:0]      window_last,
  input  logic [40:0]      band_power,
  input  logic             write_back,
  input  logic [11:0]      level,
  output logic [47:0]      head,
  output logic [7:0][11:0] window_level
);

  localparam int WINDOWS = 8;
  localparam int SUM_W = 48;
  localparam int HALF_W = SUM_W / 2;
  localparam int LEVEL_W = 12;

  // The converter returns a level three turns after it read the head, when that
  // window sits at place 5. The level is written on its way to place 4.
  localparam int CONVERTER_LATENCY = 3;
  localparam int WRITE_PLACE = WINDOWS - CONVERTER_LATENCY - 1;

  logic [WINDOWS-1:0][SUM_W-1:0] bank;
  logic [2:0]                    next_window;
  logic [5:0]                    first;
  logic [5:0]                    last;
  logic                          member_q;
  logic [SUM_W-1:0]              base;
  logic [SUM_W-1:0]              addend;
  logic [HALF_W:0]               low_q;
  logic [HALF_W-1:0]             high;

  // MEMBERSHIP
  // Each window takes two steps, the low half of its sum and then the high half,
  // and its membership is ready one cycle ahead.
  assign next_window = band_done ? 3'd0 : step[3:1] + {2'b00, step[0]};
  assign first = window_first[6 * next_window +: 6];
  assign last = window_last[6 * next_window +: 6];

  always_ff @(posedge clk) begin
    member_q <= window_enable[next_window] & (first <= band) & (band <= last);
  end

  // HEAD SUM
  // Band 0 starts every sum from zero, so no clear is needed at the start.
  assign base = (band == 6'd0) ? '0 : bank[0];
  assign addend = member_q ? SUM_W'(band_power) : '0;

  always_ff @(posedge clk) begin
    low_q <= {1'b0, base[HALF_W-1:0]} + {1'b0, addend[HALF_W-1:0]};
  end

  assign high = base[SUM_W-1:HALF_W] + addend[SUM_W-1:HALF_W] + HALF_W'(low_q[HALF_W]);

  // ROTATION
  always_ff @(posedge bank_clk) begin
    for (int w = 0; w < WINDOWS - 1; w++) begin
      bank[w] <= bank[w + 1];
    end
    if (adding) begin
      bank[WINDOWS - 1] <= {high, low_q[HALF_W-1:0]};
    end else begin
      bank[WINDOWS - 1] <= bank[0];
    end
    if (write_back) begin
      bank[WRITE_PLACE][LEVEL_W-1:0] <= level;
    end
  end

  assign head = bank[0];

  for (genvar w = 0; w < WINDOWS; w++) begin : result
    assign window_level[w] = bank[w][LEVEL_W-1:0];
  end

endmodule
