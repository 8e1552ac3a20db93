diff -u a/rtl/accentor_ilv.v b/rtl/accentor_ilv.v
--- a/rtl/accentor_ilv.v
+++ b/rtl/accentor_ilv.v
@@ -384,6 +384,7 @@
     settings_handshake u_settings0 (
         .core_clk         (cclk),
         .core_rst_n       (core_reset_n),
+        .scan_en          (scan_en),
         .settings_write   (settings_write),
         .reslip_request   (reslip_request),
         .spacing_in       (marker_spacing),
@@ -404,6 +405,7 @@
     settings_handshake u_settings1 (
         .core_clk         (cclk),
         .core_rst_n       (core_reset_n),
+        .scan_en          (scan_en),
         .settings_write   (settings_write),
         .reslip_request   (reslip_request),
         .spacing_in       (marker_spacing),
@@ -424,6 +426,7 @@
     settings_handshake u_settings2 (
         .core_clk         (cclk),
         .core_rst_n       (core_reset_n),
+        .scan_en          (scan_en),
         .settings_write   (settings_write),
         .reslip_request   (reslip_request),
         .spacing_in       (marker_spacing),
@@ -444,6 +447,7 @@
     settings_handshake u_settings3 (
         .core_clk         (cclk),
         .core_rst_n       (core_reset_n),
+        .scan_en          (scan_en),
         .settings_write   (settings_write),
         .reslip_request   (reslip_request),
         .spacing_in       (marker_spacing),
@@ -465,6 +469,7 @@
     deskew_control u_deskew (
         .clk                (cclk),
         .rst_n              (core_reset_n),
+        .scan_en            (scan_en),
         .lane_locked_in     (front_locked),
         .lane_reset_n_in    (lane_reset_n),
         .lane_overflow_in   (buffer_overflow),
diff -u a/rtl/config_port.v b/rtl/config_port.v
--- a/rtl/config_port.v
+++ b/rtl/config_port.v
@@ -71,7 +71,7 @@
     localparam [7:0] ADDRESS_FILL = 8'h0C;
     localparam [7:0] ADDRESS_LANE_ID_STATUS = 8'h0D;
     localparam [7:0] ADDRESS_REVISION = 8'h0E;
-    localparam [31:0] REVISION = 32'h0000_0201;
+    localparam [31:0] REVISION = 32'h0000_0300;
     localparam [3:0] ADDRESS_UNIQUE_MARKER_BLOCK = 4'h1;
 
     localparam [31:0] BLOCK_ID = 32'h41494C56;
@@ -177,29 +177,55 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             control_bypass <= 1'b0;
-            lane_map_low <= DEFAULT_LANE_MAP_LOW;
-            lane_map_high <= DEFAULT_LANE_MAP_HIGH;
-            spacing <= DEFAULT_SPACING;
             thresholds <= DEFAULT_THRESHOLDS;
         end else begin
             if (write_control) begin
                 control_bypass <= request_word[0];
             end
-            if (write_lane_map_low) begin
-                lane_map_low <= request_word;
-            end
-            if (write_lane_map_high) begin
-                lane_map_high <= request_word;
-            end
-            if (write_spacing) begin
-                spacing <= request_word[18:0];
-            end
             if (write_thresholds) begin
                 thresholds <= request_word[7:0];
             end
         end
     end
 
+    // lane maps and spacing, each behind a clock gate that the core reset opens
+    wire lane_map_low_clk;
+    wire lane_map_high_clk;
+    wire spacing_clk;
+
+    clock_gate u_lane_map_low_gate (
+        .clk         (clk),
+        .enable      (write_lane_map_low | !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (lane_map_low_clk)
+    );
+
+    clock_gate u_lane_map_high_gate (
+        .clk         (clk),
+        .enable      (write_lane_map_high | !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (lane_map_high_clk)
+    );
+
+    clock_gate u_spacing_gate (
+        .clk         (clk),
+        .enable      (write_spacing | !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (spacing_clk)
+    );
+
+    always @(posedge lane_map_low_clk) begin
+        lane_map_low <= rst_n ? request_word : DEFAULT_LANE_MAP_LOW;
+    end
+
+    always @(posedge lane_map_high_clk) begin
+        lane_map_high <= rst_n ? request_word : DEFAULT_LANE_MAP_HIGH;
+    end
+
+    always @(posedge spacing_clk) begin
+        spacing <= rst_n ? request_word[18:0] : DEFAULT_SPACING;
+    end
+
     // sticky errors
     // a set in the same cycle as a clear wins
     wire [20:0] error_set = {malformed, err_lane_reset, err_lock_loss, err_underflow, err_overflow, err_lane_order, err_offset, err_lineup, err_excess_skew};
@@ -323,18 +349,33 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             cfg_out_valid <= 1'b0;
-            cfg_out_data <= 32'd0;
             response_pending <= 1'b0;
         end else if (request_done) begin
             cfg_out_valid <= 1'b1;
-            cfg_out_data <= {RESPONSE_CODE, response_opcode, 12'd0, response_address};
             response_pending <= read_header;
         end else if (response_taken) begin
             cfg_out_valid <= response_pending;
             response_pending <= 1'b0;
-            if (response_pending) begin
-                cfg_out_data <= response_data;
-            end
+        end
+    end
+
+    // response word, behind a clock gate that opens when it loads
+    wire response_clk;
+
+    clock_gate u_response_gate (
+        .clk         (clk),
+        .enable      (request_done | (response_taken & response_pending) | !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (response_clk)
+    );
+
+    always @(posedge response_clk) begin
+        if (!rst_n) begin
+            cfg_out_data <= 32'd0;
+        end else if (request_done) begin
+            cfg_out_data <= {RESPONSE_CODE, response_opcode, 12'd0, response_address};
+        end else begin
+            cfg_out_data <= response_data;
         end
     end
 
@@ -361,15 +402,13 @@
     end
 
     // settings outputs
-    always @(posedge clk) begin
+    always @(posedge spacing_clk) begin
         if (!rst_n) begin
             marker_spacing <= DEFAULT_SPACING;
-        end else if (write_spacing) begin
-            if (request_word[18:0] < MINIMUM_SPACING) begin
-                marker_spacing <= MINIMUM_SPACING;
-            end else begin
-                marker_spacing <= request_word[18:0];
-            end
+        end else if (request_word[18:0] < MINIMUM_SPACING) begin
+            marker_spacing <= MINIMUM_SPACING;
+        end else begin
+            marker_spacing <= request_word[18:0];
         end
     end
 
diff -u a/rtl/convolutional_interleaver.v b/rtl/convolutional_interleaver.v
--- a/rtl/convolutional_interleaver.v
+++ b/rtl/convolutional_interleaver.v
@@ -61,21 +61,23 @@
     wire [79:0]  path_second;
 
     sram_1p_64x256 u_bank_near (
-        .clk     (clk),
-        .enable  (bank_enable[0]),
-        .write   (bank_write[0]),
-        .addr    (bank_address[5:0]),
-        .wr_data (bank_wr_data[255:0]),
-        .rd_data (bank_rd_data[255:0])
+        .clk         (clk),
+        .test_enable (scan_en),
+        .enable      (bank_enable[0]),
+        .write       (bank_write[0]),
+        .addr        (bank_address[5:0]),
+        .wr_data     (bank_wr_data[255:0]),
+        .rd_data     (bank_rd_data[255:0])
     );
 
     sram_1p_64x256 u_bank_far (
-        .clk     (clk),
-        .enable  (bank_enable[1]),
-        .write   (bank_write[1]),
-        .addr    (bank_address[11:6]),
-        .wr_data (bank_wr_data[511:256]),
-        .rd_data (bank_rd_data[511:256])
+        .clk         (clk),
+        .test_enable (scan_en),
+        .enable      (bank_enable[1]),
+        .write       (bank_write[1]),
+        .addr        (bank_address[11:6]),
+        .wr_data     (bank_wr_data[511:256]),
+        .rd_data     (bank_rd_data[511:256])
     );
 
     // path 0 is the near path (word 1, bank 0), path 1 the far path (word 0, bank 1)
diff -u a/rtl/deskew_control.v b/rtl/deskew_control.v
--- a/rtl/deskew_control.v
+++ b/rtl/deskew_control.v
@@ -1,6 +1,7 @@
 module deskew_control (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        scan_en,
 
     // lane status, in the lane clock domains
     input  wire [3:0]  lane_locked_in,
@@ -444,7 +445,16 @@
     wire [24:0] take_stream = take_word[25 * lookup_substream[1:0] +: 25];
     /* verilator lint_on UNUSEDSIGNAL */
 
-    always @(posedge clk) begin
+    wire unique_clk;
+
+    clock_gate u_unique_gate (
+        .clk         (clk),
+        .enable      ((lookup_step == STEP_TAKE_FIRST) | (lookup_step == STEP_TAKE_SECOND)),
+        .test_enable (scan_en),
+        .gated_clk   (unique_clk)
+    );
+
+    always @(posedge unique_clk) begin
         if (lookup_step == STEP_TAKE_FIRST) begin
             unique_bits[10:0] <= take_stream[24:14];
         end
@@ -506,8 +516,17 @@
     // numbers at the edge that clears its locked bit, which the core sees only after
     // the synchroniser
     integer index;
+    wire [3:0] numbers_taken = {4{!lane_id_mode}} & locked_synced & (~locked_delayed | {4{lane_id_restart}});
+    wire       numbers_clk;
 
-    always @(posedge clk) begin
+    clock_gate u_numbers_gate (
+        .clk         (clk),
+        .enable      (lookup_write | (|numbers_taken) | !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (numbers_clk)
+    );
+
+    always @(posedge numbers_clk) begin
         if (!rst_n) begin
             lane_numbers <= 64'd0;
         end else begin
@@ -517,7 +536,7 @@
                 end
             end
             for (index = 0; index < 4; index = index + 1) begin
-                if (!lane_id_mode && locked_synced[index] && (!locked_delayed[index] || lane_id_restart)) begin
+                if (numbers_taken[index]) begin
                     lane_numbers[16 * index +: 16] <= lane_numbers_in[16 * index +: 16];
                 end
             end
diff -u a/rtl/elastic_buffer.v b/rtl/elastic_buffer.v
--- a/rtl/elastic_buffer.v
+++ b/rtl/elastic_buffer.v
@@ -212,25 +212,27 @@
     reg  [127:0] read_register;
 
     sram_2clk_64x64 u_sram_lo (
-        .wr_clk  (wr_clk),
-        .wr_en   (wr_write),
-        .wr_addr (wr_pointer[5:0]),
-        .wr_data (wr_row[63:0]),
-        .rd_clk  (rd_clk),
-        .rd_en   (issue),
-        .rd_addr (read_address),
-        .rd_data (read_low)
+        .wr_clk      (wr_clk),
+        .wr_en       (wr_write),
+        .wr_addr     (wr_pointer[5:0]),
+        .wr_data     (wr_row[63:0]),
+        .rd_clk      (rd_clk),
+        .test_enable (scan_en),
+        .rd_en       (issue),
+        .rd_addr     (read_address),
+        .rd_data     (read_low)
     );
 
     sram_2clk_64x64 u_sram_hi (
-        .wr_clk  (wr_clk),
-        .wr_en   (wr_write),
-        .wr_addr (wr_pointer[5:0]),
-        .wr_data (wr_row[127:64]),
-        .rd_clk  (rd_clk),
-        .rd_en   (issue),
-        .rd_addr (read_address),
-        .rd_data (read_high)
+        .wr_clk      (wr_clk),
+        .wr_en       (wr_write),
+        .wr_addr     (wr_pointer[5:0]),
+        .wr_data     (wr_row[127:64]),
+        .rd_clk      (rd_clk),
+        .test_enable (scan_en),
+        .rd_en       (issue),
+        .rd_addr     (read_address),
+        .rd_data     (read_high)
     );
 
     clock_gate u_read_gate (
diff -u a/rtl/settings_handshake.v b/rtl/settings_handshake.v
--- a/rtl/settings_handshake.v
+++ b/rtl/settings_handshake.v
@@ -1,6 +1,7 @@
 module settings_handshake (
     input  wire        core_clk,
     input  wire        core_rst_n,
+    input  wire        scan_en,
     input  wire        settings_write,
     input  wire        reslip_request,
     input  wire [18:0] spacing_in,
@@ -102,10 +103,17 @@
     end
 
     // held from the start of a transfer until the next, so it has no reset
-    always @(posedge core_clk) begin
-        if (start) begin
-            transfer <= {reslip_pending, lock_bad_in, lock_good_in, spacing_in};
-        end
+    wire transfer_clk;
+
+    clock_gate u_transfer_gate (
+        .clk         (core_clk),
+        .enable      (start),
+        .test_enable (scan_en),
+        .gated_clk   (transfer_clk)
+    );
+
+    always @(posedge transfer_clk) begin
+        transfer <= {reslip_pending, lock_bad_in, lock_good_in, spacing_in};
     end
 
     assign busy = (state != IDLE) | pending | reslip_pending;
diff -u a/rtl/sram_1p_64x256.v b/rtl/sram_1p_64x256.v
--- a/rtl/sram_1p_64x256.v
+++ b/rtl/sram_1p_64x256.v
@@ -1,5 +1,6 @@
 module sram_1p_64x256 (
     input  wire         clk,
+    input  wire         test_enable,
     input  wire         enable,
     input  wire         write,
     input  wire [5:0]   addr,
@@ -7,8 +8,19 @@
     output wire [255:0] rd_data
 );
 
+    // the macro's clock runs only in the cycles in which the bank is accessed; the gate's
+    // enable is the very net of the macro's own enable, so no logic stands between them
+    wire macro_clk;
+
+    clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (test_enable),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram7_64x256 u_macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (enable),
         .we_in   (write),
         .addr_in (addr),
diff -u a/rtl/sram_2clk_64x64.v b/rtl/sram_2clk_64x64.v
--- a/rtl/sram_2clk_64x64.v
+++ b/rtl/sram_2clk_64x64.v
@@ -4,18 +4,31 @@
     input  wire [5:0]  wr_addr,
     input  wire [63:0] wr_data,
     input  wire        rd_clk,
+    input  wire        test_enable,
     input  wire        rd_en,
     input  wire [5:0]  rd_addr,
     output wire [63:0] rd_data
 );
 
+    // the read clock runs only in the cycles in which the read port is enabled; the gate's
+    // enable is the very net of the read port's enable. The write clock stays free, since a
+    // row is written in every lane clock cycle
+    wire macro_rd_clk;
+
+    clock_gate u_read_clock_gate (
+        .clk         (rd_clk),
+        .enable      (rd_en),
+        .test_enable (test_enable),
+        .gated_clk   (macro_rd_clk)
+    );
+
     fakeregfile_64x64 u_macro (
         .wclk      (wr_clk),
         .wen_in    (wr_en),
         .waddr_in  (wr_addr),
         .wdata_in  (wr_data),
         .wmask_in  ({64{1'b1}}),
-        .rclk      (rd_clk),
+        .rclk      (macro_rd_clk),
         .ren_in    (rd_en),
         .raddr_in  (rd_addr),
         .rdata_out (rd_data)
