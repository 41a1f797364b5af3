// Self-test of all ten SRAMs started with framer reads queued on every lane and a table read pending
`timescale 1ns/1ps

module buffer_self_test_hold_tb;

    localparam real CORE_HALF = 3.7035;
    localparam int FRAME_WORDS = 48;
    localparam int WATCHDOG_CYCLES = 400000;

    // The controller's drain phase
    localparam [2:0] PHASE_DRAIN = 3'd4;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          start = 1'b0;

    reg          word_valid [4];
    reg  [63:0]  word_data [4];
    reg          region_commit [4];
    reg          trailer_valid [4];
    reg  [7:0]   trailer_frame [4];
    reg          read_request [4];
    reg  [9:0]   read_address [4];
    reg          table_request = 1'b0;
    reg  [7:0]   table_index = 8'd0;

    wire [3:0]   read_valid;
    wire [255:0] read_data;
    wire [3:0]   close_request;
    wire [3:0]   close_second;
    wire [31:0]  close_frame;
    wire [95:0]  close_pointer_word;
    wire [95:0]  close_count_word;
    wire [3:0]   close_grant;
    wire [3:0]   present;
    wire         table_grant;
    wire         table_valid;
    wire [23:0]  table_pointer_word;
    wire [23:0]  table_count_word;
    wire         table_error;
    wire         decode_corrected;
    wire         decode_uncorrectable;

    wire [4:0]   slice_fail;
    wire [4:0]   bist_select;
    wire         bist_mem_enable;
    wire         bist_write;
    wire         bist_read;
    wire [8:0]   bist_address;
    wire         bist_data;
    wire         bist_check;
    wire         bist_expect;
    wire         bist_clear;
    wire         done;
    wire         fail_flag;
    wire [4:0]   failing_group;
    wire         vote_disagree;

    always #(CORE_HALF) clk = ~clk;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_lane
            wire       admit_unused;
            wire       past_unused;
            wire       holding_unused;
            wire       pending_unused;
            wire [7:0] expected_unused;
            wire       inject_unused;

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
                .admit              (admit_unused),
                .send_frame         (8'd0),
                .send_busy          (1'b0),
                .release_frame      (1'b0),
                .release_count      (11'd0),
                .past               (past_unused),
                .holding            (holding_unused),
                .read_request       (read_request[lane_index]),
                .read_address       (read_address[lane_index]),
                .read_valid         (read_valid[lane_index]),
                .read_data          (read_data[64 * lane_index +: 64]),
                .close_request      (close_request[lane_index]),
                .close_second       (close_second[lane_index]),
                .close_frame        (close_frame[8 * lane_index +: 8]),
                .close_pointer_word (close_pointer_word[24 * lane_index +: 24]),
                .close_count_word   (close_count_word[24 * lane_index +: 24]),
                .close_grant        (close_grant[lane_index]),
                .close_pending      (pending_unused),
                .expected_frame     (expected_unused),
                .ecc_inject         (16'd0),
                .ecc_inject_new     (1'b0),
                .ecc_inject_done    (inject_unused),
                .bist_select        (bist_select[lane_index]),
                .bist_mem_enable    (bist_mem_enable),
                .bist_write         (bist_write),
                .bist_read          (bist_read),
                .bist_address       (bist_address),
                .bist_data          (bist_data),
                .bist_check         (bist_check),
                .bist_expect        (bist_expect),
                .bist_clear         (bist_clear),
                .bist_fail          (slice_fail[lane_index])
            );
        end
    endgenerate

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
        .present_frame        (6'd0),
        .present              (present),
        .read_request         (table_request),
        .read_index           (table_index),
        .read_grant           (table_grant),
        .read_valid           (table_valid),
        .read_pointer_word    (table_pointer_word),
        .read_count_word      (table_count_word),
        .read_error           (table_error),
        .decode_corrected     (decode_corrected),
        .decode_uncorrectable (decode_uncorrectable),
        .invalidate           (1'b0),
        .invalidate_frame     (6'd0),
        .bist_select          (bist_select[4]),
        .bist_mem_enable      (bist_mem_enable),
        .bist_write           (bist_write),
        .bist_read            (bist_read),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_check           (bist_check),
        .bist_expect          (bist_expect),
        .bist_clear           (bist_clear),
        .bist_fail            (slice_fail[4])
    );

    bist_controller u_bist_controller (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .start           (start),
        .slice_fail      (slice_fail),
        .bist_select     (bist_select),
        .bist_mem_enable (bist_mem_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_check      (bist_check),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .done            (done),
        .fail            (fail_flag),
        .failing_group   (failing_group),
        .vote_disagree   (vote_disagree)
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

    int unsigned random_state = 32'h1F123BB5;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int pick(input int low, input int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    longint      cycle = 0;
    bit          running = 1'b0;

    // Self-test groups: select rise and fall of the current run, and the rise predicted
    // from the controller's phase. A read may start from the second cycle after the fall.
    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

    longint      select_rise [5];
    longint      select_fall [5];
    longint      predicted_rise [5];
    bit          select_last [5];
    bit          held_seen [5];
    int          offset = 0;

    function automatic bit held(input int group, input longint at);
        return at >= select_rise[group] && at <= select_fall[group] + 1;
    endfunction

    // Lanes: stored words, frames and the read load
    typedef struct {
        int          address;
        logic [63:0] data;
        longint      requested;
        bit          aimed;
    } read_t;

    logic [63:0] stored [4][1024];
    int          lane_words [4];
    int          lane_frame [4];
    int          frame_start [4];
    read_t       in_flight [4][$];
    int          read_next [4];
    bit          load = 1'b0;
    int          aimed_left [4];
    longint      reads_checked = 0;
    longint      reads_held = 0;
    int          queued_at_rise [5];
    longint      first_return_after [4];

    // Frame table: entries as written, the framer's pending read
    logic [23:0] table_pointer [256];
    logic [23:0] table_count [256];
    bit          table_waiting = 1'b0;
    bit          table_taken = 1'b0;
    longint      table_granted_at = 0;
    logic [7:0]  table_granted_index = 8'd0;
    logic [23:0] table_want_pointer;
    logic [23:0] table_want_count;
    bit          table_dropped = 1'b0;
    longint      table_next_at = 0;
    int          table_lane = 0;
    int          table_frame = 0;
    bit          table_aimed = 1'b0;
    longint      table_reads = 0;
    longint      table_reads_dropped = 0;
    longint      table_pending_at_rise = 0;
    longint      table_first_grant_after = 0;

    // Lane writes: words, then a trailer two cycles after the last word
    int          write_left [4];
    int          trailer_wait [4];

    task automatic drive_lanes();
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            word_valid[lane] = 1'b0;
            region_commit[lane] = 1'b0;
            trailer_valid[lane] = 1'b0;
            read_request[lane] = 1'b0;

            if (write_left[lane] > 0) begin
                word_valid[lane] = 1'b1;
                word_data[lane] = {next_random(), next_random()};
                region_commit[lane] = (write_left[lane] == FRAME_WORDS);
                stored[lane][lane_words[lane] % 1024] = word_data[lane];
                lane_words[lane] = lane_words[lane] + 1;
                write_left[lane] = write_left[lane] - 1;
                trailer_wait[lane] = (write_left[lane] == 0) ? 2 : 0;
            end else if (trailer_wait[lane] > 0) begin
                trailer_wait[lane] = trailer_wait[lane] - 1;
                if (trailer_wait[lane] == 0) begin
                    int index;
                    trailer_valid[lane] = 1'b1;
                    trailer_frame[lane] = 8'(lane_frame[lane]);
                    index = {6'(lane_frame[lane]), 2'(lane)};
                    table_pointer[index] = {1'b1, 2'd0, 11'(FRAME_WORDS), 10'(frame_start[lane])};
                    table_count[index] = {4'd0, 1'b0, 1'b0, 9'd0, 9'd1};
                    lane_frame[lane] = lane_frame[lane] + 1;
                    frame_start[lane] = lane_words[lane];
                end
            end

            // Two reads aimed at the cycles around the select rise, and a steady load of
            // reads a few cycles apart, at most two in flight
            if (aimed_left[lane] > 0 && in_flight[lane].size() < 2
                    && cycle >= predicted_rise[lane] + offset + (2 - aimed_left[lane])) begin
                issue_read(lane, 1'b1);
                aimed_left[lane] = aimed_left[lane] - 1;
            end else if (load && in_flight[lane].size() < 2 && pick(0, 3) == 0
                    && !(cycle + 12 >= predicted_rise[lane] && cycle < predicted_rise[lane] + offset + 4)) begin
                issue_read(lane, 1'b0);
            end
        end
    endtask

    // Words of the lane's newest closed frame, in turn
    task automatic issue_read(input int lane, input bit aimed);
        read_t entry;
        entry.address = (frame_start[lane] - FRAME_WORDS + read_next[lane]) % 1024;
        read_next[lane] = (read_next[lane] + 1) % FRAME_WORDS;
        entry.data = stored[lane][entry.address];
        entry.requested = cycle;
        entry.aimed = aimed;
        read_request[lane] = 1'b1;
        read_address[lane] = 10'(entry.address);
        in_flight[lane].push_back(entry);
    endtask

    // The framer's table reads: a request held until granted, the next one 8 to 11 cycles
    // after the grant, and one aimed at the table's select rise
    task automatic drive_table();
        if (table_taken) begin
            table_request = 1'b0;
            table_taken = 1'b0;
        end
        if (table_aimed && cycle >= predicted_rise[4] + offset) begin
            table_aimed = 1'b0;
            table_request = 1'b1;
            table_index = {6'(table_frame), 2'(table_lane)};
        end else if (!table_request && !table_waiting && load && cycle >= table_next_at
                && !(cycle + 16 >= predicted_rise[4] && cycle < predicted_rise[4] + offset)) begin
            table_request = 1'b1;
            table_index = {6'(table_frame), 2'(table_lane)};
        end
    endtask

    task automatic take_table_grant();
        if (table_grant && !table_request) begin
            fail("table read granted without a request");
        end
        if (table_request && table_grant && !table_taken) begin
            if (held(4, cycle)) begin
                fail($sformatf("table read granted %0d cycles after the table's select rose", cycle - select_rise[4]));
            end
            table_taken = 1'b1;
            table_waiting = 1'b1;
            table_granted_at = cycle;
            table_granted_index = table_index;
            table_want_pointer = table_pointer[table_index];
            table_want_count = table_count[table_index];
            // A read granted in the cycle before the select rises meets the self-test and
            // is dropped, since the interface stops traffic for the test
            table_dropped = (cycle + 1 == select_rise[4]) || (cycle + 1 == predicted_rise[4] && select_rise[4] == NEVER);
            table_next_at = cycle + pick(8, 11);
            table_lane = (table_lane + 1) % 4;
            table_reads = table_reads + 1;
            if (cycle == select_fall[4] + 2) begin
                table_first_grant_after = table_first_grant_after + 1;
            end
        end
    endtask

    task automatic observe();
        // Self-test select edges
        for (int group = 0; group < 5; group = group + 1) begin
            if (bist_select[group] && !select_last[group]) begin
                select_rise[group] = cycle;
                if (cycle != predicted_rise[group]) begin
                    fail($sformatf("group %0d select rose at %0d, predicted %0d", group, cycle, predicted_rise[group]));
                end
                if (group < 4) begin
                    for (int lane = 0; lane < 4; lane = lane + 1) begin
                        if (lane == group) begin
                            for (int index = 0; index < 1024; index = index + 1) begin
                                stored[lane][index] = 64'd0;
                            end
                        end
                    end
                end else begin
                    for (int index = 0; index < 256; index = index + 1) begin
                        table_pointer[index] = 24'd0;
                        table_count[index] = 24'd0;
                    end
                end
            end
            if (!bist_select[group] && select_last[group]) begin
                select_fall[group] = cycle;
            end
            if (held(group, cycle) && !held_seen[group]) begin
                if (group < 4 && g_lane_request_valid(group) != 0) begin
                    held_seen[group] = 1'b1;
                    queued_at_rise[group] = queued_at_rise[group] + 1;
                end
                if (group == 4 && table_request) begin
                    held_seen[group] = 1'b1;
                    table_pending_at_rise = table_pending_at_rise + 1;
                end
            end
            select_last[group] = bist_select[group];
        end

        // Returned words: the start is three cycles before the return
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            if (read_valid[lane]) begin
                read_t entry;
                longint started;
                logic [63:0] want;
                started = cycle - 3;
                if (in_flight[lane].size() == 0) begin
                    fail($sformatf("lane %0d returned a word with no read in flight", lane));
                    continue;
                end
                entry = in_flight[lane].pop_front();
                want = entry.data;
                if (held(lane, started)) begin
                    fail($sformatf("lane %0d read started %0d cycles after its group's select rose", lane,
                                   started - select_rise[lane]));
                end
                if (started > select_fall[lane] + 1 && entry.requested < select_rise[lane]) begin
                    // Requested before the self-test and started after it: the march left zeros
                    want = 64'd0;
                end
                if (started == select_fall[lane] + 2 && entry.requested <= select_fall[lane]) begin
                    first_return_after[lane] = first_return_after[lane] + 1;
                end
                if (started > select_fall[lane] + 1 && entry.requested <= select_fall[lane] + 1) begin
                    reads_held = reads_held + 1;
                end
                if (read_data[64 * lane +: 64] !== want) begin
                    fail($sformatf("lane %0d word at %0d read as %016h, expected %016h (started %0d, select %0d to %0d)",
                                   lane, entry.address, read_data[64 * lane +: 64], want, started,
                                   select_rise[lane], select_fall[lane]));
                end else begin
                    passed = passed + 1;
                end
                reads_checked = reads_checked + 1;
            end
        end

        // Table entry, five cycles after the grant
        if (table_valid !== (table_waiting && cycle == table_granted_at + 5)) begin
            fail($sformatf("table read_valid %b, %0d cycles after the grant", table_valid, cycle - table_granted_at));
        end
        if (table_waiting && cycle == table_granted_at + 5) begin
            table_waiting = 1'b0;
            if (table_dropped) begin
                table_reads_dropped = table_reads_dropped + 1;
            end else if (table_pointer_word !== table_want_pointer || table_count_word !== table_want_count
                         || table_error !== 1'b0) begin
                fail($sformatf("table entry %02h read as %06h %06h %b, expected %06h %06h", table_granted_index,
                               table_pointer_word, table_count_word, table_error, table_want_pointer, table_want_count));
            end else begin
                passed = passed + 1;
            end
        end

        // The next group's select rises ten cycles after its drain starts
        if (u_bist_controller.phase == PHASE_DRAIN && u_bist_controller.wait_count == 3'd0
                && u_bist_controller.group < 4) begin
            predicted_rise[u_bist_controller.group + 1] = cycle + 10;
        end
    endtask

    // Start pulse, raised start_countdown cycles after the request. Group 0's select rises
    // three cycles after the start.
    int start_countdown = 0;
    int start_high = 0;

    task automatic drive_start();
        if (start_countdown > 0) begin
            if (predicted_rise[0] == NEVER - 100) begin
                predicted_rise[0] = cycle + start_countdown + 2;
            end
            start_countdown = start_countdown - 1;
            if (start_countdown == 0) begin
                start = 1'b1;
                start_high = 4;
            end
        end else if (start_high > 0) begin
            start_high = start_high - 1;
            start = (start_high != 0);
        end
    endtask

    function automatic int g_lane_request_valid(input int lane);
        case (lane)
            0: return g_lane[0].u_bank_controller.request_valid;
            1: return g_lane[1].u_bank_controller.request_valid;
            2: return g_lane[2].u_bank_controller.request_valid;
            default: return g_lane[3].u_bank_controller.request_valid;
        endcase
    endfunction

    always @(negedge clk) begin
        if (running) begin
            observe();
            drive_start();
            drive_lanes();
            drive_table();
            #1;
            take_table_grant();
            cycle = cycle + 1;
        end
    end

    longint watchdog_cycles = 0;

    always @(posedge clk) begin
        watchdog_cycles = watchdog_cycles + 1;
        if (watchdog_cycles > WATCHDOG_CYCLES) begin
            fail("watchdog");
            $display("buffer_self_test_hold_tb: %0d passed, %0d failed", passed, failed);
            $finish;
        end
    end

    // A frame of FRAME_WORDS words on every lane, closed and its four entries written
    task automatic write_frames();
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            write_left[lane] = FRAME_WORDS;
        end
        repeat (FRAME_WORDS + 8) @(posedge clk);
        while (close_request != 4'd0) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);
        table_frame = lane_frame[0] - 1;
    endtask

    task automatic wait_idle();
        int cycles;
        cycles = 0;
        while ((table_request || table_waiting || in_flight[0].size() != 0 || in_flight[1].size() != 0
                || in_flight[2].size() != 0 || in_flight[3].size() != 0) && cycles < 1000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        check("reads drained", cycles < 1000, 1);
    endtask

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
            read_request[lane] = 1'b0;
            read_address[lane] = 10'd0;
            lane_words[lane] = 0;
            lane_frame[lane] = 0;
            frame_start[lane] = 0;
            read_next[lane] = 0;
            write_left[lane] = 0;
            trailer_wait[lane] = 0;
            aimed_left[lane] = 0;
            first_return_after[lane] = 0;
        end
        for (int group = 0; group < 5; group = group + 1) begin
            select_rise[group] = NEVER;
            select_fall[group] = NEVER - 2;
            predicted_rise[group] = NEVER - 100;
            select_last[group] = 1'b0;
            queued_at_rise[group] = 0;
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

        // One self-test for each offset of the aimed reads from the select rise
        for (offset = -3; offset <= 2; offset = offset + 1) begin
            string what;
            what = $sformatf("self-test with reads aimed %0d cycles from each select rise", offset);
            write_frames();
            for (int group = 0; group < 5; group = group + 1) begin
                select_rise[group] = NEVER;
                select_fall[group] = NEVER - 2;
                predicted_rise[group] = NEVER - 100;
                held_seen[group] = 1'b0;
            end
            for (int lane = 0; lane < 4; lane = lane + 1) begin
                aimed_left[lane] = 2;
            end
            table_aimed = 1'b1;
            load = 1'b1;
            repeat (30) @(posedge clk);

            start_countdown = 16;
            repeat (24) @(posedge clk);
            while (!done) begin
                @(posedge clk);
            end
            repeat (40) @(posedge clk);
            load = 1'b0;
            wait_idle();
            check({what, ": done"}, done, 1);
            check({what, ": fail"}, fail_flag, 0);
            check({what, ": failing groups"}, failing_group, 0);
            check({what, ": copies agree"}, vote_disagree, 0);

            // Traffic after the self-test: a new frame on every lane, read back
            write_frames();
            load = 1'b1;
            repeat (600) @(posedge clk);
            load = 1'b0;
            wait_idle();
            $display("%s: %0d words and %0d table entries checked, %0d held words returned zero, %0d table reads dropped",
                     what, reads_checked, table_reads, reads_held, table_reads_dropped);
        end

        $display("reads waiting in a lane's queue under its self-test in %0d, %0d, %0d, %0d of 6 runs; table read pending in %0d",
                 queued_at_rise[0], queued_at_rise[1], queued_at_rise[2], queued_at_rise[3], table_pending_at_rise);
        $display("held reads started in the first cycle allowed: lanes %0d, %0d, %0d, %0d; table %0d",
                 first_return_after[0], first_return_after[1], first_return_after[2], first_return_after[3],
                 table_first_grant_after);
        for (int group = 0; group < 4; group = group + 1) begin
            check($sformatf("runs with reads waiting under group %0d's self-test", group), queued_at_rise[group] >= 4, 1);
            check($sformatf("runs with lane %0d's held reads started at once", group), first_return_after[group] >= 4, 1);
        end
        check("runs with a table read pending under its self-test", table_pending_at_rise >= 3, 1);
        check("runs with the held table read granted at once", table_first_grant_after >= 3, 1);
        check("SRAM pin rule violations", sram_settling::violations, 0);
        $display("buffer_self_test_hold_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
