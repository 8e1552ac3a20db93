`timescale 1ps/1ps

module reset_tb;

    localparam int CORE_PERIOD = 881;
    localparam int LANE_PERIOD = 941;
    localparam int SETTLE_CYCLES = 4;
    localparam int RUN_CYCLES = 300;

    // ports, all unknown at power-up
    logic cclk = 1'b0;
    logic [3:0] lclk = 4'b0;
    logic core_rst_n;
    logic [3:0] lane_rst_n;
    logic [99:0] host_data [4];
    logic [415:0] ft_in;
    wire  [415:0] ft_out;
    wire  [199:0] line_data0;
    wire  [199:0] line_data1;
    wire  line_valid;
    logic [31:0] cfg_in_data = '0;
    logic cfg_in_valid = 1'b0;
    wire  cfg_in_ready;
    wire  [31:0] cfg_out_data;
    wire  cfg_out_valid;
    logic cfg_out_ready = 1'b1;
    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    accentor_ilv dut (
        .lclk0         (lclk[0]),
        .lclk1         (lclk[1]),
        .lclk2         (lclk[2]),
        .lclk3         (lclk[3]),
        .lane_rst_n0   (lane_rst_n[0]),
        .lane_rst_n1   (lane_rst_n[1]),
        .lane_rst_n2   (lane_rst_n[2]),
        .lane_rst_n3   (lane_rst_n[3]),
        .host_data0    (host_data[0]),
        .host_data1    (host_data[1]),
        .host_data2    (host_data[2]),
        .host_data3    (host_data[3]),
        .ft_out        (ft_out),
        .cclk          (cclk),
        .core_rst_n    (core_rst_n),
        .ft_in         (ft_in),
        .line_data0    (line_data0),
        .line_data1    (line_data1),
        .line_valid    (line_valid),
        .cfg_in_data   (cfg_in_data),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (cfg_out_ready),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // clocks with unrelated phases
    initial begin
        #(CORE_PERIOD / 3);
        forever #(CORE_PERIOD / 2) cclk = ~cclk;
    end

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_clock
        initial begin
            #(97 + 113 * lane);
            forever #(LANE_PERIOD / 2) lclk[lane] = ~lclk[lane];
        end

        // host words change after each lane edge
        initial begin
            host_data[lane] = 'x;
            @(negedge lane_rst_n[lane]);
            forever begin
                @(posedge lclk[lane]);
                host_data[lane] <= {$urandom, $urandom, $urandom, $urandom};
            end
        end
    end

    // checks run only while their reset has been released for a few cycles
    int core_released = 0;
    int errors = 0;
    logic [415:0] ft_history [2];
    int ft_driven = 0;

    always @(posedge cclk) begin
        core_released <= (core_rst_n === 1'b1) ? core_released + 1 : 0;
        ft_history[1] <= ft_history[0];
        ft_history[0] <= ft_in;
        ft_driven <= $isunknown(ft_in) ? 0 : ft_driven + 1;
    end

    always @(negedge cclk) begin
        if (core_released > SETTLE_CYCLES) begin
            if ($isunknown({line_valid, cfg_in_ready, cfg_out_valid})) begin
                $error("%0t: control output unknown: line_valid %b cfg_in_ready %b cfg_out_valid %b",
                    $time, line_valid, cfg_in_ready, cfg_out_valid);
                errors++;
            end
        end
        if (ft_driven > 2) begin
            if ($isunknown(ft_out) || ft_out !== ft_history[1]) begin
                $error("%0t: ft_out is %s two cycles after ft_in", $time,
                    $isunknown(ft_out) ? "unknown" : "wrong");
                errors++;
            end
        end
    end

    // a core reset asserts the gated outputs low at once
    always @(negedge core_rst_n) begin
        #1;
        if ({line_valid, cfg_in_ready, cfg_out_valid} !== 3'b000) begin
            $error("%0t: core reset asserted but line_valid %b cfg_in_ready %b cfg_out_valid %b",
                $time, line_valid, cfg_in_ready, cfg_out_valid);
            errors++;
        end
    end

    task automatic core_cycles(input int count);
        repeat (count) @(posedge cclk);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] value);
        @(negedge cclk);
        cfg_in_data = {8'hA5, 4'd2, 12'd0, address};
        cfg_in_valid = 1'b1;
        while (cfg_in_ready !== 1'b1) @(negedge cclk);
        @(negedge cclk);
        cfg_in_valid = 1'b0;
        repeat (2) begin
            while (cfg_out_valid !== 1'b1) @(negedge cclk);
            value = cfg_out_data;
            @(negedge cclk);
        end
    endtask

    logic [31:0] identifier;

    initial begin
        core_rst_n = 1'bx;
        lane_rst_n = 4'bxxxx;
        ft_in = 'x;

        // every reset asserted away from the clock edges
        #2_317 core_rst_n = 1'b0;
        #389 lane_rst_n[0] = 1'b0;
        #211 lane_rst_n[2] = 1'b0;
        #157 lane_rst_n[1] = 1'b0;
        #301 lane_rst_n[3] = 1'b0;
        #5_000 ft_in = {13{$urandom}};

        // released one at a time
        #7_123 lane_rst_n[3] = 1'b1;
        #1_409 core_rst_n = 1'b1;
        #733 lane_rst_n[0] = 1'b1;
        #2_011 lane_rst_n[1] = 1'b1;
        #577 lane_rst_n[2] = 1'b1;

        fork
            begin
                repeat (RUN_CYCLES) begin
                    @(negedge cclk);
                    ft_in = {13{$urandom}};
                end
            end
            begin
                core_cycles(20);
                read_register(8'h00, identifier);
                if (identifier !== 32'h41494C56) begin
                    $error("ID reads %h after reset", identifier);
                    errors++;
                end
            end
        join

        // each reset again alone, in mid-run
        #401 core_rst_n = 1'b0;
        #3_001 core_rst_n = 1'b1;
        core_cycles(30);
        for (int lane = 0; lane < 4; lane++) begin
            #(223 + 101 * lane) lane_rst_n[lane] = 1'b0;
            #2_903 lane_rst_n[lane] = 1'b1;
            core_cycles(30);
        end
        read_register(8'h00, identifier);
        if (identifier !== 32'h41494C56) begin
            $error("ID reads %h after the resets in mid-run", identifier);
            errors++;
        end
        core_cycles(20);

        if (errors == 0 && core_released > RUN_CYCLES / 2) begin
            $display("reset simulation passed: %0d core cycles out of reset", core_released);
        end else begin
            $error("reset simulation failed with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2_000_000;
        $fatal(1, "reset simulation timed out");
    end

endmodule
