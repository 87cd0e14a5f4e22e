diff -ruN a/model/hit_concentrator_model.sv b/model/hit_concentrator_model.sv
--- a/model/hit_concentrator_model.sv
+++ b/model/hit_concentrator_model.sv
@@ -472,6 +472,11 @@
     int frames_dropped;
     queue_record_t queue_log[$];
 
+    // Loaded windows whose push the bench turned into a drop
+    int forced_era[$];
+    int forced_number[$];
+    int forced_drops;
+
     function new(input int channels_value = 64);
       channels = channels_value;
       committed = new(channels_value);
@@ -517,6 +522,7 @@
       queue_optional = 0;
       queue_started = 0;
       frames_dropped = 0;
+      forced_drops = 0;
     endfunction
 
     function void set_channels(input int channels_value);
@@ -1029,6 +1035,12 @@
       header_cycle.push_back(core_cycle);
     endfunction
 
+    // Take note of a loaded window that the bench drops at its push
+    function void force_drop(input int frame_era, input int window_number);
+      forced_era.push_back(frame_era);
+      forced_number.push_back(window_number);
+    endfunction
+
     // Push a close into the merge's queue, or drop its frame when four frames wait
     // The push follows the open request by the synchronizer, drain, close and budget stages with no metastable
     // first stage, as in simulation. A frame waits up to two core cycles before its header shows, so one that
@@ -1075,11 +1087,25 @@
         ambiguous($sformatf("push of window %0d meets a full queue only if a frame that a reset may lose went in",
                             window.number));
       dropped = low >= DESCRIPTOR_DEPTH;
+      while (forced_era.size() > 0 && forced_era[0] < window.era) begin
+        fail($sformatf("dropped window %0d of era %0d never closed", forced_number[0], forced_era[0]));
+        void'(forced_era.pop_front());
+        void'(forced_number.pop_front());
+      end
+      if (forced_era.size() > 0 && forced_era[0] == window.era && forced_number[0] == window.number &&
+          !window.blank) begin
+        if (dropped)
+          fail($sformatf("window %0d dropped by the bench meets a full queue", window.number));
+        dropped = 1;
+        forced_drops++;
+        void'(forced_era.pop_front());
+        void'(forced_number.pop_front());
+      end
       if (!dropped && window.optional_frame)
         queue_optional++;
       else if (!dropped)
         queue_pushed++;
-      queued = dropped ? DESCRIPTOR_DEPTH : high + 1;
+      queued = dropped ? (high < DESCRIPTOR_DEPTH ? high : DESCRIPTOR_DEPTH) : high + 1;
       if (dropped)
         frames_dropped++;
       entry.cycle = cycle;
diff -ruN a/tb/hit_concentrator_tb.sv b/tb/hit_concentrator_tb.sv
--- a/tb/hit_concentrator_tb.sv
+++ b/tb/hit_concentrator_tb.sv
@@ -1569,6 +1569,122 @@
     end
   endtask
 
