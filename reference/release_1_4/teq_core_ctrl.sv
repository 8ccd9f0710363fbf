// Core side control of host requests, sweeps, updates and the tap bus.
module teq_core_ctrl
  import teq_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  // RESETS
  input  logic                      core_rst_req,
  input  logic                      core_rst_ack,
  input  logic                      axi_rst,
  output logic                      rst,

  // HOST REQUESTS
  input  logic                      request_toggle,
  input  logic                      request_tap_write,
  input  logic                      request_swap,
  input  logic                      request_sweep,
  input  logic                      request_fit,
  input  logic                      request_band_write,
  input  logic [TAP_ADDR_W-1:0]     request_index,
  input  logic [TAP_W-1:0]          request_data,
  output logic                      request_taken,

  // CONTROL REGISTERS
  input  logic                      auto_update,
  input  logic                      meter_source,

  // METER
  input  logic                      meter_busy,
  input  logic                      meter_done,
  input  logic                      meter_measured_adc,
  output logic                      meter_start,
  output logic                      meter_abort,
  output logic                      meter_source_adc,

  // UPDATE
  input  logic                      update_engine_busy,
  input  logic                      update_streaming,
  input  logic                      update_tap_valid,
  input  logic [TAP_ADDR_W-1:0]     update_tap_addr,
  input  logic [TAP_W-1:0]          update_tap_data,
  input  logic                      update_swap,
  input  logic                      update_skipped,
  input  logic signed [13:0]        new_offset,
  input  logic signed [15:0]        new_tilt,
  input  logic [5:0]                new_centre,
  input  logic [6:0]                new_width,
  input  logic [11:0]               new_depth,
  input  logic [13:0]               new_scale,
  output logic                      update_start,
  output logic                      update_abort,
  output logic                      update_remove_correction,

  // TAP BUS LAUNCH
  output logic                      launch_tap_valid,
  output logic [TAP_ADDR_W-1:0]     launch_tap_addr,
  output logic [TAP_W-1:0]          launch_tap_data,
  output logic                      launch_swap,

  // BAND WRITE
  output logic                      band_write,

  // STATUS AND EVENTS
  output logic                      sweep_busy,
  output logic                      update_busy,
  output logic                      swap_in_flight,
  output logic                      live_valid,
  output logic                      shadow_ok,
  output logic [6:0]                event_toggle,      // EVENTS bits 6 to 0

  // LIVE CORRECTION
  output logic signed [13:0]        live_offset,
  output logic signed [15:0]        live_tilt,
  output logic [5:0]                live_centre,
  output logic [6:0]                live_width,
  output logic [11:0]               live_depth,
  output logic [13:0]               live_scale,

  // LIVE TAP READBACK
  input  logic [TAP_ADDR_W-1:0]     live_tap_index,
  output logic [TAP_W-1:0]          live_tap_value
);

  // Cycles from a swap launch until its first output group has left eq_data
  // (40 at two sum registers per hop, 55 at three).
  localparam int SWAP_FLIGHT = 15 * SUM_HOP + 10;
  localparam logic [TAP_W-1:0] UNIT_TAP = TAP_W'((1 << TAP_FRAC) - 1);

  logic                      request_hold;
  logic                      request_hold_q;
  logic                      request_open;
  logic                      request_waiting;
  logic                      request_taken_q;
  logic                      request_take;

  logic                      bus_free;
  logic                      system_idle;
  logic                      host_tap_go;
  logic                      host_swap_go;
  logic                      host_sweep_go;
  logic                      host_fit_go;
  logic                      host_band_go;
  logic                      host_swap_launch;
  logic                      swap_refused;

  logic                      update_owner;
  logic                      update_swap_launch;
  logic                      update_begin;
  logic                      remove_correction;
  logic                      remove_correction_q;
  logic                      update_start_q;
  logic                      update_run_q;
  logic                      update_flight_q;

  logic                      meter_start_q;
  logic                      sweep_busy_q;
  logic                      sweep_unfit_q;
  logic                      sweep_end;
  logic                      sweep_unfit_now;

  logic [SWAP_FLIGHT-1:0]    flight_q;
  logic                      flight_end;

  logic [TAPS-1:0]           host_bit;
  logic [TAPS-1:0]           bitmap_written;
  logic [TAPS-1:0]           bitmap_q;
  logic                      shadow_ok_q;
  logic                      host_load_lost;
  logic                      host_load_lost_q;

  logic signed [13:0]        live_offset_q;
  logic signed [15:0]        live_tilt_q;
  logic [5:0]                live_centre_q;
  logic [6:0]                live_width_q;
  logic [11:0]               live_depth_q;
  logic [13:0]               live_scale_q;
  logic                      live_valid_q;

  logic [6:0]                event_pulse;

  logic [TAP_W-1:0]              shadow_next;
  logic [TAPS-1:0][TAP_W-1:0]    shadow_tap_q;
  logic [TAPS-1:0][TAP_W-1:0]    live_tap_q;
  logic [TAPS-1:0][TAP_W-1:0]    live_next;
  logic                          live_clk;

  // CORE RESET
  // The AXI side raises its acknowledge only after its ready outputs are
  // low, and the release needs no acknowledge.
  assign rst = core_rst_req & core_rst_ack;

  // HOST REQUEST RECEIVER
  // While either domain is in reset, and for one cycle after, the receiver
  // copies the sender's toggle, so a waiting request is dropped.
  assign request_hold = rst | axi_rst;
  assign request_open = ~request_hold & ~request_hold_q;
  assign request_waiting = request_open & (request_toggle ^ request_taken_q);

  // A swap in the last launch word holds host tap and swap requests for one
  // cycle, so two SWAP_DONE toggles never fall within one axi_clk cycle.
  assign bus_free = ~update_run_q & ~flight_q[0];
  assign system_idle = ~sweep_busy_q & ~meter_busy & ~update_run_q & ~update_engine_busy & ~update_flight_q & ~swap_in_flight;

  assign host_tap_go = request_waiting & request_tap_write & bus_free;
  assign host_swap_go = request_waiting & request_swap & bus_free;
  assign host_sweep_go = request_waiting & request_sweep & system_idle;
  assign host_fit_go = request_waiting & request_fit & system_idle;
  assign host_band_go = request_waiting & request_band_write & system_idle;
  assign request_take = host_tap_go | host_swap_go | host_sweep_go | host_fit_go | host_band_go;

  always_ff @(posedge clk) begin
    request_hold_q <= request_hold;
    if (request_open) begin
      request_taken_q <= request_taken_q ^ request_take;
    end else begin
      request_taken_q <= request_toggle;
    end
  end

  assign request_taken = request_taken_q;
  assign band_write = host_band_go;

  // MANUAL SWAP
  assign host_swap_launch = host_swap_go & shadow_ok_q;
  assign swap_refused = host_swap_go & ~shadow_ok_q;

  // TAP BUS ARBITRATION
  // An AXI reset abandons the update at once, so its outputs are ignored
  // from the first cycle of that reset.
  assign update_owner = update_run_q & ~axi_rst;
  assign update_swap_launch = update_owner & update_swap;

  assign launch_tap_valid = update_owner ? update_tap_valid : host_tap_go;
  assign launch_tap_addr = update_run_q ? update_tap_addr : request_index;
  assign launch_tap_data = update_run_q ? update_tap_data : request_data;
  assign launch_swap = update_swap_launch | host_swap_launch;

  // SWEEP SEQUENCING
  assign sweep_end = sweep_busy_q & meter_done & ~axi_rst;
  assign sweep_unfit_now = sweep_unfit_q | (sweep_busy_q & host_swap_launch);
  assign update_begin = (sweep_end & auto_update & ~sweep_unfit_now) | host_fit_go;

  // The fit removes the live correction from bands measured at the output.
  // After a sweep the sweep's own source decides. For FIT_START over host
  // bands the source that METER_SRC selects at the request decides.
  assign remove_correction = live_valid_q & ~(host_fit_go ? meter_source : meter_measured_adc);

  always_ff @(posedge clk) begin
    if (update_begin) begin
      remove_correction_q <= remove_correction;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | axi_rst) begin
      meter_start_q <= 1'b0;
      sweep_busy_q <= 1'b0;
      sweep_unfit_q <= 1'b0;
      update_start_q <= 1'b0;
      update_run_q <= 1'b0;
    end else begin
      meter_start_q <= host_sweep_go;
      sweep_busy_q <= host_sweep_go | (sweep_busy_q & ~meter_done);
      sweep_unfit_q <= sweep_busy_q & ~meter_done & sweep_unfit_now;
      update_start_q <= update_begin;
      update_run_q <= update_begin | (update_run_q & ~update_swap & ~update_skipped);
    end
  end

  assign meter_start = meter_start_q;
  assign meter_abort = axi_rst;
  assign meter_source_adc = meter_source | ~live_valid_q;

  assign update_start = update_start_q;
  assign update_abort = axi_rst;
  assign update_remove_correction = remove_correction_q;

  // SWAP FLIGHT
  // One stage per cycle of flight, since swaps launched a few cycles apart
  // each raise their own SWAP_DONE. The update's swap is the oldest one in
  // flight, because host swaps wait for it.
  assign flight_end = flight_q[SWAP_FLIGHT-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_q <= '0;
      update_flight_q <= 1'b0;
    end else begin
      flight_q <= {flight_q[SWAP_FLIGHT-2:0], launch_swap};
      update_flight_q <= update_swap_launch | (update_flight_q & ~flight_end);
    end
  end

  assign swap_in_flight = |flight_q;
  assign sweep_busy = sweep_busy_q;
  assign update_busy = update_run_q | update_flight_q;

  // SHADOW STATE
  for (genvar k = 0; k < TAPS; k++) begin : host_decode
    assign host_bit[k] = request_index == TAP_ADDR_W'(k);
  end

  assign bitmap_written = bitmap_q | host_bit;
  assign host_load_lost = update_owner & update_streaming & (|bitmap_q);

  // An update that overwrote part of a host load leaves SHADOW_OK clear after
  // its swap, so the host must write the whole set again before a manual swap.
  always_ff @(posedge clk) begin
    if (rst | update_begin) begin
      host_load_lost_q <= 1'b0;
    end else if (host_load_lost) begin
      host_load_lost_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bitmap_q <= '0;
      shadow_ok_q <= 1'b1;
    end else if (launch_swap) begin
      bitmap_q <= '0;
      shadow_ok_q <= update_swap_launch ? ~host_load_lost_q : shadow_ok_q;
    end else if (update_owner & update_streaming) begin
      bitmap_q <= '0;
      shadow_ok_q <= 1'b0;
    end else if (host_tap_go) begin
      bitmap_q <= bitmap_written;
      shadow_ok_q <= shadow_ok_q | (&bitmap_written);
    end
  end

  assign shadow_ok = shadow_ok_q;

  // LIVE CORRECTION
  always_ff @(posedge clk) begin
    if (rst) begin
      live_offset_q <= '0;
      live_tilt_q <= '0;
      live_centre_q <= '0;
      live_width_q <= '0;
      live_depth_q <= '0;
      live_scale_q <= '0;
      live_valid_q <= 1'b1;
    end else if (update_swap_launch) begin
      live_offset_q <= new_offset;
      live_tilt_q <= new_tilt;
      live_centre_q <= new_centre;
      live_width_q <= new_width;
      live_depth_q <= new_depth;
      live_scale_q <= new_scale;
      live_valid_q <= 1'b1;
    end else if (host_swap_launch) begin
      live_valid_q <= 1'b0;
    end
  end

  assign live_offset = live_offset_q;
  assign live_tilt = live_tilt_q;
  assign live_centre = live_centre_q;
  assign live_width = live_width_q;
  assign live_depth = live_depth_q;
  assign live_scale = live_scale_q;
  assign live_valid = live_valid_q;

  // EVENTS
  assign event_pulse[0] = sweep_end;                                               // SWEEP_DONE
  assign event_pulse[1] = flight_end & update_flight_q;                            // UPDATE_DONE
  assign event_pulse[2] = flight_end;                                              // SWAP_DONE
  assign event_pulse[3] = swap_refused;                                            // SWAP_REFUSED
  assign event_pulse[4] = update_owner & update_skipped;                           // UPDATE_SKIPPED
  assign event_pulse[5] = sweep_end & sweep_unfit_now;                             // SWEEP_UNFIT
  assign event_pulse[6] = host_load_lost;                                          // HOST_LOAD_LOST

  teq_event_tx #(
    .WIDTH (7)
  ) u_event_tx (
    .clk          (clk),
    .rst          (rst),
    .event_pulse  (event_pulse),
    .event_toggle (event_toggle)
  );

  // SHADOW TAP MIRROR
  // Copies of the tiles' shadow and active sets for LIVE_TAP readback, each
  // written from the launch word, so they change when a write or swap is
  // launched rather than when it reaches its tile.
  assign shadow_next = rst ? '0 : launch_tap_data;

  for (genvar k = 0; k < TAPS; k++) begin : shadow_word
    logic             write_hit;
    logic             word_clk;
    logic [TAP_W-1:0] tap_q;

    assign write_hit = launch_tap_valid & (launch_tap_addr == TAP_ADDR_W'(k));

    teq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_hit | rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    if (k == 0) begin : unit
      always_ff @(posedge word_clk) begin
        tap_q <= rst ? UNIT_TAP : launch_tap_data;
      end
    end else begin : zero
      always_ff @(posedge word_clk) begin
        tap_q <= shadow_next;
      end
    end

    assign shadow_tap_q[k] = tap_q;
  end

  // LIVE TAP MIRROR
  for (genvar k = 0; k < TAPS; k++) begin : live_word
    if (k == 0) begin : unit
      assign live_next[k] = rst ? UNIT_TAP : shadow_tap_q[k];
    end else begin : zero
      assign live_next[k] = rst ? '0 : shadow_tap_q[k];
    end
  end

  teq_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (launch_swap | rst),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    live_tap_q <= live_next;
  end

  assign live_tap_value = live_tap_q[live_tap_index];

endmodule
