// Band power results of the last sweep, one 12-bit word per band.
module teq_band_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        meter_write,
  input  logic [5:0]  meter_index,
  input  logic [11:0] meter_value,
  input  logic        host_write,
  input  logic [5:0]  host_index,
  input  logic [11:0] host_value,
  input  logic [5:0]  read_index,
  output logic [11:0] read_value,
  input  logic [5:0]  update_index,
  output logic [11:0] update_value
);

  localparam int BANDS = 64;

  logic [5:0]                  write_index;
  logic [11:0]                 write_value;
  logic [BANDS-1:0][11:0]      band_q;

  // WRITE PORT
  // The meter and host writes never meet, since a host band write waits
  // until no sweep runs.
  assign write_index = meter_write ? meter_index : host_index;
  assign write_value = rst ? '0 : (meter_write ? meter_value : host_value);

  for (genvar k = 0; k < BANDS; k++) begin : band
    logic        write_hit;
    logic        band_clk;
    logic [11:0] value_q;

    assign write_hit = (meter_write | host_write) & (write_index == 6'(k));

    teq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_hit | rst),
      .test_enable (scan_en),
      .gated_clk   (band_clk)
    );

    always_ff @(posedge band_clk) begin
      value_q <= write_value;
    end

    assign band_q[k] = value_q;
  end

  // READ PORTS
  assign read_value = band_q[read_index];
  assign update_value = band_q[update_index];

endmodule
