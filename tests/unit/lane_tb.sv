// Lane testbench: byte streams on the sensor link against a behavioral encoder and packer
`timescale 1ns/1ps

module lane_tb #(
    parameter HITS_PER_CYCLE = 2
);

    // Clocks and resets
    logic link_clk = 1'b0;
    logic core_clk = 1'b0;
    logic link_rst_n = 1'b0;
    logic core_rst_n = 1'b0;
    logic fifo_read_clear_n;
    logic link_reset_pulse;
    logic [1:0] link_reset_seen;

    // The stress run slows the core clock (+core_period=NS) until the lane falls behind
    // the link, so that regions wait for the trailers ahead of them.
    real core_half_period = 3.7035;
    bit  stress = 1'b0;

    always #10.0 link_clk = ~link_clk;
    always #(core_half_period) core_clk = ~core_clk;

    always @(posedge core_clk or negedge core_rst_n or negedge link_rst_n) begin
        if (!core_rst_n || !link_rst_n) begin
            fifo_read_clear_n <= 1'b0;
        end else begin
            fifo_read_clear_n <= 1'b1;
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            link_reset_seen <= 2'b11;
        end else begin
            link_reset_seen <= {link_reset_seen[0], link_rst_n};
        end
    end

    assign link_reset_pulse = link_reset_seen[1] & ~link_reset_seen[0];

    // Device
    logic        lane_enable = 1'b1;
    logic        sensor_frame = 1'b0;
    logic [7:0]  sensor_data = 8'd0;
    logic        admit;
    logic        word_valid;
    logic [63:0] word_data;
    logic        region_commit;
    logic        region_drop;
    logic        trailer_valid;
    logic [7:0]  trailer_frame;
    logic        framing_error;

    lane #(
        .LANE (0),
        .HITS_PER_CYCLE (HITS_PER_CYCLE)
    ) dut (
        .link_clk         (link_clk),
        .link_rst_n       (link_rst_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .fifo_read_clear_n (fifo_read_clear_n),
        .link_reset_pulse (link_reset_pulse),
        .test_mode        (1'b0),
        .lane_enable_link (lane_enable),
        .sensor_frame     (sensor_frame),
        .sensor_data      (sensor_data),
        .admit            (admit),
        .word_valid       (word_valid),
        .word_data        (word_data),
        .region_commit    (region_commit),
        .region_drop      (region_drop),
        .trailer_valid    (trailer_valid),
        .trailer_frame    (trailer_frame),
        .framing_error    (framing_error)
    );

    // Link driver
    logic [8:0] link_queue [$];

    always @(negedge link_clk) begin
        if (link_queue.size() > 0) begin
            {sensor_frame, sensor_data} <= link_queue.pop_front();
        end else begin
            sensor_frame <= 1'b0;
            sensor_data <= 8'h00;
        end
    end

    // Expected records, in link order
    typedef struct {
        bit         is_trailer;
        bit [7:0]   value;
        bit [255:0] bitmap;
        bit         admitted;
    } record_t;

    record_t records [$];
    int regions_sent = 0;
    int regions_admitted = 0;
    int cuts_expected = 0;
    int framing_expected = 0;
    int trailers_sent = 0;

    // Drops between two trailers, as the bank controller counts them per frame
    int expected_segment_drops [$];
    int segment_drops = 0;

    task automatic send_region(input bit [7:0] address, input bit [255:0] bitmap, input int gap, input bit admitted = 1'b1);
        record_t entry;
        link_queue.push_back({1'b1, address});
        for (int index = 0; index < 32; index++) begin
            link_queue.push_back({1'b1, bitmap[index * 8 +: 8]});
        end
        for (int index = 0; index < gap; index++) begin
            link_queue.push_back(9'h000);
        end
        entry.is_trailer = 1'b0;
        entry.value = address;
        entry.bitmap = bitmap;
        entry.admitted = admitted;
        records.push_back(entry);
        regions_sent++;
        if (admitted) begin
            regions_admitted++;
        end else begin
            segment_drops++;
        end
    endtask

    task automatic send_trailer(input bit [7:0] frame, input int gap = 1);
        record_t entry;
        link_queue.push_back({1'b1, frame});
        for (int index = 0; index < gap; index++) begin
            link_queue.push_back(9'h000);
        end
        entry.is_trailer = 1'b1;
        entry.value = frame;
        entry.bitmap = '0;
        entry.admitted = 1'b1;
        records.push_back(entry);
        trailers_sent++;
        expected_segment_drops.push_back(segment_drops);
        segment_drops = 0;
    endtask

    task automatic send_broken(input int length, input int gap = 1);
        for (int index = 0; index < length; index++) begin
            link_queue.push_back({1'b1, 8'($urandom)});
        end
        for (int index = 0; index < gap; index++) begin
            link_queue.push_back(9'h000);
        end
        cuts_expected++;
        framing_expected++;
        segment_drops++;
    endtask

    task automatic wait_link_idle(input int extra = 200);
        while (link_queue.size() > 0) begin
            @(posedge link_clk);
        end
        repeat (extra) @(posedge core_clk);
    endtask

    // Region patterns
    function automatic bit [255:0] isolated_hits(input int count);
        bit [255:0] bitmap = '0;
        for (int index = 0; index < count; index++) begin
            bitmap[(index / 8) * 16 + (index % 8) * 2] = 1'b1;
        end
        return bitmap;
    endfunction

    function automatic bit [255:0] pair_runs(input int count);
        bit [255:0] bitmap = '0;
        for (int index = 0; index < count; index++) begin
            bitmap[(index / 5) * 16 + (index % 5) * 3] = 1'b1;
            bitmap[(index / 5) * 16 + (index % 5) * 3 + 1] = 1'b1;
        end
        return bitmap;
    endfunction

    // Hits and runs spread over every row, the longest readout for their count
    function automatic bit [255:0] spread_hits(input int count);
        bit [255:0] bitmap = '0;
        for (int index = 0; index < count; index++) begin
            bitmap[(index % 16) * 16 + (index / 16) * 2] = 1'b1;
        end
        return bitmap;
    endfunction

    function automatic bit [255:0] spread_runs(input int count);
        bit [255:0] bitmap = '0;
        for (int index = 0; index < count; index++) begin
            bitmap[(index % 16) * 16 + (index / 16) * 3] = 1'b1;
            bitmap[(index % 16) * 16 + (index / 16) * 3 + 1] = 1'b1;
        end
        return bitmap;
    endfunction

    function automatic bit [255:0] random_bitmap(input int percent);
        bit [255:0] bitmap = '0;
        for (int index = 0; index < 256; index++) begin
            bitmap[index] = (($urandom % 100) < percent);
        end
        return bitmap;
    endfunction

    // Reference encoder and packer
    logic [71:0] expected_tokens [$];
    logic [71:0] observed_tokens [$];
    bit   [55:0] model_word;
    int          model_fill = 0;
    bit   [7:0]  hsiao_columns [0:55];

    function automatic bit [63:0] hsiao_encode(input bit [55:0] data);
        bit [7:0] check = '0;
        for (int index = 0; index < 56; index++) begin
            if (data[index]) begin
                check = check ^ hsiao_columns[index];
            end
        end
        return {check, data};
    endfunction

    function automatic void model_append(input bit [31:0] value, input int length);
        for (int index = length - 1; index >= 0; index--) begin
            model_word[55 - model_fill] = value[index];
            model_fill++;
            if (model_fill == 56) begin
                expected_tokens.push_back({8'h01, hsiao_encode(model_word)});
                model_word = '0;
                model_fill = 0;
            end
        end
    endfunction

    function automatic void model_trailer(input bit [7:0] frame);
        if (model_fill != 0) begin
            expected_tokens.push_back({8'h01, hsiao_encode(model_word)});
            model_word = '0;
            model_fill = 0;
        end
        expected_tokens.push_back({8'h02, 56'd0, frame});
    endfunction

    int kind_count [0:2];

    function automatic void model_region(input bit [7:0] address, input bit [255:0] bitmap);
        int hits = 0;
        int runs = 0;
        int kind;
        int count;
        for (int row = 0; row < 16; row++) begin
            for (int column = 0; column < 16; column++) begin
                if (bitmap[row * 16 + column]) begin
                    hits++;
                    if (column == 0 || !bitmap[row * 16 + column - 1]) begin
                        runs++;
                    end
                end
            end
        end
        if (hits <= 32 && 2 * hits <= 3 * runs) begin
            kind = 0;
            count = hits;
        end else if (runs <= 21 && 3 * runs < 2 * hits) begin
            kind = 1;
            count = runs;
        end else begin
            kind = 2;
            count = 0;
        end
        kind_count[kind]++;
        model_append({kind[1:0], address, count[5:0]}, 16);
        for (int row = 0; row < 16; row++) begin
            int column = 0;
            while (column < 16) begin
                if (bitmap[row * 16 + column]) begin
                    int first = column;
                    while (column < 16 && bitmap[row * 16 + column]) begin
                        if (kind == 0) begin
                            model_append({row[3:0], column[3:0]}, 8);
                        end
                        column++;
                    end
                    if (kind == 1) begin
                        model_append({row[3:0], first[3:0], 4'(column - first - 1)}, 12);
                    end
                end else begin
                    column++;
                end
            end
        end
        if (kind == 2) begin
            for (int index = 0; index < 32; index++) begin
                model_append(bitmap[index * 8 +: 8], 8);
            end
        end
    endfunction

    // Output monitor
    int commits_seen = 0;
    int drops_seen = 0;
    int selector_drops_seen = 0;
    int framing_seen = 0;
    int words_seen = 0;
    int trailers_seen = 0;
    int errors = 0;
    int record_head = 0;
    int latency_worst = 0;
    int fifo_peak = 0;
    int queue_peak = 0;
    int readout_worst = 0;
    int readout_cycles = 0;
    int trailer_gap_least = 1000;
    int observed_segment_drops [$];
    int observed_drops = 0;
    longint core_cycle = 0;
    longint last_trailer_cycle = -100;

    // The admit that the bench wants for the oldest region not yet decided
    always_comb begin
        admit = 1'b1;
        for (int index = record_head; index < records.size(); index++) begin
            if (!records[index].is_trailer) begin
                admit = records[index].admitted;
                break;
            end
        end
    end

    function automatic void take_record(input bit committed);
        while (record_head < records.size() && records[record_head].is_trailer) begin
            model_trailer(records[record_head].value);
            record_head++;
        end
        if (record_head >= records.size()) begin
            $error("decision without a pending region");
            errors++;
            return;
        end
        if (committed != records[record_head].admitted) begin
            $error("region %0d: commit %0d, expected %0d", record_head, committed, records[record_head].admitted);
            errors++;
        end
        if (committed) begin
            model_region(records[record_head].value, records[record_head].bitmap);
        end
        record_head++;
    endfunction

    function automatic void compare_tokens();
        while (expected_tokens.size() > 0 && observed_tokens.size() > 0) begin
            logic [71:0] expected = expected_tokens.pop_front();
            logic [71:0] observed = observed_tokens.pop_front();
            if (expected !== observed) begin
                $error("token %0d: observed %h, expected %h", words_seen + trailers_seen, observed, expected);
                errors++;
            end
        end
    endfunction

    // The receiver's own check is off in the stress run
    always @(posedge link_clk) begin
        if (link_rst_n && dut.fifo_write && dut.fifo_full) begin
            $error("lane FIFO overflow");
            errors++;
        end
    end

    // What the bank controller needs of the lane's pulses: trailers at least 4 cycles
    // apart, no word with a trailer, no decision or drop in the cycle after a trailer,
    // and no decision in the cycle after that, when admit does not yet follow the trailer
    always @(posedge core_clk) begin
        if (core_rst_n) begin
            core_cycle++;
            if (trailer_valid) begin
                if (core_cycle - last_trailer_cycle < trailer_gap_least) begin
                    trailer_gap_least = int'(core_cycle - last_trailer_cycle);
                end
                if (core_cycle - last_trailer_cycle < 4) begin
                    $error("trailers %0d cycles apart", core_cycle - last_trailer_cycle);
                    errors++;
                end
                last_trailer_cycle = core_cycle;
            end
            if (trailer_valid && word_valid) begin
                $error("word in the cycle of a trailer");
                errors++;
            end
            if (region_drop && core_cycle - last_trailer_cycle == 1) begin
                $error("drop in the cycle after a trailer");
                errors++;
            end
            if ((region_commit || dut.selector_drop) && core_cycle - last_trailer_cycle <= 2) begin
                $error("region decided %0d cycles after a trailer", core_cycle - last_trailer_cycle);
                errors++;
            end
            if (region_drop) begin
                observed_drops++;
            end
            if (trailer_valid) begin
                observed_segment_drops.push_back(observed_drops);
                observed_drops = 0;
            end
            if (int'(dut.u_selector.queue_count) > queue_peak) begin
                queue_peak = int'(dut.u_selector.queue_count);
            end
            if (region_commit) begin
                readout_cycles = 0;
            end else if (dut.readout_busy) begin
                readout_cycles++;
            end
            if (dut.readout_done && readout_cycles > readout_worst) begin
                readout_worst = readout_cycles;
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if (region_commit) begin
                commits_seen++;
                if (dut.commit_age > latency_worst) begin
                    latency_worst = dut.commit_age;
                end
                take_record(1'b1);
            end
            if (dut.selector_drop) begin
                selector_drops_seen++;
                take_record(1'b0);
            end
            if (region_drop) begin
                drops_seen++;
            end
            if (framing_error) begin
                framing_seen++;
            end
            if (word_valid) begin
                words_seen++;
                observed_tokens.push_back({8'h01, word_data});
            end
            if (trailer_valid) begin
                trailers_seen++;
                observed_tokens.push_back({8'h02, 56'd0, trailer_frame});
            end
            if (int'(dut.u_fifo.write_binary - dut.u_fifo.read_binary + dut.u_fifo.head_valid) > fifo_peak) begin
                fifo_peak = int'(dut.u_fifo.write_binary - dut.u_fifo.read_binary + dut.u_fifo.head_valid);
            end
            compare_tokens();
        end
    end

    // Scenarios
    initial begin
        int seed;
        int column_index = 0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if ($test$plusargs("stress")) begin
            real core_period;
            stress = 1'b1;
            if ($value$plusargs("core_period=%f", core_period)) begin
                core_half_period = core_period / 2.0;
            end
        end
        void'($urandom(seed));
        for (int value = 0; value < 256; value++) begin
            if ($countones(value) == 3 && column_index < 56) begin
                hsiao_columns[column_index] = value[7:0];
                column_index++;
            end
        end
        if (hsiao_columns[0] != 8'h07 || hsiao_columns[1] != 8'h0B || hsiao_columns[55] != 8'hE0) begin
            $fatal(1, "check columns differ from the interface document");
        end

        link_rst_n = 1'b0;
        core_rst_n = 1'b0;
        #200;
        link_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (10) @(posedge link_clk);

        if (stress) begin
            // Regions with long readouts, each followed by a few trailers, a broken record
            // now and then, at a core clock too slow for the link
            $assertoff(0, dut);
            for (int index = 0; index < 150; index++) begin
                bit [255:0] bitmap;
                int run;
                case ($urandom % 4)
                    0: bitmap = spread_hits(32);
                    1: bitmap = spread_runs(21);
                    2: bitmap = {256{1'b1}};
                    default: bitmap = random_bitmap($urandom % 100);
                endcase
                send_region(8'($urandom), bitmap, 0, ($urandom % 6) != 0);
                run = 1 + $urandom % 3;
                for (int count = 0; count < run; count++) begin
                    send_trailer(8'($urandom), 1);
                end
                if ($urandom % 5 == 0) begin
                    send_broken(2 + $urandom % 6, 1);
                end
            end
            send_trailer(8'd250);
            wait_link_idle(800);
        end else begin
            // Encoding edge cases
            send_region(8'h10, isolated_hits(0), 2);
            send_region(8'h11, isolated_hits(1), 2);
            send_region(8'h12, isolated_hits(31), 2);
            send_region(8'h13, isolated_hits(32), 2);
            send_region(8'h14, isolated_hits(33), 2);
            send_region(8'h15, pair_runs(20), 2);
            send_region(8'h16, pair_runs(21), 2);
            send_region(8'h17, pair_runs(22), 2);
            send_region(8'h18, {256{1'b1}}, 2);
            send_region(8'h19, 256'h0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0023, 2);
            send_region(8'h1A, 256'h0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0033, 2);
            send_region(8'h1B, {16{16'h8001}}, 2);
            send_region(8'h1C, {16{16'h5555}}, 2);
            send_region(8'h1D, random_bitmap(50), 2);
            send_trailer(8'd1);
            wait_link_idle();

            // Back to back at the full rate, trailer right behind the last region
            for (int index = 0; index < 40; index++) begin
                send_region(8'(index), random_bitmap((index % 3 == 0) ? 4 : (index % 3 == 1) ? 15 : 60), 0);
            end
            send_trailer(8'd2);
            wait_link_idle();

            // Dense regions back to back, the worst case for the readout
            for (int index = 0; index < 20; index++) begin
                send_region(8'(index), (index % 2) ? isolated_hits(32) : pair_runs(21), 0);
            end
            send_trailer(8'd3);
            wait_link_idle();

            // Seven header-only regions fill two words exactly, so the trailer flushes nothing
            for (int index = 0; index < 7; index++) begin
                send_region(8'h40 + 8'(index), '0, 1);
            end
            send_trailer(8'd4);
            send_trailer(8'd5);
            wait_link_idle();

            // Framing errors
            send_region(8'h50, random_bitmap(10), 1);
            send_broken(5);
            send_broken(2);
            send_broken(32);
            send_region(8'h51, random_bitmap(10), 0);
            send_broken(2);
            send_region(8'h52, random_bitmap(3), 0);
            send_trailer(8'd6, 3);
            wait_link_idle();

            // Admit low for some regions, back to back
            for (int index = 0; index < 12; index++) begin
                send_region(8'h60 + 8'(index), random_bitmap(index * 5), 0, (index % 3) != 1);
            end
            send_trailer(8'd7);
            wait_link_idle();

            // Link reset in the middle of a record
            begin
                bit [255:0] bitmap = random_bitmap(20);
                link_queue.push_back({1'b1, 8'h70});
                for (int index = 0; index < 32; index++) begin
                    link_queue.push_back({1'b1, bitmap[index * 8 +: 8]});
                end
                link_queue.push_back(9'h000);
                repeat (14) @(posedge link_clk);
                link_rst_n = 1'b0;
                repeat (10) @(posedge link_clk);
                link_rst_n = 1'b1;
                cuts_expected++;
                segment_drops++;
                wait_link_idle();
            end
            send_region(8'h71, random_bitmap(5), 0);
            send_trailer(8'd8);
            wait_link_idle();

            // A disabled lane ignores its link
            lane_enable = 1'b0;
            link_queue.push_back({1'b1, 8'h80});
            for (int index = 0; index < 32; index++) begin
                link_queue.push_back(9'h1FF);
            end
            link_queue.push_back({1'b1, 8'd99});
            link_queue.push_back(9'h000);
            wait_link_idle(20);
            lane_enable = 1'b1;
            repeat (4) @(posedge link_clk);
            send_region(8'h81, random_bitmap(8), 0);
            send_trailer(8'd9);
            wait_link_idle();

            // Trailers every 2 link cycles, sustained
            for (int index = 0; index < 400; index++) begin
                send_trailer(8'(index), 1);
            end
            wait_link_idle();

            // Region, two trailers and a region, back to back
            for (int index = 0; index < 12; index++) begin
                send_region(8'hA0 + 8'(index), (index % 2) ? spread_hits(32) : spread_runs(21), 0);
                send_trailer(8'(2 * index), 1);
                send_trailer(8'(2 * index + 1), 1);
            end
            send_region(8'hAF, spread_hits(32), 0);
            send_trailer(8'd30);
            wait_link_idle();

            // Runs of trailers behind the longest readouts, each followed at once by a region
            for (int pattern = 0; pattern < 5; pattern++) begin
                int runs [8] = '{1, 2, 3, 5, 8, 12, 20, 40};
                foreach (runs[run]) begin
                    bit [255:0] bitmap;
                    case (pattern)
                        0: bitmap = spread_hits(32);
                        1: bitmap = spread_runs(21);
                        2: bitmap = isolated_hits(32);
                        3: bitmap = pair_runs(21);
                        default: bitmap = {256{1'b1}};
                    endcase
                    send_region(8'hB0 + 8'(pattern), bitmap, 0);
                    for (int index = 0; index < runs[run]; index++) begin
                        send_trailer(8'(index), 1);
                    end
                end
            end
            send_region(8'hBF, spread_hits(32), 0);
            send_trailer(8'd31);
            wait_link_idle();

            // Random mixes at the closest spacing the link format allows
            for (int index = 0; index < 300; index++) begin
                int choice;
                int run;
                choice = $urandom % 16;
                if (choice < 5) begin
                    run = 1 + (($urandom % 4 == 0) ? $urandom % 30 : $urandom % 4);
                    for (int count = 0; count < run; count++) begin
                        send_trailer(8'($urandom), 1);
                    end
                end else if (choice == 5) begin
                    send_broken(2 + $urandom % 31, 1);
                end else begin
                    bit [255:0] bitmap;
                    case ($urandom % 6)
                        0: bitmap = spread_hits(32);
                        1: bitmap = spread_runs(21);
                        2: bitmap = {256{1'b1}};
                        3: bitmap = '0;
                        default: bitmap = random_bitmap($urandom % 100);
                    endcase
                    send_region(8'($urandom), bitmap, ($urandom % 4 == 0) ? 1 : 0, ($urandom % 8) != 0);
                end
            end
            send_trailer(8'd199);
            wait_link_idle();

            // Random traffic
            for (int index = 0; index < 60; index++) begin
                // Declared without an initializer, which a static block would run only once
                int choice;
                choice = $urandom % 20;
                if (choice == 0) begin
                    send_trailer(8'(10 + index), 1 + $urandom % 2);
                end else if (choice == 1) begin
                    send_broken(2 + $urandom % 30, 1 + $urandom % 2);
                end else begin
                    send_region(8'($urandom), random_bitmap($urandom % 100), ($urandom % 4 == 0) ? 1 : 0, ($urandom % 8) != 0);
                end
            end
            send_trailer(8'd200);
            wait_link_idle(400);

        end

        // Trailers left after the last decision
        while (record_head < records.size() && records[record_head].is_trailer) begin
            model_trailer(records[record_head].value);
            record_head++;
        end
        compare_tokens();

        if (record_head != records.size()) begin
            $error("%0d records never decided", records.size() - record_head);
            errors++;
        end
        if (expected_tokens.size() != 0 || observed_tokens.size() != 0) begin
            $error("%0d expected and %0d observed tokens left over", expected_tokens.size(), observed_tokens.size());
            errors++;
        end
        if (commits_seen != regions_admitted || selector_drops_seen != regions_sent - regions_admitted) begin
            $error("commits %0d of %0d, admit drops %0d of %0d", commits_seen, regions_admitted, selector_drops_seen, regions_sent - regions_admitted);
            errors++;
        end
        if (drops_seen != selector_drops_seen + cuts_expected) begin
            $error("region drops %0d, expected %0d", drops_seen, selector_drops_seen + cuts_expected);
            errors++;
        end
        expected_segment_drops.push_back(segment_drops);
        observed_segment_drops.push_back(observed_drops);
        if (expected_segment_drops != observed_segment_drops) begin
            $error("drops between trailers differ from the records sent");
            errors++;
            for (int index = 0; index < expected_segment_drops.size() && index < observed_segment_drops.size(); index++) begin
                if (expected_segment_drops[index] != observed_segment_drops[index]) begin
                    $display("  after trailer %0d: %0d drops, expected %0d", index, observed_segment_drops[index], expected_segment_drops[index]);
                    break;
                end
            end
        end
        if (trailers_seen != trailers_sent) begin
            $error("%0d trailers seen, %0d sent", trailers_seen, trailers_sent);
            errors++;
        end
        if (framing_seen != framing_expected) begin
            $error("framing errors %0d, expected %0d", framing_seen, framing_expected);
            errors++;
        end
        $display("lane_tb N=%0d: %0d regions (%0d address, %0d run, %0d raw), %0d words, %0d trailers, %0d drops, %0d framing errors",
                 HITS_PER_CYCLE, regions_sent, kind_count[0], kind_count[1], kind_count[2], words_seen, trailers_seen, drops_seen, framing_seen);
        $display("lane_tb N=%0d: worst commit latency %0d cycles, FIFO peak %0d entries, queue peak %0d entries", HITS_PER_CYCLE, latency_worst, fifo_peak, queue_peak);
        $display("lane_tb N=%0d: longest readout %0d cycles, closest trailers %0d cycles apart", HITS_PER_CYCLE, readout_worst, trailer_gap_least);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
