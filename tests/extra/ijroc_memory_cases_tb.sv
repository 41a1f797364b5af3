// Two-cycle SRAM reads of the chip: a link reset with reads in flight, the self-test amid traffic, a stuck bit in each group
`timescale 1ns/1ps

package read_cycle_watch;

    bit armed = 1'b0;
    int failures = 0;
    int bank_reads = 0;
    real bank_read_ns [$];

    function automatic void fail(input string message);
        failures++;
        if (failures <= 20) begin
            $display("BENCH FAIL at %0.0f ns: %s", $realtime, message);
        end
    endfunction

endpackage

// Pin rules of the two-cycle read at every SRAM: no access of either port at the edge after
// a read, none at the edge where A_BIST_EN changes or at the edge after, and no read enable
// on a write. Both ports are sampled at the edges where the macro would take them.
module read_cycle_pins #(
    parameter BANK = 0
) (
    input wire A_CLK,
    input wire A_MEN,
    input wire A_WEN,
    input wire A_REN,
    input wire A_BIST_EN,
    input wire A_BIST_MEN,
    input wire A_BIST_WEN,
    input wire A_BIST_REN
);

    reg read_last = 1'b0;
    reg access_last = 1'b0;
    reg bist_enable_last = 1'b0;

    wire access = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire read = A_BIST_EN ? A_BIST_REN : A_REN;

    always @(posedge A_CLK) begin
        if (read_cycle_watch::armed) begin
            if (access === 1'b1 && read_last) begin
                read_cycle_watch::fail($sformatf("%m: access at the edge after a read"));
            end
            if ((access === 1'b1 || access_last) && A_BIST_EN !== bist_enable_last) begin
                read_cycle_watch::fail($sformatf("%m: access at the edge where A_BIST_EN changed or at the edge after"));
            end
            if (access === 1'b1 && write === 1'b1 && read === 1'b1) begin
                read_cycle_watch::fail($sformatf("%m: read enable on a write"));
            end
            if (BANK && A_BIST_EN === 1'b0 && access === 1'b1 && read === 1'b1 && write === 1'b0) begin
                read_cycle_watch::bank_reads++;
                read_cycle_watch::bank_read_ns.push_back($realtime);
            end
        end
        read_last <= (access === 1'b1 && read === 1'b1 && write !== 1'b1);
        access_last <= (access === 1'b1);
        bist_enable_last <= (A_BIST_EN === 1'b1);
    end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist read_cycle_pins #(.BANK (1)) u_read_cycle_pins (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist read_cycle_pins u_read_cycle_pins (.*);

module ijroc_memory_cases_tb;

    localparam real LINK_HALF = 10.0;
    localparam real TEST_HALF = 6.25;
    localparam real SCLK_HALF = 50.0;
    localparam real RESET_LENGTH = 200.0;
    localparam real SETTLE = 1000.0;
    localparam real START_PULSE = 100.0;
    localparam real BIST_LIMIT = 600000.0;
    localparam real FRAME_LIMIT = 60000.0;
    localparam real WATCHDOG = 2200000.0;
    localparam int  LINK_RESETS = 24;

    localparam [6:0] ADDRESS_VOTE_STATUS = 7'h04;
    localparam [6:0] ADDRESS_BIST_STATUS = 7'h05;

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
    real        period_ns = 7.407;
    string      test_case;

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

    initial begin
        #(WATCHDOG);
        read_cycle_watch::fail("watchdog");
        $display("BENCH FAIL: %0d checks failed", read_cycle_watch::failures);
        $finish;
    end

    function automatic void fail(input string message);
        read_cycle_watch::fail(message);
    endfunction

    int unsigned random_state = 32'h3C6EF372;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // Frames
    // Every region is raw: its bitmap bytes are 0x55 or 0xAA, 128 hits in more than 21 runs,
    // so its encoding is the 16-bit header and the 32 bytes as they arrived.
    typedef struct {
        int          regions [4];
        bit [7:0]    bytes [4][$];
        bit          strict;
    } frame_t;

    frame_t      frames [int];
    bit [15:0]   expected_beats [int][$];

    task automatic plan_frame(input int number, input int regions_0, input int regions_other, input bit strict);
        frame_t frame;
        bit     bits [$];
        frame.strict = strict;
        expected_beats[number] = {};
        expected_beats[number].push_back({8'hFA, 8'(number)});
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            int words;
            frame.regions[lane] = (lane == 0) ? regions_0 : regions_other;
            bits.delete();
            for (int region = 0; region < frame.regions[lane]; region = region + 1) begin
                bit [7:0] address;
                bit [15:0] header;
                address = 8'(next_random());
                frame.bytes[lane].push_back(address);
                header = {2'd2, address, 6'd0};
                for (int i = 15; i >= 0; i = i - 1) begin
                    bits.push_back(header[i]);
                end
                for (int index = 0; index < 32; index = index + 1) begin
                    bit [7:0] value;
                    value = next_random() % 2 ? 8'h55 : 8'hAA;
                    frame.bytes[lane].push_back(value);
                    for (int i = 7; i >= 0; i = i - 1) begin
                        bits.push_back(value[i]);
                    end
                end
            end
            while (bits.size() % 56 != 0) begin
                bits.push_back(1'b0);
            end
            words = bits.size() / 56;
            if (words % 2 != 0) begin
                repeat (8) bits.push_back(1'b0);
            end
            expected_beats[number].push_back({2'(lane), 2'd0, 1'b0, 11'(words)});
            expected_beats[number].push_back({7'd0, 9'(frame.regions[lane])});
            for (int beat = 0; beat < bits.size() / 16; beat = beat + 1) begin
                bit [15:0] value;
                for (int i = 0; i < 16; i = i + 1) begin
                    value[15 - i] = bits[16 * beat + i];
                end
                expected_beats[number].push_back(value);
            end
        end
        expected_beats[number].push_back({8'hFE, 8'(number)});
        expected_beats[number].push_back(16'h0000);
        frames[number] = frame;
    endtask

    // One byte on a lane, changed on the falling edge of link_clk
    task automatic link_byte(input int lane, input bit strobe, input [7:0] value);
        @(negedge link_clk);
        sensor_frame[lane] = strobe;
        sensor_data[8 * lane +: 8] = value;
    endtask

    // Each lane sends from its own process
    int       send_number [4];
    bit [3:0] send_request = 4'd0;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_lane
            initial begin
                forever begin
                    wait (send_request[lane_index]);
                    for (int index = 0; index < frames[send_number[lane_index]].bytes[lane_index].size(); index = index + 1) begin
                        link_byte(lane_index, 1'b1, frames[send_number[lane_index]].bytes[lane_index][index]);
                    end
                    link_byte(lane_index, 1'b1, 8'(send_number[lane_index]));
                    link_byte(lane_index, 1'b0, 8'd0);
                    send_request[lane_index] = 1'b0;
                end
            end
        end
    endgenerate

    task automatic send_frame(input int number);
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            send_number[lane] = number;
        end
        send_request = 4'hF;
        wait (send_request == 4'd0);
    endtask

    // Output beats
    // A strict frame is compared beat by beat. Of a frame whose words the self-test
    // destroyed only the form is checked: header, lane headers in order, their data beats,
    // trailer and error beat. A link reset restarts the frame from its header.
    int  frames_received = 0;
    int  beat_index = 0;
    int  beats_seen = 0;
    int  loose_lane = 0;
    int  loose_data = 0;
    int  loose_step = 0;
    bit  beats_armed = 1'b0;

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            beat_index = 0;
            loose_step = 0;
        end else if (beats_armed && out_valid === 1'b1) begin
            int number;
            number = frames_received;
            beats_seen = beats_seen + 1;
            if (!frames.exists(number)) begin
                fail($sformatf("beat %04h after the last frame", out_data));
            end else if (frames[number].strict) begin
                if (out_data !== expected_beats[number][beat_index]) begin
                    fail($sformatf("frame %0d beat %0d is %04h, expected %04h", number, beat_index, out_data,
                                   expected_beats[number][beat_index]));
                end
                beat_index = beat_index + 1;
                if (beat_index == expected_beats[number].size()) begin
                    frames_received = frames_received + 1;
                    beat_index = 0;
                end
            end else begin
                loose_beat(number);
            end
        end
    end

    task automatic loose_beat(input int number);
        case (loose_step)
            0: begin
                if (out_data !== {8'hFA, 8'(number)}) begin
                    fail($sformatf("beat %04h, expected the header of frame %0d", out_data, number));
                end
                loose_lane = 0;
                loose_step = 1;
            end
            1: begin
                if (out_data[15:14] !== 2'(loose_lane) || out_data[11] !== 1'b0) begin
                    fail($sformatf("frame %0d: lane header %04h for lane %0d", number, out_data, loose_lane));
                end
                loose_data = (7 * out_data[10:0] + 1) / 2;
                loose_step = 2;
            end
            2: begin
                loose_step = (loose_data == 0) ? ((loose_lane == 3) ? 4 : 1) : 3;
                if (loose_data == 0) begin
                    loose_lane = loose_lane + 1;
                end
            end
            3: begin
                loose_data = loose_data - 1;
                if (loose_data == 0) begin
                    loose_step = (loose_lane == 3) ? 4 : 1;
                    loose_lane = loose_lane + 1;
                end
            end
            4: begin
                if (out_data !== {8'hFE, 8'(number)}) begin
                    fail($sformatf("beat %04h, expected the trailer of frame %0d", out_data, number));
                end
                loose_step = 5;
            end
            default: begin
                frames_received = frames_received + 1;
                loose_step = 0;
            end
        endcase
        beat_index = (loose_step == 0) ? 0 : beat_index + 1;
    endtask

    task automatic wait_frames(input int count);
        real started;
        started = $realtime;
        while (frames_received < count && $realtime - started <= FRAME_LIMIT) begin
            @(posedge link_clk);
        end
        if (frames_received < count) begin
            fail($sformatf("%0d frames received, expected %0d", frames_received, count));
        end
    endtask

    // SPI mode 0: read bit b is the value seen before rising edge 33 - b
    task automatic spi_read(input [6:0] address, output [15:0] value);
        bit [23:0] command;
        command = {1'b1, address, 16'h0000};
        value = 16'd0;
        spi_cs_n = 1'b0;
        for (int edge_number = 1; edge_number <= 33; edge_number = edge_number + 1) begin
            spi_mosi = (edge_number <= 24) ? command[24 - edge_number] : 1'b0;
            #(SCLK_HALF);
            if (edge_number >= 18) begin
                value[33 - edge_number] = (spi_miso === 1'b1);
            end
            spi_sclk = 1'b1;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
        #(SCLK_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(SETTLE);
    endtask

    task automatic expect_register(input [6:0] address, input [15:0] expected, input string name);
        reg [15:0] value;
        spi_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s reads %04h, expected %04h", name, value, expected));
        end
    endtask

    task automatic reset_chip();
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        #(SETTLE);
    endtask

    task automatic self_test(input string what);
        real started;
        bist_start = 1'b1;
        #(START_PULSE);
        bist_start = 1'b0;
        started = $realtime;
        while (bist_done !== 1'b1 && $realtime - started <= BIST_LIMIT) begin
            @(posedge core_clk);
        end
        if (bist_done !== 1'b1) begin
            fail($sformatf("%s: bist_done did not rise", what));
        end
        repeat (16) @(posedge core_clk);
    endtask

    // Beat count of the frame being sent
    task automatic wait_beats(input int count);
        real started;
        started = $realtime;
        while (beat_index < count && $realtime - started <= FRAME_LIMIT) begin
            @(posedge link_clk);
        end
        if (beat_index < count) begin
            fail($sformatf("frame %0d stopped at beat %0d, %0d expected", frames_received, beat_index, count));
        end
    endtask

    // A link reset at each of LINK_RESETS points of lane 0's data, stepped by 1.3 ns past
    // beat 6 + k, then the frame sent whole
    // Reads are in flight at the restart when a bank read was sampled from one core cycle
    // before the reset pad fell to three after, since the restart reaches the framer
    // three core edges after the pad and a word returns four edges after its read.
    task automatic link_reset_case();
        int in_flight;
        in_flight = 0;
        plan_frame(0, 8, 2, 1'b1);
        plan_frame(1, 3, 3, 1'b1);
        beats_armed = 1'b1;
        send_frame(0);
        for (int k = 0; k < LINK_RESETS && read_cycle_watch::failures == 0; k = k + 1) begin
            real fell;
            wait_beats(6 + k);
            #(1.3 * k);
            link_rst_n = 1'b0;
            fell = $realtime;
            #(4.0 * period_ns);
            foreach (read_cycle_watch::bank_read_ns[index]) begin
                if (read_cycle_watch::bank_read_ns[index] >= fell - period_ns
                        && read_cycle_watch::bank_read_ns[index] <= fell + 3.0 * period_ns) begin
                    in_flight = in_flight + 1;
                    break;
                end
            end
            #(RESET_LENGTH - 4.0 * period_ns);
            link_rst_n = 1'b1;
            read_cycle_watch::bank_read_ns.delete();
        end
        wait_frames(1);
        send_frame(1);
        wait_frames(2);
        $display("%0d link resets in lane 0's data, %0d with a bank read in flight, %0d frames received",
                 LINK_RESETS, in_flight, frames_received);
        if (in_flight < LINK_RESETS / 4) begin
            fail($sformatf("only %0d link resets met a bank read in flight", in_flight));
        end
    endtask

    // The self-test started in lane 0's data of frame 0 while frame 1 waits. The framer's
    // reads wait in lane 0's queue while group 0 is tested, and each later lane's reads meet
    // that lane's group in the same way, since the groups are tested in lane order. The
    // table reads of frame 1 then wait for the table's group. Both frames lose their words,
    // and the frames after the test must come out whole. The links are quiet from the
    // start of the test, which the interface asks for.
    task automatic self_test_case();
        plan_frame(0, 12, 4, 1'b0);
        plan_frame(1, 2, 2, 1'b0);
        plan_frame(2, 3, 3, 1'b1);
        plan_frame(3, 5, 1, 1'b1);
        beats_armed = 1'b1;
        send_frame(0);
        send_frame(1);
        #(SETTLE);
        if (frames_received != 0 || loose_lane != 0 || loose_step != 3) begin
            fail("the output is not in lane 0's data of frame 0 when the self-test starts");
        end
        self_test("self-test in lane 0's data");
        if (bist_fail !== 1'b0) begin
            fail("bist_fail after a self-test amid traffic on clean memories");
        end
        expect_register(ADDRESS_BIST_STATUS, 16'h0001, "BIST_STATUS after the self-test amid traffic");
        expect_register(ADDRESS_VOTE_STATUS, 16'h0000, "VOTE_STATUS after the self-test amid traffic");
        wait_frames(2);
        send_frame(2);
        send_frame(3);
        wait_frames(4);
        $display("self-test amid traffic: %0d frames received, %0d bank reads", frames_received,
                 read_cycle_watch::bank_reads);
    endtask

    // A bit of one SRAM's A_DOUT stuck in each group in turn, then clean memories again
    // The stuck bits and the assertions' check reach into the RTL's hierarchy, which the
    // synthesized models of gate and mutant runs do not keep, so they build only with
    // RTL_HIERARCHY defined (the unit runner's build); sign-off runs the other cases.
`ifdef RTL_HIERARCHY
    task automatic plant(input int group, input bit stuck);
        case (group)
            0: begin
                if (stuck) force dut.u_core.g_lane[0].u_bank_controller.u_bank_0.u_macro.A_DOUT[5] = 1'b1;
                else release dut.u_core.g_lane[0].u_bank_controller.u_bank_0.u_macro.A_DOUT[5];
            end
            1: begin
                if (stuck) force dut.u_core.g_lane[1].u_bank_controller.u_bank_1.u_macro.A_DOUT[40] = 1'b0;
                else release dut.u_core.g_lane[1].u_bank_controller.u_bank_1.u_macro.A_DOUT[40];
            end
            2: begin
                if (stuck) force dut.u_core.g_lane[2].u_bank_controller.u_bank_0.u_macro.A_DOUT[63] = 1'b1;
                else release dut.u_core.g_lane[2].u_bank_controller.u_bank_0.u_macro.A_DOUT[63];
            end
            3: begin
                if (stuck) force dut.u_core.g_lane[3].u_bank_controller.u_bank_1.u_macro.A_DOUT[0] = 1'b0;
                else release dut.u_core.g_lane[3].u_bank_controller.u_bank_1.u_macro.A_DOUT[0];
            end
            default: begin
                if (stuck) force dut.u_core.u_frame_table.u_count_table.u_macro.A_DOUT[17] = 1'b1;
                else release dut.u_core.u_frame_table.u_count_table.u_macro.A_DOUT[17];
            end
        endcase
    endtask

    task automatic stuck_bits_case();
        for (int group = 0; group < 5; group = group + 1) begin
            string what;
            what = $sformatf("bit stuck in group %0d", group);
            plant(group, 1'b1);
            self_test(what);
            plant(group, 1'b0);
            if (bist_fail !== 1'b1) begin
                fail($sformatf("%s: bist_fail is %b", what, bist_fail));
            end
            expect_register(ADDRESS_BIST_STATUS, 16'h0003 | (16'd1 << (2 + group)), {"BIST_STATUS with a ", what});
        end
        self_test("clean memories");
        if (bist_fail !== 1'b0) begin
            fail("bist_fail after a run on clean memories");
        end
        expect_register(ADDRESS_BIST_STATUS, 16'h0001, "BIST_STATUS on clean memories");
        expect_register(ADDRESS_VOTE_STATUS, 16'h0000, "VOTE_STATUS after the self-tests");
    endtask
`endif

    initial begin
        if (!$value$plusargs("case=%s", test_case)) begin
            test_case = "link_reset";
        end
        $display("case %s at a core period of %0.3f ns", test_case, period_ns);

        // The resets start high and spi_cs_n low, and each changes just after time 0
        #1.0;
        spi_cs_n = 1'b1;
        reset_chip();
        read_cycle_watch::armed = 1'b1;

        // The design's assertions arm at a clock edge that sees the reset
`ifdef RTL_HIERARCHY
        if (dut.u_core.g_lane[0].u_bank_controller.assertions_armed !== 1'b1
                || dut.u_core.g_lane[3].u_bank_controller.assertions_armed !== 1'b1
                || dut.u_core.u_frame_table.assertions_armed !== 1'b1) begin
            fail("the bank controller and frame table assertions are not armed after the reset");
        end
`endif

        if (test_case == "link_reset") begin
            link_reset_case();
        end else if (test_case == "self_test") begin
            self_test_case();
        end else if (test_case == "stuck_bits") begin
`ifdef RTL_HIERARCHY
            stuck_bits_case();
`else
            fail("case stuck_bits needs the RTL's hierarchy (RTL_HIERARCHY)");
`endif
        end else begin
            fail($sformatf("unknown case %s", test_case));
        end

        if (read_cycle_watch::failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d checks failed", read_cycle_watch::failures);
        end
        $finish;
    end

endmodule
