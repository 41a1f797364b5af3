// Bank controller alone: framer reads against lane bursts, a full buffer and the self-test hold
`timescale 1ns/1ps

module buffer_bank_read_tb;

    localparam real CORE_HALF = 3.7035;
    localparam int BUFFER_WORDS = 1024;
    localparam int ADMIT_USED_MAX = 1018;
    localparam int WINDOW = 64;
    localparam int WATCHDOG_CYCLES = 400000;

    // Reads are requested at the framer's pace or as fast as the queue takes them
    localparam int PACE_FRAMER = 0;
    localparam int PACE_QUEUE = 1;

    // Order of a frame's reads
    localparam int ORDER_SEQUENTIAL = 0;
    localparam int ORDER_BANK = 1;
    localparam int ORDER_SHUFFLED = 2;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;

    reg         word_valid = 1'b0;
    reg  [63:0] word_data = 64'd0;
    reg         region_commit = 1'b0;
    reg         region_drop = 1'b0;
    reg         trailer_valid = 1'b0;
    reg  [7:0]  trailer_frame = 8'd0;
    reg  [7:0]  send_frame = 8'd0;
    reg         send_busy = 1'b0;
    reg         release_frame = 1'b0;
    reg  [10:0] release_count = 11'd0;
    reg         read_request = 1'b0;
    reg  [9:0]  read_address = 10'd0;
    reg         close_grant = 1'b0;
    reg         bist_select = 1'b0;
    reg         bist_mem_enable = 1'b0;
    reg         bist_write = 1'b0;
    reg         bist_read = 1'b0;
    reg  [8:0]  bist_address = 9'd0;
    reg         bist_data = 1'b0;
    reg         bist_check = 1'b0;
    reg         bist_expect = 1'b0;
    reg         bist_clear = 1'b0;

    wire        admit;
    wire        past;
    wire        holding;
    wire        read_valid;
    wire [63:0] read_data;
    wire        close_request;
    wire        close_second;
    wire [7:0]  close_frame;
    wire [23:0] close_pointer_word;
    wire [23:0] close_count_word;
    wire        close_pending;
    wire [7:0]  expected_frame;
    wire        ecc_inject_done;
    wire        bist_fail;

    always #(CORE_HALF) clk = ~clk;

    bank_controller #(
        .LANE (0)
    ) dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (1'b0),
        .word_valid         (word_valid),
        .word_data          (word_data),
        .region_commit      (region_commit),
        .region_drop        (region_drop),
        .trailer_valid      (trailer_valid),
        .trailer_frame      (trailer_frame),
        .admit              (admit),
        .send_frame         (send_frame),
        .send_busy          (send_busy),
        .release_frame      (release_frame),
        .release_count      (release_count),
        .past               (past),
        .holding            (holding),
        .read_request       (read_request),
        .read_address       (read_address),
        .read_valid         (read_valid),
        .read_data          (read_data),
        .close_request      (close_request),
        .close_second       (close_second),
        .close_frame        (close_frame),
        .close_pointer_word (close_pointer_word),
        .close_count_word   (close_count_word),
        .close_grant        (close_grant),
        .close_pending      (close_pending),
        .expected_frame     (expected_frame),
        .ecc_inject         (16'd0),
        .ecc_inject_new     (1'b0),
        .ecc_inject_done    (ecc_inject_done),
        .bist_select        (bist_select),
        .bist_mem_enable    (bist_mem_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_check         (bist_check),
        .bist_expect        (bist_expect),
        .bist_clear         (bist_clear),
        .bist_fail          (bist_fail)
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

    // Random numbers that are the same in every simulator
    int unsigned random_state = 32'h2545F491;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int pick(input int low, input int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    // Lane model
    // Word n of the run is stored at buffer address n mod 1024.
    logic [63:0] stored [BUFFER_WORDS];
    longint      words_sent = 0;
    longint      words_released = 0;
    int          open_number = 0;
    longint      open_start = 0;
    int          open_regions = 0;
    int          open_drops = 0;
    int          frames_closed = 0;

    // Lane driver settings
    bit          lane_enabled = 1'b0;
    bit          stop_after_trailer = 1'b0;
    int          burst_most = 6;
    int          gap_least = 0;
    int          gap_most = 12;
    int          frame_words_most = 12;

    // Lane driver state
    int          frame_words_left = 0;
    int          burst_left = 0;
    int          gap_left = 0;
    bit          trailer_due = 1'b0;
    int          since_trailer = 99;

    // Close queue model: frame, words, start, regions, drops
    typedef struct {
        int     number;
        longint words;
        longint start;
        int     regions;
        int     drops;
    } close_t;

    close_t      close_model [$];
    close_t      closed [$];
    bit          trailer_last = 1'b0;
    close_t      trailer_entry;

    // Read pipeline model
    // Shadow registers of the read rule: the head read of bank b starts when neither the
    // stage nor the write register holds a word for bank b, bank b is not in the wait cycle
    // of a read and no self-test hold is on. Its word returns three cycles later.
    typedef struct {
        int          address;
        logic [63:0] data;
        longint      requested;
    } read_t;

    read_t       read_queue [$];
    read_t       return_pipe [3];
    bit          return_valid [3];
    bit          stage_valid = 1'b0;
    int          stage_address = 0;
    bit          write_valid = 1'b0;
    int          write_address = 0;
    bit          wait_bank [2];
    bit          bist_enable_model = 1'b0;
    bit          bist_enable_last_model = 1'b0;
    bit          bist_read_access_model = 1'b0;
    longint      cycle = 0;

    // Read statistics
    longint      reads_started = 0;
    longint      reads_returned = 0;
    longint      reads_total = 0;
    longint      same_bank_pairs = 0;
    longint      other_bank_pairs = 0;
    longint      reads_beside_writes = 0;
    longint      reads_held_by_bist = 0;
    int          latency_least = 1000;
    int          latency_most = 0;
    int          last_start_bank = -1;
    longint      last_start_cycle = -10;

    // Framer driver
    int          pace = PACE_FRAMER;
    int          read_order = ORDER_SEQUENTIAL;
    bit          framer_enabled = 1'b0;
    int          send_number = 0;
    bit          reading = 1'b0;
    int          read_plan [$];
    close_t      frame_read;
    int          frame_returned = 0;
    int          outstanding = 0;
    int          fifo_words = 0;
    int          pop_wait = 0;
    bit          pop_long = 1'b0;
    int          release_wait = 0;
    longint      released_pending [$];

    // Close grants from the bench, taken with probability grant_percent
    int          grant_percent = 50;

    // Self-test bus driver
    bit          bist_running = 1'b0;
    int          bist_step = 0;

    // Register watch
    logic [63:0] dout_seen [2];
    bit          capture_seen [2];
    logic [63:0] settled_seen [2];

    function automatic logic [63:0] word_value(input longint number);
        return {next_random(), next_random()} ^ 64'(number);
    endfunction

    function automatic int bank_of(input int address);
        return address & 1;
    endfunction

    // Buffer words sent and not yet released
    function automatic longint used_words();
        return words_sent - words_released;
    endfunction

    // The bank is busy for a read in this cycle
    function automatic bit bank_busy(input int bank);
        return (write_valid && bank_of(write_address) == bank)
            || (stage_valid && bank_of(stage_address) == bank)
            || wait_bank[bank];
    endfunction

    function automatic bit bist_hold();
        return bist_select || bist_enable_model || bist_enable_last_model;
    endfunction

    function automatic bit read_starts();
        if (read_queue.size() == 0 || bist_hold()) begin
            return 1'b0;
        end
        return !bank_busy(bank_of(read_queue[0].address));
    endfunction

    // Lane inputs for this cycle
    // A frame is its words in bursts, then its trailer. No word goes with the trailer, and
    // no region count changes in the cycle that sees it.
    task automatic drive_lane();
        word_valid = 1'b0;
        region_commit = 1'b0;
        region_drop = 1'b0;
        trailer_valid = 1'b0;
        since_trailer = since_trailer + 1;
        if (!lane_enabled) begin
            return;
        end

        if (trailer_due) begin
            // Both close queue entries taken, or the frame at the window's end: wait
            if (close_model.size() + (trailer_last ? 1 : 0) < 2 && ((open_number - send_number) & 255) < WINDOW - 1) begin
                trailer_valid = 1'b1;
                trailer_frame = 8'(open_number);
                trailer_due = 1'b0;
                since_trailer = 0;
                gap_left = pick(gap_least, gap_most) + 1;
                if (stop_after_trailer) begin
                    lane_enabled = 1'b0;
                    frame_words_left = 0;
                end else begin
                    frame_words_left = pick(0, frame_words_most);
                end
            end
            return;
        end

        if (gap_left > 0) begin
            gap_left = gap_left - 1;
            return;
        end

        if (since_trailer < 2) begin
            return;
        end

        if (frame_words_left == 0) begin
            if (pick(0, 7) == 0) begin
                region_drop = 1'b1;
                open_drops = open_drops + 1;
            end
            trailer_due = 1'b1;
            return;
        end

        if (used_words() + 1 > BUFFER_WORDS) begin
            return;
        end

        if (burst_left == 0) begin
            burst_left = pick(1, burst_most);
            region_commit = 1'b1;
            open_regions = open_regions + 1;
        end
        word_valid = 1'b1;
        word_data = word_value(words_sent);
        stored[words_sent % BUFFER_WORDS] = word_data;
        words_sent = words_sent + 1;
        frame_words_left = frame_words_left - 1;
        burst_left = burst_left - 1;
        if (burst_left == 0 || frame_words_left == 0) begin
            burst_left = 0;
            gap_left = pick(gap_least, gap_most);
        end
    endtask

    // Framer inputs for this cycle: close grant, read request, release
    task automatic drive_framer(input bit starts);
        close_grant = 1'b0;
        read_request = 1'b0;
        release_frame = 1'b0;
        send_frame = 8'(send_number);

        if (close_model.size() != 0 && int'(next_random() % 100) < grant_percent) begin
            close_grant = 1'b1;
        end

        if (!framer_enabled) begin
            return;
        end

        // Serializer pops a word every 9 or 10 cycles, as the output link takes 56 bits
        // in 3.5 beats of 20 ns
        if (fifo_words > 0) begin
            if (pop_wait == 0) begin
                fifo_words = fifo_words - 1;
                pop_long = !pop_long;
                pop_wait = pop_long ? 10 : 9;
            end else begin
                pop_wait = pop_wait - 1;
            end
        end

        if (!reading) begin
            if (release_wait > 0) begin
                release_wait = release_wait - 1;
                return;
            end
            if (closed.size() != 0 && closed[0].number == send_number) begin
                frame_read = closed.pop_front();
                reading = 1'b1;
                frame_returned = 0;
                read_plan.delete();
                for (int index = 0; index < frame_read.words; index = index + 1) begin
                    read_plan.push_back(int'((frame_read.start + index) % BUFFER_WORDS));
                end
                if (read_order == ORDER_BANK) begin
                    int even [$];
                    int odd [$];
                    foreach (read_plan[index]) begin
                        if (read_plan[index] % 2 == 0) begin
                            even.push_back(read_plan[index]);
                        end else begin
                            odd.push_back(read_plan[index]);
                        end
                    end
                    read_plan = {even, odd};
                end else if (read_order == ORDER_SHUFFLED) begin
                    for (int index = read_plan.size() - 1; index > 0; index = index - 1) begin
                        int other;
                        int value;
                        other = pick(0, index);
                        value = read_plan[index];
                        read_plan[index] = read_plan[other];
                        read_plan[other] = value;
                    end
                end
                send_busy = 1'b1;
            end
            return;
        end

        if (read_plan.size() != 0) begin
            bit allowed;
            if (pace == PACE_FRAMER) begin
                allowed = (outstanding + fifo_words < 2);
            end else begin
                allowed = !(read_queue.size() == 2 && !starts);
            end
            if (allowed) begin
                read_t entry;
                read_request = 1'b1;
                read_address = 10'(read_plan.pop_front());
                entry.address = read_address;
                entry.data = stored[read_address];
                entry.requested = cycle;
                read_queue.push_back(entry);
                outstanding = outstanding + 1;
            end
        end else if (frame_returned == frame_read.words && fifo_words == 0) begin
            release_frame = 1'b1;
            release_count = 11'(frame_read.words);
            released_pending.push_back(frame_read.words);
            reading = 1'b0;
            send_busy = 1'b0;
            send_number = (send_number + 1) % 256;
            release_wait = 1;
        end
    endtask

    // Self-test bus, as the controller drives it for one group: the select, two idle
    // cycles, w1, r1, wait, w0, r0, wait on row 511, eight drain cycles, then the select low
    task automatic drive_bist();
        bist_mem_enable = 1'b0;
        bist_write = 1'b0;
        bist_read = 1'b0;
        bist_check = 1'b0;
        bist_clear = 1'b0;
        if (!bist_running) begin
            bist_select = 1'b0;
            return;
        end
        bist_select = 1'b1;
        bist_address = 9'd511;
        case (bist_step)
            2: begin
                bist_mem_enable = 1'b1;
                bist_write = 1'b1;
                bist_data = 1'b1;
                bist_expect = 1'b1;
            end
            3: begin
                bist_mem_enable = 1'b1;
                bist_read = 1'b1;
                bist_check = 1'b1;
                bist_data = 1'b1;
                bist_expect = 1'b1;
            end
            5: begin
                bist_mem_enable = 1'b1;
                bist_write = 1'b1;
                bist_data = 1'b0;
                bist_expect = 1'b0;
            end
            6: begin
                bist_mem_enable = 1'b1;
                bist_read = 1'b1;
                bist_check = 1'b1;
                bist_data = 1'b0;
                bist_expect = 1'b0;
            end
            default: begin
            end
        endcase
        bist_step = bist_step + 1;
        if (bist_step == 16) begin
            bist_running = 1'b0;
        end
    endtask

    // Outputs of this cycle against the models
    task automatic observe();
        // Returned word
        if (read_valid !== return_valid[2]) begin
            fail($sformatf("read_valid %b, the model returns %0d (request cycle %0d)", read_valid, return_valid[2],
                           return_valid[2] ? return_pipe[2].requested : -1));
        end else if (return_valid[2]) begin
            int latency;
            if (read_data !== return_pipe[2].data) begin
                fail($sformatf("word at %0d read as %016h, written %016h", return_pipe[2].address, read_data,
                               return_pipe[2].data));
            end else begin
                passed = passed + 1;
            end
            latency = int'(cycle - return_pipe[2].requested);
            latency_least = (latency < latency_least) ? latency : latency_least;
            latency_most = (latency > latency_most) ? latency : latency_most;
            reads_returned = reads_returned + 1;
            reads_total = reads_total + 1;
        end

        // Close queue head
        if (close_request !== (close_model.size() != 0) || close_second !== (close_model.size() == 2)
                || close_pending !== (close_model.size() != 0)) begin
            fail($sformatf("close request %b, second %b, the model holds %0d", close_request, close_second,
                           close_model.size()));
        end else if (close_model.size() != 0) begin
            logic [23:0] pointer_word;
            logic [23:0] count_word;
            pointer_word = {1'b1, 2'(close_model[0].number >> 6), 11'(close_model[0].words), 10'(close_model[0].start)};
            count_word = {4'd0, 1'b0, close_model[0].drops != 0, 9'(close_model[0].drops), 9'(close_model[0].regions)};
            if (close_frame !== 8'(close_model[0].number) || close_pointer_word !== pointer_word
                    || close_count_word !== count_word) begin
                fail($sformatf("close of frame %0d: %02h %06h %06h, expected %06h %06h", close_model[0].number,
                               close_frame, close_pointer_word, close_count_word, pointer_word, count_word));
            end
        end

        // Read registers load only at the edge two after a read of their bank, and then
        // take the settled word
        for (int bank = 0; bank < 2; bank = bank + 1) begin
            logic [63:0] now;
            now = (bank == 0) ? dut.dout_0 : dut.dout_1;
            if (capture_seen[bank]) begin
                if (now !== settled_seen[bank]) begin
                    fail($sformatf("bank %0d read register holds %016h after its capture edge, A_DOUT was %016h",
                                   bank, now, settled_seen[bank]));
                end
            end else if (now !== dout_seen[bank]) begin
                fail($sformatf("bank %0d read register loaded %016h at an edge that is not two after a read",
                               bank, now));
            end
            dout_seen[bank] = now;
        end
        capture_seen[0] = dut.u_bank_0.u_macro.u_array.capture_next;
        capture_seen[1] = dut.u_bank_1.u_macro.u_array.capture_next;
        settled_seen[0] = dut.u_bank_0.u_macro.u_array.A_DOUT;
        settled_seen[1] = dut.u_bank_1.u_macro.u_array.A_DOUT;
    endtask

    // Models move to the next cycle with this cycle's inputs
    task automatic advance(input bit starts);
        int start_bank;
        start_bank = -1;

        if (starts) begin
            read_t head;
            head = read_queue.pop_front();
            start_bank = bank_of(head.address);
            reads_started = reads_started + 1;
            if (last_start_cycle == cycle - 2 && last_start_bank == start_bank) begin
                same_bank_pairs = same_bank_pairs + 1;
            end
            if (last_start_cycle == cycle - 1 && last_start_bank == 1 - start_bank) begin
                other_bank_pairs = other_bank_pairs + 1;
            end
            if (write_valid || stage_valid) begin
                reads_beside_writes = reads_beside_writes + 1;
            end
            last_start_bank = start_bank;
            last_start_cycle = cycle;
            return_pipe[2] = return_pipe[1];
            return_valid[2] = return_valid[1];
            return_pipe[1] = return_pipe[0];
            return_valid[1] = return_valid[0];
            return_pipe[0] = head;
            return_valid[0] = 1'b1;
        end else begin
            if (read_queue.size() != 0 && bist_hold()) begin
                reads_held_by_bist = reads_held_by_bist + 1;
            end
            return_pipe[2] = return_pipe[1];
            return_valid[2] = return_valid[1];
            return_pipe[1] = return_pipe[0];
            return_valid[1] = return_valid[0];
            return_valid[0] = 1'b0;
        end

        wait_bank[0] = (start_bank == 0) || bist_read_access_model;
        wait_bank[1] = (start_bank == 1) || bist_read_access_model;
        bist_read_access_model = bist_select && bist_mem_enable && bist_read;
        bist_enable_last_model = bist_enable_model;
        bist_enable_model = bist_select;

        write_valid = stage_valid;
        write_address = stage_address;
        stage_valid = word_valid;
        stage_address = int'((words_sent - 1) % BUFFER_WORDS);

        // Close queue
        if (close_grant) begin
            closed.push_back(close_model.pop_front());
        end
        if (trailer_last) begin
            close_model.push_back(trailer_entry);
        end
        trailer_last = trailer_valid;
        if (trailer_valid) begin
            // Words sent up to the cycle before the trailer belong to the frame
            trailer_entry.number = open_number;
            trailer_entry.start = open_start % BUFFER_WORDS;
            trailer_entry.words = words_sent - open_start;
            trailer_entry.regions = open_regions;
            trailer_entry.drops = open_drops;
            open_start = words_sent;
            open_regions = 0;
            open_drops = 0;
            open_number = (open_number + 1) % 256;
            frames_closed = frames_closed + 1;
        end

        // Releases take effect two edges later
        if (released_pending.size() != 0 && !release_frame) begin
            words_released = words_released + released_pending.pop_front();
        end

        cycle = cycle + 1;
    endtask

    // One cycle, at the falling edge
    // The select is driven first, since the bank controller's read start sees it at once.
    bit running = 1'b0;

    always @(negedge clk) begin
        if (running) begin
            bit starts;
            observe();
            if (return_valid[2]) begin
                outstanding = outstanding - 1;
                frame_returned = frame_returned + 1;
                if (pace == PACE_FRAMER) begin
                    fifo_words = fifo_words + 1;
                end
            end
            drive_bist();
            starts = read_starts();
            drive_lane();
            drive_framer(starts);
            advance(starts);
        end
    end

    // The lane idle and every closed frame read and released
    task automatic wait_drained(input string what);
        int cycles;
        cycles = 0;
        while ((lane_enabled || reading || closed.size() != 0 || close_model.size() != 0 || trailer_last
                || read_queue.size() != 0 || outstanding != 0 || fifo_words != 0 || released_pending.size() != 0)
               && cycles < 100000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        check({what, ": drained"}, cycles < 100000, 1);
        repeat (8) @(posedge clk);
    endtask

    // The open frame gets its trailer, then the lane stops
    task automatic stop_lane();
        stop_after_trailer = 1'b1;
        while (lane_enabled) begin
            @(posedge clk);
        end
        stop_after_trailer = 1'b0;
        @(posedge clk);
    endtask

    // The lane writes one frame of this many words and stops
    task automatic write_frame(input int words);
        frame_words_left = words;
        stop_after_trailer = 1'b1;
        lane_enabled = 1'b1;
        while (lane_enabled) begin
            @(posedge clk);
        end
        stop_after_trailer = 1'b0;
        @(posedge clk);
    endtask

    task automatic report_phase(input string what);
        $display("%s: %0d reads, latency %0d to %0d cycles, %0d same-bank pairs 2 cycles apart, %0d other-bank pairs 1 apart, %0d reads beside writes, %0d cycles held by the self-test",
                 what, reads_returned, latency_least, latency_most, same_bank_pairs, other_bank_pairs,
                 reads_beside_writes, reads_held_by_bist);
    endtask

    task automatic clear_statistics();
        latency_least = 1000;
        latency_most = 0;
        reads_returned = 0;
        same_bank_pairs = 0;
        other_bank_pairs = 0;
        reads_beside_writes = 0;
        reads_held_by_bist = 0;
    endtask

    // A frame written whole, then read with the given order and pace while the lane is idle
    task automatic single_frame(input string what, input int words, input int order, input int how);
        clear_statistics();
        burst_most = 6;
        gap_least = 0;
        gap_most = 0;
        write_frame(words);
        read_order = order;
        pace = how;
        framer_enabled = 1'b1;
        wait_drained(what);
        report_phase(what);
    endtask

    // Free words of a quiet buffer decide admit
    task automatic check_admit(input string what);
        repeat (6) @(posedge clk);
        check($sformatf("%s: admit with %0d words used", what, used_words()), admit, used_words() <= ADMIT_USED_MAX);
    endtask

    longint watchdog_cycles = 0;

    always @(posedge clk) begin
        watchdog_cycles = watchdog_cycles + 1;
        if (watchdog_cycles > WATCHDOG_CYCLES) begin
            fail("watchdog");
            $display("buffer_bank_read_tb: %0d passed, %0d failed", passed, failed);
            $finish;
        end
    end

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = random_state ^ (32'(seed) * 32'h9E3779B9);
        end
        return_valid[0] = 1'b0;
        return_valid[1] = 1'b0;
        return_valid[2] = 1'b0;
        wait_bank[0] = 1'b0;
        wait_bank[1] = 1'b0;
        dout_seen[0] = 64'd0;
        dout_seen[1] = 64'd0;
        capture_seen[0] = 1'b0;
        capture_seen[1] = 1'b0;

        // Reset over several edges, so the design's assertions arm
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        check("bank controller assertions armed by the reset", dut.assertions_armed, 1);
        repeat (4) @(posedge clk);
        dout_seen[0] = dut.dout_0;
        dout_seen[1] = dut.dout_1;
        @(negedge clk);
        running = 1'b1;

        // Self-test hold: the select rises from six cycles before the first read request
        // to six cycles after it
        single_frame("first frame", 40, ORDER_SEQUENTIAL, PACE_FRAMER);
        for (int offset = -6; offset <= 6; offset = offset + 1) begin
            string what;
            what = $sformatf("self-test select %0d cycles after the reads", offset);
            clear_statistics();
            framer_enabled = 1'b0;
            burst_most = 6;
            gap_most = 2;
            write_frame(24);
            while (closed.size() == 0) begin
                @(posedge clk);
            end
            read_order = ORDER_SEQUENTIAL;
            pace = PACE_QUEUE;
            if (offset >= 0) begin
                framer_enabled = 1'b1;
                repeat (offset) @(posedge clk);
                bist_step = 0;
                bist_running = 1'b1;
            end else begin
                bist_step = 0;
                bist_running = 1'b1;
                repeat (-offset) @(posedge clk);
                framer_enabled = 1'b1;
            end
            while (bist_running) begin
                @(posedge clk);
            end
            wait_drained(what);
            check({what, ": bist_fail"}, bist_fail, 0);
            report_phase(what);
        end

        // Back to back in one bank, then alternating banks, then shuffled
        single_frame("one bank", 64, ORDER_BANK, PACE_QUEUE);
        check("one bank: reads two cycles apart", same_bank_pairs, 62);
        single_frame("alternating banks", 64, ORDER_SEQUENTIAL, PACE_QUEUE);
        check("alternating banks: reads one cycle apart", other_bank_pairs, 63);
        single_frame("shuffled", 64, ORDER_SHUFFLED, PACE_QUEUE);

        // Reads while the lane writes bursts of up to six words, at the framer's pace
        clear_statistics();
        burst_most = 6;
        gap_least = 8;
        gap_most = 40;
        frame_words_most = 12;
        read_order = ORDER_SEQUENTIAL;
        pace = PACE_FRAMER;
        lane_enabled = 1'b1;
        framer_enabled = 1'b1;
        repeat (20000) @(posedge clk);
        stop_lane();
        wait_drained("bursts at the framer's pace");
        report_phase("bursts at the framer's pace");
        check("bursts at the framer's pace: least latency", latency_least, 4);
        // A burst of six words keeps a bank busy for six cycles
        check("bursts at the framer's pace: latency within 10 cycles", latency_most <= 10, 1);
        check("bursts at the framer's pace: reads beside writes", reads_beside_writes >= 20, 1);

        // Dense bursts against reads as fast as the queue takes them, in every order
        for (int order = ORDER_SEQUENTIAL; order <= ORDER_SHUFFLED; order = order + 1) begin
            string what;
            what = $sformatf("dense bursts, read order %0d", order);
            clear_statistics();
            burst_most = 8;
            gap_least = 0;
            gap_most = 6;
            frame_words_most = 20;
            read_order = order;
            pace = PACE_QUEUE;
            lane_enabled = 1'b1;
            repeat (15000) @(posedge clk);
            stop_lane();
            wait_drained(what);
            report_phase(what);
            check({what, ": least latency"}, latency_least, 4);
        end

        // Fill to the last word without reading, then drain to empty
        clear_statistics();
        framer_enabled = 1'b0;
        check_admit("empty");
        burst_most = 6;
        gap_least = 0;
        gap_most = 3;
        frame_words_most = 60;
        lane_enabled = 1'b1;
        while (used_words() < 900) begin
            @(posedge clk);
        end
        stop_lane();
        write_frame(int'(ADMIT_USED_MAX - used_words()));
        check("words used at the admission limit", used_words(), ADMIT_USED_MAX);
        check_admit("at the admission limit");
        write_frame(1);
        check_admit("one word past the admission limit");
        write_frame(int'(BUFFER_WORDS - used_words()));
        check("words used when full", used_words(), BUFFER_WORDS);
        check_admit("full");
        read_order = ORDER_SEQUENTIAL;
        pace = PACE_QUEUE;
        framer_enabled = 1'b1;
        wait_drained("full buffer");
        check("words used after the drain", used_words(), 0);
        check_admit("drained");
        report_phase("full buffer read back");
        check("full buffer: every word read back", reads_returned, BUFFER_WORDS);

        check("SRAM pin rule violations", sram_settling::violations, 0);
        check("reads started and returned", reads_started, reads_total);
        $display("%0d frames closed, %0d words written, %0d reads", frames_closed, words_sent, reads_started);
        $display("buffer_bank_read_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
