--- a/rtl/accentor_ilv.v
+++ b/rtl/accentor_ilv.v
@@ -494,6 +494,7 @@ module accentor_ilv (
         .lane_in_reset      (lane_in_reset),
         .settings_busy      (settings_busy),
         .reslip_request     (reslip_request),
+        .marker_spacing     (marker_spacing),
         .lane_map           (lane_map),
         .lane_map_write     (lane_map_write),
         .realign            (realign),
--- a/rtl/deskew_control.v
+++ b/rtl/deskew_control.v
@@ -32,6 +32,7 @@ module deskew_control (
     // settings transfers
     input  wire [3:0]  settings_busy,
     output reg         reslip_request,
+    input  wire [18:0] marker_spacing,
 
     // configuration
     input  wire [63:0] lane_map,
@@ -137,6 +138,10 @@ module deskew_control (
 
     assign lane_in_reset = ~reset_n_synced;
 
+    // a lane's locked bit keeps its last value while its clock is stopped, so the in-reset
+    // status masks it
+    wire [3:0] locked_qualified = locked_synced & reset_n_synced;
+
     // the locked bit waits one more cycle, so a lane reset is seen no later than its loss of lock
     reg [3:0] locked_delayed;
 
@@ -144,7 +149,7 @@ module deskew_control (
         if (!rst_n) begin
             locked_delayed <= 4'd0;
         end else begin
-            locked_delayed <= locked_synced;
+            locked_delayed <= locked_qualified;
         end
     end
 
@@ -199,6 +204,8 @@ module deskew_control (
     reg        first_read;
     reg  [6:0] quiet_rows;
     reg  [1:0] reslip_wait;
+    reg        after_lookup;
+    wire       marker_near;
     reg        active;
     reg  [3:0] pipe_valid;
     reg  [2:0] pipe_even;
@@ -265,7 +272,9 @@ module deskew_control (
             WAIT_QUIET: begin
                 if (stop) begin
                     state_next = WAIT_LOCK;
-                end else if (!marker_seen && status_valid[0] && quiet_rows == 7'd63) begin
+                end else if (after_lookup && marker_near) begin
+                    state_next = WAIT_MARKER;
+                end else if (!marker_seen && ((status_valid[0] && quiet_rows == 7'd63) || quiet_rows[6]) && (!after_lookup || settings_busy == 4'd0)) begin
                     state_next = RESLIP;
                 end
             end
@@ -319,6 +328,7 @@ module deskew_control (
             reslip_request <= 1'b0;
             quiet_rows <= 7'd0;
             reslip_wait <= 2'd0;
+            after_lookup <= 1'b0;
         end else begin
             state <= state_next;
             reslip_request <= (state == WAIT_QUIET) & (state_next == RESLIP);
@@ -335,9 +345,10 @@ module deskew_control (
                 end
             endcase
 
+            // the count stops at 64 while a request after a lookup waits for an idle handshake
             if (state != WAIT_QUIET || marker_seen) begin
                 quiet_rows <= 7'd0;
-            end else if (status_valid[0]) begin
+            end else if (status_valid[0] && !quiet_rows[6]) begin
                 quiet_rows <= quiet_rows + 7'd1;
             end
 
@@ -346,6 +357,43 @@ module deskew_control (
             end else if (reslip_wait != 2'd3) begin
                 reslip_wait <= reslip_wait + 2'd1;
             end
+
+            if (state == LOOKUP) begin
+                after_lookup <= 1'b1;
+            end else if (state != WAIT_QUIET) begin
+                after_lookup <= 1'b0;
+            end
+        end
+    end
+
+    // distance to the earliest lane's next marker, counted down in 1/32 symbol from the first
+    // buffer hold at 75 a cycle for the 74.9 of 340/363 host words; after a lookup the second
+    // re-slip request must reach every lane before that marker, so it leaves only while more
+    // than 48 host words remain and no settings transfer runs
+    localparam [24:0] MARKER_MARGIN = 25'd3840;
+    localparam [24:0] CYCLE_DISTANCE = 25'd75;
+
+    reg  [24:0] marker_distance;
+    wire        distance_load = (state == RESLIP) | ((state == HOLD) & (buffer_held == 4'd0));
+    wire        distance_count = !marker_near & ((state == HOLD) | (state == START) | (state == LOOKUP) | (state == WAIT_QUIET));
+    wire        distance_clk;
+
+    assign marker_near = marker_distance[24];
+
+    clock_gate u_distance_gate (
+        .clk         (clk),
+        .enable      (distance_load | distance_count | !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (distance_clk)
+    );
+
+    always @(posedge distance_clk) begin
+        if (!rst_n) begin
+            marker_distance <= 25'd0;
+        end else if (distance_load) begin
+            marker_distance <= {1'b0, marker_spacing, 5'd0} - MARKER_MARGIN;
+        end else begin
+            marker_distance <= marker_distance - CYCLE_DISTANCE;
         end
     end
 
@@ -516,7 +564,7 @@ module deskew_control (
     // numbers at the edge that clears its locked bit, which the core sees only after
     // the synchroniser
     integer index;
-    wire [3:0] numbers_taken = {4{!lane_id_mode}} & locked_synced & (~locked_delayed | {4{lane_id_restart}});
+    wire [3:0] numbers_taken = {4{!lane_id_mode}} & locked_qualified & (~locked_delayed | {4{lane_id_restart}});
     wire       numbers_clk;
 
     clock_gate u_numbers_gate (
--- a/rtl/substream_tracker.v
+++ b/rtl/substream_tracker.v
@@ -162,8 +162,9 @@ module substream_tracker (
     always @(posedge clk) begin
         stepped_position <= step_carry ? stepped_wrapped : stepped[4:0];
         stepped_carry <= step_carry;
-        move <= adjust;
-        carry_hold <= move & stepped_carry;
+        // a new match drops the step and the carry hold still pending from a missed marker
+        move <= adjust & !start_tracking;
+        carry_hold <= move & stepped_carry & !start_tracking;
         if (start_tracking) begin
             tracked_position <= first_hit;
             countdown <= word_count;
