// Tap bus and swap flag pipeline, one stage per sum register of the hop.
module teq_ctrl_pipe
  import teq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_q,
  input  logic                  in_tap_valid,
  input  logic [TAP_ADDR_W-1:0] in_tap_addr,
  input  logic [TAP_W-1:0]      in_tap_data,
  input  logic                  in_swap,
  output logic                  tap_valid,
  output logic [TAP_ADDR_W-1:0] tap_addr,
  output logic [TAP_W-1:0]      tap_data,
  output logic                  swap,
  output logic                  out_tap_valid,
  output logic [TAP_ADDR_W-1:0] out_tap_addr,
  output logic [TAP_W-1:0]      out_tap_data,
  output logic                  out_swap
);

  logic [SUM_HOP-1:0]                 ctrl_valid_q;
  logic [SUM_HOP-1:0][TAP_ADDR_W-1:0] ctrl_addr_q;
  logic [SUM_HOP-1:0][TAP_W-1:0]      ctrl_data_q;
  logic [SUM_HOP-1:0]                 ctrl_swap_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctrl_valid_q <= '0;
      ctrl_addr_q <= '0;
      ctrl_data_q <= '0;
      ctrl_swap_q <= '0;
    end else begin
      ctrl_valid_q <= {ctrl_valid_q[SUM_HOP-2:0], in_tap_valid};
      ctrl_addr_q <= {ctrl_addr_q[SUM_HOP-2:0], in_tap_addr};
      ctrl_data_q <= {ctrl_data_q[SUM_HOP-2:0], in_tap_data};
      ctrl_swap_q <= {ctrl_swap_q[SUM_HOP-2:0], in_swap};
    end
  end

  // FIRST STAGE TO THE TAP BANK
  assign tap_valid = ctrl_valid_q[0];
  assign tap_addr = ctrl_addr_q[0];
  assign tap_data = ctrl_data_q[0];
  assign swap = ctrl_swap_q[0];

  // LAST STAGE TO THE NEXT TILE
  assign out_tap_valid = ctrl_valid_q[SUM_HOP-1];
  assign out_tap_addr = ctrl_addr_q[SUM_HOP-1];
  assign out_tap_data = ctrl_data_q[SUM_HOP-1];
  assign out_swap = ctrl_swap_q[SUM_HOP-1];

endmodule
