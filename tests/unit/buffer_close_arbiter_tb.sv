// Four lanes' close queues against the frame table's arbitration, with the framer's table reads
`timescale 1ns/1ps

module buffer_close_arbiter_tb;

    localparam real CORE_HALF = 3.7035;
    localparam int TRIALS = 250;
    localparam int TRIAL_CYCLES = 150;
    localparam int WATCHDOG_CYCLES = 2000000;

    // Trailers reach a lane at the link rate, one per two link cycles (40 ns), and the
    // selector passes at most one every 4 core cycles
    localparam real LINK_TRAILER_CYCLES = 40.0 / 7.407;
    localparam int SELECTOR_CYCLES = 4;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    reg          word_valid [4];
    reg  [63:0]  word_data [4];
    reg          region_commit [4];
    reg          trailer_valid [4];
    reg  [7:0]   trailer_frame [4];
    reg  [7:0]   send_frame = 8'd0;
    reg          send_busy = 1'b0;
    reg          release_frame = 1'b0;
    reg  [43:0]  release_count = 44'd0;
    reg          read_request = 1'b0;
    reg  [7:0]   read_index = 8'd0;
    reg          invalidate = 1'b0;

    wire [3:0]   admit;
    wire [3:0]   past;
    wire [3:0]   holding;
    wire [3:0]   close_request;
    wire [3:0]   close_second;
    wire [31:0]  close_frame;
    wire [95:0]  close_pointer_word;
    wire [95:0]  close_count_word;
    wire [3:0]   close_grant;
    wire [3:0]   close_pending;
    wire [3:0]   present;
    wire         read_grant;
    wire         read_valid;
    wire [23:0]  read_pointer_word;
    wire [23:0]  read_count_word;
    wire         read_error;
    wire         decode_corrected;
    wire         decode_uncorrectable;

    always #(CORE_HALF) clk = ~clk;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_lane
            wire        read_valid_unused;
            wire [63:0] read_data_unused;
            wire [7:0]  expected_unused;
            wire        inject_unused;
            wire        bist_fail_unused;

            bank_controller #(
                .LANE (lane_index)
            ) u_bank_controller (
                .clk                (clk),
                .rst_n              (rst_n),
                .test_mode          (1'b0),
                .word_valid         (word_valid[lane_index]),
                .word_data          (word_data[lane_index]),
                .region_commit      (region_commit[lane_index]),
                .region_drop        (1'b0),
                .trailer_valid      (trailer_valid[lane_index]),
                .trailer_frame      (trailer_frame[lane_index]),
                .admit              (admit[lane_index]),
                .send_frame         (send_frame),
                .send_busy          (send_busy),
                .release_frame      (release_frame),
                .release_count      (release_count[11 * lane_index +: 11]),
                .past               (past[lane_index]),
                .holding            (holding[lane_index]),
                .read_request       (1'b0),
                .read_address       (10'd0),
                .read_valid         (read_valid_unused),
                .read_data          (read_data_unused),
                .close_request      (close_request[lane_index]),
                .close_second       (close_second[lane_index]),
                .close_frame        (close_frame[8 * lane_index +: 8]),
                .close_pointer_word (close_pointer_word[24 * lane_index +: 24]),
                .close_count_word   (close_count_word[24 * lane_index +: 24]),
                .close_grant        (close_grant[lane_index]),
                .close_pending      (close_pending[lane_index]),
                .expected_frame     (expected_unused),
                .ecc_inject         (16'd0),
                .ecc_inject_new     (1'b0),
                .ecc_inject_done    (inject_unused),
                .bist_select        (1'b0),
                .bist_mem_enable    (1'b0),
                .bist_write         (1'b0),
                .bist_read          (1'b0),
                .bist_address       (9'd0),
                .bist_data          (1'b0),
                .bist_check         (1'b0),
                .bist_expect        (1'b0),
                .bist_clear         (1'b0),
                .bist_fail          (bist_fail_unused)
            );
        end
    endgenerate

    wire table_bist_fail;

    frame_table u_frame_table (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_mode            (1'b0),
        .close_request        (close_request),
        .close_second         (close_second),
        .close_frame          (close_frame),
        .close_pointer_word   (close_pointer_word),
        .close_count_word     (close_count_word),
        .close_grant          (close_grant),
        .present_frame        (send_frame[5:0]),
        .present              (present),
        .read_request         (read_request),
        .read_index           (read_index),
        .read_grant           (read_grant),
        .read_valid           (read_valid),
        .read_pointer_word    (read_pointer_word),
        .read_count_word      (read_count_word),
        .read_error           (read_error),
        .decode_corrected     (decode_corrected),
        .decode_uncorrectable (decode_uncorrectable),
        .invalidate           (invalidate),
        .invalidate_frame     (send_frame[5:0]),
        .bist_select          (1'b0),
        .bist_mem_enable      (1'b0),
        .bist_write           (1'b0),
        .bist_read            (1'b0),
        .bist_address         (9'd0),
        .bist_data            (1'b0),
        .bist_check           (1'b0),
        .bist_expect          (1'b0),
        .bist_clear           (1'b0),
        .bist_fail            (table_bist_fail)
    );

    integer passed = 0;
    integer failed = 0;

    task automatic fail(input string message);
        failed = failed + 1;
        if (failed <= 30) begin
            $display("FAIL at %0t: %s", $time, message);
        end
    endtask

    task automatic check(input string what, input longint seen, input longint want);
        if (seen == want) begin
            passed = passed + 1;
        end else begin
            fail($sformatf("%s: %0d, expected %0d", what, seen, want));
        end
    endtask

    int unsigned random_state = 32'h6C8E9CF5;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int pick(input int low, input int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    // Lanes
    // A close planned for cycle C has its trailer at C - 1, its words at C - 3 and C - 2
    // and its region commit at C - 2, so the trailer sees both words.
    typedef struct {
        longint at;
        int     words;
    } plan_t;

    typedef struct {
        int     number;
        int     words;
        int     start;
        longint queued;
    } entry_t;

    plan_t       plan [4][$];
    longint      planned_last [4];
    longint      planned_count [4];
    entry_t      queue_model [4][$];
    entry_t      closing [4];
    bit          closing_valid [4];
    entry_t      queued [4];
    bit          queued_valid [4];
    longint      closed_count [4];
    longint      granted_count [4];
    int          lane_words [4];

    // Frame table contents as written, data bits before the check
    logic [23:0] table_pointer [256];
    logic [23:0] table_count [256];
    int          frame_words [256][4];

    // Framer
    localparam int FRAMER_IDLE = 0;
    localparam int FRAMER_REQUEST = 1;
    localparam int FRAMER_RETURN = 2;
    localparam int FRAMER_RELEASE = 3;

    int          framer_state = FRAMER_IDLE;
    longint      frames_sent = 0;
    int          entry_lane = 0;
    longint      next_request_at = 0;
    longint      granted_at = 0;
    logic [7:0]  granted_index = 8'd0;
    logic [23:0] want_pointer;
    logic [23:0] want_count;
    int          read_gap_least = 8;
    int          read_gap_most = 11;
    longint      first_read_at = -1;
    longint      table_reads = 0;
    bit          read_granted_last = 1'b0;

    // Statistics
    int          grant_latency_most = 0;
    longint      grants_from_second = 0;

    longint      cycle = 0;
    bit          running = 1'b0;

    function automatic logic [23:0] pointer_word(input entry_t entry);
        return {1'b1, 2'(entry.number >> 6), 11'(entry.words), 10'(entry.start)};
    endfunction

    function automatic logic [23:0] count_word(input entry_t entry);
        return {4'd0, 1'b0, 1'b0, 9'd0, 9'((entry.words != 0) ? 1 : 0)};
    endfunction

    // A close of lane at cycle at, no earlier than 4 cycles after the lane's last one
    task automatic plan_close(input int lane, input longint at);
        plan_t next;
        next.at = at;
        next.words = pick(0, 2);
        if (next.at < planned_last[lane] + SELECTOR_CYCLES) begin
            next.at = planned_last[lane] + SELECTOR_CYCLES;
        end
        if (next.at < cycle + 4) begin
            next.at = cycle + 4;
        end
        plan[lane].push_back(next);
        planned_last[lane] = next.at;
        planned_count[lane] = planned_count[lane] + 1;
    endtask

    // Lane inputs of this cycle from the plans
    task automatic drive_lanes();
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            word_valid[lane] = 1'b0;
            region_commit[lane] = 1'b0;
            trailer_valid[lane] = 1'b0;
            if (plan[lane].size() != 0) begin
                plan_t next;
                next = plan[lane][0];
                if (next.at == cycle + 3 && next.words >= 2) begin
                    word_valid[lane] = 1'b1;
                    word_data[lane] = {next_random(), next_random()};
                end
                if (next.at == cycle + 2 && next.words >= 1) begin
                    word_valid[lane] = 1'b1;
                    word_data[lane] = {next_random(), next_random()};
                    region_commit[lane] = 1'b1;
                end
                if (next.at == cycle + 1) begin
                    trailer_valid[lane] = 1'b1;
                    trailer_frame[lane] = 8'(closed_count[lane]);
                    void'(plan[lane].pop_front());
                    closing[lane].number = int'(closed_count[lane] % 256);
                    closing[lane].words = next.words;
                    closing[lane].start = lane_words[lane] % 1024;
                    closing[lane].queued = cycle + 1;
                    closing_valid[lane] = 1'b1;
                    lane_words[lane] = lane_words[lane] + next.words;
                    closed_count[lane] = closed_count[lane] + 1;
                end
            end
        end
    endtask

    // Framer inputs of this cycle
    // The framer starts frame S once every lane's close of S has been granted, reads the
    // four entries with gaps of read_gap_least to read_gap_most cycles from grant to grant,
    // then clears the valid bits and releases the words.
    task automatic drive_framer();
        read_request = 1'b0;
        invalidate = 1'b0;
        release_frame = 1'b0;
        send_frame = 8'(frames_sent);
        case (framer_state)
            FRAMER_IDLE: begin
                bit ready;
                ready = 1'b1;
                for (int lane = 0; lane < 4; lane = lane + 1) begin
                    if (granted_count[lane] <= frames_sent) begin
                        ready = 1'b0;
                    end
                end
                if (ready) begin
                    send_busy = 1'b1;
                    entry_lane = 0;
                    framer_state = FRAMER_REQUEST;
                    if (first_read_at >= 0) begin
                        next_request_at = first_read_at;
                        first_read_at = -1;
                    end
                    if (next_request_at < cycle + 2) begin
                        next_request_at = cycle + 2;
                    end
                end
            end
            FRAMER_REQUEST: begin
                if (cycle >= next_request_at) begin
                    if (entry_lane == 0 && cycle == next_request_at && present !== 4'hF) begin
                        fail($sformatf("frame %0d: present %b with every entry written", frames_sent, present));
                    end
                    read_request = 1'b1;
                    read_index = {6'(frames_sent), 2'(entry_lane)};
                end
            end
            FRAMER_RELEASE: begin
                release_frame = 1'b1;
                invalidate = 1'b1;
                for (int lane = 0; lane < 4; lane = lane + 1) begin
                    release_count[11 * lane +: 11] = 11'(frame_words[frames_sent % 256][lane]);
                end
                framer_state = FRAMER_IDLE;
            end
            default: begin
            end
        endcase
    endtask

    // Grants of this cycle, read once the inputs have settled
    task automatic take_grants();
        int granted_lanes;
        granted_lanes = 0;
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            granted_lanes = granted_lanes + (close_grant[lane] ? 1 : 0);
        end
        if (granted_lanes > 1) begin
            fail($sformatf("close grants %b", close_grant));
        end
        if (read_grant && granted_lanes != 0) begin
            fail("read and close granted together");
        end
        if (read_granted_last && granted_lanes != 0) begin
            fail($sformatf("close granted to %b in the cycle after a read grant", close_grant));
        end
        if (read_grant && !read_request) begin
            fail("read granted without a request");
        end
        read_granted_last = read_grant;

        for (int lane = 0; lane < 4; lane = lane + 1) begin
            if (close_grant[lane]) begin
                entry_t entry;
                int latency;
                int index;
                if (queue_model[lane].size() == 0) begin
                    fail($sformatf("lane %0d granted with no close queued", lane));
                    continue;
                end
                if (queue_model[lane].size() == 2) begin
                    grants_from_second = grants_from_second + 1;
                end
                entry = queue_model[lane].pop_front();
                if (close_frame[8 * lane +: 8] !== 8'(entry.number)
                        || close_pointer_word[24 * lane +: 24] !== pointer_word(entry)
                        || close_count_word[24 * lane +: 24] !== count_word(entry)) begin
                    fail($sformatf("lane %0d close of frame %0d: %02h %06h %06h, expected %06h %06h", lane, entry.number,
                                   close_frame[8 * lane +: 8], close_pointer_word[24 * lane +: 24],
                                   close_count_word[24 * lane +: 24], pointer_word(entry), count_word(entry)));
                end else begin
                    passed = passed + 1;
                end
                index = {6'(entry.number), 2'(lane)};
                table_pointer[index] = pointer_word(entry);
                table_count[index] = count_word(entry);
                frame_words[entry.number][lane] = entry.words;
                granted_count[lane] = granted_count[lane] + 1;
                latency = int'(cycle - entry.queued);
                grant_latency_most = (latency > grant_latency_most) ? latency : grant_latency_most;
            end
        end

        if (read_grant) begin
            granted_index = read_index;
            want_pointer = table_pointer[read_index];
            want_count = table_count[read_index];
            granted_at = cycle;
            framer_state = FRAMER_RETURN;
            table_reads = table_reads + 1;
        end
    endtask

    // Registered outputs of this cycle
    task automatic observe();
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            if (close_request[lane] !== (queue_model[lane].size() != 0)
                    || close_second[lane] !== (queue_model[lane].size() == 2)) begin
                fail($sformatf("lane %0d close request %b and second %b, %0d queued", lane, close_request[lane],
                               close_second[lane], queue_model[lane].size()));
            end
        end

        if (read_valid !== (framer_state == FRAMER_RETURN && cycle == granted_at + 5)) begin
            fail($sformatf("read_valid %b, %0d cycles after the grant", read_valid, cycle - granted_at));
        end
        if (framer_state == FRAMER_RETURN && cycle == granted_at + 5) begin
            if (read_pointer_word !== want_pointer || read_count_word !== want_count || read_error !== 1'b0) begin
                fail($sformatf("entry %02h read as %06h %06h %b, written %06h %06h", granted_index, read_pointer_word,
                               read_count_word, read_error, want_pointer, want_count));
            end else begin
                passed = passed + 1;
            end
            entry_lane = entry_lane + 1;
            next_request_at = granted_at + pick(read_gap_least, read_gap_most);
            framer_state = (entry_lane == 4) ? FRAMER_RELEASE : FRAMER_REQUEST;
        end
    endtask

    // Closes of this cycle, from the trailers of the cycle before, join the queues after
    // this cycle's grants. A third close is lost.
    task automatic advance();
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            if (queued_valid[lane]) begin
                if (queue_model[lane].size() == 2) begin
                    fail($sformatf("lane %0d close of frame %0d lost: two closes queued and no grant", lane,
                                   queued[lane].number));
                end else begin
                    queue_model[lane].push_back(queued[lane]);
                end
            end
            queued[lane] = closing[lane];
            queued_valid[lane] = closing_valid[lane];
            closing_valid[lane] = 1'b0;
        end
        if (release_frame) begin
            send_busy = 1'b0;
            frames_sent = frames_sent + 1;
        end
        cycle = cycle + 1;
    endtask

    always @(negedge clk) begin
        if (running) begin
            observe();
            drive_lanes();
            drive_framer();
            #1;
            take_grants();
            advance();
        end
    end

    // Every plan closed, every close granted and every frame sent
    task automatic wait_drained(input string what);
        int cycles;
        bit busy;
        cycles = 0;
        busy = 1'b1;
        while (busy && cycles < 20000) begin
            @(posedge clk);
            cycles = cycles + 1;
            busy = (framer_state != FRAMER_IDLE);
            for (int lane = 0; lane < 4; lane = lane + 1) begin
                if (plan[lane].size() != 0 || queue_model[lane].size() != 0 || queued_valid[lane]
                        || granted_count[lane] != frames_sent) begin
                    busy = 1'b1;
                end
            end
        end
        check({what, ": drained"}, cycles < 20000, 1);
        repeat (4) @(posedge clk);
    endtask

    // Lanes that closed fewer frames catch up at the link rate, so that every frame is sent
    task automatic equalize();
        longint most;
        most = 0;
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            most = (planned_count[lane] > most) ? planned_count[lane] : most;
        end
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            while (planned_count[lane] < most) begin
                plan_close(lane, planned_last[lane] + 6);
            end
        end
    endtask

    // Closes of a lane at the link rate from a start cycle, with a backlog drained at the
    // selector's rate first
    task automatic plan_lane(input int lane, input longint start, input int backlog, input int length);
        real arrival;
        int pending;
        longint at;
        pending = backlog;
        arrival = real'(start);
        at = start;
        while (at < start + length) begin
            while (arrival <= real'(at)) begin
                pending = pending + 1;
                arrival = arrival + LINK_TRAILER_CYCLES;
            end
            if (pending > 0 && at >= planned_last[lane] + SELECTOR_CYCLES) begin
                plan_close(lane, at);
                pending = pending - 1;
            end
            at = at + 1;
        end
    endtask

    // Lane 0 drains a backlog at one close every 4 cycles while lanes 1 to 3 close at the
    // link rate and the framer reads an entry every 11 cycles. With a flag that skips the
    // lane granted in the cycle before, lane 0 loses a close here. Lanes 1 to 3 are shifted
    // by lane_shift and the framer's reads by read_shift.
    task automatic directed_case(input int lane_shift, input int read_shift);
        longint base;
        int lane_1 [7] = '{5, 10, 16, 21, 27, 32, 37};
        int lane_2 [7] = '{6, 11, 17, 22, 28, 33, 38};
        int lane_3 [7] = '{7, 11, 15, 19, 24, 29, 35};

        // Frame S closed on every lane ahead of the storm
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            plan_close(lane, cycle + 4 + lane);
        end
        base = cycle + 24;
        read_gap_least = 11;
        read_gap_most = 11;
        first_read_at = base + 5 + read_shift;

        for (int step = 0; step < 10; step = step + 1) begin
            plan_close(0, base + 4 * step);
        end
        for (int step = 0; step < 7; step = step + 1) begin
            plan_close(1, base + lane_shift + lane_1[step]);
            plan_close(2, base + lane_shift + lane_2[step]);
            plan_close(3, base + lane_shift + lane_3[step]);
        end
        equalize();
        wait_drained($sformatf("backlog case, lanes 1 to 3 shifted by %0d, reads by %0d", lane_shift, read_shift));
        read_gap_least = 8;
        read_gap_most = 11;
    endtask

    longint watchdog_cycles = 0;

    always @(posedge clk) begin
        watchdog_cycles = watchdog_cycles + 1;
        if (watchdog_cycles > WATCHDOG_CYCLES) begin
            fail("watchdog");
            $display("buffer_close_arbiter_tb: %0d passed, %0d failed", passed, failed);
            $finish;
        end
    end

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = random_state ^ (32'(seed) * 32'h9E3779B9);
        end
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            word_valid[lane] = 1'b0;
            word_data[lane] = 64'd0;
            region_commit[lane] = 1'b0;
            trailer_valid[lane] = 1'b0;
            trailer_frame[lane] = 8'd0;
            planned_last[lane] = -100;
            planned_count[lane] = 0;
            closed_count[lane] = 0;
            granted_count[lane] = 0;
            lane_words[lane] = 0;
            closing_valid[lane] = 1'b0;
            queued_valid[lane] = 1'b0;
        end

        // Reset over several edges, so the design's assertions arm
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        check("frame table assertions armed by the reset", u_frame_table.assertions_armed, 1);
        check("lane 0 assertions armed by the reset", g_lane[0].u_bank_controller.assertions_armed, 1);
        check("lane 3 assertions armed by the reset", g_lane[3].u_bank_controller.assertions_armed, 1);
        repeat (4) @(posedge clk);
        @(negedge clk);
        running = 1'b1;

        // The backlog case at 16 alignments
        for (int lane_shift = 0; lane_shift < 4; lane_shift = lane_shift + 1) begin
            for (int read_shift = 0; read_shift < 4; read_shift = read_shift + 1) begin
                directed_case(lane_shift, read_shift);
            end
        end
        $display("backlog case: %0d frames sent, %0d table reads, longest wait for a close grant %0d cycles, %0d grants with two closes queued",
                 frames_sent, table_reads, grant_latency_most, grants_from_second);

        // Random backlogs and link-rate trailers on every lane, table reads 8 to 11 cycles apart
        for (int trial = 0; trial < TRIALS; trial = trial + 1) begin
            longint start;
            start = cycle + 4;
            for (int lane = 0; lane < 4; lane = lane + 1) begin
                int delay;
                int backlog;
                delay = pick(0, 7);
                backlog = pick(0, 9);
                plan_lane(lane, start + delay, backlog, TRIAL_CYCLES);
            end
            equalize();
            wait_drained($sformatf("random trial %0d", trial));
        end
        $display("random trials: %0d frames sent, %0d table reads, longest wait for a close grant %0d cycles, %0d grants with two closes queued",
                 frames_sent, table_reads, grant_latency_most, grants_from_second);

        check("SRAM pin rule violations", sram_settling::violations, 0);
        $display("buffer_close_arbiter_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
