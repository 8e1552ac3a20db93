--- a/tb/accentor_ilv_tb.sv
+++ b/tb/accentor_ilv_tb.sv
@@ -163,6 +163,10 @@ module accentor_ilv_tb;
         end
     end
 
+    // a stopped lane clock skips its edges while the host goes on sending, so the words of those edges are lost
+    bit lane_stopped [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
+    longint skipped_words [4] = '{0, 0, 0, 0};
+
     task automatic lane_clock(int lane);
         longint count;
         real target;
@@ -170,19 +174,23 @@ module accentor_ilv_tb;
         forever begin
             target = 1.0 + lane_phase_ns[lane] + real'(count) * lane_period_ns + lane_wander_ns[lane] * triangle(count, lane_wander_cycles[lane]);
             #(target - $realtime);
-            case (lane)
-                0: lclk0 = 1'b1;
-                1: lclk1 = 1'b1;
-                2: lclk2 = 1'b1;
-                default: lclk3 = 1'b1;
-            endcase
-            #(lane_period_ns / 2.0);
-            case (lane)
-                0: lclk0 = 1'b0;
-                1: lclk1 = 1'b0;
-                2: lclk2 = 1'b0;
-                default: lclk3 = 1'b0;
-            endcase
+            if (lane_stopped[lane]) begin
+                skipped_words[lane]++;
+            end else begin
+                case (lane)
+                    0: lclk0 = 1'b1;
+                    1: lclk1 = 1'b1;
+                    2: lclk2 = 1'b1;
+                    default: lclk3 = 1'b1;
+                endcase
+                #(lane_period_ns / 2.0);
+                case (lane)
+                    0: lclk0 = 1'b0;
+                    1: lclk1 = 1'b0;
+                    2: lclk2 = 1'b0;
+                    default: lclk3 = 1'b0;
+                endcase
+            end
             count++;
         end
     endtask
@@ -205,6 +213,7 @@ module accentor_ilv_tb;
     longint sent_bit [16];
     longint word_count [4] = '{0, 0, 0, 0};
     longint marker_period [4];
+    real marker_ns [4];
 
     function automatic logic [99:0] host_word(int lane, longint count);
         logic [99:0] word;
@@ -215,7 +224,7 @@ module accentor_ilv_tb;
         for (int sub = 0; sub < 4; sub++) begin
             total = sub + shift[lane];
             source = total % 4;
-            first = 25 * count + total / 4 + bit_offset[lane][source];
+            first = 25 * (count + skipped_words[lane]) + total / 4 + bit_offset[lane][source];
             bits = streams.bits25(fec_lane[lane][source], first);
             for (int k = 0; k < 25; k++) begin
                 word[4 * k + sub] = bits[k];
@@ -223,6 +232,7 @@ module accentor_ilv_tb;
             sent_bit[fec_lane[lane][source]] = first + 25;
             if (source == 0 && (first + 24) / period_bits != (first - 1) / period_bits) begin
                 marker_period[lane] = (first + 24) / period_bits;
+                marker_ns[lane] = $realtime;
             end
         end
         return word;
@@ -842,21 +852,28 @@ module accentor_ilv_tb;
         return (periods * real'(period_bits) / 25.0 + words) * 363.0 / 340.0;
     endfunction
 
+    real bring_up_words = 0.0;
+
     task automatic check_bring_up(longint locked_cycle, longint aligned_cycle, longint poll_gap, real bound, string when);
         if (locked_cycle < 0 || aligned_cycle < 0) begin
             fail($sformatf("%s: lock or alignment not seen in STATUS", when));
         end else begin
-            $display("%s: aligned %0d cycles after STATUS showed every lane locked, bound %0.0f", when, aligned_cycle - locked_cycle,
-                     bound);
+            bring_up_words = real'(aligned_cycle - locked_cycle) * 340.0 / 363.0;
+            $display("%s: aligned %0d cycles after STATUS showed every lane locked (%0.0f host words, %0.2f marker periods), bound %0.0f",
+                     when, aligned_cycle - locked_cycle, bring_up_words, bring_up_words * 25.0 / real'(period_bits), bound);
             if (real'(aligned_cycle - locked_cycle - poll_gap) > bound) begin
                 fail($sformatf("%s: aligned %0d cycles after lock, beyond %0.0f", when, aligned_cycle - locked_cycle, bound));
             end
         end
     endtask
 
-    task automatic watch_lookup(int limit, bit read_table, logic [15:0] valid_expected, string when, real bound = 0.0);
+    task automatic watch_lookup(int limit, bit read_table, logic [15:0] valid_expected, string when, real bound = 0.0, int burst = 1,
+                                int rewrite_gap = 0);
         logic [31:0] status;
         logic [31:0] lane_status;
+        logic [31:0] thresholds;
+        longint rewritten;
+        int rewrites;
         int start;
         int entry;
         longint first;
@@ -881,6 +898,11 @@ module accentor_ilv_tb;
         aligned_cycle = -1;
         previous_poll = cycle;
         poll_gap = 0;
+        rewritten = cycle - rewrite_gap;
+        rewrites = 0;
+        if (rewrite_gap > 0) begin
+            cfg_read(ADDRESS_LOCK_THRESHOLDS, thresholds);
+        end
         while (sessions_identified == start && cycle - first < limit) begin
             if (bound > 0.0) begin
                 cfg_read(ADDRESS_STATUS, lane_status);
@@ -928,11 +950,39 @@ module accentor_ilv_tb;
                 end
             end
             if (read_table) begin
-                expect_register(ADDRESS_UNIQUE_MARKER + 8'(entry), {8'd0, table_written[entry]});
-                entry = (entry + 1) % 16;
-                table_reads += busy;
+                repeat (busy ? burst : 1) begin
+                    expect_register(ADDRESS_UNIQUE_MARKER + 8'(entry), {8'd0, table_written[entry]});
+                    entry = (entry + 1) % 16;
+                    table_reads += busy;
+                end
+            end
+
+            // thresholds written back unchanged
+            if (rewrite_gap > 0 && lookups_seen > 0 && !session) begin
+                while (cycle - rewritten < rewrite_gap && !session) begin
+                    step();
+                end
+                if (!session) begin
+                    rewritten = cycle;
+                    cfg_write(ADDRESS_LOCK_THRESHOLDS, thresholds);
+                    rewrites++;
+                end
+            end
+        end
+
+        // traffic can start and be identified while a write is out, between two polls
+        if (bound > 0.0 && aligned_cycle < 0) begin
+            cfg_read(ADDRESS_STATUS, lane_status);
+            if (lane_status[4]) begin
+                aligned_cycle = cycle;
+            end
+            if (cycle - previous_poll > poll_gap) begin
+                poll_gap = cycle - previous_poll;
             end
         end
+        if (rewrite_gap > 0) begin
+            $display("%s: %0d threshold writes", when, rewrites);
+        end
         if (sessions_identified == start) begin
             fail($sformatf("%s: no correct traffic within %0d cycles", when, limit));
         end else begin
@@ -950,7 +1000,7 @@ module accentor_ilv_tb;
     endtask
 
     // table and lane map in mode 0, then bit 2, all before the block aligns
-    task automatic table_bring_up(int limit, string when, bit read_table = 1'b0);
+    task automatic table_bring_up(int limit, string when, bit read_table = 1'b0, int burst = 1, int rewrite_gap = 0);
         logic [63:0] numbers;
         logic [15:0] valid;
         int source [16];
@@ -967,9 +1017,9 @@ module accentor_ilv_tb;
         expected_numbers(1'b1, numbers, valid);
 
         // a table that does not read back is not read again. Alignment must follow lock within three marker periods
-        // and 600 host words, or four below a spacing of 1,300 symbols.
+        // and 600 host words, or four below a spacing of 1,300 symbols, and below 1,550 with table reads.
         watch_lookup(limit, read_table && error_count == errors_before, valid, when,
-                     marker_periods_cycles((spacing >= 1300) ? 3.0 : 4.0, 600.0));
+                     marker_periods_cycles((spacing >= ((burst > 1) ? 1550 : 1300)) ? 3.0 : 4.0, 600.0), burst, rewrite_gap);
     endtask
 
     // a write whose data word goes out a fixed time after host lane 0 starts a marker period
@@ -996,20 +1046,23 @@ module accentor_ilv_tb;
         end
     endtask
 
+    // lanes that stay in reset after the start-up
+    logic [3:0] lanes_held = 4'h0;
+
     task automatic start_up();
         core_rst_n = 1'b0;
         lane_rst_n = 4'b0;
         clocks_on = 1'b1;
         #(9.3);
-        lane_rst_n[2] = 1'b1;
+        lane_rst_n[2] = !lanes_held[2];
         #(1.1);
-        lane_rst_n[0] = 1'b1;
+        lane_rst_n[0] = !lanes_held[0];
         #(2.9);
         core_rst_n = 1'b1;
         #(0.7);
-        lane_rst_n[3] = 1'b1;
+        lane_rst_n[3] = !lanes_held[3];
         #(3.3);
-        lane_rst_n[1] = 1'b1;
+        lane_rst_n[1] = !lanes_held[1];
         run_cycles(4);
         cfg_write(ADDRESS_MARKER_SPACING, spacing);
     endtask
@@ -2145,6 +2198,265 @@ module accentor_ilv_tb;
         expect_errors(0, 0, "after a lane reset during the lookup");
     endtask
 
+    // host lanes by their delay behind host lane 3, the earliest, with the FEC lanes of host lane 0 spread over three
+    // more words
+    task automatic place_behind_lane_3(real delay_ns [4]);
+        int shuffled [16] = '{9, 8, 11, 10, 0, 1, 2, 3, 15, 14, 13, 12, 4, 5, 6, 7};
+        longint spread [4][4] = '{'{0, -25, -50, -75}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}};
+        longint ahead [4];
+        ahead[0] = 0;
+        for (int lane = 1; lane < 4; lane++) begin
+            ahead[lane] = bits_for_ns(delay_ns[0] - delay_ns[lane], lane, 0);
+        end
+        place_lanes(shuffled, ahead, spread);
+    endtask
+
+    task automatic test_mode1_bringup();
+        int spacings [12] = '{1199, 1176, 1204, 1139, 1300, 2000, 1342, 1372, 1000, 1550, 33000, 1266};
+        real latest_ns [12] = '{43.0, 43.0, 43.0, 20.0, 43.0, 43.0, 43.0, 43.0, 43.0, 43.0, 43.0, 43.0};
+        int bursts [12] = '{1, 1, 1, 1, 1, 1, 8, 8, 8, 8, 1, 1};
+        int rewrite_gaps [12] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 18};
+        real worst [3] = '{0.0, 0.0, 0.0};
+        real delay_ns [4];
+        real periods;
+        int group;
+        int sessions;
+        string when;
+        foreach (spacings[index]) begin
+            delay_ns = '{latest_ns[index], 0.85 * latest_ns[index], 0.12 * latest_ns[index], 0.0};
+            when = $sformatf("mode 1 at %0d symbols, %0.0f ns", spacings[index], latest_ns[index]);
+            if (bursts[index] > 1) begin
+                when = {when, ", table reads"};
+            end
+            if (rewrite_gaps[index] > 0) begin
+                when = {when, $sformatf(", threshold writes %0d cycles apart", rewrite_gaps[index])};
+            end
+
+            // every reset is asserted while the streams take the new spacing and layout, so that each case starts as
+            // from power-up
+            falls_allowed = 1'b1;
+            core_rst_n = 1'b0;
+            lane_rst_n = 4'b0;
+            spacing = spacings[index];
+            period_bits = 10 * spacing;
+            streams.spacing = spacing;
+            place_behind_lane_3(delay_ns);
+            bypass_setting = 1'b0;
+            mode_written = 1'b0;
+            table_written = '{default: '0};
+            run_cycles(5);
+            start_up();
+            $display("%s: skew %0.2f ns", when, skew_ns());
+
+            sessions = sessions_identified;
+            bring_up_words = -1.0;
+            table_bring_up(int'(marker_periods_cycles(9.0, 600.0)), when, bursts[index] > 1, bursts[index], rewrite_gaps[index]);
+            if (sessions_identified != sessions) begin
+                falls_allowed = 1'b0;
+                check_lookup(when);
+                run_cycles(100);
+            end
+            expect_errors(0, 0, when);
+
+            // worst figures below 1,300 symbols, from 1,300, and with table reads
+            if (bring_up_words >= 0.0) begin
+                periods = bring_up_words * 25.0 / real'(period_bits);
+                group = (bursts[index] > 1) ? 2 : (spacing >= 1300) ? 1 : 0;
+                if (periods > worst[group]) begin
+                    worst[group] = periods;
+                end
+            end
+        end
+        $display("FIGURE mode1_bringup_periods %0.2f", worst[0]);
+        $display("FIGURE mode1_bringup_periods_from_1300 %0.2f", worst[1]);
+        $display("FIGURE mode1_bringup_periods_table_reads %0.2f", worst[2]);
+    endtask
+
+    // the four FEC lanes of a host lane move later by the given bits each, and the lane's next marker is due one
+    // marker period after its last
+    task automatic slip_lane(int lane, longint bits, output real due_ns);
+        due_ns = marker_ns[lane] + real'(period_bits) / 25.0 * lane_period_ns;
+        for (int sub = 0; sub < 4; sub++) begin
+            bit_offset[lane][sub] -= bits;
+        end
+    endtask
+
+    task automatic slip_after_marker(int lane, longint bits, output real due_ns);
+        longint period;
+        period = marker_period[lane];
+        while (marker_period[lane] == period) begin
+            step();
+        end
+        run_cycles(10);
+        slip_lane(lane, bits, due_ns);
+    endtask
+
+    // slips by host lane, in bits a sub-stream, later and then earlier
+    localparam int SLIPS = 6;
+    localparam int SLIP_BITS [4][SLIPS] = '{'{1, 9, 17, 21, 33, -21}, '{3, 11, 19, 26, 35, -5}, '{5, 13, 22, 30, 37, -21},
+                                           '{7, 15, 24, 28, 40, -13}};
+
+    function automatic longint slip_bits(int lane, int index);
+        return SLIP_BITS[lane][index];
+    endfunction
+
+    task automatic test_relock_slip();
+        real period_length_ns;
+        real due_ns [4];
+        real relock;
+        real worst;
+        int slips_done [4];
+        bit unlocked [4];
+        logic [31:0] status;
+        cfg_write(ADDRESS_LOCK_THRESHOLDS, 32'h12);
+        wait_traffic(9000, "first alignment");
+        run_cycles(100);
+
+        // a lane map that the lanes do not meet keeps the block from aligning while the lanes slip
+        falls_allowed = 1'b1;
+        rises_allowed = 1'b0;
+        cfg_write(ADDRESS_LANE_MAP_LO, 32'h76543201);
+        period_length_ns = real'(period_bits) / 25.0 * lane_period_ns;
+        worst = 0.0;
+
+        // each lane slips just after a marker, and again as soon as it is locked again
+        fork
+            slip_after_marker(0, slip_bits(0, 0), due_ns[0]);
+            slip_after_marker(1, slip_bits(1, 0), due_ns[1]);
+            slip_after_marker(2, slip_bits(2, 0), due_ns[2]);
+            slip_after_marker(3, slip_bits(3, 0), due_ns[3]);
+        join
+        slips_done = '{1, 1, 1, 1};
+        unlocked = '{1'b0, 1'b0, 1'b0, 1'b0};
+        while (slips_done[0] <= SLIPS || slips_done[1] <= SLIPS || slips_done[2] <= SLIPS || slips_done[3] <= SLIPS) begin
+            cfg_read(ADDRESS_STATUS, status);
+            for (int lane = 0; lane < 4; lane++) begin
+                if (slips_done[lane] > SLIPS) begin
+                    continue;
+                end
+                if (!status[lane]) begin
+                    unlocked[lane] = 1'b1;
+                end
+                if (unlocked[lane] && status[lane]) begin
+                    relock = ($realtime - due_ns[lane]) / period_length_ns;
+                    $display("host lane %0d, %0d bits later a sub-stream: locked again %0.2f marker periods after the missed marker", lane,
+                             slip_bits(lane, slips_done[lane] - 1), relock);
+                    if (relock > 2.5) begin
+                        fail($sformatf("host lane %0d, %0d bits later a sub-stream: relock after more than 2.5 marker periods", lane,
+                                       slip_bits(lane, slips_done[lane] - 1)));
+                    end
+                    if (relock > worst) begin
+                        worst = relock;
+                    end
+                    if (slips_done[lane] < SLIPS) begin
+                        slip_lane(lane, slip_bits(lane, slips_done[lane]), due_ns[lane]);
+                    end
+                    unlocked[lane] = 1'b0;
+                    slips_done[lane]++;
+                end else if ($realtime > due_ns[lane] + 4.0 * period_length_ns) begin
+                    fail($sformatf("host lane %0d, %0d bits later a sub-stream: %s within four marker periods", lane,
+                                   slip_bits(lane, slips_done[lane] - 1), unlocked[lane] ? "not locked again" : "never unlocked"));
+                    slips_done[lane] = SLIPS + 1;
+                end
+            end
+        end
+        $display("FIGURE relock_periods %0.2f", worst);
+
+        rises_allowed = 1'b1;
+        write_lane_map();
+        wait_traffic(9000, "after the slips");
+        falls_allowed = 1'b0;
+        run_cycles(300);
+        expect_errors(0, ERROR_LANE_ORDER, "after the slips");
+    endtask
+
+    task automatic lane_falling_edge(int lane);
+        case (lane)
+            0: @(negedge lclk0);
+            1: @(negedge lclk1);
+            2: @(negedge lclk2);
+            default: @(negedge lclk3);
+        endcase
+    endtask
+
+    localparam int STOPPED_LANE = 1;
+
+    task automatic test_reset_stopped();
+        int lane;
+        logic [31:0] status;
+        logic [63:0] looked_up;
+        logic [63:0] received;
+        logic [63:0] numbers;
+        logic [63:0] held_numbers;
+        logic [15:0] valid;
+        longint first;
+        lane = STOPPED_LANE;
+
+        // held from power-up with its clock never started, while the other lanes lock
+        first = cycle;
+        status = '0;
+        while ((status[3:0] | (4'h1 << lane)) != 4'hF && cycle - first < 3000) begin
+            run_cycles(20);
+            cfg_read(ADDRESS_STATUS, status);
+            if (status[lane] !== 1'b0 || status[8 + lane] !== 1'b1) begin
+                fail($sformatf("STATUS %h with lane %0d held in reset from power-up", status, lane));
+            end
+        end
+        repeat (10) begin
+            run_cycles(50);
+            expect_register(ADDRESS_STATUS, (32'h100 << lane) | (32'hF & ~(32'h1 << lane)), 32'h00000F3F);
+        end
+
+        // the clock starts, the reset ends and the block aligns in mode 1
+        lane_stopped[lane] = 1'b0;
+        run_cycles(10);
+        lane_rst_n[lane] = 1'b1;
+        table_bring_up(9000, "after the power-up hold");
+        check_lookup("after the power-up hold");
+        run_cycles(200);
+        expected_numbers(1'b1, looked_up, valid);
+
+        // the reset is asserted on a falling edge of the lane clock, which stops there, so no edge follows the reset
+        falls_allowed = 1'b1;
+        lane_falling_edge(lane);
+        lane_rst_n[lane] = 1'b0;
+        lane_stopped[lane] = 1'b1;
+        run_cycles(10);
+        repeat (8) begin
+            expect_register(ADDRESS_STATUS, (32'h100 << lane) | (32'hF & ~(32'h1 << lane)), 32'h00000F3F);
+            expect_register(ADDRESS_LANE_NUMBERS_LO, looked_up[31:0]);
+            expect_register(ADDRESS_LANE_NUMBERS_HI, looked_up[63:32]);
+            run_cycles(100);
+        end
+
+        // a change to mode 0 takes the received numbers of the locked lanes only
+        cfg_write(ADDRESS_CONTROL, 32'h0);
+        expected_numbers(1'b0, received, valid);
+        held_numbers = 64'hFFFF << (16 * lane);
+        numbers = (received & ~held_numbers) | (looked_up & held_numbers);
+        run_cycles(10);
+        expect_register(ADDRESS_LANE_ID_STATUS, 32'h0);
+        repeat (4) begin
+            expect_register(ADDRESS_STATUS, (32'h100 << lane) | (32'hF & ~(32'h1 << lane)), 32'h00000F3F);
+            expect_register(ADDRESS_LANE_NUMBERS_LO, numbers[31:0]);
+            expect_register(ADDRESS_LANE_NUMBERS_HI, numbers[63:32]);
+            run_cycles(100);
+        end
+
+        // back in mode 1, the clock starts again, the reset ends and the block realigns
+        cfg_write(ADDRESS_CONTROL, CONTROL_TABLE_MODE);
+        lane_stopped[lane] = 1'b0;
+        run_cycles(10);
+        lane_rst_n[lane] = 1'b1;
+        expected_numbers(1'b1, looked_up, valid);
+        watch_lookup(6000, 1'b0, valid, "after the clock restarts", marker_periods_cycles(4.0, 600.0));
+        check_lookup("after the clock restarts");
+        check_status(4'hF, 1'b1);
+        falls_allowed = 1'b0;
+        run_cycles(300);
+        expect_errors(32'h1 << (16 + lane), 32'h1 << (12 + lane), "after the clock restarts");
+    endtask
+
     // set-up of each run
     initial begin
         int identity [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
@@ -2258,6 +2570,28 @@ module accentor_ilv_tb;
                     end
                 end
             end
+            "mode1_bringup": begin
+                release_1_0_run = 1'b0;
+                watchdog_cycles = 120000;
+                streams.unique_from_table = 1'b1;
+                streams.unique_bits = OWN_UNIQUE;
+            end
+            "relock_slip": begin
+                watchdog_cycles = 20000;
+            end
+            "reset_stopped": begin
+                release_1_0_run = 1'b0;
+                watchdog_cycles = 14000;
+                streams.unique_from_table = 1'b1;
+                streams.unique_bits = OWN_UNIQUE;
+                place_lanes(shuffled, small_skew, small_inside);
+
+                // the lane's reset is asserted with an edge at power-up and held, and its clock never starts
+                lanes_held[STOPPED_LANE] = 1'b1;
+                lane_stopped[STOPPED_LANE] = 1'b1;
+                lane_rst_n[STOPPED_LANE] = 1'b1;
+                #(0.5);
+            end
             default: begin
                 $display("BENCH FAIL unknown test %s", test_name);
                 $finish;
@@ -2285,6 +2619,9 @@ module accentor_ilv_tb;
             "entry_swap": test_entry_swap();
             "modes": test_modes();
             "table_resets": test_table_resets();
+            "mode1_bringup": test_mode1_bringup();
+            "relock_slip": test_relock_slip();
+            "reset_stopped": test_reset_stopped();
             default: ;
         endcase
         run_cycles(5);
--- a/tb/test_plan.rst
+++ b/tb/test_plan.rst
@@ -21,8 +21,9 @@ lanes (host bit ``4k + s`` is bit ``k`` of sub-stream ``s``), with a bit offset
 for every sub-stream, a clock phase and optional triangular wander for every
 lane clock, and a bit shift per host lane that rotates its sub-streams. The
 lane clocks run at 363/340 of the core clock period, which the runs take from
-``+period_ns``. Marker bit errors are added per symbol and the model sees them
-too.
+``+period_ns``. A lane clock can be stopped, and the host lane then goes on
+sending, so the words of the missed edges are lost. Marker bit errors are added
+per symbol and the model sees them too.
 
 In the release 1.1 runs the unique bytes UM0 to UM2 of every marker come from a
 table of sixteen 24-bit values that are the bench's own, not the 400GBASE-R
@@ -51,7 +52,9 @@ polled, the reads that find busy set must lie at most 368 cycles apart, plus
 one for each table read among them, and the idle reads around them at least
 368 cycles apart. Bring-up from lock is timed from the first ``STATUS`` read
 with every lane locked to the first with the aligned bit, less the longest
-interval between those reads.
+interval between those reads, and printed in cycles, host words and marker
+periods. Table reads in bursts during a lookup lengthen it, and the bound is
+then four marker periods and 600 host words at every spacing.
 
 The reference model (``reference_model``) gives the line words of both line
 lanes from the FEC-lane streams: symbol mapping with the split symbols first,
@@ -227,6 +230,45 @@ Runs
        cycle after the reset ends, a new lookup. A lane reset during a lookup
        cuts it short, clears busy and the valid bits and sets no error.
      - 22
+   * - ``mode1_bringup``
+     - Mode 1 bring-up, each case from all resets with the table, the lane
+       map and then ``CONTROL`` written as software does. Host lane 3 is
+       earliest and host lane 0 latest, with its FEC lanes spread over three
+       more words. The cases are 43 ns of skew at 1,176, 1,199, 1,204, 1,300,
+       2,000 and 33,000 symbols, 20 ns at 1,139 symbols, and 43 ns at 1,000,
+       1,342, 1,372 and 1,550 symbols with bursts of eight table reads while
+       the lookup is busy. In the last case, at 1,266 symbols and 43 ns,
+       ``LOCK_THRESHOLDS`` is written back unchanged every 18 cycles from the
+       first busy read until ``line_valid`` rises, so that a settings transfer
+       runs when the second re-slip request is due. Each case aligns within
+       the bring-up time from lock with one lookup, no error and correct
+       traffic. Prints the worst bring-up in marker periods below 1,300
+       symbols, from 1,300 and with table reads as
+       ``FIGURE mode1_bringup_periods``, ``mode1_bringup_periods_from_1300``
+       and ``mode1_bringup_periods_table_reads``.
+     - 32, 39, 62 to 65
+   * - ``relock_slip``
+     - Lock at two matches and unlock at one miss, with a lane map that the
+       lanes do not meet, so that the block does not align in between. Just
+       after a marker, and again each time it is locked, a host lane moves
+       all four FEC lanes later by 1 to 40 bits (21, 24 and 28 among them,
+       five times a lane) and then earlier by 5 to 21 bits. ``STATUS`` must
+       show the lane unlocked and locked again within 2.5 marker periods of
+       the first marker that missed. Prints ``FIGURE relock_periods``, the
+       worst. Correct traffic once the map is rewritten.
+     - 11, 17
+   * - ``reset_stopped``
+     - Host lane 1 held in reset from power-up with its clock never started:
+       ``STATUS`` shows it in reset and unlocked while the other lanes lock.
+       After alignment in mode 1, its reset is asserted on a falling edge of
+       its clock, which stops there: ``STATUS`` shows it in reset and
+       unlocked, its numbers stay, and a change to mode 0 takes the received
+       numbers of the other lanes only. Back in mode 1, the clock restarts,
+       the reset ends and the block realigns, with the lane-reset bit set. A
+       locked bit that powers up set shows in the first part only from a start
+       that sets it, such as all ones, so the second part is the one that every
+       start checks.
+     - 9
 
 A bench holds at most twelve runs, so the sign-off configuration splits them
 between two benches of the same top. Coverage and mutants count only the main
@@ -234,8 +276,9 @@ bench at a release, so it holds the runs that reach the most logic:
 ``workload``, ``table_traffic``, ``modes``, ``table_resets``, ``lane_swap``,
 ``unique_error``, ``bad_table``, ``entry_swap``, ``skew43``, ``lock``,
 ``settings`` and ``config``. The second bench holds ``latency``, ``skew55``,
-``lane_reset``, ``core_reset``, ``lane_order``, ``change`` and ``window``.
-Each bench runs in under 25 seconds.
+``lane_reset``, ``core_reset``, ``lane_order``, ``change``, ``window``,
+``mode1_bringup``, ``relock_slip`` and ``reset_stopped``. Each bench runs in
+under 25 seconds.
 
 Row 3 is covered by running every run at ``ACCUMULATION_ROWS`` 1 to 4. Rows
 12, 13, 15, 24 and 30 concern the floorplan and the cell count and have no run
