// Region and trailer order of the chip with a core clock too slow for the link
`timescale 1ns/1ps

module ijroc_order_tb;

    localparam real LINK_HALF = 10.0;
    localparam real TEST_HALF = 6.25;
    localparam real RESET_LENGTH = 200.0;
    localparam real SETTLE = 1000.0;
    localparam real DRAIN_LIMIT = 40000.0;
    localparam real WATCHDOG = 100000.0;

    // At a 17 ns core clock the selector's queue lets a trailer go every 68 ns, while the
    // link brings one every 40 ns, so a region behind a run of trailers is selected while
    // the trailer ahead of it still waits. The lane stress run uses the same clock.
    localparam real CORE_HALF = 8.5;

    // Stream, the same on every lane
    // Frame 0 holds region A, frames 1 to EMPTY_FRAMES are empty, frame EMPTY_FRAMES + 1
    // holds a broken record, and frame EMPTY_FRAMES + 2 holds region B.
    localparam int EMPTY_FRAMES = 8;
    localparam int FRAMES = EMPTY_FRAMES + 3;
    localparam int CUT_FRAME = EMPTY_FRAMES + 1;
    localparam int LAST_FRAME = EMPTY_FRAMES + 2;
    localparam [7:0] ADDRESS_A = 8'h3C;
    localparam [7:0] ADDRESS_B = 8'hC5;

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
    // The core clock ignores +period_ns, since the slow clock is the point of this bench.
    always #(CORE_HALF) core_clk = ~core_clk;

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
        $finish;
    end

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 20) begin
            $display("BENCH FAIL at %0.0f ns: %s", $realtime, message);
        end
    endtask

    // Regions
    // A has two isolated hits in every row, 32 hits read out one a cycle, the longest
    // readout. B has five isolated hits. Both are address lists.
    function automatic bit [255:0] bitmap_a();
        bit [255:0] bitmap = '0;
        for (int row = 0; row < 16; row++) begin
            bitmap[16 * row + 0] = 1'b1;
            bitmap[16 * row + 2] = 1'b1;
        end
        return bitmap;
    endfunction

    function automatic bit [255:0] bitmap_b();
        bit [255:0] bitmap = '0;
        bitmap[16 * 3 + 1] = 1'b1;
        bitmap[16 * 7 + 4] = 1'b1;
        bitmap[16 * 7 + 9] = 1'b1;
        bitmap[16 * 12 + 15] = 1'b1;
        bitmap[16 * 14 + 0] = 1'b1;
        return bitmap;
    endfunction

    // Address list of a region, as the bits of its 56-bit words
    // The bits are appended most significant first and the last word is padded with zeros.
    function automatic void encode_region(input [7:0] address, input bit [255:0] bitmap,
                                          ref bit bits[$]);
        int hits;
        bit [15:0] header;
        hits = $countones(bitmap);
        header = {2'b00, address, 6'(hits)};
        for (int i = 15; i >= 0; i--) begin
            bits.push_back(header[i]);
        end
        for (int pixel = 0; pixel < 256; pixel++) begin
            if (bitmap[pixel]) begin
                bit [7:0] item;
                item = {4'(pixel / 16), 4'(pixel % 16)};
                for (int i = 7; i >= 0; i--) begin
                    bits.push_back(item[i]);
                end
            end
        end
        while (bits.size() % 56 != 0) begin
            bits.push_back(1'b0);
        end
    endfunction

    // One byte on every sensor link, changed on the falling edge of link_clk
    task automatic link_byte(input bit strobe, input [7:0] value);
        @(negedge link_clk);
        sensor_frame = {4{strobe}};
        sensor_data = {4{value}};
    endtask

    task automatic region_bytes(input [7:0] address, input bit [255:0] bitmap);
        link_byte(1'b1, address);
        for (int index = 0; index < 32; index++) begin
            link_byte(1'b1, bitmap[8 * index +: 8]);
        end
    endtask

    // Output frames
    // Each lane's header beats and data bits are checked against the expected frame.
    bit    expected_bits [FRAMES][$];
    int    expected_regions [FRAMES];
    int    expected_dropped [FRAMES];
    int    frames_seen = 0;

    typedef enum {WAIT_HEADER, LANE_HEADER, LANE_COUNTS, LANE_DATA, TRAILER, ERRORS} beat_kind_t;

    bit         beats_armed = 1'b0;
    beat_kind_t beat_kind = WAIT_HEADER;
    int         frame_number = 0;
    int         lane = 0;
    int         words = 0;
    int         data_beats = 0;
    int         status = 0;
    bit         data_bits[$];

    task automatic check_lane();
        int expected_words;
        expected_words = expected_bits[frame_number].size() / 56;
        if (words != expected_words) begin
            fail($sformatf("frame %0d lane %0d: %0d words, expected %0d", frame_number, lane, words,
                           expected_words));
            return;
        end
        for (int i = 0; i < data_bits.size(); i++) begin
            bit expected;
            expected = (i < expected_bits[frame_number].size()) ? expected_bits[frame_number][i] : 1'b0;
            if (data_bits[i] != expected) begin
                fail($sformatf("frame %0d lane %0d: data bit %0d is %b", frame_number, lane, i,
                               data_bits[i]));
                return;
            end
        end
    endtask

    always @(posedge link_clk) begin
        if (beats_armed && out_valid === 1'b1) begin
            case (beat_kind)
                WAIT_HEADER: begin
                    if (out_data[15:8] !== 8'hFA || out_data[7:0] !== 8'(frames_seen)) begin
                        fail($sformatf("beat %04h, expected the header of frame %0d", out_data, frames_seen));
                    end
                    frame_number = frames_seen % FRAMES;
                    lane = 0;
                    beat_kind = LANE_HEADER;
                end
                LANE_HEADER: begin
                    status = out_data[13:12];
                    words = out_data[10:0];
                    if (out_data[15:14] !== 2'(lane) || out_data[11] !== 1'b0) begin
                        fail($sformatf("frame %0d: lane header %04h for lane %0d", frame_number, out_data, lane));
                    end
                    if (status != ((expected_dropped[frame_number] > 0) ? 1 : 0)) begin
                        fail($sformatf("frame %0d lane %0d: status %0d", frame_number, lane, status));
                    end
                    beat_kind = LANE_COUNTS;
                end
                LANE_COUNTS: begin
                    if (out_data[15:9] !== 7'(expected_dropped[frame_number]) ||
                        out_data[8:0] !== 9'(expected_regions[frame_number])) begin
                        fail($sformatf("frame %0d lane %0d: %0d dropped and %0d regions, expected %0d and %0d",
                                       frame_number, lane, out_data[15:9], out_data[8:0],
                                       expected_dropped[frame_number], expected_regions[frame_number]));
                    end
                    data_beats = (7 * words + 1) / 2;
                    data_bits.delete();
                    if (data_beats == 0) begin
                        check_lane();
                        lane = lane + 1;
                        beat_kind = (lane == 4) ? TRAILER : LANE_HEADER;
                    end else begin
                        beat_kind = LANE_DATA;
                    end
                end
                LANE_DATA: begin
                    for (int i = 15; i >= 0; i--) begin
                        data_bits.push_back(out_data[i]);
                    end
                    data_beats = data_beats - 1;
                    if (data_beats == 0) begin
                        check_lane();
                        lane = lane + 1;
                        beat_kind = (lane == 4) ? TRAILER : LANE_HEADER;
                    end
                end
                TRAILER: begin
                    if (out_data !== {8'hFE, 8'(frame_number)}) begin
                        fail($sformatf("beat %04h, expected the trailer of frame %0d", out_data, frame_number));
                    end
                    beat_kind = ERRORS;
                end
                ERRORS: begin
                    if (out_data !== 16'h0000) begin
                        fail($sformatf("frame %0d: error counts %04h", frame_number, out_data));
                    end
                    frames_seen = frames_seen + 1;
                    beat_kind = WAIT_HEADER;
                end
            endcase
        end
    end

    initial begin
        real started;

        // Regions wait for trailers here on purpose and commit up to 15 cycles after their
        // last byte, which the lanes' latency assertion rejects, so the design's assertions
        // are off.
        $assertoff(0, dut);

        for (int frame = 0; frame < FRAMES; frame++) begin
            expected_regions[frame] = 0;
            expected_dropped[frame] = 0;
        end
        encode_region(ADDRESS_A, bitmap_a(), expected_bits[0]);
        expected_regions[0] = 1;
        expected_dropped[CUT_FRAME] = 1;
        encode_region(ADDRESS_B, bitmap_b(), expected_bits[LAST_FRAME]);
        expected_regions[LAST_FRAME] = 1;

        // Resets start high and fall just after time 0, so that every asynchronous reset
        // sees an edge
        #1.0;
        spi_cs_n = 1'b1;
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        #(SETTLE);
        beats_armed = 1'b1;

        // Region A with the trailer of frame 0 at once, then the empty frames
        region_bytes(ADDRESS_A, bitmap_a());
        link_byte(1'b1, 8'd0);
        link_byte(1'b0, 8'd0);
        for (int frame = 1; frame <= EMPTY_FRAMES; frame++) begin
            link_byte(1'b1, 8'(frame));
            link_byte(1'b0, 8'd0);
        end

        // A record of two bytes cuts the region it starts
        link_byte(1'b1, 8'h77);
        link_byte(1'b1, 8'hFF);
        link_byte(1'b0, 8'd0);
        link_byte(1'b1, 8'(CUT_FRAME));
        link_byte(1'b0, 8'd0);

        // Region B is selected while the trailer of frame CUT_FRAME waits behind the cut, and
        // that trailer leaves in the first cycle in which B could be decided.
        region_bytes(ADDRESS_B, bitmap_b());
        link_byte(1'b1, 8'(LAST_FRAME));
        link_byte(1'b0, 8'd0);

        started = $realtime;
        while (frames_seen < FRAMES && $realtime - started <= DRAIN_LIMIT) begin
            @(posedge link_clk);
        end
        repeat (50) @(posedge link_clk);
        if (frames_seen != FRAMES || beat_kind != WAIT_HEADER) begin
            fail($sformatf("%0d frames sent, expected %0d", frames_seen, FRAMES));
        end
        $display("%0d frames checked", frames_seen);

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d checks failed", failures);
        end
        $finish;
    end

endmodule
