// SPI frames of the chip cut by core_rst_n, with spi_sclk running or stopped across the reset
`timescale 1ns/1ps

module ijroc_spi_reset_tb;

    localparam real LINK_HALF = 10.0;
    localparam real TEST_HALF = 6.25;
    localparam real SCLK_HALF = 50.0;
    localparam real RESET_LENGTH = 200.0;
    localparam real FRAME_GAP = 1000.0;
    localparam real WATCHDOG = 2000000.0;

    // Cut frames
    // The reset falls 30 ns after the rising edge that it follows and is held 330 ns, and
    // the rest of the frame comes from 1.5 us after the release.
    localparam real CUT_DELAY = 30.0;
    localparam real CUT_LENGTH = 330.0;
    localparam real CUT_RESUME = 1500.0;

    localparam [6:0] ADDRESS_ID = 7'h00;
    localparam [6:0] ADDRESS_TIMEOUT = 7'h02;

    localparam [15:0] CHIP_ID = 16'h4A52;
    localparam [15:0] TIMEOUT_RESET = 16'h1000;
    localparam [15:0] TIMEOUT_ALL_ONES = 16'hFFFF;
    localparam [15:0] TIMEOUT_WRITTEN = 16'h0777;

    reg         core_clk = 1'b0;
    reg         link_clk = 1'b0;
    reg         test_clk = 1'b0;
    reg         spi_sclk = 1'b0;
    reg         core_rst_n = 1'b1;
    reg         link_rst_n = 1'b1;
    reg         spi_cs_n = 1'b0;
    reg         spi_mosi = 1'b0;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg         bist_start = 1'b0;
    reg  [3:0]  sensor_frame = 4'd0;
    reg  [31:0] sensor_data = 32'd0;
    wire        out_valid;
    wire [15:0] out_data;
    wire        spi_miso;
    wire        bist_done;
    wire        bist_fail;

    real        core_half = 3.7035;
    real        period_ns;
    integer     failures = 0;
    integer     cases = 0;

    ijroc dut (
        .sensor0_frame (sensor_frame[0]),
        .sensor0_data  (sensor_data[7:0]),
        .sensor1_frame (sensor_frame[1]),
        .sensor1_data  (sensor_data[15:8]),
        .sensor2_frame (sensor_frame[2]),
        .sensor2_data  (sensor_data[23:16]),
        .sensor3_frame (sensor_frame[3]),
        .sensor3_data  (sensor_data[31:24]),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .core_clk      (core_clk),
        .link_clk      (link_clk),
        .test_clk      (test_clk),
        .core_rst_n    (core_rst_n),
        .link_rst_n    (link_rst_n),
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .bist_start    (bist_start),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // Clocks
    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            core_half = period_ns / 2.0;
        end
        forever begin
            #(core_half);
            core_clk = ~core_clk;
        end
    end

    initial begin
        #3.0;
        forever begin
            #(LINK_HALF);
            link_clk = ~link_clk;
        end
    end

    always #(TEST_HALF) test_clk = ~test_clk;

    // Watchdog
    initial begin
        #(WATCHDOG);
        $display("BENCH FAIL: watchdog at %0.0f ns", $realtime);
        $fatal(1, "watchdog");
    end

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 30) begin
            $display("BENCH FAIL at %0.0f ns: %s", $realtime, message);
        end
    endtask

    // Frame plan
    // Rising edge n comes at edge_time[n] after spi_cs_n falls, 100 ns apart in a plain
    // frame. A cut after edge K (before spi_cs_n falls when K is 0) holds core_rst_n low
    // over edges K+1 to K+M, stops spi_sclk, and moves the later edges to 1.5 us after the
    // release. The release waits for spi_sclk to be low for 10 ns.
    real edge_time [1:33];
    real cut_fall;
    real cut_rise;
    bit  cut_planned;

    task automatic plan_frame(input int edges, input int cut_after, input int in_reset);
        real shift;
        for (int n = 1; n <= 33; n = n + 1) begin
            edge_time[n] = SCLK_HALF + 2.0 * SCLK_HALF * (n - 1);
        end
        cut_planned = (cut_after >= 0);
        if (cut_planned) begin
            cut_fall = (cut_after == 0) ? -SCLK_HALF : edge_time[cut_after] + CUT_DELAY;
            cut_rise = cut_fall + CUT_LENGTH;
            if (in_reset > 0 && edge_time[cut_after + in_reset] + SCLK_HALF + 10.0 > cut_rise) begin
                cut_rise = edge_time[cut_after + in_reset] + SCLK_HALF + 10.0;
            end
            if (cut_after + in_reset < edges) begin
                shift = cut_rise + CUT_RESUME - edge_time[cut_after + in_reset + 1];
                for (int n = cut_after + in_reset + 1; n <= 33; n = n + 1) begin
                    edge_time[n] = edge_time[n] + shift;
                end
            end
        end
    endtask

    // Reset pulse of a cut, from its own process
    bit  pulse_request = 1'b0;
    real pulse_fall_at;
    real pulse_rise_at;

    initial begin
        forever begin
            wait (pulse_request);
            #(pulse_fall_at - $realtime);
            core_rst_n = 1'b0;
            #(pulse_rise_at - $realtime);
            core_rst_n = 1'b1;
            pulse_request = 1'b0;
        end
    end

    // Frames
    // spi_miso is launched on a rising edge, so read bit b is the value seen just before
    // rising edge 33 - b. A frame waits until 1 us after the last spi_cs_n rise or core_rst_n
    // release, and the release inside a cut frame does not count for its own rest.
    real quiet_until = 0.0;
    real sample_time [0:15];
    real frame_cut_at;

    task automatic spi_frame(input [23:0] command, input int edges, input bit with_reset, output [15:0] read_bits);
        real cs_fall;
        if ($realtime < quiet_until - SCLK_HALF) begin
            #(quiet_until - SCLK_HALF - $realtime);
        end
        cs_fall = $realtime + SCLK_HALF;
        frame_cut_at = 1.0e12;
        if (with_reset && cut_planned) begin
            pulse_fall_at = cs_fall + cut_fall;
            pulse_rise_at = cs_fall + cut_rise;
            frame_cut_at = pulse_fall_at;
            pulse_request = 1'b1;
        end
        read_bits = 16'd0;
        #(SCLK_HALF);
        spi_cs_n = 1'b0;
        for (int n = 1; n <= edges; n = n + 1) begin
            #(cs_fall + edge_time[n] - SCLK_HALF - $realtime);
            spi_mosi = (n <= 24) ? command[24 - n] : 1'b0;
            #(SCLK_HALF);
            if (n >= 18) begin
                if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
                    fail($sformatf("spi_miso is %b before rising edge %0d", spi_miso, n));
                end
                read_bits[33 - n] = (spi_miso === 1'b1);
                sample_time[33 - n] = $realtime;
            end
            spi_sclk = 1'b1;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
        #(SCLK_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        wait (!pulse_request);
        quiet_until = $realtime + FRAME_GAP;
    endtask

    task automatic spi_write(input [6:0] address, input [15:0] data);
        reg [15:0] ignored;
        plan_frame(24, -1, 0);
        spi_frame({1'b0, address, data}, 24, 1'b0, ignored);
    endtask

    task automatic spi_read(input [6:0] address, output [15:0] value);
        plan_frame(33, -1, 0);
        spi_frame({1'b1, address, 16'h0000}, 33, 1'b0, value);
    endtask

    task automatic expect_register(input [6:0] address, input [15:0] expected, input string name);
        reg [15:0] value;
        spi_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s reads %04h, expected %04h", name, value, expected));
        end
    endtask

    task automatic core_reset();
        if ($realtime < quiet_until - FRAME_GAP) begin
            #(quiet_until - FRAME_GAP - $realtime);
        end
        core_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        quiet_until = $realtime + FRAME_GAP;
    endtask

    function automatic string cut_name(input int cut_after, input int in_reset);
        if (in_reset == 0) begin
            return (cut_after == 0) ? "reset before spi_cs_n falls, no edge in it"
                                    : $sformatf("spi_sclk stopped after edge %0d, reset in the gap", cut_after);
        end
        if (cut_after == 0) begin
            return $sformatf("reset before spi_cs_n falls, edges 1 to %0d in it", in_reset);
        end
        return $sformatf("edges %0d to %0d in the reset", cut_after + 1, cut_after + in_reset);
    endfunction

    // Read cut by the reset
    // Every bit sampled after the reset fell must be 0. Bits sampled before it may carry the
    // register, and in the control frame without the reset all of them must.
    task automatic read_case(input [6:0] address, input [15:0] value, input string name, input int cut_after,
                             input int in_reset);
        reg [15:0] bits;
        reg [15:0] after_cut;
        string     what;
        what = $sformatf("read of %s, %s", name, cut_name(cut_after, in_reset));
        cases = cases + 1;

        plan_frame(33, cut_after, in_reset);
        spi_frame({1'b1, address, 16'h0000}, 33, 1'b0, bits);
        if (bits !== value) begin
            fail($sformatf("%s, without the reset: %04h, expected %04h", what, bits, value));
        end

        plan_frame(33, cut_after, in_reset);
        spi_frame({1'b1, address, 16'h0000}, 33, 1'b1, bits);
        after_cut = 16'd0;
        for (int b = 0; b < 16; b = b + 1) begin
            after_cut[b] = (sample_time[b] > frame_cut_at);
        end
        if ((bits & after_cut) !== 16'd0) begin
            fail($sformatf("%s: %04h, bits %04h sampled after the reset must be 0", what, bits, after_cut));
        end else begin
            $display("%s: %04h", what, bits);
        end
    endtask

    // Write cut by the reset
    // The register must read its reset value in a clean frame afterwards.
    task automatic write_case(input int cut_after, input int in_reset);
        reg [15:0] ignored;
        reg [15:0] value;
        string     what;
        what = $sformatf("write of TIMEOUT = %04h, %s", TIMEOUT_WRITTEN, cut_name(cut_after, in_reset));
        cases = cases + 1;

        plan_frame(24, cut_after, in_reset);
        spi_frame({1'b0, ADDRESS_TIMEOUT, TIMEOUT_WRITTEN}, 24, 1'b0, ignored);
        expect_register(ADDRESS_TIMEOUT, TIMEOUT_WRITTEN, {what, ", without the reset"});

        plan_frame(24, cut_after, in_reset);
        spi_frame({1'b0, ADDRESS_TIMEOUT, TIMEOUT_WRITTEN}, 24, 1'b1, ignored);
        spi_read(ADDRESS_TIMEOUT, value);
        if (value !== TIMEOUT_RESET) begin
            fail($sformatf("%s: TIMEOUT reads %04h afterwards, expected %04h", what, value, TIMEOUT_RESET));
        end else begin
            $display("%s: TIMEOUT reads %04h", what, value);
        end
    endtask

    initial begin
        $display("SPI frames cut by core_rst_n at a core period of %0.3f ns", 2.0 * core_half);

        // A two-state simulation clears a flop asynchronously only on an edge of its reset,
        // so the resets start high and spi_cs_n low, and each changes just after time 0.
        #1.0;
        spi_cs_n = 1'b1;
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        quiet_until = $realtime + FRAME_GAP;

        // Plain frames
        expect_register(ADDRESS_ID, CHIP_ID, "ID");
        expect_register(ADDRESS_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after reset");
        spi_write(ADDRESS_TIMEOUT, TIMEOUT_WRITTEN);
        expect_register(ADDRESS_TIMEOUT, TIMEOUT_WRITTEN, "TIMEOUT after a write");

        // Reads of ID cut before edge 17
        read_case(ADDRESS_ID, CHIP_ID, "ID", 2, 3);
        read_case(ADDRESS_ID, CHIP_ID, "ID", 1, 0);
        read_case(ADDRESS_ID, CHIP_ID, "ID", 4, 0);
        read_case(ADDRESS_ID, CHIP_ID, "ID", 7, 0);

        // Reads of TIMEOUT cut in the data
        spi_write(ADDRESS_TIMEOUT, TIMEOUT_ALL_ONES);
        read_case(ADDRESS_TIMEOUT, TIMEOUT_ALL_ONES, "TIMEOUT", 18, 3);
        spi_write(ADDRESS_TIMEOUT, TIMEOUT_ALL_ONES);
        read_case(ADDRESS_TIMEOUT, TIMEOUT_ALL_ONES, "TIMEOUT", 17, 0);
        spi_write(ADDRESS_TIMEOUT, TIMEOUT_ALL_ONES);
        read_case(ADDRESS_TIMEOUT, TIMEOUT_ALL_ONES, "TIMEOUT", 20, 0);
        spi_write(ADDRESS_TIMEOUT, TIMEOUT_ALL_ONES);
        read_case(ADDRESS_TIMEOUT, TIMEOUT_ALL_ONES, "TIMEOUT", 25, 0);

        // Writes of TIMEOUT cut anywhere before edge 24
        write_case(2, 3);
        write_case(6, 3);
        write_case(12, 3);
        write_case(18, 3);
        write_case(8, 0);
        write_case(23, 0);

        // Frames started while core_rst_n is low
        read_case(ADDRESS_ID, CHIP_ID, "ID", 0, 3);
        read_case(ADDRESS_ID, CHIP_ID, "ID", 0, 0);
        write_case(0, 3);
        write_case(0, 0);

        // Plain frames after the cuts
        core_reset();
        expect_register(ADDRESS_ID, CHIP_ID, "ID at the end");
        spi_write(ADDRESS_TIMEOUT, TIMEOUT_WRITTEN);
        expect_register(ADDRESS_TIMEOUT, TIMEOUT_WRITTEN, "TIMEOUT written at the end");

        if (failures == 0) begin
            $display("%0d cut frames, each with its control frame", cases);
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d checks failed in %0d cut frames", failures, cases);
            $fatal(1, "%0d checks failed", failures);
        end
    end

endmodule
