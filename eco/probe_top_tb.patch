diff --git a/designs/teq_top.json b/designs/teq_top.json
index f33735c..612084d 100644
--- a/designs/teq_top.json
+++ b/designs/teq_top.json
@@ -65,7 +65,8 @@
       "+test=fit_cases",
       "+test=r6_sweep_order",
       "+test=s1_live_params",
-      "+test=s2_host_load"
+      "+test=s2_host_load",
+      "+test=output_saturated"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/teq_top_tb.sv b/tb/teq_top_tb.sv
index cca1afc..b3f33df 100644
--- a/tb/teq_top_tb.sv
+++ b/tb/teq_top_tb.sv
@@ -84,7 +84,9 @@ module teq_top_tb;
   localparam logic [8:0] EVENT_SWEEP_UNFIT = 9'h020;
   localparam logic [8:0] EVENT_HOST_LOAD_LOST = 9'h040;
   localparam logic [8:0] EVENT_CORE_RESET = 9'h080;
+  localparam logic [8:0] EVENT_OUTPUT_SATURATED = 9'h100;
   localparam logic [8:0] EVENTS_ALL = 9'h0FF;
+  localparam logic [8:0] IRQ_EVENTS = 9'h0FF;             // events that IRQ_ENABLE can pass to irq
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -340,6 +342,12 @@ module teq_top_tb;
     @(posedge clk);
   endtask
 
+  task automatic stream_stop();
+    stream_request = STREAM_IDLE;
+    stream_change = 1'b1;
+    @(posedge clk);
+  endtask
+
   task automatic load_stream(string name, int expected_count);
     int count;
 
@@ -373,7 +381,7 @@ module teq_top_tb;
   int episode_rise [MAX_EPISODES];
   int episode_count = 0;
 
-  function automatic logic [OUT_W-1:0] round_saturate(longint sum);
+  function automatic longint round_half_even(longint sum);
     longint quotient;
     longint remainder;
 
@@ -381,6 +389,13 @@ module teq_top_tb;
     remainder = sum - (quotient <<< TAP_FRAC);
     if (remainder > (64'sd1 <<< (TAP_FRAC - 1)) || (remainder == (64'sd1 <<< (TAP_FRAC - 1)) && quotient[0]))
       quotient++;
+    return quotient;
+  endfunction
+
+  function automatic logic [OUT_W-1:0] round_saturate(longint sum);
+    longint quotient;
+
+    quotient = round_half_even(sum);
     if (quotient > 8191)
       quotient = 8191;
     if (quotient < -8192)
@@ -388,21 +403,54 @@ module teq_top_tb;
     return OUT_W'(quotient);
   endfunction
 
-  function automatic logic [LANES*OUT_W-1:0] filter_group(int word, int set);
-    logic [LANES*OUT_W-1:0] group;
+  function automatic longint lane_sum(int word, int lane, int set);
     longint sum;
     int sample;
 
-    for (int lane = 0; lane < LANES; lane++) begin
-      sum = 0;
-      sample = LANES * word + lane;
-      for (int k = 0; k < TAPS; k++)
-        sum += longint'(tap_sets[set][k]) * longint'(sample_history[(sample - k) & (LANES*HISTORY_WORDS - 1)]);
-      group[OUT_W*lane +: OUT_W] = round_saturate(sum);
-    end
+    sum = 0;
+    sample = LANES * word + lane;
+    for (int k = 0; k < TAPS; k++)
+      sum += longint'(tap_sets[set][k]) * longint'(sample_history[(sample - k) & (LANES*HISTORY_WORDS - 1)]);
+    return sum;
+  endfunction
+
+  function automatic logic [LANES*OUT_W-1:0] filter_group(int word, int set);
+    logic [LANES*OUT_W-1:0] group;
+
+    for (int lane = 0; lane < LANES; lane++)
+      group[OUT_W*lane +: OUT_W] = round_saturate(lane_sum(word, lane, set));
     return group;
   endfunction
 