+  // Loaded drops by error injection
+  // Within the SLOTS limit the ports never drop a loaded window, because the windows after a resync are blank and
+  // the queue has drained when loaded windows return. The bench therefore forces the merge's full flag for the push
+  // of chosen loaded windows and tells the model, so that the quarter release and the BUDGET report of a loaded
+  // drop are checked against later frames and counters.
+  int inject_left = 0;
+  int inject_pass_left = 0;
+  bit inject_with_release = 1'b0;
+  bit injecting = 1'b0;
+  int injected = 0;
+  int injected_with_release = 0;
+  int injected_consecutive = 0;
+  int last_inject_cycle = -10;
+  int drop_waits = 0;
+  logic [LINKS-1:0] release_due;
+  logic [LINKS-1:0] drop_waiting;
+
+  for (genvar link = 0; link < LINKS; link++) begin : g_peek
+    assign release_due[link] = dut.g_link[link].u_readout.issue && dut.g_link[link].u_readout.issue_last &&
+                               dut.g_link[link].u_readout.reopen;
+    assign drop_waiting[link] = dut.g_link[link].u_ring_buffer.release_valid &&
+                                dut.g_link[link].u_ring_buffer.drop_pending != 4'd0;
+  end
+
+  always @(negedge core_clk) begin
+    if (injecting) begin
+      release dut.queue_full;
+      injecting = 1'b0;
+    end
+    if (core_rst_n && drop_waiting != '0)
+      drop_waits++;
+
+    // Turn the push of a loaded window into a drop, preferring one whose drop meets a quarter release
+    if (inject_left > 0 && core_rst_n && dut.descriptor_valid === 1'b1 && dut.readout_descriptor[0].reopen === 1'b1 &&
+        dut.u_merge.queue_count != 3'd4) begin
+      if (inject_with_release && release_due == '0 && inject_pass_left > 0)
+        inject_pass_left--;
+      else begin
+        force dut.queue_full = 1'b1;
+        injecting = 1'b1;
+        inject_left--;
+        injected++;
+        if (release_due != '0)
+          injected_with_release++;
+        if (core_cycle == last_inject_cycle + 1)
+          injected_consecutive++;
+        last_inject_cycle = core_cycle;
+        model.force_drop(era, int'(dut.frame_descriptor.window));
+        $display("[%0t] injected drop of window %0d at core cycle %0d (exp cycle %0d), %0d descriptors queued, release due on links %b",
+                 $time, dut.frame_descriptor.window, core_cycle, exp_cycle, dut.u_merge.queue_count, release_due);
+      end
+    end
+  end
+
+  // Link 0 alone in class 0 sends its whole window, so its readout releases the quarter near the end of the frame.
+  // One or two slots below the limit bring that release into the cycle after the next window's push, where a
+  // dropped quarter has to wait for it.
+  localparam logic [31:0] RELEASE_CLASSES = 32'h0000_5554;
+  localparam int RELEASE_SLOT_STEPS = 3;
+
+  task automatic inject_loaded_drops();
+    int first;
+    int dropped;
+    int most;
+    logic [31:0] slots;
+    logic [31:0] classes;
+    slots = shadow.read(12'h008);
+    classes = shadow.read(12'h00C);
+    wait_tick(18);
+    reg_write(12'h00C, RELEASE_CLASSES);
+    for (int step = 1; step <= RELEASE_SLOT_STEPS && injected == 0; step++) begin
+      $display("[%0t] full load at %0d slots, link 0 first, one loaded window dropped by injection where a quarter release follows",
+               $time, int'(slots) - step);
+      wait_tick(18);
+      reg_write(12'h008, slots - step);
+      inject_left = 0;
+      wait_windows(2);
+      inject_with_release = 1'b1;
+      inject_pass_left = step == RELEASE_SLOT_STEPS ? 3 : 1000;
+      inject_left = 1;
+      wait_windows(4);
+    end
+    inject_with_release = 1'b0;
+    if (injected == 0)
+      fail("no loaded push for the injected drop");
+    inject_left = 0;
+    wait_tick(18);
+    reg_write(12'h008, slots);
+    reg_write(12'h00C, classes);
+    wait_windows(5);
+    queue_summary("injected drop", dropped, most);
+
+    // Both loaded windows closed by a resync on tick 12 are judged in consecutive cycles
+    $display("[%0t] full load, time sync on tick 12, both windows that it closes dropped by injection", $time);
+    wait_tick(2);
+    first = tick_cycle(0, 12);
+    plan_sync(first);
+    wait_exp(first + 8 - exp_cycle);
+    inject_left = 2;
+    wait_exp(40);
+    if (inject_left != 0)
+      fail("the resync's loaded pushes were not dropped");
+    inject_left = 0;
+    check_syncs("injected pair", 1, 0);
+    wait_windows(8);
+    queue_summary("injected pair", dropped, most);
+    $display("[%0t] injected drops %0d, next to a quarter release %0d, in consecutive pushes %0d, cycles with a dropped quarter waiting on a release %0d",
+             $time, injected, injected_with_release, injected_consecutive, drop_waits);
+    if (model.forced_drops != injected)
+      fail($sformatf("model dropped %0d of the %0d injected windows", model.forced_drops, injected));
+    if (injected_consecutive == 0)
+      fail("no injected drops in consecutive pushes");
+    if (drop_waits == 0)
+      fail("no dropped quarter waited on a release");
+  endtask
+
   // Time syncs on tick 12 of a loaded window, then 44 and 88 ticks later
   task automatic sync_pattern_44();
     int first;
@@ -1682,7 +1798,8 @@
     end
     sweep_settle(phase, previous);
 
-    // The pattern of syncs 44 ticks apart, and exp resets between syncs
+    // Loaded drops, the pattern of syncs 44 ticks apart, and exp resets between syncs
+    inject_loaded_drops();
     sync_pattern_44();
     reset_bursts();
     drain();
