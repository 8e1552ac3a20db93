--- a/tb/accentor_ilv_tb.sv
+++ b/tb/accentor_ilv_tb.sv
@@ -30,7 +30,7 @@
     localparam logic [31:0] CONTROL_RESTART = 32'h2;
     localparam logic [31:0] CONTROL_TABLE_MODE = 32'h4;
     localparam logic [31:0] LOOKUP_BUSY = 32'h10000;
-    localparam logic [31:0] REVISION_2_1 = 32'h0000_0201;
+    localparam logic [31:0] REVISION_3_0 = 32'h0000_0300;
 
     // {UM2, UM1, UM0} of the bench's own, not the 400GBASE-R values. UM0 bits 3:0 are never the lane number, and any
     // two values differ in at least three bits, so one bit error never turns a value into another.
@@ -1456,7 +1456,7 @@
         expect_register(ADDRESS_LANE_MAP_HI, 32'hFEDCBA98);
         expect_register(ADDRESS_LOCK_THRESHOLDS, 32'h32);
         expect_register(ADDRESS_ERRORS, 32'h0);
-        expect_register(ADDRESS_REVISION, REVISION_2_1);
+        expect_register(ADDRESS_REVISION, REVISION_3_0);
 
         // words that are not headers are dropped without a response or an error
         send_word(32'h12345678);
@@ -1540,7 +1540,7 @@
         check_fill(4, 60);
 
         // revision while aligned, and writes to it that change no register and leave the traffic as it is
-        expect_register(ADDRESS_REVISION, REVISION_2_1);
+        expect_register(ADDRESS_REVISION, REVISION_3_0);
         begin
             logic [7:0] registers [10] = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_LANE_MAP_LO, ADDRESS_LANE_MAP_HI, ADDRESS_MARKER_SPACING,
                                            ADDRESS_LOCK_THRESHOLDS, ADDRESS_STATUS, ADDRESS_ERRORS, ADDRESS_LANE_NUMBERS_LO,
@@ -1550,9 +1550,9 @@
                 cfg_read(registers[i], readings[i]);
             end
             cfg_write(ADDRESS_REVISION, 32'hFFFFFFFF);
-            expect_register(ADDRESS_REVISION, REVISION_2_1);
+            expect_register(ADDRESS_REVISION, REVISION_3_0);
             cfg_write(ADDRESS_REVISION, 32'h0);
-            expect_register(ADDRESS_REVISION, REVISION_2_1);
+            expect_register(ADDRESS_REVISION, REVISION_3_0);
             foreach (registers[i]) begin
                 expect_register(registers[i], readings[i]);
             end
@@ -1612,7 +1612,7 @@
         end
         take_response(header);
         take_response(data);
-        if (header !== {8'h5A, 4'd2, 12'd0, ADDRESS_REVISION} || data !== REVISION_2_1) begin
+        if (header !== {8'h5A, 4'd2, 12'd0, ADDRESS_REVISION} || data !== REVISION_3_0) begin
             fail($sformatf("REVISION after a held response %h %h", header, data));
         end
         random_out_ready = 1'b1;
@@ -1639,7 +1639,7 @@
         cfg_in_valid = 1'b0;
         take_response(header);
         take_response(data);
-        if (header !== {8'h5A, 4'd2, 12'd0, ADDRESS_REVISION} || data !== REVISION_2_1) begin
+        if (header !== {8'h5A, 4'd2, 12'd0, ADDRESS_REVISION} || data !== REVISION_3_0) begin
             fail($sformatf("first access after the core reset answered %h %h", header, data));
         end
     endtask
@@ -1699,6 +1699,7 @@
         run_cycles(200);
         check_status(4'hF, 1'b1);
         check_lookup("after the table-mode bring-up");
+        expect_register(ADDRESS_REVISION, REVISION_3_0);
 
         // sustained traffic, with two misses in a row on every FEC lane, one short of the unlock threshold
         period = newest_period() + 2;
--- a/tb/test_plan.rst
+++ b/tb/test_plan.rst
@@ -154,11 +154,11 @@
        three words behind, after a lane reset on one host lane and a relock
        without reset on the others. The unmapped addresses are those that
        releases 1.1 and 2.1 leave unmapped as well (0x0F, 0x20 and 0x3E among
-       them). ``REVISION`` reads 0x00000201 before alignment, while aligned
+       them). ``REVISION`` reads 0x00000300 before alignment, while aligned
        and in the first cycle after a core reset, and two writes to it change
        no register and leave the traffic as it is. An ``ERRORS`` response held
        with a ``REVISION`` header waiting at the port comes out unchanged, and
-       the header is then answered with 0x00000201.
+       the header is then answered with 0x00000300.
      - 8
    * - ``window``
      - At 43 ns of skew, alignment started between the earliest and the latest
@@ -171,8 +171,9 @@
        locks, status and table reads through the lookup (busy set, valid
        bits and entries correct, 368 cycles and one more a table read),
        exactly one lookup, alignment within four marker periods and 600 host
-       words of lock, looked-up numbers, then sustained traffic with two
-       misses in a row on every FEC lane, one short of the unlock threshold.
+       words of lock, looked-up numbers, ``REVISION`` reading 0x00000300 while
+       aligned in mode 1, then sustained traffic with two misses in a row on
+       every FEC lane, one short of the unlock threshold.
        Prints ``FIGURE table_line_gbps`` over 5,200 cycles and the longest
        busy time seen. A change to mode 0 while aligned then brings back the
        received numbers and clears the valid bits with no error from the