+  // Lanes of words first to last that the chain end clamps, and lanes that
+  // round to exactly 8191 or -8192 without a clamp
+  typedef struct {
+    int valid_clamped;
+    int invalid_clamped;
+    int at_limit;
+  } clamp_count_t;
+
+  function automatic clamp_count_t count_clamps(int first, int last, int set);
+    clamp_count_t counts;
+    longint rounded;
+
+    counts = '{0, 0, 0};
+    for (int word = first; word <= last; word++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        rounded = round_half_even(lane_sum(word, lane, set));
+        if (rounded == 8191 || rounded == -8192)
+          counts.at_limit++;
+        else if (rounded > 8191 || rounded < -8192) begin
+          if (valid_history[word % HISTORY_WORDS])
+            counts.valid_clamped++;
+          else
+            counts.invalid_clamped++;
+        end
+      end
+    end
+    return counts;
+  endfunction
+
   function automatic void reset_sets();
     if (pending_count != 0)
       error($sformatf("core reset with %0d groups still waiting for a tap set", pending_count));
@@ -905,7 +953,7 @@ module teq_top_tb;
     if (response !== OKAY)
       error($sformatf("write of 0x%08h to 0x%03h answered %0d", data, address, response));
     else if (address == REG_IRQ_ENABLE)
-      irq_enable = data[8:0];
+      irq_enable = data[8:0] & IRQ_EVENTS;
   endtask
 
   task automatic write_refused(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, string what);
@@ -2116,6 +2164,178 @@ module teq_top_tb;
     idle(LATENCY + 40);
   endtask
 
+  // RUN OUTPUT_SATURATED
+  task automatic swap_in(tap_set_t taps, int count, string what, output int set);
+    logic [31:0] events;
+
+    load_taps(taps, 0, count);
+    set = add_set(taps);
+    command(COMMAND_MANUAL_SWAP);
+    wait_events(EVENT_SWAP_DONE, 400, what, events);
+  endtask
+
+  // Words played once, then the idle stream
+  task automatic stream_words_once(logic [48:0] words [$]);
+    foreach (words[n])
+      stream_words[n] = words[n];
+    stream_length = words.size();
+    stream_file(1'b0);
+    while (stream_mode != STREAM_IDLE)
+      @(posedge clk);
+  endtask
+
+  function automatic logic [48:0] word_of(bit valid, logic [SAMPLE_W-1:0] lane3, logic [SAMPLE_W-1:0] lane2,
+                                          logic [SAMPLE_W-1:0] lane1, logic [SAMPLE_W-1:0] lane0);
+    return {valid, lane3, lane2, lane1, lane0};
+  endfunction
+
+  task automatic expect_clamps(int first, int last, int set, int valid_clamped, int invalid_clamped, string what);
+    clamp_count_t counts;
+
+    counts = count_clamps(first, last, set);
+    $display("%s: %0d lanes clamped in valid groups, %0d in invalid groups, %0d at 8191 or -8192 unclamped",
+             what, counts.valid_clamped, counts.invalid_clamped, counts.at_limit);
+    if (valid_clamped >= 0 && counts.valid_clamped != valid_clamped)
+      error($sformatf("%s: %0d lanes of valid groups clamped, %0d intended", what, counts.valid_clamped, valid_clamped));
+    if (valid_clamped < 0 && counts.valid_clamped == 0)
+      error($sformatf("%s: no lane of a valid group clamped", what));
+    if (counts.invalid_clamped != invalid_clamped)
+      error($sformatf("%s: %0d lanes of invalid groups clamped, %0d intended", what, counts.invalid_clamped,
+                      invalid_clamped));
+  endtask
+
+  // Random full-scale words for a while, then idle until the last group has left
+  task automatic full_scale_burst(int cycles, output int first, output int last);
+    stream_random(0, 80);
+    first = cycle;
+    idle(cycles);
+    stream_stop();
+    last = cycle;
+    idle(LATENCY + 40);
+  endtask
+
+  task automatic run_output_saturated();
+    tap_set_t limit_taps;
+    tap_set_t large_taps;
+    tap_set_t late_taps;
+    logic [48:0] words [$];
+    logic [31:0] events;
+    logic [11:0] low;
+    int limit_set;
+    int large_set;
+    int late_set;
+    int first;
+    int last;
+
+    cycle_limit = 20000;
+    low = 12'h800;
+    start_up();
+    expect_register(REG_EVENTS, 32'h0, '1, "EVENTS after reset");
+    write_register(REG_IRQ_ENABLE, '1);
+    expect_register(REG_IRQ_ENABLE, {23'b0, IRQ_EVENTS}, '1, "IRQ_ENABLE written with ones");
+
+    // Taps 0 to 3 at 2047 and tap 4 at 4 add up to 8192, so five samples of
+    // -2048 give exactly -8192 and no group ever leaves the range.
+    reset_taps(limit_taps);
+    for (int k = 0; k < 4; k++)
+      limit_taps[k] = 2047;
+    limit_taps[4] = 4;
+    swap_in(limit_taps, 5, "swap to the limit set", limit_set);
+    clear_events(EVENT_SWAP_DONE);
+    full_scale_burst(1500, first, last);
+    expect_clamps(first - SPAN, last, limit_set, 0, 0, "limit set");
+    if (count_clamps(first, last, limit_set).at_limit == 0)
+      error("limit set: no group reached -8192");
+    expect_register(REG_EVENTS, 32'h0, '1, "EVENTS after groups at the edge of the range");
+
+    // One lane of one group: five samples of -2048 under five taps of 2047
+    large_taps = limit_taps;
+    large_taps[4] = 2047;
+    swap_in(large_taps, 5, "swap to the large set", large_set);
+    expect_register(REG_EVENTS, {23'b0, EVENT_SWAP_DONE}, '1, "EVENTS before any clamp");
+    words = '{word_of(1, 0, 0, 0, 0), word_of(1, low, 0, 0, 0), word_of(1, low, low, low, low),
+              word_of(1, 0, 0, 0, 0), word_of(1, 0, 0, 0, 0)};
+    first = cycle + 1;
+    stream_words_once(words);
+    last = cycle;
+    idle(LATENCY + 40);
+    expect_clamps(first - SPAN, last, large_set, 1, 0, "single group");
+    expect_register(REG_EVENTS, {23'b0, EVENT_SWAP_DONE | EVENT_OUTPUT_SATURATED}, '1,
+                    "EVENTS after a single clamped group");
+
+    // Write of 0, then of 1
+    clear_events(9'h000);
+    expect_register(REG_EVENTS, {23'b0, EVENT_SWAP_DONE | EVENT_OUTPUT_SATURATED}, '1,
+                    "EVENTS after a write of 0");
+    clear_events(EVENT_OUTPUT_SATURATED);
+    expect_register(REG_EVENTS, {23'b0, EVENT_SWAP_DONE}, '1, "EVENTS after clearing OUTPUT_SATURATED");
+
+    full_scale_burst(300, first, last);
+    expect_clamps(first - SPAN, last, large_set, -1, 0, "large set");
+    expect_register(REG_EVENTS, {23'b0, EVENT_SWAP_DONE | EVENT_OUTPUT_SATURATED}, '1,
+                    "EVENTS after full-scale groups");
+    clear_events(EVENT_SWAP_DONE);
+    expect_register(REG_EVENTS, {23'b0, EVENT_OUTPUT_SATURATED}, '1, "EVENTS after clearing SWAP_DONE");
+    idle(4);
+    if (irq)
+      error("irq high with OUTPUT_SATURATED alone set");
+    clear_events(EVENT_OUTPUT_SATURATED);
+    expect_register(REG_EVENTS, 32'h0, '1, "EVENTS after clearing OUTPUT_SATURATED");
+    idle(QUIET_CYCLES);
+    expect_register(REG_EVENTS, 32'h0, '1, "EVENTS with no further clamp");
+
+    // A group whose newest word is invalid clamps and sets nothing. Taps 4 to
+    // 8 reach back past the invalid word into the two words before it.
+    reset_taps(late_taps);
+    for (int k = 0; k < TAPS; k++)
+      late_taps[k] = (k >= 4 && k <= 8) ? 2047 : 0;
+    swap_in(late_taps, 9, "swap to the late set", late_set);
+    clear_events(EVENT_SWAP_DONE);
+    words = '{word_of(1, low, low, low, low), word_of(1, 0, 0, 0, low), word_of(0, low, low, low, low),
+              word_of(1, 0, 0, 0, 0), word_of(1, 0, 0, 0, 0)};
+    first = cycle + 1;
+    stream_words_once(words);
+    last = cycle;
+    idle(LATENCY + 40);
+    expect_clamps(first - SPAN, last, late_set, 0, 1, "invalid group");
+    expect_register(REG_EVENTS, 32'h0, '1, "EVENTS after a clamped invalid group");
+
+    // A core reset clears it, with the stream stopped and in mid-traffic
+    full_scale_burst(300, first, last);
+    expect_clamps(first - SPAN, last, late_set, -1, 0, "late set");
+    expect_register(REG_EVENTS, {23'b0, EVENT_OUTPUT_SATURATED}, '1, "EVENTS before the core reset");
+    core_reset(40, 1'b0);
+    idle(300);
+    expect_register(REG_EVENTS, {23'b0, EVENT_CORE_RESET}, '1, "EVENTS after a core reset");
+    clear_events(EVENT_CORE_RESET);
+
+    swap_in(large_taps, 5, "swap to the large set after a core reset", large_set);
+    clear_events(EVENT_SWAP_DONE);
+    stream_random(0, 80);
+    idle(200);
+    expect_register(REG_EVENTS, {23'b0, EVENT_OUTPUT_SATURATED}, '1, "EVENTS in mid-traffic");
+    core_reset(40, 1'b1);
+    idle(300);
+    expect_register(REG_EVENTS, {23'b0, EVENT_CORE_RESET}, '1, "EVENTS after a core reset in mid-traffic");
+    stream_stop();
+    clear_events(EVENT_CORE_RESET);
+
+    // Whether an AXI reset clears bit 8 is not stated, so only bits 7 to 0 are
+    // judged after it. A clear in the first accesses after the reset must act.
+    swap_in(large_taps, 5, "swap to the large set before the AXI reset", large_set);
+    clear_events(EVENT_SWAP_DONE);
+    full_scale_burst(200, first, last);
+    expect_register(REG_EVENTS, {23'b0, EVENT_OUTPUT_SATURATED}, '1, "EVENTS before the AXI reset");
+    axi_reset(6, REG_TARGET, 32'd900, "AXI reset");
+    read_register(REG_EVENTS, events);
+    $display("OUTPUT_SATURATED reads %0d after an AXI reset", events[8]);
+    if (events[7:0] != '0)
+      error($sformatf("EVENTS after an AXI reset reads 0x%03h", events[8:0]));
+    clear_events(EVENT_OUTPUT_SATURATED);
+    expect_register(REG_EVENTS, 32'h0, '1, "EVENTS cleared after an AXI reset");
+    idle(LATENCY + 40);
+  endtask
+
   // MAIN
   // Each run has its own process, which keeps the simulator's generated code
   // in pieces that compile in reasonable time.
@@ -2131,7 +2351,7 @@ module teq_top_tb;
     if (!$value$plusargs("test=%s", test_name))
       abandon("no +test=NAME given");
     $display("run %s, clk %0.4f ns, axi_clk %0.4f ns, seed %0d", test_name, period_ns, 2.0 * period_ns, seed);
-    if (!(test_name inside {"workload", "random_filter", "reset_core", "reset_axi", "r1_order", "r2_output_mode", "r4_events", "fit_cases", "r6_sweep_order", "s1_live_params", "s2_host_load"}))
+    if (!(test_name inside {"workload", "random_filter", "reset_core", "reset_axi", "r1_order", "r2_output_mode", "r4_events", "fit_cases", "r6_sweep_order", "s1_live_params", "s2_host_load", "output_saturated"}))
       abandon($sformatf("unknown run %s", test_name));
     selected = 1'b1;
   end
@@ -2224,4 +2444,12 @@ module teq_top_tb;
     end
   end
 
+  initial begin
+    wait (selected);
+    if (test_name == "output_saturated") begin
+      run_output_saturated();
+      finish_run();
+    end
+  end
+
 endmodule
