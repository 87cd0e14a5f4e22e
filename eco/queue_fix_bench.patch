diff -ruN a/model/hit_concentrator_model.sv b/model/hit_concentrator_model.sv
--- a/model/hit_concentrator_model.sv
+++ b/model/hit_concentrator_model.sv
@@ -32,6 +32,12 @@
   localparam int CLOSE_LATEST = 14;
   localparam int BUDGET_UPDATE_CYCLES = 100;
 
+  // Merge queue timing in core cycles
+  // The first close of an open is pushed this many cycles after the first core edge that sees the request toggle.
+  localparam int PUSH_CORE_CYCLES = 27;
+  localparam int HEADER_CORE_CYCLES = 2;
+  localparam int DESCRIPTOR_DEPTH = 4;
+
   // A counter read or clear this close behind a hit's sample may or may not see it
   localparam int COUNT_SETTLE_CYCLES = 16;
   localparam int RECENT_COUNTS = 64;
@@ -238,6 +244,7 @@
     bit lost;
     bit closed;
     bit optional_frame;
+    int close_order;
     int open_cycle;
     int era;
     window_record previous;
@@ -265,11 +272,13 @@
     logic [7:0] overflow_flags;
     logic [7:0] budget_flags;
     int stored_required;
+    bit dropped;
+    int queued;
 
     function string describe();
       string text;
-      text = $sformatf("window %0d (index %0d, first %0d, blank %0d, era %0d, closed at exp cycle %0d): %0d hits",
-                       number, window_index, first, blank, era, trigger_cycle, hits.size());
+      text = $sformatf("window %0d (index %0d, first %0d, blank %0d, era %0d, closed at exp cycle %0d): %0d hits%s",
+                       number, window_index, first, blank, era, trigger_cycle, hits.size(), dropped ? ", dropped" : "");
       return text;
     endfunction
 
@@ -301,7 +310,7 @@
         return 0;
       end
       if (header[23:16] != sequence_number[7:0]) begin
-        reason = $sformatf("header %08h: quarter %0d, expected %0d", header, header[23:16], sequence_number[7:0]);
+        reason = $sformatf("header %08h: sequence %0d, expected %0d", header, header[23:16], sequence_number[7:0]);
         return 0;
       end
       if (header[15:8] != 8'd0 || int'(header[7:0]) != count - 3) begin
@@ -390,6 +399,13 @@
     logic [15:0] corrected;
   } outcome_t;
 
+  // One push decision of the merge's queue
+  typedef struct {
+    int cycle;
+    int queued;
+    bit dropped;
+  } queue_record_t;
+
   class concentrator_model;
     int channels;
     int errors;
@@ -416,6 +432,10 @@
     int exp_release_cycle;
     bit timer_started;
     bit phase_uncertain;
+
+    // Set while the bench releases the exp reset at a falling edge, where the simulator's synchronizer lets go at
+    // the third rising edge
+    bit release_exact;
     bit core_pin_low;
     int core_assert_cycle;
     int core_release_cycle;
@@ -439,6 +459,19 @@
 
     frame_record expected[$];
 
+    // Merge queue mirror, closes pushed against frames started
+    int core_edge_first;
+    int core_edges[$];
+    int header_era[$];
+    int header_cycle[$];
+    int observed_core_cycle;
+    int queue_era;
+    int queue_pushed;
+    int queue_optional;
+    int queue_started;
+    int frames_dropped;
+    queue_record_t queue_log[$];
+
     function new(input int channels_value = 64);
       channels = channels_value;
       committed = new(channels_value);
@@ -477,6 +510,13 @@
       ignored_syncs = 0;
       await_sync = 0;
       processed_cycle = -1;
+      core_edge_first = 0;
+      observed_core_cycle = 0;
+      queue_era = 0;
+      queue_pushed = 0;
+      queue_optional = 0;
+      queue_started = 0;
+      frames_dropped = 0;
     endfunction
 
     function void set_channels(input int channels_value);
@@ -517,8 +557,9 @@
       items.insert(position, item);
     endfunction
 
-    function void schedule_close(input window_record window, input int cycle);
+    function void schedule_close(input window_record window, input int cycle, input int order);
       model_item item;
+      window.close_order = order;
       item = new;
       item.kind = ITEM_CLOSE;
       item.key = cycle;
