diff -ruN a/rtl/event_counters.sv b/rtl/event_counters.sv
--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -2,7 +2,9 @@
 
 module event_counters
   import hit_concentrator_pkg::*;
-(
+#(
+  parameter int BUDGET_WIDTH = STORED_COUNT_WIDTH
+) (
   input  logic                                              core_clk,
   input  logic                                              core_reset_n,
 
@@ -10,7 +12,7 @@
   input  logic [LINKS-1:0]                                  count_valid,
   input  logic [LINKS-1:0][COUNTER_INDEX_WIDTH-1:0]         count_index,
   input  logic [LINKS-1:0]                                  budget_drop_valid,
-  input  logic [LINKS-1:0][STORED_COUNT_WIDTH-1:0]          budget_drop_count,
+  input  logic [LINKS-1:0][BUDGET_WIDTH-1:0]                budget_drop_count,
 
   // Clear by register write
   input  logic                                              clear_valid,
@@ -23,7 +25,7 @@
   for (genvar link = 0; link < LINKS; link++) begin : g_link
     for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
       logic                          clear;
-      logic [STORED_COUNT_WIDTH-1:0] amount;
+      logic [BUDGET_WIDTH-1:0]       amount;
       logic [COUNTER_WIDTH-1:0]      base;
       logic [COUNTER_WIDTH:0]        sum;
       logic [COUNTER_WIDTH-1:0]      value_q;
@@ -34,12 +36,12 @@
       if (counter == int'(COUNTER_BUDGET)) begin : g_budget
         assign amount = budget_drop_valid[link] ? budget_drop_count[link] : '0;
       end else begin : g_event
-        assign amount = {{(STORED_COUNT_WIDTH - 1){1'b0}}, count_valid[link] & (count_index[link] == COUNTER_INDEX_WIDTH'(counter))};
+        assign amount = {{(BUDGET_WIDTH - 1){1'b0}}, count_valid[link] & (count_index[link] == COUNTER_INDEX_WIDTH'(counter))};
       end
 
       // Clear first, then add and saturate
       assign base = clear ? '0 : value_q;
-      assign sum = {1'b0, base} + {{(COUNTER_WIDTH + 1 - STORED_COUNT_WIDTH){1'b0}}, amount};
+      assign sum = {1'b0, base} + {{(COUNTER_WIDTH + 1 - BUDGET_WIDTH){1'b0}}, amount};
 
       always_ff @(posedge core_clk or negedge core_reset_n) begin
         if (!core_reset_n) begin
diff -ruN a/rtl/framer.sv b/rtl/framer.sv
--- a/rtl/framer.sv
+++ b/rtl/framer.sv
@@ -12,6 +12,7 @@
   input  logic                 header_first,
   input  logic                 header_blank,
   input  logic [5:0]           header_sent,
+  input  logic [7:0]           header_sequence,
   input  logic                 word_valid,
   input  logic [31:0]          word,
   input  logic                 frame_end,
@@ -134,8 +135,8 @@
     end else begin
       show <= show_next;
       header_next <= show == SHOW_TRAILER && frame_start;
