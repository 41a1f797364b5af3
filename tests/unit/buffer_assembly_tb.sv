// Bank controllers, frame table, framer and output link, driven with words and trailers
`timescale 1ns / 1ps

module buffer_assembly_tb;

    // Clocks and resets
    logic core_clk = 0;
    logic link_clk = 0;
    logic core_rst_pad = 0;
    logic link_rst_pad = 0;
    logic [1:0] core_release = 2'b00;
    logic [1:0] core_fifo_release = 2'b00;
    logic [1:0] link_release = 2'b00;
    wire  core_rst_n = core_release[1];
    wire  core_fifo_clear_n = core_fifo_release[1];
    wire  link_rst_n = link_release[1];

    always #3.7035 core_clk = ~core_clk;
    always #10 link_clk = ~link_clk;

    always @(posedge core_clk or negedge core_rst_pad) begin
        if (!core_rst_pad) begin
            core_release <= 2'b00;
        end else begin
            core_release <= {core_release[0], 1'b1};
        end
    end

    always @(posedge core_clk or negedge core_rst_pad or negedge link_rst_pad) begin
        if (!core_rst_pad || !link_rst_pad) begin
            core_fifo_release <= 2'b00;
        end else begin
            core_fifo_release <= {core_fifo_release[0], 1'b1};
        end
    end

    always @(posedge link_clk or negedge core_rst_pad or negedge link_rst_pad) begin
        if (!core_rst_pad || !link_rst_pad) begin
            link_release <= 2'b00;
        end else begin
            link_release <= {link_release[0], 1'b1};
        end
    end

    // Configuration
    logic [3:0]  lane_enable = 4'hF;
    logic [15:0] timeout = 16'hFFFF;
    logic [15:0] ecc_inject = 16'd0;

    // Lane side
    logic        word_valid [4];
    logic [63:0] word_data [4];
    logic        region_commit [4];
    logic        region_drop [4];
    logic        trailer_valid [4];
    logic [7:0]  trailer_frame [4];
    wire  [3:0]  admit;

    // Between the units
    wire [7:0]   send_frame;
    wire         send_busy;
    wire         release_frame;
    wire [43:0]  release_count;
    wire [3:0]   lane_past;
    wire [3:0]   lane_holding;
    wire [3:0]   close_pending;
    wire [3:0]   word_read_request;
    wire [9:0]   word_read_address;
    wire [3:0]   word_read_valid;
    wire [255:0] word_read_data;
    wire [3:0]   close_request;
    wire [3:0]   close_second;
    wire [31:0]  close_frame;
    wire [95:0]  close_pointer_word;
    wire [95:0]  close_count_word;
    wire [3:0]   close_grant;
    wire [31:0]  lane_expected_frame;
    wire [3:0]   ecc_inject_done;
    wire [3:0]   bist_fail;
    wire [3:0]   table_present;
    wire         table_read_request;
    wire [7:0]   table_read_index;
    wire         table_read_grant;
    wire         table_read_valid;
    wire [23:0]  table_pointer_word;
    wire [23:0]  table_count_word;
    wire         table_read_error;
    wire         table_decode_corrected;
    wire         table_decode_uncorrectable;
    wire         table_invalidate;
    wire         table_bist_fail;
    wire         beat_valid;
    wire [15:0]  beat_data;
    wire         beat_last;
    wire         beat_ready;
    wire         frame_left;
    wire         link_restart;
    wire         ecc_corrected;
    wire         ecc_uncorrectable;
    wire         frame_sent;
    wire [3:0]   frame_lost;
    wire         vote_disagree;
    wire         out_valid;
    wire [15:0]  out_data;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            bank_controller #(
                .LANE (k)
            ) u_bank_controller (
                .clk                (core_clk),
                .rst_n              (core_rst_n),
                .test_mode          (1'b0),
                .word_valid         (word_valid[k]),
                .word_data          (word_data[k]),
                .region_commit      (region_commit[k]),
                .region_drop        (region_drop[k]),
                .trailer_valid      (trailer_valid[k]),
                .trailer_frame      (trailer_frame[k]),
                .admit              (admit[k]),
                .send_frame         (send_frame),
                .send_busy          (send_busy),
                .release_frame      (release_frame),
                .release_count      (release_count[11*k +: 11]),
                .past               (lane_past[k]),
                .holding            (lane_holding[k]),
                .read_request       (word_read_request[k]),
                .read_address       (word_read_address),
                .read_valid         (word_read_valid[k]),
                .read_data          (word_read_data[64*k +: 64]),
                .close_request      (close_request[k]),
                .close_second       (close_second[k]),
                .close_frame        (close_frame[8*k +: 8]),
                .close_pointer_word (close_pointer_word[24*k +: 24]),
                .close_count_word   (close_count_word[24*k +: 24]),
                .close_grant        (close_grant[k]),
                .close_pending      (close_pending[k]),
                .expected_frame     (lane_expected_frame[8*k +: 8]),
                .ecc_inject         (ecc_inject),
                .ecc_inject_new     (1'b0),
                .ecc_inject_done    (ecc_inject_done[k]),
                .bist_select        (1'b0),
                .bist_mem_enable    (1'b0),
                .bist_write         (1'b0),
                .bist_read          (1'b0),
                .bist_address       (9'd0),
                .bist_data          (1'b0),
                .bist_check         (1'b0),
                .bist_expect        (1'b0),
                .bist_clear         (1'b0),
                .bist_fail          (bist_fail[k])
            );
        end
    endgenerate

    frame_table u_frame_table (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .test_mode          (1'b0),
        .close_request      (close_request),
        .close_second       (close_second),
        .close_frame        (close_frame),
        .close_pointer_word (close_pointer_word),
        .close_count_word   (close_count_word),
        .close_grant        (close_grant),
        .present_frame      (send_frame[5:0]),
        .present            (table_present),
        .read_request       (table_read_request),
        .read_index         (table_read_index),
        .read_grant         (table_read_grant),
        .read_valid         (table_read_valid),
        .read_pointer_word  (table_pointer_word),
        .read_count_word    (table_count_word),
        .read_error         (table_read_error),
        .decode_corrected   (table_decode_corrected),
        .decode_uncorrectable (table_decode_uncorrectable),
        .invalidate         (table_invalidate),
        .invalidate_frame   (send_frame[5:0]),
        .bist_select        (1'b0),
        .bist_mem_enable    (1'b0),
        .bist_write         (1'b0),
        .bist_read          (1'b0),
        .bist_address       (9'd0),
        .bist_data          (1'b0),
        .bist_check         (1'b0),
        .bist_expect        (1'b0),
        .bist_clear         (1'b0),
        .bist_fail          (table_bist_fail)
    );

    output_framer u_framer (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .test_mode          (1'b0),
        .lane_enable        (lane_enable),
        .timeout            (timeout),
        .lane_past          (lane_past),
        .lane_holding       (lane_holding),
        .close_pending      (close_pending),
        .send_frame         (send_frame),
        .send_busy          (send_busy),
        .release_frame      (release_frame),
        .release_count      (release_count),
        .word_read_request  (word_read_request),
        .word_read_address  (word_read_address),
        .word_read_valid    (word_read_valid),
        .word_read_data     (word_read_data),
        .table_present      (table_present),
        .table_read_request (table_read_request),
        .table_read_index   (table_read_index),
        .table_read_grant   (table_read_grant),
        .table_read_valid   (table_read_valid),
        .table_pointer_word (table_pointer_word),
        .table_count_word   (table_count_word),
        .table_read_error   (table_read_error),
        .table_count        (1'b0),
        .table_decode_corrected (table_decode_corrected),
        .table_decode_uncorrectable (table_decode_uncorrectable),
        .table_invalidate   (table_invalidate),
        .beat_valid         (beat_valid),
        .beat_data          (beat_data),
        .beat_last          (beat_last),
        .beat_ready         (beat_ready),
        .frame_left         (frame_left),
        .link_restart       (link_restart),
        .ecc_corrected      (ecc_corrected),
        .ecc_uncorrectable  (ecc_uncorrectable),
        .frame_sent         (frame_sent),
        .frame_lost         (frame_lost),
        .vote_disagree      (vote_disagree)
    );

    output_link u_output_link (
        .test_mode        (1'b0),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .fifo_write_clear_n (core_fifo_clear_n),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_last        (beat_last),
        .beat_ready       (beat_ready),
        .frame_left       (frame_left),
        .link_restart     (link_restart),
        .link_clk         (link_clk),
        .link_rst_n       (link_rst_n),
        .out_valid        (out_valid),
        .out_data         (out_data)
    );

    // Scoreboard
    typedef struct {
        bit          closed;
        bit          truncated;
        int          regions;
        int          dropped;
        logic [55:0] words [$];
    } lane_frame_t;

    lane_frame_t expected_frame [256][4];
    logic [3:0]  frame_enable [256];
    int          frame_corrections [256];
    int          frame_failures [256];

    // Lane model: packer offset, expected frame, open frame
    int          offset [4];
    int          expected_number [4];
    lane_frame_t open_frame [4];

    int errors;
    int checks;
    int frames_received;
    int frames_sent_count;
    int lost_count [4];
    int corrected_count;
    int uncorrectable_count;
    int resends;

    logic [7:0] column [56];

    function automatic logic [63:0] encode(input logic [55:0] value);
        logic [7:0] check;
        check = '0;
        for (int i = 0; i < 56; i++) begin
            if (value[i]) begin
                check ^= column[i];
            end
        end
        return {check, value};
    endfunction

    task automatic fail(input string message);
        errors++;
        $display("FAIL at %0t: %s", $time, message);
    endtask

    // The lane's expected frame follows a trailer two cycles later.
    task automatic check_expected_frame(input int lane);
        checks++;
        if (lane_expected_frame[8*lane +: 8] !== 8'(expected_number[lane])) begin
            fail($sformatf("lane %0d expected frame %0d, model %0d", lane, lane_expected_frame[8*lane +: 8], expected_number[lane]));
        end
    endtask

    // Lane drivers; every input changes on the falling edge
    task automatic put_word(input int lane);
        logic [55:0] value;
        value = 56'({$urandom, $urandom});
        open_frame[lane].words.push_back(value);
        word_valid[lane] = 1;
        word_data[lane] = encode(value);
        @(negedge core_clk);
        word_valid[lane] = 0;
    endtask

    // expect_admit: 1 or 0 is checked, -1 is not. gap: idle cycles after the last word
    task automatic region(input int lane, input int bits, input int expect_admit, input int gap = 2);
        int words;
        bit taken;
        taken = admit[lane];
        checks++;
        if (expect_admit >= 0 && taken != expect_admit[0]) begin
            fail($sformatf("lane %0d region of %0d bits at offset %0d: admit %0d, expected %0d", lane, bits, offset[lane], taken, expect_admit));
        end
        if (taken) begin
            region_commit[lane] = 1;
            open_frame[lane].regions++;
        end else begin
            region_drop[lane] = 1;
            open_frame[lane].dropped++;
            open_frame[lane].truncated = 1;
        end
        @(negedge core_clk);
        region_commit[lane] = 0;
        region_drop[lane] = 0;
        if (taken) begin
            words = (offset[lane] + bits) / 56;
            offset[lane] = (offset[lane] + bits) % 56;
            for (int w = 0; w < words; w++) begin
                put_word(lane);
            end
        end
        repeat (gap) @(negedge core_clk);
    endtask

    // expect_close: the trailer closes the frame with a table entry
    task automatic trailer(input int lane, input int number, input bit expect_close);
        if (offset[lane] != 0) begin
            put_word(lane);
            offset[lane] = 0;
        end
        trailer_valid[lane] = 1;
        trailer_frame[lane] = number[7:0];
        @(negedge core_clk);
        trailer_valid[lane] = 0;
        if (expect_close) begin
            expected_frame[number][lane] = open_frame[lane];
            expected_frame[number][lane].closed = 1;
        end
        open_frame[lane].words.delete();
        open_frame[lane].regions = 0;
        open_frame[lane].dropped = 0;
        open_frame[lane].truncated = 0;
        expected_number[lane] = (number + 1) % 256;
        repeat (2) @(negedge core_clk);
        check_expected_frame(lane);
    endtask

    // A trailer alone, closing an empty frame, then gap - 1 idle cycles
    task automatic fast_trailer(input int lane, input int number, input int gap);
        trailer_valid[lane] = 1;
        trailer_frame[lane] = number[7:0];
        @(negedge core_clk);
        trailer_valid[lane] = 0;
        expected_frame[number][lane] = open_frame[lane];
        expected_frame[number][lane].closed = 1;
        expected_number[lane] = (number + 1) % 256;
        repeat (gap - 1) @(negedge core_clk);
        check_expected_frame(lane);
    endtask

    task automatic small_frame(input int lane, input int number, input int regions);
        for (int r = 0; r < regions; r++) begin
            region(lane, 16 + 8 * $urandom_range(0, 32), 1);
        end
        trailer(lane, number, 1);
    endtask

    task automatic wait_frames(input int count, input int limit_us);
        int waited;
        waited = 0;
        // The release follows the last beat by a few core cycles.
        while ((frames_received < count || frames_sent_count < count) && waited < limit_us * 1000) begin
            #100;
            waited += 100;
        end
        repeat (2) @(negedge core_clk);
        checks++;
        if (frames_received < count) begin
            fail($sformatf("only %0d of %0d frames received", frames_received, count));
        end
    endtask

    // Output monitor
    typedef enum {EXPECT_HEADER, EXPECT_LANE_0, EXPECT_LANE_1, EXPECT_DATA, EXPECT_TRAILER_0, EXPECT_TRAILER_1} parse_t;
    parse_t      parse;
    int          receive_frame;
    int          receive_lane;
    int          data_beats;
    logic [7:0]  data_bytes [$];
    int          lane_words_seen;
    int          next_frame;
    bit          in_frame;
    bit          repeat_allowed;
    bit          repeating;
    int          repeats;

    task automatic check_lane_data(input int frame_number, input int lane);
        logic [55:0] want;
        int          byte_index;
        logic [55:0] got;
        byte_index = 0;
        for (int w = 0; w < expected_frame[frame_number][lane].words.size(); w++) begin
            want = expected_frame[frame_number][lane].words[w];
            got = '0;
            for (int b = 0; b < 7; b++) begin
                got = {got[47:0], data_bytes[byte_index]};
                byte_index++;
            end
            checks++;
            if (got !== want) begin
                fail($sformatf("frame %0d lane %0d word %0d: %h, expected %h", frame_number, lane, w, got, want));
            end
        end
    endtask

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            if (in_frame) begin
                resends++;
            end
            parse <= EXPECT_HEADER;
            in_frame <= 0;
            repeat_allowed <= 1;
        end else if (out_valid) begin
            case (parse)
                EXPECT_HEADER: begin
                    // A reset just after a frame's last beat may bring that frame again.
                    checks++;
                    repeating = repeat_allowed && out_data === {8'hFA, 8'(next_frame - 1)};
                    if (repeating) begin
                        repeats++;
                        receive_frame = (next_frame + 255) % 256;
                    end else begin
                        if (out_data !== {8'hFA, next_frame[7:0]}) begin
                            fail($sformatf("frame header %h, expected frame %0d", out_data, next_frame));
                        end
                        receive_frame = next_frame;
                    end
                    repeat_allowed <= 0;
                    receive_lane = 0;
                    in_frame <= 1;
                    parse <= EXPECT_LANE_0;
                end
                EXPECT_LANE_0: begin
                    int want_status;
                    int want_words;
                    if (!frame_enable[receive_frame][receive_lane]) begin
                        want_status = 3;
                        want_words = 0;
                    end else if (!expected_frame[receive_frame][receive_lane].closed
                                 || (receive_lane == 1 && race_absent[receive_frame])) begin
                        want_status = 2;
                        want_words = 0;
                    end else begin
                        want_status = expected_frame[receive_frame][receive_lane].truncated ? 1 : 0;
                        want_words = expected_frame[receive_frame][receive_lane].words.size();
                    end
                    checks++;
                    if (out_data !== {receive_lane[1:0], want_status[1:0], 1'b0, want_words[10:0]}) begin
                        fail($sformatf("frame %0d lane %0d header %h, expected status %0d words %0d", receive_frame, receive_lane, out_data, want_status, want_words));
                    end
                    lane_words_seen = int'(out_data[10:0]);
                    parse <= EXPECT_LANE_1;
                end
                EXPECT_LANE_1: begin
                    int want_dropped;
                    int want_regions;
                    if (frame_enable[receive_frame][receive_lane] && expected_frame[receive_frame][receive_lane].closed
                        && !(receive_lane == 1 && race_absent[receive_frame])) begin
                        want_dropped = expected_frame[receive_frame][receive_lane].dropped;
                        want_regions = expected_frame[receive_frame][receive_lane].regions;
                        if (want_dropped > 127) begin
                            want_dropped = 127;
                        end
                    end else begin
                        want_dropped = 0;
                        want_regions = 0;
                    end
                    checks++;
                    if (out_data !== {want_dropped[6:0], want_regions[8:0]}) begin
                        fail($sformatf("frame %0d lane %0d counts %h, expected dropped %0d regions %0d", receive_frame, receive_lane, out_data, want_dropped, want_regions));
                    end
                    data_beats = (lane_words_seen * 7 + 1) / 2;
                    data_bytes.delete();
                    if (data_beats > 0) begin
                        parse <= EXPECT_DATA;
                    end else if (receive_lane == 3) begin
                        parse <= EXPECT_TRAILER_0;
                    end else begin
                        receive_lane++;
                        parse <= EXPECT_LANE_0;
                    end
                end
                EXPECT_DATA: begin
                    data_bytes.push_back(out_data[15:8]);
                    data_bytes.push_back(out_data[7:0]);
                    data_beats--;
                    if (data_beats == 0) begin
                        if (lane_words_seen == expected_frame[receive_frame][receive_lane].words.size()) begin
                            check_lane_data(receive_frame, receive_lane);
                        end
                        if (lane_words_seen % 2 == 1) begin
                            checks++;
                            if (out_data[7:0] !== 8'h00) begin
                                fail("odd word count not padded with zeros");
                            end
                        end
                        if (receive_lane == 3) begin
                            parse <= EXPECT_TRAILER_0;
                        end else begin
                            receive_lane++;
                            parse <= EXPECT_LANE_0;
                        end
                    end
                end
                EXPECT_TRAILER_0: begin
                    checks++;
                    if (out_data !== {8'hFE, receive_frame[7:0]}) begin
                        fail($sformatf("frame %0d trailer %h", receive_frame, out_data));
                    end
                    parse <= EXPECT_TRAILER_1;
                end
                EXPECT_TRAILER_1: begin
                    checks++;
                    if (out_data !== {frame_corrections[receive_frame][7:0], frame_failures[receive_frame][7:0]}) begin
                        fail($sformatf("frame %0d error counts %h, expected %0d and %0d", receive_frame, out_data, frame_corrections[receive_frame], frame_failures[receive_frame]));
                    end
                    if (!repeating) begin
                        frames_received++;
                        next_frame = (next_frame + 1) % 256;
                    end
                    in_frame <= 0;
                    parse <= EXPECT_HEADER;
                end
            endcase
        end
    end

    // Event counts
    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if (frame_sent) begin
                frames_sent_count++;
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (frame_lost[lane]) begin
                    lost_count[lane]++;
                end
            end
            if (ecc_corrected) begin
                corrected_count++;
            end
            if (ecc_uncorrectable) begin
                uncorrectable_count++;
            end
            checks++;
            if (vote_disagree) begin
                fail("sequencer copies disagree");
            end
        end
    end

    // The arm bit clears when the injection is done, as in the configuration registers
    always @(posedge core_clk) begin
        if (ecc_inject_done != 4'd0) begin
            ecc_inject[15] <= 1'b0;
        end
    end

    // Frame enables seen by the framer when a frame is sent
    always @(posedge core_clk) begin
        if (u_framer.state == 4'd1) begin
            frame_enable[send_frame] = lane_enable;
        end
    end

    // In the race of a close against the start, the framer's snapshot decides whether the
    // lane is present; the buffer check at the end shows that a late close left no words.
    int race_present = 0;
    bit race_absent [256];
    bit racing = 0;
    always @(posedge core_clk) begin
        if (racing && u_framer.state == 4'd1 && u_framer.freeze_done) begin
            if (table_present[1]) begin
                race_present++;
            end else begin
                race_absent[send_frame] = 1;
            end
        end
    end

    // Scenarios
    task automatic fill_to_five_free(input int lane, input int number, input int last_bits, input int want_offset);
        for (int r = 0; r < 209; r++) begin
            region(lane, 272, 1);
        end
        // The next region is decided in the cycle right after the last word.
        region(lane, last_bits, 1, 0);
        checks++;
        if (offset[lane] != want_offset) begin
            fail($sformatf("fill reached offset %0d, expected %0d", offset[lane], want_offset));
        end
        // 1019 words used: a raw region must be dropped, and the trailer still finds room.
        region(lane, 272, 0);
        region(lane, 16, 0);
        trailer(lane, number, 1);
    endtask

    initial begin
        int base;
        int index;
        errors = 0;
        checks = 0;
        frames_received = 0;
        frames_sent_count = 0;
        corrected_count = 0;
        uncorrectable_count = 0;
        resends = 0;
        next_frame = 0;
        in_frame = 0;
        repeat_allowed = 0;
        repeating = 0;
        repeats = 0;
        parse = EXPECT_HEADER;
        index = 0;
        for (int v = 0; v < 256; v++) begin
            if ($countones(v) == 3) begin
                column[index] = v[7:0];
                index++;
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            word_valid[lane] = 0;
            word_data[lane] = '0;
            region_commit[lane] = 0;
            region_drop[lane] = 0;
            trailer_valid[lane] = 0;
            trailer_frame[lane] = '0;
            offset[lane] = 0;
            expected_number[lane] = 0;
            lost_count[lane] = 0;
            open_frame[lane].words.delete();
            open_frame[lane].regions = 0;
            open_frame[lane].dropped = 0;
            open_frame[lane].truncated = 0;
        end
        for (int f = 0; f < 256; f++) begin
            race_absent[f] = 0;
            frame_enable[f] = 4'hF;
            frame_corrections[f] = 0;
            frame_failures[f] = 0;
            for (int lane = 0; lane < 4; lane++) begin
                expected_frame[f][lane].closed = 0;
            end
        end

        repeat (30) @(negedge core_clk);
        core_rst_pad = 1;
        link_rst_pad = 1;
        repeat (10) @(negedge core_clk);

        // Frames 0 to 3 from all lanes, one of them with a single corrected and one with an
        // uncorrectable word
        $display("INFO frames from four lanes");
        for (int f = 0; f < 4; f++) begin
            fork
                small_frame(0, f, $urandom_range(0, 3));
                small_frame(1, f, $urandom_range(0, 3));
                begin
                    if (f == 1) begin
                        ecc_inject = {1'b1, 2'd2, 1'b0, 6'd0, 6'd17};
                        frame_corrections[f] = 1;
                    end
                    if (f == 2) begin
                        ecc_inject = {1'b1, 2'd2, 1'b1, 6'd60, 6'd3};
                        frame_failures[f] = 1;
                    end
                    small_frame(2, f, 2);
                    if (f == 2) begin
                        // The uncorrectable word goes out as stored.
                        expected_frame[2][2].words[0][3] = ~expected_frame[2][2].words[0][3];
                    end
                end
                small_frame(3, f, $urandom_range(0, 3));
            join
        end
        wait_frames(4, 200);

        // Design review R3: 5 free words at offsets 24 and 52, lane 1 silent
        $display("INFO admission with a partial word");
        lane_enable = 4'b0011;
        fill_to_five_free(0, 4, 240, 24);
        repeat (200) @(negedge core_clk);
        checks++;
        if (frames_received != 4) begin
            fail("frame 4 sent before its timeout");
        end
        timeout = 16'd2;
        wait_frames(5, 400);
        timeout = 16'hFFFF;
        trailer(1, 4, 0);
        trailer(1, 5, 1);
        fill_to_five_free(0, 5, 268, 52);
        wait_frames(6, 400);

        // Design review R6: link reset in the middle of a frame after the buffer has wrapped
        $display("INFO link reset during a wrapped frame");
        for (int f = 6; f < 9; f++) begin
            for (int r = 0; r < 40; r++) begin
                region(0, 272, 1);
            end
            trailer(0, f, 1);
            trailer(1, f, 1);
        end
        wait (next_frame == 6 && parse == EXPECT_DATA && data_beats < 200);
        @(negedge link_clk);
        link_rst_pad = 0;
        repeat (12) @(negedge link_clk);
        link_rst_pad = 1;
        @(negedge core_clk);
        // Frames 9 and 10 need room that frame 6 holds until it has left. Frame 8 is cut
        // again after its last beat has entered the link FIFO but before it has left.
        fork
            for (int f = 9; f < 11; f++) begin
                for (int r = 0; r < 60; r++) begin
                    region(0, 272, -1);
                end
                trailer(0, f, 1);
                trailer(1, f, 1);
            end
            begin
                wait (next_frame == 8 && parse == EXPECT_TRAILER_0);
                @(negedge link_clk);
                link_rst_pad = 0;
                repeat (12) @(negedge link_clk);
                link_rst_pad = 1;
            end
        join
        wait_frames(11, 2000);
        $display("INFO frames 9 and 10 dropped %0d and %0d regions", expected_frame[9][0].dropped, expected_frame[10][0].dropped);
        checks++;
        if (expected_frame[9][0].dropped + expected_frame[10][0].dropped == 0) begin
            fail("frames 9 and 10 found the buffer free, so the resend was not tested against reuse");
        end
        checks++;
        if (resends != 2) begin
            fail($sformatf("%0d frames cut by the link resets, expected 2", resends));
        end

        // Design review R5: 64 unsent frames, then a 65th
        $display("INFO frame window");
        base = 11;
        for (int f = base; f < base + 64; f++) begin
            small_frame(0, f, 1);
        end
        region(0, 100, 0);
        trailer(0, base + 64, 0);
        repeat (100) @(negedge core_clk);
        checks++;
        if (frames_received != base) begin
            fail("a frame of the window was sent before the timeout");
        end
        timeout = 16'd1;
        wait_frames(base + 65, 4000);
        timeout = 16'hFFFF;

        // Timeout with every lane missing: lane 0 skips two frames, lane 1 stays silent
        $display("INFO timeout with all lanes missing");
        base = base + 65;
        region(0, 200, 1);
        trailer(0, base + 1, 0);
        timeout = 16'd3;
        wait_frames(base + 2, 200);
        timeout = 16'hFFFF;

        // A trailer that steps back must not let the lane write unsent entries again
        $display("INFO trailer stepping back");
        base = base + 2;
        small_frame(0, base, 1);
        small_frame(0, base + 1, 1);
        trailer(0, base - 1, 0);
        region(0, 100, 0);
        trailer(0, base, 0);
        region(0, 100, 0);
        trailer(0, base + 1, 0);
        small_frame(0, base + 2, 1);
        timeout = 16'd1;
        wait_frames(base + 3, 400);
        timeout = 16'hFFFF;

        repeat (200) @(negedge core_clk);
        checks++;
        if (frames_sent_count != frames_received) begin
            fail($sformatf("%0d frames released, %0d received", frames_sent_count, frames_received));
        end
        checks++;
        if (corrected_count != 1 || uncorrectable_count != 1) begin
            fail($sformatf("error events: %0d corrected, %0d uncorrectable", corrected_count, uncorrectable_count));
        end
        checks++;
        if (lost_count[0] != 3 || lost_count[1] != 71 || lost_count[2] != 0 || lost_count[3] != 0) begin
            fail("lost frame counts differ from 3, 71, 0, 0");
        end
        $display("INFO %0d frames, lost counts %0d %0d %0d %0d", frames_received, lost_count[0], lost_count[1], lost_count[2], lost_count[3]);

        // Empty frames closed by all four lanes, a trailer every five cycles on each, which
        // keeps the frame table busy and the close queues full
        $display("INFO empty frames from four lanes");
        lane_enable = 4'hF;
        base = next_frame;
        for (int lane = 0; lane < 4; lane++) begin
            if (expected_number[lane] != base) begin
                trailer(lane, base - 1, 0);
            end
        end
        fork
            for (int f = base; f < base + 32; f++) fast_trailer(0, f, 5);
            for (int f = base; f < base + 32; f++) fast_trailer(1, f, 5);
            for (int f = base; f < base + 32; f++) fast_trailer(2, f, 5);
            for (int f = base; f < base + 32; f++) fast_trailer(3, f, 5);
        join
        wait_frames(base + 32, 400);
        lane_enable = 4'b0011;

        // Buffer filled to exactly 1,024 words: 6 free at offset 52, a raw region and its flush
        $display("INFO buffer filled to the last word");
        base = next_frame;
        for (int r = 0; r < 208; r++) begin
            region(0, 272, 1);
        end
        region(0, 216, 1);
        region(0, 268, 1, 0);
        checks++;
        if (offset[0] != 52) begin
            fail($sformatf("fill reached offset %0d, expected 52", offset[0]));
        end
        region(0, 272, 1, 0);
        trailer(0, base, 1);
        checks++;
        if (g_lane[0].u_bank_controller.write_pointer - g_lane[0].u_bank_controller.release_pointer != 11'd1024) begin
            fail("lane 0 does not hold 1,024 words");
        end
        region(0, 16, 0);
        trailer(0, base + 1, 1);
        trailer(1, base, 1);
        trailer(1, base + 1, 1);
        wait_frames(base + 2, 400);

        // Design decision D4: lane 1 closes frame S around the time the framer starts it on
        // the timeout. Either the frame has lane 1's data or lane 1's words are discarded.
        $display("INFO close racing the start of a frame");
        timeout = 16'd1;
        racing = 1;
        for (int delay = 0; delay < 32; delay++) begin
            base = next_frame;
            region(1, 16 + 8 * $urandom_range(0, 32), 1);
            small_frame(0, base, 1);
            repeat (14 + delay) @(negedge core_clk);
            trailer(1, base, 1);
            wait_frames(base + 1, 100);
        end
        timeout = 16'hFFFF;
        racing = 0;
        repeat (20) @(negedge core_clk);
        checks++;
        if (g_lane[1].u_bank_controller.write_pointer != g_lane[1].u_bank_controller.release_pointer
            || g_lane[0].u_bank_controller.write_pointer != g_lane[0].u_bank_controller.release_pointer) begin
            fail("words left in the buffer after every frame was sent");
        end
        $display("INFO lane 1 was present in %0d of 32 racing frames", race_present);

        // Link reset at every link cycle of a short frame
        $display("INFO link reset swept over a frame");
        resends = 0;
        base = next_frame - 1;
        for (int lane = 0; lane < 2; lane++) begin
            if (expected_number[lane] != next_frame) begin
                trailer(lane, base, 0);
            end
        end
        for (int k = 0; k < 48; k++) begin
            base = base + 1;
            small_frame(0, base, 2);
            small_frame(1, base, 1);
            // The last eight steps follow the frame's last beat in core cycles, across the
            // time the framer takes to learn that the frame has left.
            if (k < 40) begin
                wait (next_frame == base && parse != EXPECT_HEADER);
                repeat (k) @(negedge link_clk);
            end else begin
                wait (next_frame == base + 1);
                repeat (k - 40) @(negedge core_clk);
            end
            link_rst_pad = 0;
            repeat (12) @(negedge link_clk);
            link_rst_pad = 1;
            wait_frames(base + 1, 100);
        end
        $display("INFO %0d frames cut and sent again, %0d sent twice whole", resends, repeats);
        checks++;
        if (resends < 20 || repeats == 0) begin
            fail("the sweep missed the frame or the window after its last beat");
        end

        // Design decision D5: lane 1 holds unsent frames while its expected frame has wrapped
        // back to S, and no lane has closed S. Only its unsent entries can arm the timeout.
        $display("INFO unsent entries arm the timeout");
        base = next_frame;
        small_frame(1, base, 1);
        small_frame(1, base + 1, 1);
        small_frame(1, base + 2, 1);
        trailer(1, base, 0);
        small_frame(0, base, 1);
        wait_frames(base + 1, 100);
        timeout = 16'd1;
        wait_frames(base + 3, 100);
        timeout = 16'hFFFF;
        trailer(1, base + 2, 0);
        trailer(0, base + 2, 0);

        // Core reset in the middle of a frame. Afterwards the frame table still holds valid
        // looking entries of frames 0 and 1, which must not be taken for the new ones.
        $display("INFO core reset during a frame");
        base = next_frame;
        for (int r = 0; r < 40; r++) begin
            region(0, 272, 1);
        end
        trailer(0, base, 1);
        trailer(1, base, 1);
        wait (next_frame == base && parse == EXPECT_DATA && data_beats < 300);
        @(negedge core_clk);
        core_rst_pad = 0;
        repeat (30) @(negedge core_clk);
        core_rst_pad = 1;
        // A lane needs a whole region record after its reset, so admit has long settled.
        repeat (6) @(negedge core_clk);
        next_frame = 0;
        frames_received = 0;
        frames_sent_count = 0;
        for (int f = 0; f < 256; f++) begin
            race_absent[f] = 0;
            frame_corrections[f] = 0;
            frame_failures[f] = 0;
            for (int lane = 0; lane < 4; lane++) begin
                expected_frame[f][lane].closed = 0;
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            offset[lane] = 0;
            expected_number[lane] = 0;
            open_frame[lane].words.delete();
            open_frame[lane].regions = 0;
            open_frame[lane].dropped = 0;
            open_frame[lane].truncated = 0;
            check_expected_frame(lane);
        end
        small_frame(0, 0, 2);
        trailer(1, 1, 0);
        small_frame(0, 1, 2);
        timeout = 16'd1;
        wait_frames(2, 200);
        timeout = 16'hFFFF;
        checks++;
        if (resends == 0) begin
            fail("the core reset cut no frame");
        end
        checks++;
        if (words_held_most != 2) begin
            fail($sformatf("the framer held at most %0d words read or in flight, expected 2 while the link is the limit", words_held_most));
        end
        checks++;
        if (words_short_longest > 2) begin
            fail($sformatf("the framer held fewer than two words for %0d cycles with words left to read", words_short_longest));
        end
        $display("framer: at most %0d words held, fewer than two for at most %0d cycles with words left", words_held_most, words_short_longest);
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0) begin
            $error("assembly checks failed");
        end
        $finish;
    end

    // Words that the framer holds besides the serializer's, read or in flight: up to two, and
    // while a lane has words left to read, both again within a cycle of each pop. The start of
    // a lane's data takes two cycles to reach two.
    int words_held_most = 0;
    int words_short_run = 0;
    int words_short_longest = 0;

    always @(posedge core_clk) begin
        int held;
        held = int'(u_framer.outstanding) + int'(u_framer.word_fifo_count);
        if (held > words_held_most) begin
            words_held_most = held;
        end
        if (u_framer.state == 4'd6 && u_framer.issued != u_framer.lane_words && held < 2) begin
            words_short_run = words_short_run + 1;
        end else begin
            words_short_run = 0;
        end
        if (words_short_run > words_short_longest) begin
            words_short_longest = words_short_run;
        end
    end

    initial begin
        #20ms;
        $error("time limit");
        $finish;
    end

endmodule
