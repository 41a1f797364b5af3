// Group clocks, shift phases, reset synchronizers and their test-mode bypass, and the
// synchronized clear of the FIFOs' core side
module ctrl_clock_reset_tb;

    localparam real CORE_HALF = 3.7035;
    localparam real LINK_HALF = 10.0;
    localparam real TEST_HALF = 6.25;

    reg        core_clk = 1'b0;
    reg        link_clk = 1'b0;
    reg        spi_sclk = 1'b0;
    reg        test_clk = 1'b0;
    reg        core_rst_n = 1'b1;
    reg        link_rst_n = 1'b1;
    reg        test_mode = 1'b1;
    reg        bist_start = 1'b0;
    reg        spi_cs_n = 1'b1;
    reg        test_clock_on = 1'b0;
    wire [3:0] group_core_clk;
    wire [3:0] group_link_clk;
    wire       spi_clk;
    wire       core_reset_n;
    wire       core_fifo_clear_n;
    wire       link_reset_n;
    wire       spi_reset_n;
    wire       spi_frame_enable;
    wire       link_reset_pulse;
    wire       bist_start_sync;

    integer passed = 0;
    integer failed = 0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(LINK_HALF) link_clk = ~link_clk;
    always #(50.0) spi_sclk = ~spi_sclk;
    always #(TEST_HALF) test_clk = test_clock_on ? ~test_clk : 1'b0;

    clock_reset u_clock_reset (
        .core_clk          (core_clk),
        .link_clk          (link_clk),
        .spi_sclk          (spi_sclk),
        .test_clk          (test_clk),
        .core_rst_n        (core_rst_n),
        .link_rst_n        (link_rst_n),
        .test_mode         (test_mode),
        .bist_start        (bist_start),
        .spi_cs_n          (spi_cs_n),
        .group_core_clk    (group_core_clk),
        .group_link_clk    (group_link_clk),
        .spi_clk           (spi_clk),
        .core_reset_n      (core_reset_n),
        .core_fifo_clear_n (core_fifo_clear_n),
        .link_reset_n      (link_reset_n),
        .spi_reset_n       (spi_reset_n),
        .spi_frame_enable  (spi_frame_enable),
        .link_reset_pulse  (link_reset_pulse),
        .bist_start_sync   (bist_start_sync)
    );

    task automatic check(input string what, input logic seen, input logic want);
        if (seen === want) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %s at %0t: %b, expected %b", what, $time, seen, want);
        end
    endtask

    task automatic check_time(input string what, input realtime seen, input realtime want);
        if (seen > want - 0.01 && seen < want + 0.01) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %s: %0.3f ns, expected %0.3f ns", what, seen, want);
        end
    endtask

    // Rising edges of the group clocks
    realtime core_rise [0:3];
    realtime link_rise [0:3];
    realtime core_period [0:3];
    realtime spi_rise;
    integer  pulses = 0;
    integer  core_edges_low = 0;
    integer  link_edges_low = 0;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_watch
            always @(posedge group_core_clk[group]) begin
                core_period[group] = $realtime - core_rise[group];
                core_rise[group] = $realtime;
            end

            always @(posedge group_link_clk[group]) begin
                link_rise[group] = $realtime;
            end
        end
    endgenerate

    always @(posedge spi_clk) begin
        spi_rise = $realtime;
    end

    always @(posedge group_core_clk[0]) begin
        if (link_reset_pulse) begin
            pulses = pulses + 1;
        end
    end

    // Synchronizer edges while the released reset is still low
    always @(posedge group_core_clk[0]) begin
        if (core_rst_n && !core_reset_n) begin
            core_edges_low = core_edges_low + 1;
        end
    end

    always @(posedge group_link_clk[0]) begin
        if (core_rst_n && link_rst_n && !link_reset_n) begin
            link_edges_low = link_edges_low + 1;
        end
    end

    integer  index;
    integer  cycle;
    realtime start;
    realtime offset;

    initial begin
        // Test mode bypass with every clock of the counter stopped
        #1;
        test_mode = 1'b0;
        #1;
        test_mode = 1'b1;
        check("shift phases held clear", u_clock_reset.u_shift_phase_generator.phase_0 | u_clock_reset.u_shift_phase_generator.phase_1, 1'b0);
        core_rst_n = 1'b0;
        #0.1;
        check("bypass core reset asserted", core_reset_n, 1'b0);
        check("bypass spi reset asserted", spi_reset_n, 1'b0);
        check("bypass spi frame enable follows the core reset pad", spi_frame_enable, 1'b0);
        check("bypass link side asserted by core reset", link_reset_n, 1'b0);
        check("core fifo clear asserted by the core reset", core_fifo_clear_n, 1'b0);
        core_rst_n = 1'b1;
        #0.1;
        check("bypass core reset released", core_reset_n, 1'b1);
        check("core fifo clear kept without a clock edge", core_fifo_clear_n, 1'b0);
        check("bypass spi frame enable released", spi_frame_enable, 1'b1);
        link_rst_n = 1'b0;
        #0.1;
        check("bypass link reset asserted", link_reset_n, 1'b0);
        check("bypass core reset kept by link reset", core_reset_n, 1'b1);
        link_rst_n = 1'b1;
        #0.1;
        check("bypass link reset released", link_reset_n, 1'b1);

        // Shift phases
        #20;
        test_clock_on = 1'b1;
        #400;
        start = core_rise[0];
        for (index = 0; index < 4; index = index + 1) begin
            offset = core_rise[index] - start;
            while (offset < 0.0) begin
                offset = offset + 50.0;
            end
            check_time("shift phase offset", offset, 12.5 * index);
            check_time("shift phase period", core_period[index], 50.0);
            check_time("link mux follows shift phase", link_rise[index], core_rise[index]);
        end
        check_time("spi mux follows the shift phase of group 3", spi_rise, core_rise[3]);
        check("core fifo clear released through its synchronizer by the shift clock", core_fifo_clear_n, 1'b1);
        test_clock_on = 1'b0;

        // Functional clocks
        #30;
        test_mode = 1'b0;
        #2;
        check("shift phases cleared", u_clock_reset.u_shift_phase_generator.phase_0 | u_clock_reset.u_shift_phase_generator.phase_1, 1'b0);
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            #1.7;
            for (index = 0; index < 4; index = index + 1) begin
                check("core clock passes", group_core_clk[index], core_clk);
                check("link clock passes", group_link_clk[index], link_clk);
            end
            check("spi clock passes", spi_clk, spi_sclk);
        end

        // Core reset: asynchronous assertion, release on the second edge
        @(posedge core_clk);
        #3.1;
        core_rst_n = 1'b0;
        #0.1;
        check("core reset asserted at once", core_reset_n, 1'b0);
        check("core fifo clear asserted at once", core_fifo_clear_n, 1'b0);
        check("link side asserted by core reset", link_reset_n, 1'b0);
        check("spi frame enable cleared at once", spi_frame_enable, 1'b0);
        spi_cs_n = 1'b0;
        #200;
        core_edges_low = 0;
        link_edges_low = 0;
        core_rst_n = 1'b1;
        #0.1;
        check("core reset held after release", core_reset_n, 1'b0);
        @(posedge core_reset_n);
        check("core reset released on the second edge", core_edges_low == 2, 1'b1);
        @(posedge link_reset_n);
        check("link side released on the second link edge", link_edges_low == 2, 1'b1);
        #100;
        check("no link reset pulse for a core reset", pulses == 0, 1'b1);

        // SPI frame enable waits for spi_cs_n high after the reset
        check("spi frame enable held while spi_cs_n stays low", spi_frame_enable, 1'b0);
        @(negedge core_clk);
        spi_cs_n = 1'b1;
        @(posedge core_clk);
        @(posedge core_clk);
        #0.1;
        check("spi frame enable not yet set after two edges", spi_frame_enable, 1'b0);
        @(posedge core_clk);
        #0.1;
        check("spi frame enable set on the third edge", spi_frame_enable, 1'b1);
        spi_cs_n = 1'b0;
        #50;
        check("spi frame enable kept while spi_cs_n is low", spi_frame_enable, 1'b1);
        spi_cs_n = 1'b1;

        // Link reset alone: at once on the link side, on the second core edge on the core side,
        // and the pulse in the cycle after
        @(posedge link_clk);
        @(negedge core_clk);
        link_rst_n = 1'b0;
        #0.1;
        check("link reset asserted at once", link_reset_n, 1'b0);
        check("core fifo clear not asserted at once by link reset", core_fifo_clear_n, 1'b1);
        check("core reset kept by link reset", core_reset_n, 1'b1);
        @(posedge core_clk);
        #0.1;
        check("core fifo clear kept after one edge", core_fifo_clear_n, 1'b1);
        @(posedge core_clk);
        #0.1;
        check("core fifo clear asserted on the second edge", core_fifo_clear_n, 1'b0);
        check("no pulse yet", link_reset_pulse, 1'b0);
        @(posedge core_clk);
        #0.1;
        check("link reset pulse in the cycle after", link_reset_pulse, 1'b1);
        check("spi frame enable kept by link reset", spi_frame_enable, 1'b1);
        #200;
        link_rst_n = 1'b1;
        #0.1;
        check("link reset held after release", link_reset_n, 1'b0);
        #100;
        check("link reset released", link_reset_n, 1'b1);
        check("core fifo clear released", core_fifo_clear_n, 1'b1);
        check("one link reset pulse", pulses == 1, 1'b1);

        // Self-test start after two core edges
        @(negedge core_clk);
        bist_start = 1'b1;
        @(posedge core_clk);
        #0.1;
        check("bist_start after one edge", bist_start_sync, 1'b0);
        @(posedge core_clk);
        #0.1;
        check("bist_start after two edges", bist_start_sync, 1'b1);

        $display("ctrl_clock_reset_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "ctrl_clock_reset_tb failed");
        end
        $finish;
    end

endmodule
