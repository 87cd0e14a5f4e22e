--- a/rtl/hit_concentrator.sv
+++ b/rtl/hit_concentrator.sv
@@ -75,6 +75,8 @@
   logic [1:0]   close_quarter;
   logic         close_blank;
   logic         close_first;
+  logic         single_open;
+  logic         sweep;
 
   // Per-link front end
   localparam int BUDGET_WIDTH = budget_width(CHANNELS);
@@ -251,7 +253,9 @@
     .close_window(close_window),
     .close_quarter(close_quarter),
     .close_blank(close_blank),
-    .close_first(close_first)
+    .close_first(close_first),
+    .single_open(single_open),
+    .sweep(sweep)
   );
 
   // Link paths
@@ -319,6 +323,8 @@
       .release_quarter(release_quarter[link]),
       .drop_valid(drop_release),
       .drop_quarter(readout_descriptor[0].quarter),
+      .single_open(single_open),
+      .sweep(sweep),
       .read_select_n(read_select_n[link]),
       .read_address(read_address[link]),
       .read_data(read_data[link]),
--- a/rtl/ring_buffer.sv
+++ b/rtl/ring_buffer.sv
@@ -21,6 +21,8 @@
   input  logic [1:0]             release_quarter,
   input  logic                   drop_valid,
   input  logic [1:0]             drop_quarter,
+  input  logic                   single_open,  // read by an assertion alone
+  input  logic                   sweep,
   input  logic                   read_select_n,
   input  logic [7:0]             read_address,
   output logic [31:0]            read_data,
@@ -81,7 +83,7 @@
   end
 
   // Gate the clock while idle
-  assign enable = hit_valid || !write_select_n || close_valid || reopen_valid || !read_select_n || !reset_n;
+  assign enable = hit_valid || !write_select_n || close_valid || reopen_valid || sweep || !read_select_n || !reset_n;
 
   clock_gate u_clock_gate (
     .clock(clock),
@@ -102,10 +104,11 @@
   assign store = take && !seen_bit && !occupancy_value[1];
   assign overflow = take && !seen_bit && occupancy_value[1];
 
-  // Clear a quarter on release and during reset
+  // Clear a quarter on release, during reset and, unless closed, in a sweep
+  // A sweep empties the quarters of windows that the core never opened, such as one whose open a reset absorbed.
   always_comb begin
     for (int quarter_index = 0; quarter_index < 4; quarter_index++) begin
-      clear[quarter_index] = !reset_n || (reopen_valid && reopen_quarter == 2'(quarter_index));
+      clear[quarter_index] = !reset_n || (reopen_valid && reopen_quarter == 2'(quarter_index)) || (sweep && !closed[quarter_index]);
     end
   end
 
@@ -203,6 +206,11 @@
   assert property (@(posedge clock) disable iff (!reset_n)
     close_valid && !close_blank |-> !closed[close_quarter]);
 
+  // Only hits of closed or blank windows arrive while a single window is open, and none is stored, so that the
+  // sweep at its start leaves the quarters that are not closed empty until the next window opens
+  assert property (@(posedge clock) disable iff (!reset_n)
+    single_open |-> !store);
+
   // A dropped window's quarter is closed and neither read out nor waiting
   assert property (@(posedge clock) disable iff (!reset_n)
     drop_valid |-> closed[drop_quarter] && !drop_pending[drop_quarter] && !(release_valid && release_quarter == drop_quarter));
--- a/rtl/window_control.sv
+++ b/rtl/window_control.sv
@@ -13,7 +13,9 @@
   output logic [5:0]   close_window,
   output logic [1:0]   close_quarter,
   output logic         close_blank,
-  output logic         close_first
+  output logic         close_first,
+  output logic         single_open,
+  output logic         sweep
 );
 
   logic         request_sync;
@@ -123,6 +125,34 @@
     end
   end
 
+  // Sweep the ring buffers in the second cycle in which a single window is open, from a register
+  // A lone open window is the blank window of a resync, and no quarter but a closed one holds a hit that must be sent.
+  // Nothing is stored while it lasts, and it outlasts the sweep, so that one clear in it leaves every quarter that is not
+  // closed empty until the next window opens.
+  logic single_open_before_n;
+
+  assign single_open = !open_valid[1] && !closing;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      single_open_before_n <= 1'b0;
+      sweep <= 1'b0;
+    end else begin
+      single_open_before_n <= !single_open;
+      sweep <= single_open && single_open_before_n;
+    end
+  end
+
+  // The sweep lasts one cycle, and the state outlasts it
+  assert property (@(posedge clock) disable iff (!reset_n)
+    sweep |-> single_open);
+
+  assert property (@(posedge clock) disable iff (!reset_n)
+    sweep |=> !sweep);
+
+  assert property (@(posedge clock) disable iff (!reset_n)
+    single_open && open_valid[0] |-> open_window[0].blank && open_window[0].resync);
+
   // Requests come at most once every 12 ticks, so none arrives while the last one is handled
   assert property (@(posedge clock) disable iff (!reset_n || !exp_reset_seen_n)
     request_sync != acknowledge_toggle |-> !draining && !closing);