@@ -578,10 +619,10 @@
         window.prev_ok = !current.blank && !current.phantom;
       if (resync) begin
         foreach (at_core[index])
-          schedule_close(at_core[index], cycle);
+          schedule_close(at_core[index], cycle, index);
         at_core.delete();
       end else if (at_core.size() == 2) begin
-        schedule_close(at_core[0], cycle);
+        schedule_close(at_core[0], cycle, 0);
         at_core.pop_front();
       end
       at_core.push_back(window);
@@ -679,7 +720,7 @@
       timer_running = !exp_reset && cycle >= exp_release_cycle + EXP_RELEASE_CYCLES;
       if (timer_running && !timer_started) begin
         timer_started = 1;
-        phase_uncertain = 1;
+        phase_uncertain = !release_exact;
         open_window(cycle, 0, 1);
       end else if (timer_running) begin
         int next_tick;
@@ -976,6 +1017,81 @@
       return (int'(entry.corrected[9:0]) << 4) | (entry.link << 1) | entry.slot;
     endfunction
 
+    // Record the core edges up to each exp edge and the headers seen on the pins
+    function void note_core_edges(input int cycle, input int count);
+      if (core_edges.size() == 0)
+        core_edge_first = cycle;
+      core_edges.push_back(count);
+    endfunction
+
+    function void header_seen(input int frame_era, input int core_cycle);
+      header_era.push_back(frame_era);
+      header_cycle.push_back(core_cycle);
+    endfunction
+
+    // Push a close into the merge's queue, or drop its frame when four frames wait
+    // The push follows the open request by the synchronizer, drain, close and budget stages with no metastable
+    // first stage, as in simulation. A frame waits up to two core cycles before its header shows, so one that
+    // starts in the push cycle still counts.
+    function bit queue_push(input window_record window, input int cycle, output int queued);
+      queue_record_t entry;
+      int edge_index;
+      int push_cycle;
+      int low;
+      int high;
+      bit dropped;
+      if (window.era != queue_era) begin
+        queue_era = window.era;
+        queue_pushed = 0;
+        queue_optional = 0;
+        queue_started = 0;
+      end
+      edge_index = cycle + 2 - core_edge_first;
+      if (edge_index < 0 || edge_index >= core_edges.size()) begin
+        fail($sformatf("no core edge count for the close of window %0d at exp cycle %0d", window.number, cycle));
+        queued = 0;
+        return 0;
+      end
+      push_cycle = core_edges[edge_index] + 1 + PUSH_CORE_CYCLES + window.close_order;
+
+      // Take out the frames that started before the push cycle
+      while (header_era.size() > 0 && (header_era[0] < queue_era ||
+             (header_era[0] == queue_era && header_cycle[0] < push_cycle + HEADER_CORE_CYCLES))) begin
+        if (header_era[0] == queue_era)
+          queue_started++;
+        void'(header_era.pop_front());
+        void'(header_cycle.pop_front());
+      end
+      low = queue_pushed - queue_started;
+      if (low < 0)
+        low = 0;
+      high = queue_pushed + queue_optional - queue_started;
+      if (high >= DESCRIPTOR_DEPTH && observed_core_cycle < push_cycle + HEADER_CORE_CYCLES - 1)
+        fail($sformatf("push of window %0d at core cycle %0d judged before the output was seen there", window.number,
+                       push_cycle));
+      if (high > DESCRIPTOR_DEPTH)
+        fail($sformatf("merge queue mirror holds %0d descriptors at the push of window %0d", high, window.number));
+      if ((low >= DESCRIPTOR_DEPTH) != (high >= DESCRIPTOR_DEPTH))
+        ambiguous($sformatf("push of window %0d meets a full queue only if a frame that a reset may lose went in",
+                            window.number));
+      dropped = low >= DESCRIPTOR_DEPTH;
+      if (!dropped && window.optional_frame)
+        queue_optional++;
+      else if (!dropped)
+        queue_pushed++;
+      queued = dropped ? DESCRIPTOR_DEPTH : high + 1;
+      if (dropped)
+        frames_dropped++;
+      entry.cycle = cycle;
+      entry.queued = queued;
+      entry.dropped = dropped;
+      queue_log.push_back(entry);
+      if (verbose > 0)
+        $display("model: window %0d (exp cycle %0d) at core cycle %0d finds %0d queued%s", window.number, cycle,
+                 push_cycle, high, dropped ? ", dropped" : "");
+      return dropped;
+    endfunction
+
     // Window budget, readout and merge of one closed window
     function void close_window(input window_record window, input int cycle);
       frame_record frame;
@@ -994,11 +1110,14 @@
       int optional_total;
       int stored_total;
       stored_hit_t candidates[$];
+      bit dropped;
+      int queued;
 
       window.closed = 1;
       window.previous = null;
       if (window.lost)
         return;
+      dropped = queue_push(window, cycle, queued);
       close_registers(cycle, 0, slots_old, class_old);
       close_registers(cycle, 1, slots_new, class_new);
       if (!window.blank && (slots_old != slots_new || class_old != class_new))
@@ -1018,6 +1137,8 @@
       frame.budget_flags = 8'd0;
       frame.stored_required = 0;
       frame.required_hits = 0;
+      frame.dropped = dropped;
+      frame.queued = queued;
       if (window.blank) begin
         expected.push_back(frame);
         return;
@@ -1108,13 +1229,20 @@
         end
       end
 
-      // Budget drops per link
+      // Budget drops per link, every stored hit of a dropped frame
       for (int link = 0; link < LINKS; link++) begin
-        int dropped;
-        dropped = stored[link] - sent[link];
-        if (dropped > 0) begin
+        int unsent;
+        unsent = stored[link] - sent[link];
+        if (dropped) begin
+          if (stored[link] > window.optional_count[link])
+            count(link, COUNT_BUDGET, 0, stored[link] - window.optional_count[link]);
+          if (window.optional_count[link] > 0)
+            count(link, COUNT_BUDGET, 1, window.optional_count[link]);
+          if (stored[link] > 0)
+            last_budget_cycle[link] = cycle;
+        end else if (unsent > 0) begin
           frame.budget_flags[link] = 1'b1;
-          count(link, COUNT_BUDGET, 0, dropped);
+          count(link, COUNT_BUDGET, 0, unsent);
           last_budget_cycle[link] = cycle;
         end
       end
@@ -1164,6 +1292,10 @@
       end
       processed_cycle = cycle;
       commit_history(cycle);
+      while (core_edges.size() > 0 && core_edge_first < cycle) begin
+        void'(core_edges.pop_front());
+        core_edge_first++;
+      end
     endfunction
 
     // Expected counter range for a read at an exp cycle
diff -ruN a/tb/hit_concentrator_tb.sv b/tb/hit_concentrator_tb.sv
--- a/tb/hit_concentrator_tb.sv
+++ b/tb/hit_concentrator_tb.sv
@@ -107,6 +107,8 @@
   int channels = 64;
   int failures = 0;
   int exp_cycle = 0;
+  int core_cycle = 0;
+  realtime core_edge_time = 0.0;
   int era = 0;
   int era_start[$];
   bit running = 1'b0;
@@ -155,6 +157,19 @@
     end
   end
 
+  // Count core edges for the model's view of the merge's queue
+  always @(posedge core_clk) begin
+    core_cycle++;
+    core_edge_time = $realtime;
+  end
+
+  // Count the core edges up to this instant, one at this same instant included
+  function automatic int core_edges_now();
+    if (core_cycle > 0 && $realtime - core_edge_time > core_period - 0.0005)
+      return core_cycle + 1;
+    return core_cycle;
+  endfunction
+
   // Eras between core resets
   always @(negedge core_rst_n) begin
     if (running) begin
@@ -349,6 +364,7 @@
       valid[link] = hit_valid[link];
       data[link] = hit_data[link];
     end
+    model.note_core_edges(exp_cycle, core_edges_now());
     model.sample_pins(exp_cycle, exp_rst_n, core_rst_n, time_sync, valid, data);
     model.advance(model_limit());
     compare_frames();
@@ -373,6 +389,10 @@
   int frames_lost_at_reset = 0;
   int last_sequence = -1;
   int last_sequence_era = -1;
+  int frames_dropped = 0;
+  int sequence_gaps = 0;
+  int drop_gap = 0;
+  int drop_gap_era = -1;
 
   // Throughput figures
   int warm_frames = 0;
@@ -385,6 +405,7 @@
   bit measure = 1'b0;
 
   always @(negedge core_clk) begin
+    model.observed_core_cycle = core_cycle;
     if (!core_rst_n) begin
       if (in_frame)
         frames_cut++;
@@ -408,6 +429,7 @@
           fail("out_start inside a frame");
         if (out_end)
           fail("out_start and out_end on one word");
+        model.header_seen(era, core_cycle);
         current_frame = new;
         current_frame.words.push_back(out_data);
         current_frame.era = era;
@@ -439,12 +461,24 @@
       frame = received[0];
       while (model.expected.size() > 0 && model.expected[0].era < frame.era) begin
         expected = model.expected.pop_front();
-        if (expected.era + 1 <= era_start.size() && expected.trigger_cycle < era_start[expected.era] - 96 &&
+        if (expected.dropped)
+          frames_dropped++;
+        else if (expected.era + 1 <= era_start.size() && expected.trigger_cycle < era_start[expected.era] - 96 &&
             !expected.optional)
           fail($sformatf("frame of %s never sent before the core reset", expected.describe()));
         else
           frames_lost_at_reset++;
       end
+      // Skip the frames dropped at a full queue, which leave a gap in the sequence
+      while (model.expected.size() > 0 && model.expected[0].dropped && model.expected[0].era == frame.era) begin
+        expected = model.expected.pop_front();
+        if (drop_gap_era != frame.era)
+          drop_gap = 0;
+        drop_gap_era = frame.era;
+        drop_gap++;
+        frames_dropped++;
+        $display("[%0t] frame of %s", $time, expected.describe());
+      end
       if (model.expected.size() == 0)
         return;
       expected = model.expected[0];
@@ -454,6 +488,8 @@
         continue;
       end
       sequence_number = frame.era != last_sequence_era ? 0 : (last_sequence + 1) % 256;
+      if (drop_gap_era == frame.era)
+        sequence_number = (sequence_number + drop_gap) % 256;
       if (!expected.check(frame.words, sequence_number, reason)) begin
         if (expected.optional) begin
           void'(model.expected.pop_front());
@@ -466,10 +502,18 @@
           $display("  expected hit %0d: %08h%s", index,
                    hit_word(expected.hits[index].link, expected.hits[index].channel, expected.hits[index].corrected),
                    expected.hits[index].optional ? " (optional)" : "");
+
+        // Follow the received sequence number, so that one wrong number fails one frame
+        sequence_number = int'(frame.words[0][23:16]);
       end
       frames_matched++;
+      if (frame.era == last_sequence_era)
+        sequence_gaps += (int'(frame.words[0][23:16]) - last_sequence + 255) % 256;
+      else
+        sequence_gaps += int'(frame.words[0][23:16]);
       last_sequence = sequence_number;
       last_sequence_era = frame.era;
+      drop_gap = 0;
 
       // Throughput and latency after warm-up
       if (measure && !expected.blank) begin
@@ -772,6 +816,8 @@
       fail($sformatf("register %03h reads %08h, expected %08h", address, data, shadow.read(address)));
   endtask
 
+  int counter_value[LINKS][COUNTERS];
+
   task automatic check_counters(input logic [7:0] links);
     model.advance(exp_cycle - 16);
     for (int link = 0; link < LINKS; link++) begin
@@ -782,6 +828,7 @@
         int low;
         int high;
         reg_read(12'h800 + 12'(64 * link + 4 * counter), value);
+        counter_value[link][counter] = int'(value);
         model.counter_range(link, counter, exp_cycle, low, high);
         if (int'(value) < low || int'(value) > high)
           fail($sformatf("counter %0d of link %0d reads %0d, expected %0d to %0d", counter, link, value, low, high));
@@ -789,6 +836,23 @@
     end
   endtask
 
+  // Check the last counter reads against the counting rules alone, when no hit was lost at a reset
+  function automatic void check_counter_rules();
+    int total;
+    total = 0;
+    for (int link = 0; link < LINKS; link++) begin
+      for (int counter = 0; counter < COUNTERS; counter++)
+        if (counter != COUNT_BUDGET)
+          total += counter_value[link][counter];
+      if (counter_value[link][COUNT_BUDGET] > counter_value[link][COUNT_STORED])
+        fail($sformatf("link %0d: BUDGET %0d exceeds STORED %0d", link, counter_value[link][COUNT_BUDGET],
+                       counter_value[link][COUNT_STORED]));
+    end
+    $display("[%0t] counters 0 to 7 and 9 sum to %0d, hits sent %0d", $time, total, hits_sent);
+    if (total != hits_sent)
+      fail($sformatf("counters 0 to 7 and 9 sum to %0d, but %0d hits reached the core", total, hits_sent));
+  endfunction
+
   // Sequences
 
   task automatic wait_exp(input int cycles);
@@ -873,16 +937,20 @@
     foreach (model.expected[index]) begin
       frame_record expected;
       expected = model.expected[index];
-      if (expected.era == era && expected.trigger_cycle < exp_cycle - 100 && !expected.optional)
+      if (expected.dropped)
+        frames_dropped++;
+      else if (expected.era == era && expected.trigger_cycle < exp_cycle - 100 && !expected.optional)
         fail($sformatf("frame of %s never sent", expected.describe()));
     end
+    if (frames_dropped != model.frames_dropped)
+      fail($sformatf("%0d frames dropped in the model, %0d accounted for", model.frames_dropped, frames_dropped));
     if (received.size() > 0)
       fail($sformatf("%0d frames received with none expected, first header %08h", received.size(),
                      received[0].words[0]));
     if (model.errors > 0 && failures == 0)
       fail("model reported errors");
-    $display("[%0t] frames matched %0d, lost at core resets %0d, cut by core resets %0d, hits sent %0d",
-             $time, frames_matched, frames_lost_at_reset, frames_cut, hits_sent);
+    $display("[%0t] frames matched %0d, dropped %0d, lost at core resets %0d, cut by core resets %0d, hits sent %0d",
+             $time, frames_matched, frames_dropped, frames_lost_at_reset, frames_cut, hits_sent);
     $display("AHB wait states: read %0d to %0d, write %0d to %0d", read_waits_min, read_waits_max, write_waits_min,
              write_waits_max);
     begin
@@ -1416,26 +1484,220 @@
     check_counters(8'hFF);
   endtask
 
+  // Time sync held from tick 12 behind full frames
+  task automatic sync_level(input int ticks);
+    int first;
+    $display("[%0t] full load, then time sync held for %0d ticks from tick 12", $time, ticks);
+    wait_tick(2);
+    first = tick_cycle(0, 12);
+    for (int tick = 0; tick < ticks; tick++)
+      plan_sync(first + tick);
+    wait_exp(first + ticks + 2 - exp_cycle);
+    check_syncs($sformatf("level of %0d ticks", ticks), (ticks + 11) / 12, ticks - (ticks + 11) / 12);
+  endtask
+
+  // Sum up the model's queue decisions and the sequence gaps since the last summary
+  int gaps_summarized = 0;
+
+  task automatic queue_summary(input string phase, output int dropped, output int most);
+    int gaps;
+    dropped = 0;
+    most = 0;
+    while (model.queue_log.size() > 0) begin
+      queue_record_t entry;
+      entry = model.queue_log.pop_front();
+      if (entry.dropped)
+        dropped++;
+      if (entry.queued > most)
+        most = entry.queued;
+    end
+    gaps = sequence_gaps - gaps_summarized;
+    gaps_summarized = sequence_gaps;
+    $display("[%0t] %s: %0d frames dropped, %0d missing from the sequence, at most %0d descriptors queued", $time,
+             phase, dropped, gaps, most);
+    if (gaps != dropped)
+      fail($sformatf("%s: %0d frames dropped in the model, %0d missing from the sequence", phase, dropped, gaps));
+  endtask
+
   // Time sync held for 50 ticks behind full frames
-  // The level opens five windows 12 ticks apart, which overflows the merge's frame descriptor queue, so this run fails.
+  // The level opens five windows 12 ticks apart, and the fifth finds the merge's queue full and drops its frame.
   task automatic test_sync_overflow();
-    int first;
+    int slots;
+    int dropped;
+    int most;
     start_up();
     clean_traffic();
+    if ($value$plusargs("slots=%d", slots))
+      reg_write(12'h008, slots);
     traffic = TRAFFIC_FULL;
     wait_windows(6);
     check_syncs("start-up", 1, 0);
+    sync_level(50);
+    wait_windows(6);
+    drain();
+    check_counters(8'hFF);
+    check_counter_rules();
+    queue_summary("level of 50 ticks", dropped, most);
+    if (dropped == 0)
+      fail("level of 50 ticks dropped no frame");
+  endtask
+
+  // Time syncs at each spacing from 12 to 24 ticks behind full frames, a burst from each of two start ticks
+  localparam int SWEEP_FIRST = 12;
+  localparam int SWEEP_SYNCS = 8;
+  localparam int SWEEP_STARTS = 2;
+  localparam int SWEEP_START_TICK[SWEEP_STARTS] = '{12, 22};
+  localparam int SWEEP_LEVEL = -1;
+  localparam int SWEEP_NONE = -2;
+
+  int sweep_dropped[SYNC_SPACING + 1];
+  int sweep_most[SYNC_SPACING + 1];
+
+  // Sum up the last burst once four blank windows and two full frames have passed
+  task automatic sweep_settle(input string phase, input int spacing);
+    int dropped;
+    int most;
+    wait_windows(6);
+    wait_tick(2);
+    queue_summary(phase, dropped, most);
+    if (spacing == SWEEP_LEVEL && dropped == 0)
+      fail("level of 50 ticks dropped no frame");
+    if (spacing >= SWEEP_FIRST) begin
+      sweep_dropped[spacing] += dropped;
+      if (most > sweep_most[spacing])
+        sweep_most[spacing] = most;
+    end
+  endtask
 
-    $display("[%0t] full load, then time sync held for 50 ticks from tick 12", $time);
+  // Time syncs on tick 12 of a loaded window, then 44 and 88 ticks later
+  task automatic sync_pattern_44();
+    int first;
+    int dropped;
+    int most;
+    $display("[%0t] full load, then time syncs on tick 12 and 44 and 88 ticks later", $time);
     wait_tick(2);
     first = tick_cycle(0, 12);
-    for (int tick = 0; tick < 50; tick++)
-      plan_sync(first + tick);
-    wait_exp(first + 52 - exp_cycle);
-    check_syncs("level of 50 ticks", 5, 45);
+    plan_sync(first);
+    plan_sync(first + 44);
+    plan_sync(first + 88);
+    wait_exp(first + 90 - exp_cycle);
+    check_syncs("syncs 44 ticks apart", 3, 0);
     wait_windows(6);
+    wait_tick(2);
+    queue_summary("syncs 44 ticks apart", dropped, most);
+    $display("[%0t] syncs 44 ticks apart: %0d frames dropped, at most %0d descriptors queued", $time, dropped, most);
+    if (dropped != 0)
+      fail($sformatf("syncs 44 ticks apart dropped %0d frames", dropped));
+  endtask
+
+  // Time syncs behind full frames, each followed by a minimum-length exp reset whose release is a resync
+  // Each reset falls after tick 4 of the window that the time sync opens, because a reset closer to a window open
+  // may absorb the open. The links stay quiet, so that no hit is lost at a reset.
+  localparam int BURST_ROUNDS = 4;
+  localparam int RESET_TICKS = 8;
+
+  task automatic reset_bursts();
+    int first;
+    int dropped;
+    int most;
+    $display("[%0t] full load, then %0d time syncs, each followed by an exp reset of %0d ticks", $time, BURST_ROUNDS,
+             RESET_TICKS);
+    wait_tick(2);
+    for (int link = 0; link < LINKS; link++)
+      quiet[link] = 1'b1;
+    first = tick_cycle(0, 12);
+    model.release_exact = 1'b1;
+    for (int round = 0; round < BURST_ROUNDS; round++) begin
+      plan_sync(first);
+      wait_exp(first + 4 - exp_cycle);
+      exp_rst_n = 1'b0;
+      wait_exp(RESET_TICKS);
+      exp_rst_n = 1'b1;
+      do
+        @(negedge exp_clk);
+      while (!model.timer_started);
+      if (model.tick != 0)
+        fail($sformatf("exp reset release restarts the timer at tick %0d", model.tick));
+      $display("[%0t] resync at exp cycle %0d, %0d ticks after the time sync", $time, exp_cycle, exp_cycle - first);
+      first = exp_cycle + 12;
+    end
+    model.release_exact = 1'b0;
+    for (int link = 0; link < LINKS; link++)
+      quiet[link] = 1'b0;
+    check_syncs("exp reset bursts", BURST_ROUNDS, 0);
+    wait_windows(6);
+    wait_tick(2);
+    queue_summary("exp reset bursts", dropped, most);
+    $display("[%0t] exp reset bursts: %0d frames dropped, at most %0d descriptors queued", $time, dropped, most);
+  endtask
+
+  task automatic test_sync_sweep();
+    int slots;
+    int first_spacing;
+    int last_spacing;
+    int previous;
+    int dropped;
+    int most;
+    string phase;
+    start_up();
+    clean_traffic();
+    if ($value$plusargs("slots=%d", slots))
+      reg_write(12'h008, slots);
+    first_spacing = SWEEP_FIRST;
+    last_spacing = SYNC_SPACING;
+    if ($value$plusargs("spacing=%d", first_spacing))
+      last_spacing = first_spacing;
+    if (first_spacing < SWEEP_FIRST || first_spacing > SYNC_SPACING) begin
+      fail($sformatf("spacing %0d outside %0d to %0d ticks", first_spacing, SWEEP_FIRST, SYNC_SPACING));
+      first_spacing = SYNC_SPACING;
+      last_spacing = SYNC_SPACING;
+    end
+    traffic = TRAFFIC_FULL;
+    wait_windows(6);
+    check_syncs("start-up", 1, 0);
+    queue_summary("start-up", dropped, most);
+
+    // Start with the level of the sync_overflow run, except for a single spacing
+    phase = "full load";
+    previous = SWEEP_NONE;
+    if (first_spacing != last_spacing) begin
+      sync_level(50);
+      phase = "level of 50 ticks";
+      previous = SWEEP_LEVEL;
+    end
+    for (int spacing = first_spacing; spacing <= last_spacing; spacing++) begin
+      for (int start = 0; start < SWEEP_STARTS; start++) begin
+        int first;
+        sweep_settle(phase, previous);
+        phase = $sformatf("%0d time syncs %0d ticks apart from tick %0d", SWEEP_SYNCS, spacing,
+                          SWEEP_START_TICK[start]);
+        previous = spacing;
+        $display("[%0t] full load, then %s", $time, phase);
+        first = tick_cycle(0, SWEEP_START_TICK[start]);
+        for (int index = 0; index < SWEEP_SYNCS; index++)
+          plan_sync(first + index * spacing);
+        wait_exp(first + (SWEEP_SYNCS - 1) * spacing + 2 - exp_cycle);
+        check_syncs(phase, SWEEP_SYNCS, 0);
+      end
+    end
+    sweep_settle(phase, previous);
+
+    // The pattern of syncs 44 ticks apart, and exp resets between syncs
+    sync_pattern_44();
+    reset_bursts();
     drain();
     check_counters(8'hFF);
+    check_counter_rules();
+
+    // Report each spacing, which must drop frames at 12 ticks and none at the board's spacing
+    for (int spacing = first_spacing; spacing <= last_spacing; spacing++)
+      $display("[%0t] spacing %0d ticks: %0d frames dropped, at most %0d descriptors queued", $time, spacing,
+               sweep_dropped[spacing], sweep_most[spacing]);
+    if (first_spacing == SWEEP_FIRST && sweep_dropped[SWEEP_FIRST] == 0)
+      fail($sformatf("no frame dropped at %0d ticks", SWEEP_FIRST));
+    if (last_spacing == SYNC_SPACING && (sweep_dropped[SYNC_SPACING] > 0 || sweep_most[SYNC_SPACING] > 3))
+      fail($sformatf("%0d frames dropped and %0d descriptors queued at %0d ticks", sweep_dropped[SYNC_SPACING],
+                     sweep_most[SYNC_SPACING], SYNC_SPACING));
   endtask
 
   // Bin overflow and duplicate channels, with hits of three live windows on one channel
@@ -1908,6 +2170,7 @@
       "time_sync": test_time_sync();
       "sync_breach": test_sync_breach();
       "sync_overflow": test_sync_overflow();
+      "sync_sweep": test_sync_sweep();
       "overflow": test_overflow();
       "budget": test_budget();
       "one_link": test_one_link();
