// SRAM pins of the chip: table codewords, the framer's read-ahead, and no access in test mode
`timescale 1ns/1ps

package memory_watch;

    bit armed = 1'b0;
    bit test_mode_high = 1'b0;
    int failures = 0;
    int table_writes = 0;
    int table_writes_bit_19 = 0;
    int bank_reads = 0;

    // Check bits of a frame table word
    // Column i is the i-th 6-bit value of weight three in ascending order (20 values),
    // then the first four values of weight five.
    function automatic bit [5:0] table_check(input bit [23:0] data);
        bit [5:0] column [24];
        bit [5:0] check;
        int count;
        count = 0;
        for (int value = 0; value < 64; value++) begin
            if ($countones(value) == 3) begin
                column[count] = 6'(value);
                count++;
            end
        end
        for (int value = 0; value < 64 && count < 24; value++) begin
            if ($countones(value) == 5) begin
                column[count] = 6'(value);
                count++;
            end
        end
        check = 6'd0;
        for (int i = 0; i < 24; i++) begin
            if (data[i]) begin
                check = check ^ column[i];
            end
        end
        return check;
    endfunction

    function automatic void fail(input string message);
        failures++;
        if (failures <= 20) begin
            $display("BENCH FAIL at %0.0f ns: %s", $realtime, message);
        end
    endfunction

endpackage

// Watch on every SRAM
// Both enables are sampled at the clock edges where the macro would take them.
module memory_enable_watch (
    input wire A_CLK,
    input wire A_MEN,
    input wire A_BIST_CLK,
    input wire A_BIST_MEN
);

    always @(posedge A_CLK) begin
        if (memory_watch::test_mode_high && A_MEN !== 1'b0) begin
            memory_watch::fail($sformatf("%m: A_MEN is %b in test mode", A_MEN));
        end
    end

    always @(posedge A_BIST_CLK) begin
        if (memory_watch::test_mode_high && A_BIST_MEN !== 1'b0) begin
            memory_watch::fail($sformatf("%m: A_BIST_MEN is %b in test mode", A_BIST_MEN));
        end
    end

endmodule

// Functional writes into a frame table SRAM
// Writes count from the end of the first reset. From a random start, the access registers
// can write a random word at the first clock edges, before the reset has acted on them.
module table_word_watch (
    input wire        A_CLK,
    input wire        A_MEN,
    input wire        A_WEN,
    input wire        A_BIST_EN,
    input wire [7:0]  A_ADDR,
    input wire [31:0] A_DIN
);

    always @(posedge A_CLK) begin
        if (memory_watch::armed && A_BIST_EN === 1'b0 && A_MEN === 1'b1 && A_WEN === 1'b1) begin
            memory_watch::table_writes++;
            if (A_DIN[19] === 1'b1) begin
                memory_watch::table_writes_bit_19++;
            end
            if (A_DIN[31:30] !== 2'b00 || A_DIN[29:24] !== memory_watch::table_check(A_DIN[23:0])) begin
                memory_watch::fail($sformatf("%m: word %08h written at %02h is not a codeword, check %02h expected",
                                             A_DIN, A_ADDR, memory_watch::table_check(A_DIN[23:0])));
            end
        end
    end

endmodule

// Functional reads of a lane bank, which only the framer makes
module bank_read_watch (
    input wire A_CLK,
    input wire A_MEN,
    input wire A_WEN,
    input wire A_REN,
    input wire A_BIST_EN
);

    always @(posedge A_CLK) begin
        if (A_BIST_EN === 1'b0 && A_MEN === 1'b1 && A_REN === 1'b1 && A_WEN === 1'b0) begin
            memory_watch::bank_reads++;
        end
    end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist bank_read_watch u_read_watch (.*);
bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_enable_watch u_enable_watch (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist memory_enable_watch u_enable_watch (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist table_word_watch u_word_watch (.*);

module ijroc_memory_tb;

    localparam real LINK_HALF = 10.0;
    localparam real TEST_HALF = 6.25;
    localparam real RESET_LENGTH = 200.0;
    localparam real SETTLE = 1000.0;
    localparam real WATCHDOG = 400000.0;

    // 108 raw regions of 272 bits fill 525 words, so the word count in the pointer
    // table has bit 9 set, which is data bit 19 of the entry.
    localparam int REGIONS = 108;
    localparam int TABLE_WRITES = 8;
    localparam int MEASURED_WORDS = 40;
    localparam int READ_AHEAD = 3;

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
    integer     shift_edge = 0;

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

    // Rising test_clk edges since test_mode rose
    // shift_clk g rises on the edges where the count is g + 1 modulo 4.
    always @(posedge test_clk) begin
        if (test_mode === 1'b1) begin
            shift_edge = shift_edge + 1;
        end else begin
            shift_edge = 0;
        end
    end

    // Watchdog
    initial begin
        #(WATCHDOG);
        $display("BENCH FAIL: watchdog at %0.0f ns", $realtime);
        $finish;
    end

    task automatic reset_chip();
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        #(SETTLE);
    endtask

    // One byte a link cycle, changed on the falling edge
    task automatic link_byte(input integer lane, input bit strobe, input [7:0] value);
        @(negedge link_clk);
        sensor_frame[lane] = strobe;
        sensor_data[8 * lane +: 8] = value;
    endtask

    // Raw regions back to back, then the trailer of frame 0 with the strobe still high
    // A bitmap of 0x55 bytes has 128 hits in 128 runs, so each region takes the raw form.
    task automatic long_frame(input integer lane);
        for (integer region = 0; region < REGIONS; region = region + 1) begin
            link_byte(lane, 1'b1, 8'(region + 16 * lane));
            repeat (32) begin
                link_byte(lane, 1'b1, 8'h55);
            end
        end
        link_byte(lane, 1'b1, 8'd0);
        link_byte(lane, 1'b0, 8'd0);
    endtask

    // Each lane sends from its own process, since a fork in a long initial block does not
    // build in every Verilator setting.
    bit       frames_started = 1'b0;
    reg [3:0] frames_done = 4'b0000;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_lane
            initial begin
                wait (frames_started);
                long_frame(lane_index);
                frames_done[lane_index] = 1'b1;
            end
        end
    endgenerate

    // Half a test_clk period after the rising edge of shift_clk(group)
    task automatic wait_shift_phase(input integer group);
        do begin
            @(negedge test_clk);
        end while (shift_edge % 4 != (group + 1) % 4);
    endtask

    task automatic wait_shift_cycles(input integer cycles);
        repeat (cycles) begin
            wait_shift_phase(3);
        end
    endtask

    // Trailer sampled once by its lane's shift clock
    task automatic shift_trailer(input integer lane, input [7:0] frame_number);
        wait_shift_phase(lane);
        sensor_frame[lane] = 1'b1;
        sensor_data[8 * lane +: 8] = frame_number;
        wait_shift_phase(lane);
        sensor_frame[lane] = 1'b0;
        sensor_data[8 * lane +: 8] = 8'd0;
    endtask

    // Words read ahead of the output link
    // Lane 0's data follows the frame header and the lane's two header beats, and each of its
    // words takes 3.5 beats. Bank reads are counted from the frame header, and from the
    // fourth word on the banks must have delivered READ_AHEAD words more than have left.
    bit     read_ahead_armed = 1'b0;
    bit     read_ahead_measured = 1'b0;
    integer read_ahead_fewest = 1000;

    initial begin
        integer beats;
        integer first_read;
        integer ahead;
        beats = 0;
        first_read = 0;
        wait (read_ahead_armed);
        while (beats < 3 + 7 * MEASURED_WORDS / 2) begin
            @(posedge link_clk);
            if (out_valid === 1'b1) begin
                if (beats == 0) begin
                    first_read = memory_watch::bank_reads;
                end
                beats = beats + 1;
                if (beats > 3 + 7 * 4 / 2) begin
                    ahead = memory_watch::bank_reads - first_read - (2 * (beats - 3)) / 7;
                    read_ahead_fewest = ahead < read_ahead_fewest ? ahead : read_ahead_fewest;
                end
            end
        end
        read_ahead_measured = 1'b1;
    end

    initial begin
        // Resets start high and fall just after time 0, so that every asynchronous reset
        // sees an edge
        #1.0;
        spi_cs_n = 1'b1;
        reset_chip();
        memory_watch::armed = 1'b1;
        read_ahead_armed = 1'b1;

        // Long frame on every lane
        frames_started = 1'b1;
        wait (frames_done == 4'b1111);
        #5000.0;
        if (memory_watch::table_writes != TABLE_WRITES) begin
            memory_watch::fail($sformatf("%0d frame table writes after four closes, expected %0d",
                                         memory_watch::table_writes, TABLE_WRITES));
        end
        if (memory_watch::table_writes_bit_19 != 4) begin
            memory_watch::fail($sformatf("%0d table words with bit 19 set, expected the 4 pointer words",
                                         memory_watch::table_writes_bit_19));
        end
        $display("%0d frame table writes checked", memory_watch::table_writes);
        wait (read_ahead_measured);
        $display("words read ahead of the link: at least %0d", read_ahead_fewest);
        if (read_ahead_fewest < READ_AHEAD) begin
            memory_watch::fail($sformatf("lane 0's words read only %0d ahead of out_data, expected %0d",
                                         read_ahead_fewest, READ_AHEAD));
        end

        // Test mode with scan_en low and both resets held while test_mode rises
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        @(negedge test_clk);
        test_mode = 1'b1;
        memory_watch::test_mode_high = 1'b1;
        wait_shift_cycles(4);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        wait_shift_cycles(20);

        // Closes on every lane, which the frame table takes in test mode
        for (integer lane = 0; lane < 4; lane = lane + 1) begin
            shift_trailer(lane, 8'd0);
            wait_shift_cycles(4);
        end
        wait_shift_cycles(100);

        // Back to functional mode under reset
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        wait_shift_cycles(1);
        memory_watch::test_mode_high = 1'b0;
        test_mode = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        #(SETTLE);

        if (memory_watch::failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d checks failed", memory_watch::failures);
        end
        $finish;
    end

endmodule