-      if (load_header) begin
-        frame_sequence <= frame_sequence + 8'd1;
+      if (frame_start) begin
+        frame_sequence <= header_sequence;
       end
       if (load_header) begin
         crc <= crc32_update(32'hFFFF_FFFF, data_word);
diff -ruN a/rtl/hit_concentrator.sv b/rtl/hit_concentrator.sv
--- a/rtl/hit_concentrator.sv
+++ b/rtl/hit_concentrator.sv
@@ -77,6 +77,8 @@
   logic         close_first;
 
   // Per-link front end
+  localparam int BUDGET_WIDTH = budget_width(CHANNELS);
+
   logic [LINKS-1:0]                                 capture_valid;
   logic [LINKS-1:0][TAG_WIDTH+HIT_WIDTH-1:0]        capture_data;
   logic [LINKS-1:0]                                 fifo_valid;
@@ -95,6 +97,11 @@
 
   // Readout
   logic                                             descriptor_valid;
+  logic                                             descriptor_push;
+  logic                                             descriptor_drop;
+  logic                                             queue_full;
+  logic                                             drop_release;
+  logic [7:0]                                       header_sequence;
   readout_descriptor_t [LINKS-1:0]                  readout_descriptor;
   frame_descriptor_t                                frame_descriptor;
   logic [LINKS-1:0]                                 read_select_n;
@@ -130,7 +137,7 @@
   logic [LINKS-1:0]                                 trailer_budget;
   logic [9:0]                                       trailer_stored;
   logic [LINKS-1:0]                                 budget_drop_valid;
-  logic [LINKS-1:0][STORED_COUNT_WIDTH-1:0]         budget_drop_count;
+  logic [LINKS-1:0][BUDGET_WIDTH-1:0]               budget_drop_count;
 
   // Registers
   logic                                             register_request;
@@ -310,6 +317,8 @@
       .close_blank(close_blank),
       .release_valid(release_valid[link]),
       .release_quarter(release_quarter[link]),
+      .drop_valid(drop_release),
+      .drop_quarter(readout_descriptor[0].quarter),
       .read_select_n(read_select_n[link]),
       .read_address(read_address[link]),
       .read_data(read_data[link]),
@@ -323,7 +332,7 @@
     readout u_readout (
       .clock(core_clk),
       .reset_n(core_reset_n),
-      .descriptor_valid(descriptor_valid),
+      .descriptor_valid(descriptor_push),
       .descriptor(readout_descriptor[link]),
       .occupancy(occupancy[link]),
       .credit(credit[link]),
@@ -374,11 +383,22 @@
     .frame_descriptor(frame_descriptor)
   );
 
-  merge u_merge (
+  // Drop the frame of a close that finds the merge's queue full
+  // A readout starts a window before the merge does, so its queue never holds more than the merge's.
+  assign descriptor_push = descriptor_valid && !queue_full;
+  assign descriptor_drop = descriptor_valid && queue_full;
+  assign drop_release = descriptor_drop && readout_descriptor[0].reopen;
+
+  merge #(
+    .BUDGET_WIDTH(BUDGET_WIDTH)
+  ) u_merge (
     .clock(core_clk),
     .reset_n(core_reset_n),
-    .descriptor_valid(descriptor_valid),
+    .descriptor_valid(descriptor_push),
+    .descriptor_drop(descriptor_drop),
     .descriptor(frame_descriptor),
+    .queue_full(queue_full),
+    .header_sequence(header_sequence),
     .head_valid(head_valid),
     .head(head),
     .second_valid(second_valid),
@@ -415,6 +435,7 @@
     .header_first(header_first),
     .header_blank(header_blank),
     .header_sent(header_sent),
+    .header_sequence(header_sequence),
     .word_valid(word_valid),
     .word(word),
     .frame_end(frame_end),
@@ -455,7 +476,8 @@
   );
 
   register_file #(
-    .CHANNELS(CHANNELS)
+    .CHANNELS(CHANNELS),
+    .BUDGET_WIDTH(BUDGET_WIDTH)
   ) u_register_file (
     .core_clk(core_clk),
     .core_reset_n(core_reset_n),
diff -ruN a/rtl/hit_concentrator_pkg.sv b/rtl/hit_concentrator_pkg.sv
--- a/rtl/hit_concentrator_pkg.sv
+++ b/rtl/hit_concentrator_pkg.sv
@@ -8,6 +8,12 @@
   localparam int TAG_WIDTH = 10;
   localparam int STORED_COUNT_WIDTH = 7;
 
+  // A budget report adds a frame's unsent hits and a dropped window's stored
+  // hits, each at most min(CHANNELS, 64) on one link.
+  function automatic int budget_width(input int channels);
+    return channels < 64 ? STORED_COUNT_WIDTH : STORED_COUNT_WIDTH + 1;
+  endfunction
+
   // Core cycles from an open request to its closes
   localparam int DRAIN_CYCLES = 16;
 
diff -ruN a/rtl/merge.sv b/rtl/merge.sv
--- a/rtl/merge.sv
+++ b/rtl/merge.sv
@@ -2,11 +2,16 @@
 
 module merge
   import hit_concentrator_pkg::*;
-(
+#(
+  parameter int BUDGET_WIDTH = STORED_COUNT_WIDTH
+) (
   input  logic                          clock,
   input  logic                          reset_n,
   input  logic                          descriptor_valid,
+  input  logic                          descriptor_drop,
   input  frame_descriptor_t             descriptor,
+  output logic                          queue_full,
+  output logic [7:0]                    header_sequence,
   input  logic [LINKS-1:0]              head_valid,
   input  prefetch_entry_t [LINKS-1:0]   head,
   input  logic [LINKS-1:0]              second_valid,
@@ -30,7 +35,7 @@
   output logic [LINKS-1:0]              trailer_budget,
   output logic [9:0]                    trailer_stored,
   output logic [LINKS-1:0]              budget_drop_valid,
-  output logic [LINKS-1:0][6:0]         budget_drop_count
+  output logic [LINKS-1:0][BUDGET_WIDTH-1:0] budget_drop_count
 );
 
   localparam int QUEUE_INDEX_WIDTH = $clog2(DESCRIPTOR_DEPTH);
@@ -40,6 +45,8 @@
   logic [QUEUE_INDEX_WIDTH-1:0]  queue_write;
   logic [QUEUE_INDEX_WIDTH-1:0]  queue_read;
   logic [QUEUE_INDEX_WIDTH:0]    queue_count;
+  logic [7:0]                    close_sequence;
+  logic [DESCRIPTOR_DEPTH-1:0][7:0] queue_sequence;
 
   logic                          active;
   logic [LINKS-1:0]              finished;
@@ -81,6 +88,8 @@
 
   // Queue frame descriptors
   assign frame_pending = queue_count != '0;
+  // A frame start in the same cycle is not counted, since it arrives late in the cycle
+  assign queue_full = queue_count == (QUEUE_INDEX_WIDTH + 1)'(DESCRIPTOR_DEPTH);
 
   always_ff @(posedge clock) begin
     if (descriptor_valid) begin
@@ -104,6 +113,23 @@
     end
   end
 
+  // Number the closes, dropped ones included, so that a gap in the frame sequence shows a drop
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      close_sequence <= 8'd0;
+    end else if (descriptor_valid || descriptor_drop) begin
+      close_sequence <= close_sequence + 8'd1;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (descriptor_valid) begin
+      queue_sequence[queue_write] <= close_sequence;
+    end
+  end
+
+  assign header_sequence = queue_sequence[queue_read];
+
   // Start when every link holds the end of its window or has at most two credits left
   // The read stream of such a link keeps up with a pick every cycle, so the frame body has no gap.
   assign frame_ready = frame_pending && !active && &finished && &(complete | credit_low);
@@ -283,18 +309,21 @@
     end
   end
 
+  // A dropped window's stored hits count as budget drops too, and can meet a frame end
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       budget_drop_valid <= '0;
     end else begin
-      budget_drop_valid <= frame_end ? trailer_budget : '0;
+      for (int link = 0; link < LINKS; link++) begin
+        budget_drop_valid[link] <= (frame_end && trailer_budget[link]) || (descriptor_drop && descriptor.stored[link] != '0);
+      end
     end
   end
 
   always_ff @(posedge clock) begin
     for (int link = 0; link < LINKS; link++) begin
-      if (frame_end) begin
-        budget_drop_count[link] <= frame.stored[link] - sent[link];
+      if (frame_end || descriptor_drop) begin
+        budget_drop_count[link] <= (frame_end ? BUDGET_WIDTH'(frame.stored[link] - sent[link]) : '0) + (descriptor_drop ? BUDGET_WIDTH'(descriptor.stored[link]) : '0);
       end
     end
   end
@@ -316,7 +345,10 @@
     |take |=> word_valid);
 
   assert property (@(posedge clock) disable iff (!reset_n)
-    descriptor_valid |-> queue_count != (QUEUE_INDEX_WIDTH + 1)'(DESCRIPTOR_DEPTH) || frame_start);
+    descriptor_valid |-> queue_count != (QUEUE_INDEX_WIDTH + 1)'(DESCRIPTOR_DEPTH));
+
+  assert property (@(posedge clock) disable iff (!reset_n)
+    !(descriptor_valid && descriptor_drop));
 
   assert property (@(posedge clock) disable iff (!reset_n)
     frame_start |-> frame_ready);
diff -ruN a/rtl/readout.sv b/rtl/readout.sv
--- a/rtl/readout.sv
+++ b/rtl/readout.sv
@@ -350,6 +350,10 @@
   assert property (@(posedge clock) disable iff (!reset_n)
     credits <= CREDIT_WIDTH'(PREFETCH_DEPTH));
 
+  // The merge starts a window's frame only after every readout has taken the window, so a push never meets a full queue
+  assert property (@(posedge clock) disable iff (!reset_n)
+    descriptor_valid |-> queue_count != (QUEUE_INDEX_WIDTH + 1)'(DESCRIPTOR_DEPTH));
+
   assert property (@(posedge clock) disable iff (!reset_n)
     $past(address_valid, 4) |-> entry_valid);
 
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -3,7 +3,8 @@
 module register_file
   import hit_concentrator_pkg::*;
 #(
-  parameter int CHANNELS = 64
+  parameter int CHANNELS = 64,
+  parameter int BUDGET_WIDTH = STORED_COUNT_WIDTH
 ) (
   input  logic                                      core_clk,
   input  logic                                      core_reset_n,
@@ -29,7 +30,7 @@
   input  logic [LINKS-1:0]                          count_valid,
   input  logic [LINKS-1:0][COUNTER_INDEX_WIDTH-1:0] count_index,
   input  logic [LINKS-1:0]                          budget_drop_valid,
-  input  logic [LINKS-1:0][STORED_COUNT_WIDTH-1:0]  budget_drop_count
+  input  logic [LINKS-1:0][BUDGET_WIDTH-1:0]        budget_drop_count
 );
 
   localparam int MASK_WORDS = (CHANNELS + 31) / 32;
@@ -244,7 +245,9 @@
   end
 
   // Count events, a counter write clears
-  event_counters u_event_counters (
+  event_counters #(
+    .BUDGET_WIDTH(BUDGET_WIDTH)
+  ) u_event_counters (
     .core_clk(core_clk),
     .core_reset_n(core_reset_n),
     .count_valid(count_valid),
diff -ruN a/rtl/ring_buffer.sv b/rtl/ring_buffer.sv
--- a/rtl/ring_buffer.sv
+++ b/rtl/ring_buffer.sv
@@ -19,6 +19,8 @@
   input  logic                   close_blank,
   input  logic                   release_valid,
   input  logic [1:0]             release_quarter,
+  input  logic                   drop_valid,
+  input  logic [1:0]             drop_quarter,
   input  logic                   read_select_n,
   input  logic [7:0]             read_address,
   output logic [31:0]            read_data,
@@ -34,6 +36,10 @@
   logic [3:0][CHANNELS-1:0]     seen;
   logic [3:0]                   closed;
   logic [3:0]                   clear;
+  logic [3:0]                   drop_pending;
+  logic [1:0]                   drop_select;
+  logic                         reopen_valid;
+  logic [1:0]                   reopen_quarter;
   logic [127:0]                 seen_row;
   logic                         seen_bit;
   logic [1:0]                   occupancy_value;
@@ -46,8 +52,36 @@
   logic [7:0]                   write_address;
   logic [22:0]                  write_word;
 
+  // Reopen the quarter of a dropped window when the readout releases none
+  // A dropped window is never read out. Its quarter waits at most a few cycles here, long before its sequence comes round again.
+  always_comb begin
+    drop_select = 2'd0;
+    for (int quarter_index = 3; quarter_index >= 0; quarter_index--) begin
+      if (drop_pending[quarter_index]) begin
+        drop_select = 2'(quarter_index);
+      end
+    end
+  end
+
+  assign reopen_valid = release_valid || |drop_pending;
+  assign reopen_quarter = release_valid ? release_quarter : drop_select;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      drop_pending <= 4'd0;
+    end else begin
+      for (int quarter_index = 0; quarter_index < 4; quarter_index++) begin
+        if (drop_valid && drop_quarter == 2'(quarter_index)) begin
+          drop_pending[quarter_index] <= 1'b1;
+        end else if (!release_valid && drop_select == 2'(quarter_index)) begin
+          drop_pending[quarter_index] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // Gate the clock while idle
-  assign enable = hit_valid || !write_select_n || close_valid || release_valid || !read_select_n || !reset_n;
+  assign enable = hit_valid || !write_select_n || close_valid || reopen_valid || !read_select_n || !reset_n;
 
   clock_gate u_clock_gate (
     .clock(clock),
@@ -71,7 +105,7 @@
   // Clear a quarter on release and during reset
   always_comb begin
     for (int quarter_index = 0; quarter_index < 4; quarter_index++) begin
-      clear[quarter_index] = !reset_n || (release_valid && release_quarter == 2'(quarter_index));
+      clear[quarter_index] = !reset_n || (reopen_valid && reopen_quarter == 2'(quarter_index));
     end
   end
 
@@ -108,7 +142,7 @@
       for (int quarter_index = 0; quarter_index < 4; quarter_index++) begin
         if (close_valid && !close_blank && close_quarter == 2'(quarter_index)) begin
           closed[quarter_index] <= 1'b1;
-        end else if (release_valid && release_quarter == 2'(quarter_index)) begin
+        end else if (reopen_valid && reopen_quarter == 2'(quarter_index)) begin
           closed[quarter_index] <= 1'b0;
         end
       end
@@ -169,4 +203,8 @@
   assert property (@(posedge clock) disable iff (!reset_n)
     close_valid && !close_blank |-> !closed[close_quarter]);
 
+  // A dropped window's quarter is closed and neither read out nor waiting
+  assert property (@(posedge clock) disable iff (!reset_n)
+    drop_valid |-> closed[drop_quarter] && !drop_pending[drop_quarter] && !(release_valid && release_quarter == drop_quarter));
+
 endmodule
