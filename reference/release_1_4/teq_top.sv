// Tilt equalizer top: the tile chain with its control, meter, update and registers.
module teq_top
  import teq_pkg::*;
(
  input  logic                       clk,
  input  logic                       axi_clk,
  input  logic                       rst_n,
  input  logic                       axi_rst_n,

  // SAMPLES
  input  logic                       adc_valid,
  input  logic [LANES*SAMPLE_W-1:0]  adc_data,
  output logic                       eq_valid,
  output logic [LANES*OUT_W-1:0]     eq_data,

  // AXI4-LITE SLAVE
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [11:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic                       irq,

  // SCAN
  input  logic                       scan_en,
  input  logic [5:0]                 scan_in,
  output logic [5:0]                 scan_out
);

  // RESETS
  logic                           core_reset_n;
  logic                           axi_reset_n;
  logic                           core_rst_req;
  logic                           core_rst_ack;
  logic                           axi_rst;
  logic                           rst;

  // TILE CHAIN
  logic [TILES:0]                           chain_rst;
  logic [TILES:0][LANES*SAMPLE_W-1:0]       chain_sample;
  logic [TILES:0][LANES-1:0]                chain_sample_valid;
  logic [TILES:0][LANES*SUM_W-1:0]          chain_sum;
  logic [TILES:1]                           chain_sum_valid;
  logic [TILES:0]                           chain_tap_valid;
  logic [TILES:0][TAP_ADDR_W-1:0]           chain_tap_addr;
  logic [TILES:0][TAP_W-1:0]                chain_tap_data;
  logic [TILES:0]                           chain_swap;
  logic [TILES:0][TILE_SCAN_CHAINS-1:0]     chain_scan;

  // TAP BUS LAUNCH
  logic                           launch_tap_valid;
  logic [TAP_ADDR_W-1:0]          launch_tap_addr;
  logic [TAP_W-1:0]               launch_tap_data;
  logic                           launch_swap;

  // METER
  logic [LANES*OUT_W-1:0]         meter_adc_sample;
  logic [LANES*OUT_W-1:0]         meter_eq_sample;
  logic                           meter_eq_valid;
  logic                           meter_start;
  logic                           meter_abort;
  logic                           meter_source_adc;
  logic                           meter_busy;
  logic                           meter_band_write;
  logic [5:0]                     meter_band_index;
  logic [11:0]                    meter_band_value;
  logic                           meter_done;
  logic                           meter_measured_adc;
  logic [95:0]                    window_power;

  // UPDATE
  logic                           update_start;
  logic                           update_abort;
  logic                           update_remove_correction;
  logic [5:0]                     update_band_index;
  logic [11:0]                    update_band_value;
  logic                           update_engine_busy;
  logic                           update_streaming;
  logic                           update_tap_valid;
  logic [TAP_ADDR_W-1:0]          update_tap_addr;
  logic [TAP_W-1:0]               update_tap_data;
  logic                           update_swap;
  logic                           update_skipped;
  logic signed [13:0]             new_offset;
  logic signed [15:0]             new_tilt;
  logic [5:0]                     new_centre;
  logic [6:0]                     new_width;
  logic [11:0]                    new_depth;
  logic [13:0]                    new_scale;
  logic signed [15:0]             fit_slope;
  logic signed [23:0]             fit_offset;
  logic [5:0]                     fit_centre;
  logic [6:0]                     fit_width;
  logic [11:0]                    fit_depth;
  logic [6:0]                     fit_used;

  // LIVE CORRECTION
  logic signed [13:0]             live_offset;
  logic signed [15:0]             live_tilt;
  logic [5:0]                     live_centre;
  logic [6:0]                     live_width;
  logic [11:0]                    live_depth;
  logic [13:0]                    live_scale;

  // HOST REQUESTS AND REGISTERS
  logic                           request_toggle;
  logic                           request_tap_write;
  logic                           request_swap;
  logic                           request_sweep;
  logic                           request_fit;
  logic                           request_band_write;
  logic [TAP_ADDR_W-1:0]          request_index;
  logic [TAP_W-1:0]               request_data;
  logic                           request_taken;
  logic                           host_band_write;
  logic                           auto_update;
  logic                           meter_source;
  logic [3:0]                     dwell_log2;
  logic [11:0]                    target;
  logic [11:0]                    suck_thresh;
  logic [7:0]                     window_enable;
  logic [47:0]                    window_first;
  logic [47:0]                    window_last;

  // STATUS AND READBACK
  logic                           sweep_busy;
  logic                           update_busy;
  logic                           swap_in_flight;
  logic                           live_valid;
  logic                           shadow_ok;
  logic [6:0]                     event_toggle;
  logic [5:0]                     band_read_index;
  logic [11:0]                    band_read_value;
  logic [TAP_ADDR_W-1:0]          live_tap_index;
  logic [TAP_W-1:0]               live_tap_value;

  // RESET SYNCHRONIZERS
  teq_sync u_core_reset_sync (
    .clk         (clk),
    .async_level (rst_n),
    .sync_level  (core_reset_n)
  );

  teq_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .async_level (axi_rst_n),
    .sync_level  (axi_reset_n)
  );

  assign core_rst_req = ~core_reset_n;
  assign axi_rst = ~axi_reset_n;

  // CHAIN START
  teq_chain_start u_chain_start (
    .clk               (clk),
    .rst               (rst),
    .adc_valid         (adc_valid),
    .adc_data          (adc_data),
    .launch_tap_valid  (launch_tap_valid),
    .launch_tap_addr   (launch_tap_addr),
    .launch_tap_data   (launch_tap_data),
    .launch_swap       (launch_swap),
    .tile_rst          (chain_rst[0]),
    .tile_sample       (chain_sample[0]),
    .tile_sample_valid (chain_sample_valid[0]),
    .tile_tap_valid    (chain_tap_valid[0]),
    .tile_tap_addr     (chain_tap_addr[0]),
    .tile_tap_data     (chain_tap_data[0]),
    .tile_swap         (chain_swap[0]),
    .meter_sample      (meter_adc_sample)
  );

  assign chain_sum[0] = '0;
  assign chain_scan[0] = scan_in[TILE_SCAN_CHAINS-1:0];

  // TILES
  // Tile t takes tile t - 1's north pins on its south pins, scan chains too.
  for (genvar t = 0; t < TILES; t++) begin : tile
    teq_tile u_tile (
      .clk              (clk),
      .tile_index       (4'(t)),
      .in_rst           (chain_rst[t]),
      .out_rst          (chain_rst[t+1]),
      .in_sample        (chain_sample[t]),
      .out_sample       (chain_sample[t+1]),
      .in_sample_valid  (chain_sample_valid[t]),
      .out_sample_valid (chain_sample_valid[t+1]),
      .in_sum           (chain_sum[t]),
      .out_sum          (chain_sum[t+1]),
      .out_sum_valid    (chain_sum_valid[t+1]),
      .in_tap_valid     (chain_tap_valid[t]),
      .out_tap_valid    (chain_tap_valid[t+1]),
      .in_tap_addr      (chain_tap_addr[t]),
      .out_tap_addr     (chain_tap_addr[t+1]),
      .in_tap_data      (chain_tap_data[t]),
      .out_tap_data     (chain_tap_data[t+1]),
      .in_swap          (chain_swap[t]),
      .out_swap         (chain_swap[t+1]),
      .scan_en          (scan_en),
      .scan_in          (chain_scan[t]),
      .scan_out         (chain_scan[t+1])
    );
  end

  // CHAIN END
  teq_chain_end u_chain_end (
    .clk            (clk),
    .rst            (rst),
    .chain_rst      (chain_rst[TILES]),
    .tile_sum       (chain_sum[TILES]),
    .tile_sum_valid (chain_sum_valid[TILES]),
    .eq_valid       (eq_valid),
    .eq_data        (eq_data),
    .meter_valid    (meter_eq_valid),
    .meter_sample   (meter_eq_sample)
  );

  // POWER METER
  teq_meter u_meter (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (meter_start),
    .abort         (meter_abort),
    .source_adc    (meter_source_adc),
    .dwell_log2    (dwell_log2),
    .window_enable (window_enable),
    .window_first  (window_first),
    .window_last   (window_last),
    .eq_lanes      (meter_eq_sample),
    .eq_valid      (meter_eq_valid),
    .adc_lanes     (meter_adc_sample),
    .busy          (meter_busy),
    .band_write    (meter_band_write),
    .band_index    (meter_band_index),
    .band_value    (meter_band_value),
    .done          (meter_done),
    .measured_adc  (meter_measured_adc),
    .window_power  (window_power)
  );

  // BAND RESULTS
  teq_band_store u_band_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .meter_write  (meter_band_write),
    .meter_index  (meter_band_index),
    .meter_value  (meter_band_value),
    .host_write   (host_band_write),
    .host_index   (request_index[5:0]),
    .host_value   (request_data),
    .read_index   (band_read_index),
    .read_value   (band_read_value),
    .update_index (update_band_index),
    .update_value (update_band_value)
  );

  // FIT ENGINE AND COEFFICIENT SYNTHESIZER
  teq_update u_update (
    .clk               (clk),
    .rst               (rst),
    .start             (update_start),
    .abort             (update_abort),
    .remove_correction (update_remove_correction),
    .window_enable     (window_enable),
    .window_first      (window_first),
    .window_last       (window_last),
    .band_index        (update_band_index),
    .band_value        (update_band_value),
    .target            (target),
    .suck_thresh       (suck_thresh),
    .live_offset       (live_offset),
    .live_tilt         (live_tilt),
    .live_centre       (live_centre),
    .live_width        (live_width),
    .live_depth        (live_depth),
    .live_scale        (live_scale),
    .busy              (update_engine_busy),
    .streaming         (update_streaming),
    .tap_valid         (update_tap_valid),
    .tap_addr          (update_tap_addr),
    .tap_data          (update_tap_data),
    .swap              (update_swap),
    .skipped           (update_skipped),
    .new_offset        (new_offset),
    .new_tilt          (new_tilt),
    .new_centre        (new_centre),
    .new_width         (new_width),
    .new_depth         (new_depth),
    .new_scale         (new_scale),
    .fit_slope         (fit_slope),
    .fit_offset        (fit_offset),
    .fit_centre        (fit_centre),
    .fit_width         (fit_width),
    .fit_depth         (fit_depth),
    .fit_used          (fit_used)
  );

  // CORE CONTROL
  teq_core_ctrl u_core_ctrl (
    .clk                      (clk),
    .scan_en                  (scan_en),
    .core_rst_req             (core_rst_req),
    .core_rst_ack             (core_rst_ack),
    .axi_rst                  (axi_rst),
    .rst                      (rst),
    .request_toggle           (request_toggle),
    .request_tap_write        (request_tap_write),
    .request_swap             (request_swap),
    .request_sweep            (request_sweep),
    .request_fit              (request_fit),
    .request_band_write       (request_band_write),
    .request_index            (request_index),
    .request_data             (request_data),
    .request_taken            (request_taken),
    .auto_update              (auto_update),
    .meter_source             (meter_source),
    .meter_busy               (meter_busy),
    .meter_done               (meter_done),
    .meter_measured_adc       (meter_measured_adc),
    .meter_start              (meter_start),
    .meter_abort              (meter_abort),
    .meter_source_adc         (meter_source_adc),
    .update_engine_busy       (update_engine_busy),
    .update_streaming         (update_streaming),
    .update_tap_valid         (update_tap_valid),
    .update_tap_addr          (update_tap_addr),
    .update_tap_data          (update_tap_data),
    .update_swap              (update_swap),
    .update_skipped           (update_skipped),
    .new_offset               (new_offset),
    .new_tilt                 (new_tilt),
    .new_centre               (new_centre),
    .new_width                (new_width),
    .new_depth                (new_depth),
    .new_scale                (new_scale),
    .update_start             (update_start),
    .update_abort             (update_abort),
    .update_remove_correction (update_remove_correction),
    .launch_tap_valid         (launch_tap_valid),
    .launch_tap_addr          (launch_tap_addr),
    .launch_tap_data          (launch_tap_data),
    .launch_swap              (launch_swap),
    .band_write               (host_band_write),
    .sweep_busy               (sweep_busy),
    .update_busy              (update_busy),
    .swap_in_flight           (swap_in_flight),
    .live_valid               (live_valid),
    .shadow_ok                (shadow_ok),
    .event_toggle             (event_toggle),
    .live_offset              (live_offset),
    .live_tilt                (live_tilt),
    .live_centre              (live_centre),
    .live_width               (live_width),
    .live_depth               (live_depth),
    .live_scale               (live_scale),
    .live_tap_index           (live_tap_index),
    .live_tap_value           (live_tap_value)
  );

  // AXI4-LITE REGISTERS
  teq_axi_regs u_axi_regs (
    .axi_clk            (axi_clk),
    .axi_rst            (axi_rst),
    .core_rst_req       (core_rst_req),
    .core_rst_ack       (core_rst_ack),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .irq                (irq),
    .request_toggle     (request_toggle),
    .request_tap_write  (request_tap_write),
    .request_swap       (request_swap),
    .request_sweep      (request_sweep),
    .request_fit        (request_fit),
    .request_band_write (request_band_write),
    .request_index      (request_index),
    .request_data       (request_data),
    .request_taken      (request_taken),
    .auto_update        (auto_update),
    .meter_source       (meter_source),
    .dwell_log2         (dwell_log2),
    .target             (target),
    .suck_thresh        (suck_thresh),
    .window_enable      (window_enable),
    .window_first       (window_first),
    .window_last        (window_last),
    .sweep_busy         (sweep_busy),
    .update_busy        (update_busy),
    .swap_in_flight     (swap_in_flight),
    .live_valid         (live_valid),
    .shadow_ok          (shadow_ok),
    .event_toggle       (event_toggle),
    .window_power       (window_power),
    .fit_slope          (fit_slope),
    .fit_offset         (fit_offset),
    .fit_centre         (fit_centre),
    .fit_width          (fit_width),
    .fit_depth          (fit_depth),
    .fit_used           (fit_used),
    .live_offset        (live_offset),
    .live_tilt          (live_tilt),
    .live_centre        (live_centre),
    .live_width         (live_width),
    .live_depth         (live_depth),
    .live_scale         (live_scale),
    .band_read_index    (band_read_index),
    .band_read_value    (band_read_value),
    .live_tap_index     (live_tap_index),
    .live_tap_value     (live_tap_value)
  );

  // SCAN
  // Chains 4 and 5, for the top's own clk and axi_clk flops, are stitched
  // after synthesis, so the RTL leaves them open.
  assign scan_out = {2'b00, chain_scan[TILES]};

endmodule
