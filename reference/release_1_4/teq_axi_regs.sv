// AXI4-Lite register slave and the sending side of the host request channel.
module teq_axi_regs
  import teq_pkg::*;
(
  input  logic                      axi_clk,
  input  logic                      axi_rst,
  input  logic                      core_rst_req,
  output logic                      core_rst_ack,

  // AXI4-LITE SLAVE
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  input  logic [11:0]               s_axi_araddr,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic                      irq,

  // HOST REQUESTS
  output logic                      request_toggle,
  output logic                      request_tap_write,
  output logic                      request_swap,
  output logic                      request_sweep,
  output logic                      request_fit,
  output logic                      request_band_write,
  output logic [TAP_ADDR_W-1:0]     request_index,
  output logic [TAP_W-1:0]          request_data,
  input  logic                      request_taken,

  // CONTROL REGISTERS
  output logic                      auto_update,
  output logic                      meter_source,
  output logic [3:0]                dwell_log2,
  output logic [11:0]               target,
  output logic [11:0]               suck_thresh,
  output logic [7:0]                window_enable,
  output logic [47:0]               window_first,
  output logic [47:0]               window_last,

  // CORE STATUS AND EVENTS
  input  logic                      sweep_busy,
  input  logic                      update_busy,
  input  logic                      swap_in_flight,
  input  logic                      live_valid,
  input  logic                      shadow_ok,
  input  logic [6:0]                event_toggle,      // EVENTS bits 6 to 0

  // RESULTS
  input  logic [95:0]               window_power,
  input  logic signed [15:0]        fit_slope,
  input  logic signed [23:0]        fit_offset,
  input  logic [5:0]                fit_centre,
  input  logic [6:0]                fit_width,
  input  logic [11:0]               fit_depth,
  input  logic [6:0]                fit_used,
  input  logic signed [13:0]        live_offset,
  input  logic signed [15:0]        live_tilt,
  input  logic [5:0]                live_centre,
  input  logic [6:0]                live_width,
  input  logic [11:0]               live_depth,
  input  logic [13:0]               live_scale,
  output logic [5:0]                band_read_index,
  input  logic [11:0]               band_read_value,
  output logic [TAP_ADDR_W-1:0]     live_tap_index,
  input  logic [TAP_W-1:0]          live_tap_value
);

  // REGISTER INDICES
  // Byte address bits 11 to 2, so the two lowest address bits are ignored.
  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CTRL_INDEX = 10'h001;
  localparam logic [9:0] COMMAND_INDEX = 10'h002;
  localparam logic [9:0] STATUS_INDEX = 10'h003;
  localparam logic [9:0] EVENTS_INDEX = 10'h004;
  localparam logic [9:0] IRQ_ENABLE_INDEX = 10'h005;
  localparam logic [9:0] DWELL_INDEX = 10'h006;
  localparam logic [9:0] TARGET_INDEX = 10'h007;
  localparam logic [9:0] SUCK_INDEX = 10'h008;
  localparam logic [9:0] TAP_INDEX_INDEX = 10'h009;
  localparam logic [9:0] TAP_DATA_INDEX = 10'h00A;
  localparam logic [9:0] BAND_INDEX_INDEX = 10'h00B;
  localparam logic [9:0] BAND_DATA_INDEX = 10'h00C;
  localparam logic [9:0] FIT_SLOPE_INDEX = 10'h020;
  localparam logic [9:0] FIT_OFFSET_INDEX = 10'h021;
  localparam logic [9:0] FIT_SUCKOUT_INDEX = 10'h022;
  localparam logic [9:0] FIT_USED_INDEX = 10'h023;
  localparam logic [9:0] LIVE_OFFSET_INDEX = 10'h024;
  localparam logic [9:0] LIVE_TILT_INDEX = 10'h025;
  localparam logic [9:0] LIVE_SUCKOUT_INDEX = 10'h026;
  localparam logic [9:0] LIVE_SCALE_INDEX = 10'h027;
  localparam logic [6:0] WINDOW_GROUP = 7'h02;              // 0x040 to 0x05C
  localparam logic [6:0] WINDOW_POWER_GROUP = 7'h03;        // 0x060 to 0x07C
  localparam logic [3:0] BAND_GROUP = 4'h1;                 // 0x100 to 0x1FC
  localparam int LIVE_TAP_BASE = 128;                       // 0x200

  localparam logic [31:0] ID_VALUE = {24'h544551, 8'(TAPS_PER_TILE)};
  localparam logic [3:0] DWELL_MAX = 4'd10;

  logic                      core_rst_seen_q;
  logic                      core_rst_ack_q;
  logic                      core_reset_event;
  logic                      port_open;

  logic                      request_address;
  logic                      request_full;
  logic                      awready_q;
  logic [9:0]                write_index_q;
  logic [31:0]               write_data_q;
  logic                      write_strobe_full_q;
  logic                      bvalid_q;
  logic                      bresp_error_q;

  logic                      arready_q;
  logic [9:0]                read_index_q;
  logic                      rvalid_q;
  logic [31:0]               rdata_q;
  logic [31:0]               read_value;
  logic                      read_live_tap;

  logic                      write_fire;
  logic                      write_window;
  logic [2:0]                write_window_number;
  logic                      write_control;
  logic                      write_writable;
  logic                      command_multiple;
  logic                      command_any;
  logic                      write_ok;
  logic                      write_command;
  logic                      write_tap_data;
  logic                      write_band_data;

  logic                      auto_update_q;
  logic                      meter_source_q;
  logic [3:0]                dwell_log2_q;
  logic [11:0]               target_q;
  logic [11:0]               suck_thresh_q;
  logic [TAP_ADDR_W-1:0]     tap_index_q;
  logic [TAP_ADDR_W-1:0]     tap_index_next;
  logic [5:0]                band_index_q;
  logic [7:0]                window_enable_q;
  logic [7:0][5:0]           window_first_q;
  logic [7:0][5:0]           window_last_q;
  logic [7:0]                irq_enable_q;
  logic [7:0]                irq_enable_next;

  logic [6:0]                core_event;
  logic [7:0]                event_set;
  logic [7:0]                event_clear;
  logic [7:0]                events_next;
  logic [7:0]                events_q;
  logic                      irq_q;

  logic                      request_toggle_q;
  logic                      request_tap_write_q;
  logic                      request_swap_q;
  logic                      request_sweep_q;
  logic                      request_fit_q;
  logic                      request_band_write_q;
  logic [TAP_ADDR_W-1:0]     request_index_q;
  logic [TAP_W-1:0]          request_data_q;

  // CORE RESET HANDSHAKE
  // The ready outputs fall at the first edge that sees the core's request,
  // and the acknowledge follows one cycle later. Neither register has a
  // reset, so a core reset during an AXI reset still completes.
  always_ff @(posedge axi_clk) begin
    core_rst_seen_q <= core_rst_req;
    core_rst_ack_q <= core_rst_req & core_rst_seen_q;
  end

  assign core_rst_ack = core_rst_ack_q;
  assign core_reset_event = core_rst_req & core_rst_seen_q & ~core_rst_ack_q;
  assign port_open = ~axi_rst & ~core_rst_req;

  // WRITE HANDSHAKE
  // awready and wready are raised one cycle after both valids are seen, so a
  // request write can be held off while the channel is full and every other
  // register stays writable. The valids may not fall before the handshake,
  // so a raised ready completes it at the next edge.
  assign request_address = (s_axi_awaddr[11:2] == COMMAND_INDEX) | (s_axi_awaddr[11:2] == TAP_DATA_INDEX) | (s_axi_awaddr[11:2] == BAND_DATA_INDEX);
  assign request_full = request_toggle_q ^ request_taken;
  assign write_fire = awready_q;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      awready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_error_q <= 1'b0;
    end else begin
      awready_q <= s_axi_awvalid & s_axi_wvalid & ~awready_q & ~bvalid_q & port_open & ~(request_address & request_full);
      bvalid_q <= write_fire | (bvalid_q & ~s_axi_bready);
      if (write_fire) begin
        bresp_error_q <= ~write_ok;
      end
    end
    write_index_q <= s_axi_awaddr[11:2];
    write_data_q <= s_axi_wdata;
    write_strobe_full_q <= &s_axi_wstrb;
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready = awready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = {bresp_error_q, 1'b0};

  // WRITE DECODE
  assign write_window = write_index_q[9:3] == WINDOW_GROUP;
  assign write_window_number = write_index_q[2:0];
  assign write_control = (write_index_q >= CTRL_INDEX) & (write_index_q <= BAND_DATA_INDEX) & (write_index_q != STATUS_INDEX);
  assign write_writable = write_control | write_window;
  assign command_multiple = (write_data_q[0] & write_data_q[1]) | (write_data_q[0] & write_data_q[2]) | (write_data_q[1] & write_data_q[2]);
  assign command_any = |write_data_q[2:0];
  assign write_ok = write_writable & write_strobe_full_q & ~((write_index_q == COMMAND_INDEX) & command_multiple);

  // A COMMAND write with no bit set answers OKAY and sends no request.
  assign write_command = write_fire & write_ok & (write_index_q == COMMAND_INDEX) & command_any;
  assign write_tap_data = write_fire & write_ok & (write_index_q == TAP_DATA_INDEX);
  assign write_band_data = write_fire & write_ok & (write_index_q == BAND_DATA_INDEX);

  // CONTROL REGISTERS
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      auto_update_q <= 1'b1;
      meter_source_q <= 1'b0;
      dwell_log2_q <= 4'd4;
      target_q <= 12'd1024;
      suck_thresh_q <= 12'd48;
    end else if (write_fire & write_ok) begin
      if (write_index_q == CTRL_INDEX) begin
        auto_update_q <= write_data_q[0];
        meter_source_q <= write_data_q[1];
      end
      if (write_index_q == DWELL_INDEX) begin
        dwell_log2_q <= (write_data_q[3:0] > DWELL_MAX) ? DWELL_MAX : write_data_q[3:0];
      end
      if (write_index_q == TARGET_INDEX) begin
        target_q <= write_data_q[11:0];
      end
      if (write_index_q == SUCK_INDEX) begin
        suck_thresh_q <= write_data_q[11:0];
      end
    end
  end

  assign auto_update = auto_update_q;
  assign meter_source = meter_source_q;
  assign dwell_log2 = dwell_log2_q;
  assign target = target_q;
  assign suck_thresh = suck_thresh_q;

  // CHANNEL WINDOWS
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      window_enable_q <= '0;
      window_first_q <= '0;
      window_last_q <= '0;
    end else if (write_fire & write_ok & write_window) begin
      window_enable_q[write_window_number] <= write_data_q[31];
      window_first_q[write_window_number] <= write_data_q[5:0];
      window_last_q[write_window_number] <= write_data_q[13:8];
    end
  end

  assign window_enable = window_enable_q;
  assign window_first = window_first_q;
  assign window_last = window_last_q;

  // TAP AND BAND INDICES
  // TAP_INDEX keeps any 7-bit value written, and wraps to 0 after 16T - 1 or
  // after a value beyond it.
  assign tap_index_next = (tap_index_q >= TAP_ADDR_W'(TAPS - 1)) ? '0 : tap_index_q + 1'b1;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      tap_index_q <= '0;
      band_index_q <= '0;
    end else begin
      if (write_fire & write_ok & (write_index_q == TAP_INDEX_INDEX)) begin
        tap_index_q <= write_data_q[TAP_ADDR_W-1:0];
      end else if (write_tap_data) begin
        tap_index_q <= tap_index_next;
      end
      if (write_fire & write_ok & (write_index_q == BAND_INDEX_INDEX)) begin
        band_index_q <= write_data_q[5:0];
      end else if (write_band_data) begin
        band_index_q <= band_index_q + 1'b1;
      end
    end
  end

  // REQUEST CHANNEL SENDER
  // One entry, full while the toggle differs from the core's taken toggle.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      request_toggle_q <= 1'b0;
      request_tap_write_q <= 1'b0;
      request_swap_q <= 1'b0;
      request_sweep_q <= 1'b0;
      request_fit_q <= 1'b0;
      request_band_write_q <= 1'b0;
      request_index_q <= '0;
      request_data_q <= '0;
    end else if (write_command | write_tap_data | write_band_data) begin
      request_toggle_q <= ~request_toggle_q;
      request_tap_write_q <= write_tap_data;
      request_swap_q <= write_command & write_data_q[1];
      request_sweep_q <= write_command & write_data_q[0];
      request_fit_q <= write_command & write_data_q[2];
      request_band_write_q <= write_band_data;
      request_index_q <= write_tap_data ? tap_index_q : TAP_ADDR_W'(band_index_q);
      request_data_q <= write_data_q[TAP_W-1:0];
    end
  end

  assign request_toggle = request_toggle_q;
  assign request_tap_write = request_tap_write_q;
  assign request_swap = request_swap_q;
  assign request_sweep = request_sweep_q;
  assign request_fit = request_fit_q;
  assign request_band_write = request_band_write_q;
  assign request_index = request_index_q;
  assign request_data = request_data_q;

  // EVENTS
  // The core's toggles are taken without an event while either domain is in
  // reset. The core acknowledge covers every cycle of the core's reset.
  teq_event_rx #(
    .WIDTH (7)
  ) u_event_rx (
    .clk          (axi_clk),
    .hold         (axi_rst | core_rst_ack_q),
    .event_toggle (event_toggle),
    .event_pulse  (core_event)
  );

  assign event_set = {core_reset_event, core_event};
  assign event_clear = (write_fire & write_ok & (write_index_q == EVENTS_INDEX)) ? write_data_q[7:0] : '0;
  assign irq_enable_next = (write_fire & write_ok & (write_index_q == IRQ_ENABLE_INDEX)) ? write_data_q[7:0] : irq_enable_q;

  // An event that arrives with its W1C write stays set. irq follows the
  // next state, so it changes in the same cycle as EVENTS and IRQ_ENABLE.
  assign events_next = (events_q & ~event_clear) | event_set;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      events_q <= '0;
      irq_enable_q <= '0;
      irq_q <= 1'b0;
    end else begin
      events_q <= events_next;
      irq_enable_q <= irq_enable_next;
      irq_q <= |(events_next & irq_enable_next);
    end
  end

  assign irq = irq_q;

  // READ HANDSHAKE
  assign read_live_tap = (read_index_q >= 10'(LIVE_TAP_BASE)) & (read_index_q < 10'(LIVE_TAP_BASE + TAPS));
  assign band_read_index = read_index_q[5:0];
  assign live_tap_index = read_index_q[TAP_ADDR_W-1:0];

  always_comb begin
    read_value = '0;
    if (read_index_q[9:6] == BAND_GROUP) begin
      read_value = {20'b0, band_read_value};
    end else if (read_live_tap) begin
      read_value = {{(32-TAP_W){live_tap_value[TAP_W-1]}}, live_tap_value};
    end else if (read_index_q[9:3] == WINDOW_GROUP) begin
      read_value = {window_enable_q[read_index_q[2:0]], 17'b0, window_last_q[read_index_q[2:0]], 2'b0, window_first_q[read_index_q[2:0]]};
    end else if (read_index_q[9:3] == WINDOW_POWER_GROUP) begin
      read_value = {20'b0, window_power[12*read_index_q[2:0] +: 12]};
    end else begin
      case (read_index_q)
        ID_INDEX:           read_value = ID_VALUE;
        CTRL_INDEX:         read_value = {30'b0, meter_source_q, auto_update_q};
        STATUS_INDEX:       read_value = {26'b0, request_full, shadow_ok, live_valid, swap_in_flight, update_busy, sweep_busy};
        EVENTS_INDEX:       read_value = {24'b0, events_q};
        IRQ_ENABLE_INDEX:   read_value = {24'b0, irq_enable_q};
        DWELL_INDEX:        read_value = {28'b0, dwell_log2_q};
        TARGET_INDEX:       read_value = {20'b0, target_q};
        SUCK_INDEX:         read_value = {20'b0, suck_thresh_q};
        TAP_INDEX_INDEX:    read_value = {{(32-TAP_ADDR_W){1'b0}}, tap_index_q};
        BAND_INDEX_INDEX:   read_value = {26'b0, band_index_q};
        FIT_SLOPE_INDEX:    read_value = 32'(fit_slope);
        FIT_OFFSET_INDEX:   read_value = 32'(fit_offset);
        FIT_SUCKOUT_INDEX:  read_value = {4'b0, fit_depth, 1'b0, fit_width, 2'b0, fit_centre};
        FIT_USED_INDEX:     read_value = {25'b0, fit_used};
        LIVE_OFFSET_INDEX:  read_value = 32'(live_offset);
        LIVE_TILT_INDEX:    read_value = 32'(live_tilt);
        LIVE_SUCKOUT_INDEX: read_value = {4'b0, live_depth, 1'b0, live_width, 2'b0, live_centre};
        LIVE_SCALE_INDEX:   read_value = {18'b0, live_scale};
        default:            read_value = '0;
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      arready_q <= s_axi_arvalid & ~arready_q & ~rvalid_q & port_open;
      rvalid_q <= arready_q | (rvalid_q & ~s_axi_rready);
      if (arready_q) begin
        rdata_q <= read_value;
      end
    end
    read_index_q <= s_axi_araddr[11:2];
  end

  assign s_axi_arready = arready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = 2'b00;

endmodule
