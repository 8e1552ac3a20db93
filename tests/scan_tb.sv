`timescale 1ps/1ps

module scan_tb;

    localparam int CHAINS = 16;
    localparam int LANES = 4;
    localparam int SHIFT_PERIOD = 10_000;
    localparam int PATTERN_BITS = 256;

    logic cclk = 1'b0;
    logic [3:0] lclk = 4'b0;
    logic [15:0] scan_in;
    wire  [15:0] scan_out;
    wire  [415:0] ft_out;
    wire  [199:0] line_data0;
    wire  [199:0] line_data1;
    wire  line_valid;
    wire  cfg_in_ready;
    wire  [31:0] cfg_out_data;
    wire  cfg_out_valid;

    accentor_ilv dut (
        .lclk0         (lclk[0]),
        .lclk1         (lclk[1]),
        .lclk2         (lclk[2]),
        .lclk3         (lclk[3]),
        .lane_rst_n0   (1'b1),
        .lane_rst_n1   (1'b1),
        .lane_rst_n2   (1'b1),
        .lane_rst_n3   (1'b1),
        .host_data0    (100'd0),
        .host_data1    (100'd0),
        .host_data2    (100'd0),
        .host_data3    (100'd0),
        .ft_out        (ft_out),
        .cclk          (cclk),
        .core_rst_n    (1'b1),
        .ft_in         (416'd0),
        .line_data0    (line_data0),
        .line_data1    (line_data1),
        .line_valid    (line_valid),
        .cfg_in_data   (32'd0),
        .cfg_in_valid  (1'b0),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (1'b0),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // five shift clocks at 10 ns with unrelated phases
    initial begin
        #(SHIFT_PERIOD / 2 + 2_300);
        forever #(SHIFT_PERIOD / 2) cclk = ~cclk;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_clock
        initial begin
            #(SHIFT_PERIOD / 2 + 700 * lane);
            forever #(SHIFT_PERIOD / 2) lclk[lane] = ~lclk[lane];
        end
    end

    // chain table from the netlist trace: chain, clock, reported length, traced length, inversion
    int clock_index [CHAINS];
    int reported [CHAINS];
    int traced [CHAINS];
    bit inverted [CHAINS];
    bit table_read = 1'b0;
    int failures = 0;
    int finished = 0;

    initial begin
        string path;
        int stream;
        int chain;
        int fields;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no chain table given (+chains=FILE)");
        end
        stream = $fopen(path, "r");
        if (stream == 0) begin
            $fatal(1, "cannot read the chain table %s", path);
        end
        for (int line = 0; line < CHAINS; line++) begin
            fields = $fscanf(stream, "%d %d %d %d %d\n", chain, clock_index[line], reported[line],
                traced[line], inverted[line]);
            if (fields != 5 || chain != line) begin
                $fatal(1, "chain table %s is short or out of order at line %0d", path, line + 1);
            end
        end
        $fclose(stream);
        table_read = 1'b1;
    end

    for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
        // two chains on each lane clock, then the core chains
        localparam int CLOCK = chain < 2 * LANES ? chain / 2 : LANES;
        wire shift_clock = CLOCK < LANES ? lclk[CLOCK] : cclk;
        bit pattern [];
        bit faulty = 1'b0;
        int mismatches = 0;
        int early = 0;

        initial begin
            int length;
            logic expected;
            scan_in[chain] = 1'bx;
            wait (table_read);
            length = reported[chain];
            if (clock_index[chain] != CLOCK) begin
                $error("chain %0d: traced on clock %0d, expected %0d", chain, clock_index[chain], CLOCK);
                faulty = 1'b1;
            end
            if (traced[chain] != length) begin
                $error("chain %0d: %0d flops traced, %0d reported by the stitching", chain, traced[chain], length);
                faulty = 1'b1;
            end

            // fill from unknown, then the pattern must leave in order after exactly length shifts
            pattern = new[length + PATTERN_BITS];
            foreach (pattern[bit_index]) begin
                pattern[bit_index] = $urandom_range(1);
            end
            for (int cycle = 0; cycle < length + PATTERN_BITS; cycle++) begin
                @(negedge shift_clock);
                if (cycle < length) begin
                    if (!$isunknown(scan_out[chain])) begin
                        early++;
                    end
                end else begin
                    expected = pattern[cycle - length] ^ inverted[chain];
                    if (scan_out[chain] !== expected) begin
                        if (mismatches < 4) begin
                            $error("chain %0d: shift %0d gives %b, expected bit %0d of the pattern (%b)",
                                chain, cycle, scan_out[chain], cycle - length, expected);
                        end
                        mismatches++;
                    end
                end
                scan_in[chain] = pattern[cycle];
            end

            if (early > 0) begin
                $error("chain %0d: scan_out known %0d times before %0d shifts, so the chain is shorter",
                    chain, early, length);
            end
            if (early > 0 || mismatches > 0) begin
                $error("chain %0d: broken or out of order, %0d of %0d pattern bits wrong", chain, mismatches,
                    PATTERN_BITS);
                faulty = 1'b1;
            end else begin
                $display("chain %2d: %4d flops on %s, %0d pattern bits out in order%s", chain, length,
                    CLOCK < LANES ? $sformatf("lclk%0d", CLOCK) : "cclk", PATTERN_BITS,
                    inverted[chain] ? ", inverted" : "");
            end
            failures += faulty;
            finished++;
        end
    end

    initial begin
        wait (finished == CHAINS);
        if (failures > 0) begin
            $error("scan shift simulation failed on %0d chains", failures);
        end else begin
            $display("scan shift simulation passed on %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
