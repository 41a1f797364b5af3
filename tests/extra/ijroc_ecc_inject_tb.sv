// ECC_INJECT written at the core cycle in which lane 0 uses the armed injection
`timescale 1ns/1ps

package inject_watch;

    bit  armed = 1'b0;
    real write_times [$];

endpackage

// Functional word writes into a lane bank, at the edges where the macro takes them
module bank_write_watch (
    input wire A_CLK,
    input wire A_MEN,
    input wire A_WEN,
    input wire A_BIST_EN
);

    always @(posedge A_CLK) begin
        if (inject_watch::armed && A_BIST_EN === 1'b0 && A_MEN === 1'b1 && A_WEN === 1'b1) begin
            inject_watch::write_times.push_back($realtime);
        end
    end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist bank_write_watch u_bank_write_watch (.*);

module ijroc_ecc_inject_tb;

    localparam real LINK_HALF = 10.0;
    localparam real TEST_HALF = 6.25;
    localparam real SCLK_HALF = 50.0;
    localparam real RESET_LENGTH = 200.0;
    localparam real FRAME_GAP = 1000.0;
    localparam real FRAME_LIMIT = 20000.0;
    localparam real WATCHDOG = 4000000.0;

    // Point timing, from the restart of the clocks
    // The regions start late enough for B's frame to keep 1 us from A's at the earliest
    // offset, since the first word cannot be written before the region's last byte has
    // arrived (660 ns).
    localparam real RESET_AT = 5.0;
    localparam real REGION_START = 9890.0;
    localparam real EDGE_24 = 2350.0;

    // Offsets of edge 24 from the first word's write into its bank
    // A write takes effect within 8 core cycles (59 ns) of edge 24, and the lane takes its
    // word two or three core cycles before the bank write, so this range puts the write on
    // both sides of the word for any latency the interface allows.
    localparam int OFFSET_FIRST = -90;
    localparam int OFFSET_LAST = 0;

    localparam [6:0] ADDRESS_CONTROL = 7'h01;
    localparam [6:0] ADDRESS_ECC_INJECT = 7'h03;

    localparam [15:0] LANE_0_ONLY = 16'h0001;
    localparam [15:0] INJECT_CHECK_BIT = 16'h8038;
    localparam [15:0] INJECT_DOUBLE = 16'h9A03;
    localparam [15:0] INJECT_LATER = 16'h803A;

    // Three raw regions in frame 0, one in frame 1
    localparam int REGIONS = 3;
    localparam int FRAME_0_WORDS = 15;
    localparam int FRAME_1_WORDS = 5;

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
    // Both clocks stop low and restart together at every point, so that each point meets
    // the same phases of the two clocks and the first word is written at the same time.
    bit clock_pause = 1'b0;
    bit core_stopped = 1'b0;
    bit link_stopped = 1'b0;

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            core_half = period_ns / 2.0;
        end
        forever begin
            #(core_half);
            core_clk = 1'b1;
            #(core_half);
            core_clk = 1'b0;
            if (clock_pause) begin
                core_stopped = 1'b1;
                wait (!clock_pause);
                core_stopped = 1'b0;
            end
        end
    end

    initial begin
        #3.0;
        forever begin
            #(LINK_HALF);
            link_clk = 1'b1;
            #(LINK_HALF);
            link_clk = 1'b0;
            if (clock_pause) begin
                link_stopped = 1'b1;
                wait (!clock_pause);
                link_stopped = 1'b0;
                #3.0;
            end
        end
    end

    always #(TEST_HALF) test_clk = ~test_clk;

    real restart;

    task automatic restart_clocks();
        clock_pause = 1'b1;
        wait (core_stopped && link_stopped);
        #20.0;
        clock_pause = 1'b0;
        restart = $realtime;
    endtask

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

    // SPI mode 0
    // Read bit b is the value seen just before rising edge 33 - b. A frame waits until 1 us
    // after the last spi_cs_n rise or reset release, or starts at a given time.
    real quiet_until = 0.0;

    task automatic spi_frame(input [23:0] command, input int edges, input real start, output [15:0] read_bits);
        if (start < quiet_until) begin
            fail($sformatf("frame planned at %0.1f ns, less than 1 us after the last frame", start));
        end
        if ($realtime < start) begin
            #(start - $realtime);
        end
        read_bits = 16'd0;
        spi_cs_n = 1'b0;
        for (int n = 1; n <= edges; n = n + 1) begin
            spi_mosi = (n <= 24) ? command[24 - n] : 1'b0;
            #(SCLK_HALF);
            if (n >= 18) begin
                read_bits[33 - n] = (spi_miso === 1'b1);
            end
            spi_sclk = 1'b1;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
        #(SCLK_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        quiet_until = $realtime + FRAME_GAP;
    endtask

    task automatic spi_write(input [6:0] address, input [15:0] data);
        reg [15:0] ignored;
        spi_frame({1'b0, address, data}, 24, (quiet_until > $realtime) ? quiet_until : $realtime, ignored);
    endtask

    task automatic spi_read(input [6:0] address, output [15:0] value);
        spi_frame({1'b1, address, 16'h0000}, 33, (quiet_until > $realtime) ? quiet_until : $realtime, value);
    endtask

    task automatic expect_register(input [6:0] address, input [15:0] expected, input string name);
        reg [15:0] value;
        spi_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s reads %04h, expected %04h", name, value, expected));
        end
    endtask

    // Regions
    // Every bitmap byte is 0x55 or 0xAA, 128 hits in 128 runs, so each region is raw: the
    // 16-bit header and the 32 bytes as they arrived.
    bit [7:0] region_bytes [$];
    bit       stream_bits [$];

    function automatic void plan_region(input bit [7:0] address, input int pattern);
        bit [15:0] header;
        header = {2'd2, address, 6'd0};
        region_bytes.push_back(address);
        for (int i = 15; i >= 0; i = i - 1) begin
            stream_bits.push_back(header[i]);
        end
        for (int index = 0; index < 32; index = index + 1) begin
            bit [7:0] value;
            value = ((index + pattern) % 3 == 0) ? 8'hAA : 8'h55;
            region_bytes.push_back(value);
            for (int i = 7; i >= 0; i = i - 1) begin
                stream_bits.push_back(value[i]);
            end
        end
    endfunction

    // Word stream of a frame, flushed to whole words and padded to whole beats
    function automatic void plan_frame(input int regions, input int frame_number);
        region_bytes.delete();
        stream_bits.delete();
        for (int region = 0; region < regions; region = region + 1) begin
            plan_region(8'(8'h21 + 8'h46 * region + frame_number), region + frame_number);
        end
        while (stream_bits.size() % 56 != 0) begin
            stream_bits.push_back(1'b0);
        end
        while (stream_bits.size() % 16 != 0) begin
            stream_bits.push_back(1'b0);
        end
    endfunction

    task automatic link_byte(input bit strobe, input [7:0] value);
        @(negedge link_clk);
        sensor_frame[0] = strobe;
        sensor_data[7:0] = value;
    endtask

    task automatic send_frame(input int frame_number);
        foreach (region_bytes[index]) begin
            link_byte(1'b1, region_bytes[index]);
        end
        link_byte(1'b1, 8'(frame_number));
        link_byte(1'b0, 8'd0);
    endtask

    // Output beats
    bit        beats_armed = 1'b0;
    bit [15:0] beats [$];

    always @(posedge link_clk) begin
        if (beats_armed && out_valid === 1'b1) begin
            beats.push_back(out_data);
        end
    end

    // One output frame of lane 0 alone, from beat `first`
    // The data beats are compared with the planned stream, and every bit that differs is
    // returned as its position in the stream.
    int differing [$];

    function automatic int frame_beats(input int words);
        return 1 + 2 + (56 * words + 15) / 16 + 6 + 2;
    endfunction

    task automatic check_frame(input int first, input int frame_number, input int words, input int regions,
                               output bit [15:0] counts, input string what);
        int        data_beats;
        int        total;
        real       started;
        data_beats = (56 * words + 15) / 16;
        total = frame_beats(words);
        counts = 16'hFFFF;
        differing.delete();
        started = $realtime;
        while (beats.size() < first + total && $realtime - started <= FRAME_LIMIT) begin
            @(posedge link_clk);
        end
        if (beats.size() < first + total) begin
            fail($sformatf("%s: %0d beats of frame %0d on out_data, expected %0d", what,
                           (beats.size() > first) ? beats.size() - first : 0, frame_number, total));
            return;
        end
        if (beats[first] !== {8'hFA, 8'(frame_number)}
                || beats[first + 1] !== {2'd0, 2'd0, 1'b0, 11'(words)}
                || beats[first + 2] !== {7'd0, 9'(regions)}) begin
            fail($sformatf("%s: frame starts %04h %04h %04h, expected %04h %04h %04h", what, beats[first],
                           beats[first + 1], beats[first + 2], {8'hFA, 8'(frame_number)},
                           {2'd0, 2'd0, 1'b0, 11'(words)}, {7'd0, 9'(regions)}));
        end
        for (int beat = 0; beat < data_beats; beat = beat + 1) begin
            for (int i = 0; i < 16; i = i + 1) begin
                if (beats[first + 3 + beat][15 - i] !== stream_bits[16 * beat + i]) begin
                    differing.push_back(16 * beat + i);
                end
            end
        end
        for (int lane = 1; lane < 4; lane = lane + 1) begin
            int at;
            at = first + 3 + data_beats + 2 * (lane - 1);
            if (beats[at] !== {2'(lane), 2'd3, 1'b0, 11'd0} || beats[at + 1] !== 16'h0000) begin
                fail($sformatf("%s: lane %0d header %04h %04h, expected the disabled lane's %04h 0000", what, lane,
                               beats[at], beats[at + 1], {2'(lane), 2'd3, 1'b0, 11'd0}));
            end
        end
        if (beats[first + total - 2] !== {8'hFE, 8'(frame_number)}) begin
            fail($sformatf("%s: beat %04h, expected the trailer of frame %0d", what, beats[first + total - 2],
                           frame_number));
        end
        counts = beats[first + total - 1];
    endtask

    // Reset, lane 0 alone, and the injection A armed with the lane quiet
    task automatic start_point();
        restart_clocks();
        #(RESET_AT);
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        quiet_until = $realtime + FRAME_GAP;
        beats.delete();
        inject_watch::write_times.delete();
        inject_watch::armed = 1'b1;
        beats_armed = 1'b1;
        spi_write(ADDRESS_CONTROL, LANE_0_ONLY);
        spi_write(ADDRESS_ECC_INJECT, INJECT_CHECK_BIT);
    endtask

    // Reference
    // A alone, which sets only the time of the first word's bank write
    real first_write;

    task automatic reference_point();
        bit [15:0] counts;
        start_point();
        plan_frame(REGIONS, 0);
        #(restart + REGION_START - $realtime);
        send_frame(0);
        check_frame(0, 0, FRAME_0_WORDS, REGIONS, counts, "reference");
        if (inject_watch::write_times.size() < FRAME_0_WORDS) begin
            fail($sformatf("reference: %0d bank writes, expected %0d", inject_watch::write_times.size(), FRAME_0_WORDS));
            first_write = restart + REGION_START;
        end else begin
            first_write = inject_watch::write_times[0];
        end
        if (counts !== 16'h0100 || differing.size() != 0) begin
            fail($sformatf("reference: counts %04h and %0d data bits changed, expected 0100 and none", counts,
                           differing.size()));
        end
        expect_register(ADDRESS_ECC_INJECT, 16'h0038, "reference: ECC_INJECT after A");
        first_write = first_write - restart;
        $display("reference: first word written into its bank %0.3f ns after the regions start, A counted %04h",
                 first_write - REGION_START, counts);
    endtask

    // One point: B's edge 24 at `offset` ns from the first word's bank write
    // B must act either on the first word instead of A (0 corrected, 1 uncorrectable) or on a
    // later word after A (1 and 1), and leave ECC_INJECT at 0x1A03. A later injection must
    // then act and clear as usual.
    int outcome [int];

    task automatic sweep_point(input int offset);
        bit [15:0] counts;
        bit [15:0] value;
        int        word;
        int        later;
        string     what;
        what = $sformatf("offset %0d ns", offset);
        outcome[offset] = -1;

        start_point();
        plan_frame(REGIONS, 0);
        fork
            begin
                reg [15:0] ignored;
                spi_frame({1'b0, ADDRESS_ECC_INJECT, INJECT_DOUBLE}, 24, restart + first_write + offset - EDGE_24,
                          ignored);
            end
            begin
                #(restart + REGION_START - $realtime);
                send_frame(0);
            end
        join

        if (inject_watch::write_times.size() == 0 || inject_watch::write_times[0] - restart - first_write > 0.001
                || inject_watch::write_times[0] - restart - first_write < -0.001) begin
            fail($sformatf("%s: the first word is not written at the reference time", what));
        end

        // The register, then frame 0, which leaves out_data meanwhile
        spi_read(ADDRESS_ECC_INJECT, value);
        check_frame(0, 0, FRAME_0_WORDS, REGIONS, counts, what);
        word = -1;
        if (differing.size() == 2 && differing[0] % 56 == 15 && differing[1] == differing[0] + 37) begin
            word = differing[0] / 56;
        end
        if (counts === 16'h0001 && word == 0 && value === 16'h1A03) begin
            outcome[offset] = 0;
        end else if (counts === 16'h0101 && word > 0 && value === 16'h1A03) begin
            outcome[offset] = 1;
        end else begin
            fail($sformatf("%s: corrected %0d, uncorrectable %0d, B in word %0d (%0d bits changed), ECC_INJECT %04h",
                           what, counts[15:8], counts[7:0], word, differing.size(), value));
        end

        // A later injection with the lane quiet
        later = frame_beats(FRAME_0_WORDS);
        spi_write(ADDRESS_ECC_INJECT, INJECT_LATER);
        plan_frame(1, 1);
        send_frame(1);
        spi_read(ADDRESS_ECC_INJECT, value);
        check_frame(later, 1, FRAME_1_WORDS, 1, counts, {what, ", later injection"});
        if (counts !== 16'h0100 || differing.size() != 0 || value !== 16'h003A) begin
            fail($sformatf("%s: later injection %04h counted %04h with %0d data bits changed, ECC_INJECT %04h, expected 0100, none and 003A",
                           what, INJECT_LATER, counts, differing.size(), value));
        end
    endtask

    initial begin
        int count_before;
        int count_after;
        int last_before;
        int first_after;
        $display("ECC_INJECT written around the injection's use at a core period of %0.3f ns", 2.0 * core_half);

        // The resets start high and spi_cs_n low, and each changes just after time 0
        #1.0;
        spi_cs_n = 1'b1;

        reference_point();
        for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset = offset + 1) begin
            sweep_point(offset);
        end

        // B before A's word at the early offsets, after it at the late ones, switching once
        count_before = 0;
        count_after = 0;
        last_before = OFFSET_FIRST - 1;
        first_after = OFFSET_LAST + 1;
        for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset = offset + 1) begin
            if (outcome[offset] == 0) begin
                count_before = count_before + 1;
                last_before = offset;
            end else if (outcome[offset] == 1) begin
                count_after = count_after + 1;
                if (first_after > offset) begin
                    first_after = offset;
                end
            end
        end
        $display("%0d points: B before A's word at %0d, after it at %0d, last before at %0d ns, first after at %0d ns",
                 OFFSET_LAST - OFFSET_FIRST + 1, count_before, count_after, last_before, first_after);
        if (count_before == 0 || count_after == 0) begin
            fail("the sweep does not reach both sides of A's word");
        end else if (last_before > first_after) begin
            fail("B comes before A's word at a later offset than one where it comes after it");
        end

        if (failures == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d checks failed", failures);
            $fatal(1, "%0d checks failed", failures);
        end
    end

endmodule
