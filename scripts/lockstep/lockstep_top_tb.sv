module lockstep_top_tb;

  import teq_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NAMES = 26;
  localparam int UNMAPPED = NAMES - 1;
  localparam int SLOT_COMMAND = 2;
  localparam int SLOT_STATUS = 3;
  localparam int SLOT_EVENTS = 4;
  localparam int SLOT_DWELL_LOG2 = 6;
  localparam int EVENT_BITS = 8;
  localparam int SEGMENTS = 4;                             // one reset episode in each

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_EVENTS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_DWELL_LOG2 = 12'h018;
  localparam logic [11:0] REG_TARGET = 12'h01C;
  localparam logic [11:0] REG_SUCK_THRESH = 12'h020;
  localparam logic [11:0] REG_TAP_INDEX = 12'h024;
  localparam logic [11:0] REG_TAP_DATA = 12'h028;
  localparam logic [11:0] REG_BAND_INDEX = 12'h02C;
  localparam logic [11:0] REG_BAND_DATA = 12'h030;
  localparam logic [11:0] REG_WINDOW = 12'h040;

  localparam logic [31:0] COMMAND_SWEEP_START = 32'h1;
  localparam logic [31:0] COMMAND_MANUAL_SWAP = 32'h2;
  localparam logic [31:0] COMMAND_FIT_START = 32'h4;

  localparam logic [31:0] STATUS_BUSY = 32'h27;            // sweep, update, swap in flight, request pending
  localparam int EVENT_SWEEP_DONE = 0;
  localparam int EVENT_UPDATE_DONE = 1;
  localparam int EVENT_SWAP_DONE = 2;

  string names [NAMES] = '{"ID", "CTRL", "COMMAND", "STATUS", "EVENTS", "IRQ_ENABLE", "DWELL_LOG2", "TARGET",
                           "SUCK_THRESH", "TAP_INDEX", "TAP_DATA", "BAND_INDEX", "BAND_DATA", "WINDOW",
                           "WINDOW_POWER", "FIT_SLOPE", "FIT_OFFSET", "FIT_SUCKOUT", "FIT_USED", "LIVE_OFFSET",
                           "LIVE_TILT", "LIVE_SUCKOUT", "LIVE_SCALE", "BAND", "LIVE_TAP", "unmapped"};
  string event_names [EVENT_BITS] = '{"SWEEP_DONE", "UPDATE_DONE", "SWAP_DONE", "SWAP_REFUSED", "UPDATE_SKIPPED",
                                      "SWEEP_UNFIT", "HOST_LOAD_LOST", "CORE_RESET"};

  // SHARED INPUTS
  logic                      clk = 1'b0;
  logic                      axi_clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      axi_rst_n = 1'b0;
  logic                      adc_valid = 1'b0;
  logic [LANES*SAMPLE_W-1:0] adc_data = '0;
  logic [11:0]               s_axi_awaddr = '0;
  logic                      s_axi_awvalid = 1'b0;
  logic [31:0]               s_axi_wdata = '0;
  logic [3:0]                s_axi_wstrb = '0;
  logic                      s_axi_wvalid = 1'b0;
  logic                      s_axi_bready = 1'b0;
  logic [11:0]               s_axi_araddr = '0;
  logic                      s_axi_arvalid = 1'b0;
  logic                      s_axi_rready = 1'b0;
  logic                      scan_en = 1'b0;
  logic [5:0]                scan_in = '0;

  // OUTPUTS OF EACH COPY
  logic                      new_eq_valid, ref_eq_valid;
  logic [LANES*OUT_W-1:0]    new_eq_data, ref_eq_data;
  logic                      new_awready, ref_awready;
  logic                      new_wready, ref_wready;
  logic [1:0]                new_bresp, ref_bresp;
  logic                      new_bvalid, ref_bvalid;
  logic                      new_arready, ref_arready;
  logic [31:0]               new_rdata, ref_rdata;
  logic [1:0]                new_rresp, ref_rresp;
  logic                      new_rvalid, ref_rvalid;
  logic                      new_irq, ref_irq;
  logic [5:0]                new_scan_out, ref_scan_out;

  teq_top u_new (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .eq_valid      (new_eq_valid),
    .eq_data       (new_eq_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (new_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (new_wready),
    .s_axi_bresp   (new_bresp),
    .s_axi_bvalid  (new_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (new_arready),
    .s_axi_rdata   (new_rdata),
    .s_axi_rresp   (new_rresp),
    .s_axi_rvalid  (new_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (new_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (new_scan_out)
  );

  ref_teq_top u_ref (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .eq_valid      (ref_eq_valid),
    .eq_data       (ref_eq_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (ref_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (ref_wready),
    .s_axi_bresp   (ref_bresp),
    .s_axi_bvalid  (ref_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (ref_arready),
    .s_axi_rdata   (ref_rdata),
    .s_axi_rresp   (ref_rresp),
    .s_axi_rvalid  (ref_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (ref_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out)
  );

  // RUN STATE
  real period_ns = 0.8333;
  int seed = 1;
  int cycles = 80000;
  int cycle = 0;
  int mismatches = 0;
  int show_limit = 16;

  // RANDOM NUMBERS
  // Our own xorshift generator, so a seed gives the same stimulus in every
  // simulator.
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  // COMPARE
  function automatic void compare(string port, logic [63:0] new_value, logic [63:0] ref_value, string phase);
    if (new_value !== ref_value) begin
      mismatches++;
      if (mismatches <= show_limit)
        $display("MISMATCH cycle %0d %s %s: teq_top 0x%0h, release 1.4 0x%0h", cycle, phase, port, new_value,
                 ref_value);
    end
  endfunction

  function automatic void compare_outputs(string phase);
    compare("eq_valid", 64'(new_eq_valid), 64'(ref_eq_valid), phase);
    compare("eq_data", 64'(new_eq_data), 64'(ref_eq_data), phase);
    compare("s_axi_awready", 64'(new_awready), 64'(ref_awready), phase);
    compare("s_axi_wready", 64'(new_wready), 64'(ref_wready), phase);
    compare("s_axi_bresp", 64'(new_bresp), 64'(ref_bresp), phase);
    compare("s_axi_bvalid", 64'(new_bvalid), 64'(ref_bvalid), phase);
    compare("s_axi_arready", 64'(new_arready), 64'(ref_arready), phase);
    compare("s_axi_rdata", 64'(new_rdata), 64'(ref_rdata), phase);
    compare("s_axi_rresp", 64'(new_rresp), 64'(ref_rresp), phase);
    compare("s_axi_rvalid", 64'(new_rvalid), 64'(ref_rvalid), phase);
    compare("irq", 64'(new_irq), 64'(ref_irq), phase);
    compare("scan_out", 64'(new_scan_out), 64'(ref_scan_out), phase);
  endfunction

  // COVERAGE
  int reads [NAMES];
  int writes_okay [NAMES];
  int writes_refused [NAMES];
  int events_seen [EVENT_BITS];
  bit event_pending [EVENT_BITS];
  int core_resets = 0;
  int axi_resets = 0;
  int sweep_commands = 0;
  int swap_commands = 0;
  int fit_commands = 0;
  int tap_loads = 0;
  int band_loads = 0;
  int valid_words = 0;
  int gap_words = 0;
  int eq_valid_cycles = 0;
  int irq_cycles = 0;

  function automatic int register_slot(logic [11:0] address);
    int word;

    word = int'(address[11:2]);
    if (word <= 12)
      return word;
    if (word >= 16 && word < 24)
      return 13;
    if (word >= 24 && word < 32)
      return 14;
    if (word >= 32 && word < 40)
      return 15 + word - 32;
    if (word >= 64 && word < 128)
      return 23;
    if (word >= 128 && word < 128 + TAPS)
      return 24;
    return UNMAPPED;
  endfunction

  // An address of the slot's group, with random lowest bits that the port ignores
  function automatic logic [11:0] slot_address(int slot);
    int word;

    case (slot)
      13: word = 16 + below(8);
      14: word = 24 + below(8);
      23: word = 64 + below(64);
      24: word = 128 + below(TAPS);
      UNMAPPED: begin
        case (below(4))
          0: word = 13 + below(3);
          1: word = 40 + below(24);
          2: word = 128 + TAPS + below(256 - 128 - TAPS);
          default: word = 256 + below(768);
        endcase
      end
      default: word = (slot <= 12) ? slot : 32 + slot - 15;
    endcase
    return {10'(word), chance(10) ? 2'(below(4)) : 2'b00};
  endfunction

  // SAMPLE STREAM
  // A stream setting lasts a few thousand cycles: the share of words with
  // adc_valid low, full-scale samples, and noise that is white or tilted
  // towards low frequencies so that fits find a slope.
  int gap_percent = 0;
  int full_scale_percent = 0;
  int stream_shift = 0;
  bit stream_tilted = 1'b0;
  int stream_left = 0;
  int tilted_sample = 0;

  function automatic logic [SAMPLE_W-1:0] next_sample();
    int value;

    if (chance(full_scale_percent))
      return chance(50) ? 12'h7FF : 12'h800;
    value = int'($signed(12'(random32()))) >>> stream_shift;
    if (stream_tilted) begin
      tilted_sample = (3 * tilted_sample) / 4 + value / 2;
      value = tilted_sample;
    end
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return SAMPLE_W'(value);
  endfunction

  function automatic void drive_samples();
    if (stream_left == 0) begin
      stream_left = between(500, 6000);
      case (below(4))
        0: gap_percent = 0;
        1: gap_percent = 5;
        2: gap_percent = 30;
        default: gap_percent = 90;
      endcase
      full_scale_percent = chance(20) ? 10 : 0;
      stream_shift = below(4);
      stream_tilted = chance(50);
    end
    stream_left--;

    adc_valid = !chance(gap_percent);
    for (int lane = 0; lane < LANES; lane++)
      adc_data[SAMPLE_W*lane +: SAMPLE_W] = next_sample();
    if (adc_valid)
      valid_words++;
    else
      gap_words++;
    scan_in = 6'(random32());
  endfunction

  // RESETS
  // Each quarter of the run holds one reset episode at a random time: a core
  // reset, an AXI reset, or both, overlapping. The first two quarters take
  // one of each kind. Half of the resets last only a few cycles, because a
  // pulse near the synchronizers' reach is where the two clock domains can
  // disagree about whether a reset took place.
  int episode_start [SEGMENTS];
  int episode_kind [SEGMENTS];                             // 0 core, 1 AXI, 2 both
  int core_release = -1;
  int axi_release = -1;

  function automatic void plan_resets();
    int segment_cycles;

    segment_cycles = cycles / SEGMENTS;
    for (int s = 0; s < SEGMENTS; s++) begin
      episode_start[s] = s * segment_cycles + between(segment_cycles / 8, segment_cycles - segment_cycles / 8);
      episode_kind[s] = (s < 2) ? s : below(3);
    end
    if (chance(50)) begin
      episode_kind[0] = 1;
      episode_kind[1] = 0;
    end
  endfunction

  function automatic void drive_resets();
    for (int s = 0; s < SEGMENTS; s++) begin
      if (cycle == episode_start[s]) begin
        if (episode_kind[s] != 1 && rst_n) begin
          rst_n = 1'b0;
          core_release = cycle + (chance(50) ? between(1, 8) : between(9, 80));
          core_resets++;
        end
        if (episode_kind[s] != 0 && axi_rst_n) begin
          axi_rst_n = 1'b0;
          axi_release = cycle + 2 * (chance(50) ? between(1, 3) : between(4, 24)) + below(2);
          axi_resets++;
          master_reset();
        end
      end
    end
    if (cycle == core_release)
      rst_n = 1'b1;
    if (cycle == axi_release) begin
      axi_rst_n = 1'b1;
      after_axi_reset();
    end
  endfunction

  // AXI MASTER
  // One write and one read may be in progress at a time. Each valid rises
  // after a random number of axi_clk cycles and holds until its handshake,
  // and each ready of the master rises before or after the valid it waits
  // for. The master steps on the falling clk edge after each axi_clk edge;
  // the handshakes are taken just before the edge.
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } write_t;

  write_t write_queue [$];
  logic [11:0] read_queue [$];

  bit       write_busy = 1'b0;
  write_t   write_now;
  bit       aw_done, w_done;
  int       aw_wait, w_wait, b_wait;
  bit       read_busy = 1'b0;
  logic [11:0] read_now;
  bit       ar_done;
  int       ar_wait, r_wait;
  int       write_idle = 0;
  int       read_idle = 0;
  int       scan_word = 0;

  bit       aw_fire, w_fire, b_fire, ar_fire, r_fire;
  logic [1:0]  b_response;
  logic [31:0] r_data;
  logic [31:0] last_status = '0;
  int          status_age = 0;

  function automatic void master_reset();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    {aw_fire, w_fire, b_fire, ar_fire, r_fire} = '0;
    write_queue.delete();
    read_queue.delete();
    foreach (event_pending[b])
      event_pending[b] = 1'b0;
  endfunction

  // The registers are back at their reset values. The first write goes out
  // at once and tries a dwell above the largest, which a read then checks.
  // The dwell then comes down from 4, so that sweeps stay short, and every
  // register gets one write of random data.
  bit first_access = 1'b0;

  function automatic void after_axi_reset();
    int order [NAMES];
    int other;
    int swap;

    write_queue.push_back('{REG_DWELL_LOG2, 32'(between(11, 15)), 4'hF});
    write_queue.push_back('{REG_DWELL_LOG2, 32'(below(2)), 4'hF});
    write_queue.push_back('{REG_IRQ_ENABLE, random32() | 32'h4, 4'hF});
    foreach (order[n])
      order[n] = n;
    foreach (order[n]) begin
      other = below(NAMES);
      swap = order[n];
      order[n] = order[other];
      order[other] = swap;
    end
    foreach (order[n])
      if (order[n] != SLOT_DWELL_LOG2 && order[n] != SLOT_COMMAND)
        write_queue.push_back('{slot_address(order[n]), random32(), chance(50) ? 4'hF : 4'(random32())});
    write_idle = 0;
    read_idle = 0;
    first_access = 1'b1;
  endfunction

  function automatic write_t full_write(logic [11:0] address, logic [31:0] data);
    return '{address, data, 4'hF};
  endfunction

  function automatic logic [31:0] random_tap(int bound);
    return 32'(between(-bound, bound)) & 32'hFFF | (random32() & 32'hFFFF_F000 & {32{chance(10)}});
  endfunction

  // Request channel writes wait while the core is busy, and a waiting one
  // stalls the write channel, so they mostly go out when the last STATUS
  // read showed the core idle.
  function automatic void plan_writes();
    bit idle;
    logic [11:0] address;
    logic [31:0] data;
    int bound;
    int first;
    int roll;

    idle = (last_status & STATUS_BUSY) == 0 && status_age < 400;
    roll = below(100);
    if (roll < 21 && !idle && !chance(5))
      roll = between(21, 99);
    if (roll < 12) begin
      case (below(8))
        0, 1, 2, 3: begin
          write_queue.push_back(full_write(REG_COMMAND, COMMAND_SWEEP_START));
          sweep_commands++;
        end
        4: begin
          write_queue.push_back(full_write(REG_COMMAND, COMMAND_MANUAL_SWAP));
          swap_commands++;
        end
        5: begin
          write_queue.push_back(full_write(REG_COMMAND, COMMAND_FIT_START));
          fit_commands++;
        end
        6: write_queue.push_back('{REG_COMMAND, random32() & 32'h7, 4'(random32())});
        default: write_queue.push_back(full_write(REG_COMMAND, chance(50) ? 32'h0 : random32()));
      endcase
    end else if (roll < 16) begin
      bound = chance(30) ? 2047 : between(16, 400);
      write_queue.push_back(full_write(REG_TAP_INDEX, 32'h0));
      for (int k = 0; k < TAPS; k++)
        write_queue.push_back(full_write(REG_TAP_DATA, random_tap(bound)));
      if (chance(70)) begin
        write_queue.push_back(full_write(REG_COMMAND, COMMAND_MANUAL_SWAP));
        swap_commands++;
      end
      tap_loads++;
    end else if (roll < 19) begin
      first = between(0, 127);
      write_queue.push_back(full_write(REG_TAP_INDEX, random32() & 32'hFFFF_FF80 | 32'(first)));
      for (int k = between(1, 24); k > 0; k--)
        write_queue.push_back(full_write(REG_TAP_DATA, random_tap(2047)));
      if (chance(40)) begin
        write_queue.push_back(full_write(REG_COMMAND, COMMAND_FIT_START));
        fit_commands++;
      end
      if (chance(50)) begin
        write_queue.push_back(full_write(REG_COMMAND, COMMAND_MANUAL_SWAP));
        swap_commands++;
      end
    end else if (roll < 21) begin
      write_queue.push_back(full_write(REG_BAND_INDEX, chance(80) ? 32'h0 : random32()));
      first = between(600, 1400);
      bound = between(-12, 12);
      for (int k = 0; k < 64; k++)
        write_queue.push_back(full_write(REG_BAND_DATA, 32'(first + bound * k + between(-20, 20)) & 32'hFFF));
      if (chance(70)) begin
        write_queue.push_back(full_write(REG_COMMAND, COMMAND_FIT_START));
        fit_commands++;
      end
      band_loads++;
    end else if (roll < 26) begin
      write_queue.push_back(full_write(REG_CTRL, chance(80) ? 32'(below(4)) : random32()));
    end else if (roll < 31) begin
      case (below(3))
        0: write_queue.push_back(full_write(REG_IRQ_ENABLE, 32'h4));
        1: write_queue.push_back(full_write(REG_IRQ_ENABLE, random32() | 32'h4));
        default: write_queue.push_back(full_write(REG_IRQ_ENABLE, random32()));
      endcase
    end else if (roll < 39) begin
      write_queue.push_back(full_write(REG_EVENTS, random32()));
    end else if (roll < 42) begin
      write_queue.push_back(full_write(REG_DWELL_LOG2, random32() & 32'hFFFF_FFF0 | 32'(below(2))));
    end else if (roll < 46) begin
      write_queue.push_back(full_write(REG_TARGET, random32()));
    end else if (roll < 50) begin
      write_queue.push_back(full_write(REG_SUCK_THRESH, chance(50) ? 32'(below(200)) : random32()));
    end else if (roll < 60) begin
      first = below(64);
      write_queue.push_back(full_write(REG_WINDOW + 12'(4 * below(8)),
                                       {chance(50), 17'(random32()), 6'(between(first, 63)), 2'(random32()),
                                        6'(first)}));
    end else if (roll < 64) begin
      write_queue.push_back(full_write(REG_BAND_INDEX, random32()));
    end else if (roll < 80) begin
      address = slot_address(below(NAMES));
      data = random32();
      if (register_slot(address) == SLOT_DWELL_LOG2)
        data[3:0] = 4'(below(2));
      write_queue.push_back('{address, data, chance(50) ? 4'hF : 4'(random32())});
    end else begin
      write_idle = between(1, 40);
    end
  endfunction

  function automatic logic [11:0] next_read();
    int roll;

    if (new_irq && chance(80))
      return REG_EVENTS;
    roll = below(100);
    if (roll < 25)
      return REG_EVENTS;
    if (roll < 40)
      return REG_STATUS;
    if (roll < 55) begin
      scan_word = (scan_word + 1) % 256;
      return {10'(scan_word), 2'b00};
    end
    if (roll < 85)
      return slot_address(below(NAMES));
    return 12'(random32());
  endfunction

  function automatic void write_finished();
    int slot;

    slot = register_slot(write_now.address);
    if (b_response == 2'b00)
      writes_okay[slot]++;
    else
      writes_refused[slot]++;
    if (slot == SLOT_DWELL_LOG2 && write_now.data[3:0] > 4'd10) begin
      read_queue.push_back(REG_DWELL_LOG2);
      write_idle = 4;
    end
    if (slot == SLOT_EVENTS && b_response == 2'b00) begin
      for (int b = 0; b < EVENT_BITS; b++)
        if (write_now.data[b])
          event_pending[b] = 1'b0;
    end
  endfunction

  // An EVENTS read counts each bit that is newly set and clears it
  function automatic void read_finished();
    int slot;
    logic [31:0] clear;

    slot = register_slot(read_now);
    reads[slot]++;
    if (slot == SLOT_STATUS) begin
      last_status = r_data;
      status_age = 0;
    end
    if (slot == SLOT_EVENTS) begin
      clear = '0;
      for (int b = 0; b < EVENT_BITS; b++) begin
        if (r_data[b] && !event_pending[b]) begin
          events_seen[b]++;
          event_pending[b] = 1'b1;
        end
        if (r_data[b])
          clear[b] = 1'b1;
      end
      if (clear != 0 && chance(90))
        write_queue.push_front(full_write(REG_EVENTS, clear));
    end
  endfunction

  function automatic int valid_wait();
    return chance(60) ? 0 : between(1, 3);
  endfunction

  function automatic void step_master();
    status_age += 2;

    // Handshakes at the edge just taken
    if (aw_fire) begin
      s_axi_awvalid = 1'b0;
      aw_done = 1'b1;
    end
    if (w_fire) begin
      s_axi_wvalid = 1'b0;
      w_done = 1'b1;
    end
    if (b_fire) begin
      s_axi_bready = 1'b0;
      write_busy = 1'b0;
      write_finished();
    end
    if (ar_fire) begin
      s_axi_arvalid = 1'b0;
      ar_done = 1'b1;
    end
    if (r_fire) begin
      s_axi_rready = 1'b0;
      read_busy = 1'b0;
      read_finished();
    end
    if (!axi_rst_n)
      return;

    // Write channel
    if (!write_busy) begin
      if (write_idle > 0) begin
        write_idle--;
      end else begin
        if (write_queue.size() == 0)
          plan_writes();
        if (write_queue.size() != 0) begin
          write_now = write_queue.pop_front();
          write_busy = 1'b1;
          aw_done = 1'b0;
          w_done = 1'b0;
          aw_wait = first_access ? 0 : valid_wait();
          w_wait = first_access ? 0 : valid_wait();
          first_access = 1'b0;
          b_wait = chance(50) ? -1 : between(0, 2);
        end
      end
    end
    if (write_busy) begin
      if (!aw_done && !s_axi_awvalid) begin
        if (aw_wait == 0) begin
          s_axi_awaddr = write_now.address;
          s_axi_awvalid = 1'b1;
        end else begin
          aw_wait--;
        end
      end
      if (!w_done && !s_axi_wvalid) begin
        if (w_wait == 0) begin
          s_axi_wdata = write_now.data;
          s_axi_wstrb = write_now.strobe;
          s_axi_wvalid = 1'b1;
        end else begin
          w_wait--;
        end
      end
      if (b_wait < 0)
        s_axi_bready = 1'b1;
      else if (aw_done && w_done && new_bvalid) begin
        if (b_wait == 0)
          s_axi_bready = 1'b1;
        else
          b_wait--;
      end
    end

    // Read channel
    if (!read_busy) begin
      if (read_idle > 0) begin
        read_idle--;
      end else if (chance(15) && !first_access) begin
        read_idle = between(1, 20);
      end else begin
        read_now = (read_queue.size() != 0) ? read_queue.pop_front() : next_read();
        read_busy = 1'b1;
        ar_done = 1'b0;
        ar_wait = valid_wait();
        r_wait = chance(50) ? -1 : between(0, 2);
      end
    end
    if (read_busy) begin
      if (!ar_done && !s_axi_arvalid) begin
        if (ar_wait == 0) begin
          s_axi_araddr = read_now;
          s_axi_arvalid = 1'b1;
        end else begin
          ar_wait--;
        end
      end
      if (r_wait < 0)
        s_axi_rready = 1'b1;
      else if (ar_done && new_rvalid) begin
        if (r_wait == 0)
          s_axi_rready = 1'b1;
        else
          r_wait--;
      end
    end

    // Between accesses the payload lines carry noise
    if (!s_axi_awvalid)
      s_axi_awaddr = 12'(random32());
    if (!s_axi_wvalid) begin
      s_axi_wdata = random32();
      s_axi_wstrb = 4'(random32());
    end
    if (!s_axi_arvalid)
      s_axi_araddr = 12'(random32());
  endfunction

  function automatic void take_handshakes();
    aw_fire = s_axi_awvalid && new_awready;
    w_fire = s_axi_wvalid && new_wready;
    b_fire = s_axi_bready && new_bvalid && write_busy && aw_done && w_done;
    ar_fire = s_axi_arvalid && new_arready;
    r_fire = s_axi_rready && new_rvalid && read_busy && ar_done;
    b_response = new_bresp;
    r_data = new_rdata;
  endfunction

  // REPORT
  function automatic int check_nonzero(string what, int count);
    if (count == 0) begin
      $display("COVERAGE MISSING %s", what);
      return 1;
    end
    return 0;
  endfunction

  function automatic void report();
    int missing;
    int writable [12] = '{1, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13};

    $display("seed %0d: %0d clk cycles, %0d valid words, %0d gap words, eq_valid in %0d cycles, irq in %0d cycles",
             seed, cycle, valid_words, gap_words, eq_valid_cycles, irq_cycles);
    $display("%-13s %6s %6s %8s", "register", "reads", "writes", "refused");
    for (int n = 0; n < NAMES; n++)
      $display("%-13s %6d %6d %8d", names[n], reads[n], writes_okay[n], writes_refused[n]);
    $display("core resets %0d, AXI resets %0d", core_resets, axi_resets);
    $display("commands: %0d sweep starts, %0d manual swaps, %0d fit starts; %0d tap sets, %0d band sets loaded",
             sweep_commands, swap_commands, fit_commands, tap_loads, band_loads);
    for (int b = 0; b < EVENT_BITS; b++)
      $display("event %-15s seen %0d", event_names[b], events_seen[b]);

    // A run that stopped at a mismatch is judged by the mismatch alone
    missing = 0;
    if (mismatches != 0) begin
      $display("LOCKSTEP teq_top seed %0d FAIL: %0d mismatches, the first in the lines above", seed, mismatches);
      return;
    end
    for (int n = 0; n < NAMES; n++) begin
      missing += check_nonzero({"reads of ", names[n]}, reads[n]);
      missing += check_nonzero({"writes to ", names[n]}, writes_okay[n] + writes_refused[n]);
    end
    foreach (writable[i])
      missing += check_nonzero({"accepted writes to ", names[writable[i]]}, writes_okay[writable[i]]);
    missing += check_nonzero("core resets", core_resets);
    missing += check_nonzero("AXI resets", axi_resets);
    missing += check_nonzero("SWEEP_DONE", events_seen[EVENT_SWEEP_DONE]);
    missing += check_nonzero("UPDATE_DONE", events_seen[EVENT_UPDATE_DONE]);
    missing += check_nonzero("SWAP_DONE", events_seen[EVENT_SWAP_DONE]);
    missing += check_nonzero("eq_valid", eq_valid_cycles);
    missing += check_nonzero("irq", irq_cycles);

    if (missing != 0)
      $display("LOCKSTEP teq_top seed %0d FAIL: %0d coverage counts are zero", seed, missing);
    else
      $display("LOCKSTEP teq_top seed %0d PASS", seed);
  endfunction

  // CLOCKS AND SEQUENCE
  // axi_clk toggles with every rising clk edge, so it rises with the edges
  // that start even cycles. Outputs are compared a quarter period after the
  // rising edge and again once the inputs of the next edge are driven. The
  // run stops after the first cycle with a mismatch.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    repeat (8)
      void'(random32());
    plan_resets();
    core_release = between(8, 24);
    axi_release = 2 * between(2, 10);

    while (cycle < cycles && mismatches == 0) begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 4.0);
      compare_outputs("after the edge");
      if (new_eq_valid === 1'b1)
        eq_valid_cycles++;
      if (new_irq === 1'b1)
        irq_cycles++;
      #(period_ns / 4.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      drive_samples();
      drive_resets();
      if (axi_clk)
        step_master();
      #(period_ns / 8.0);
      compare_outputs("before the edge");
      if (!axi_clk)
        take_handshakes();
      #(period_ns / 8.0);
      cycle++;
    end
    report();
    $finish;
  end

endmodule
