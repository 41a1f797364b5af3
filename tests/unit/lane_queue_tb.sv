// Trailer queue of one lane under the legal link streams that fill it most
`timescale 1ns/1ps

module lane_queue_tb;

    localparam int QUEUE_HOLD = 14;

    // Clocks and resets
    logic link_clk = 1'b0;
    logic core_clk = 1'b0;
    logic link_rst_n = 1'b0;
    logic core_rst_n = 1'b0;
    logic fifo_read_clear_n;
    logic link_reset_pulse;
    logic [1:0] link_reset_seen;

    real core_half_period = 3.7035;
    real link_start = 0.0;

    initial begin
        #(link_start);
        forever begin
            #10.0;
            link_clk = ~link_clk;
        end
    end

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
    logic        sensor_frame = 1'b0;
    logic [7:0]  sensor_data = 8'd0;
    logic        admit = 1'b1;
    logic        word_valid;
    logic [63:0] word_data;
    logic        region_commit;
    logic        region_drop;
    logic        trailer_valid;
    logic [7:0]  trailer_frame;
    logic        framing_error;

    lane #(
        .LANE (0),
        .HITS_PER_CYCLE (1)
    ) dut (
        .link_clk         (link_clk),
        .link_rst_n       (link_rst_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .fifo_read_clear_n (fifo_read_clear_n),
        .link_reset_pulse (link_reset_pulse),
        .test_mode        (1'b0),
        .lane_enable_link (1'b1),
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

    int regions_sent = 0;
    int trailers_sent = 0;
    int broken_sent = 0;

    task automatic send_region(input bit [7:0] address, input bit [255:0] bitmap);
        link_queue.push_back({1'b1, address});
        for (int index = 0; index < 32; index++) begin
            link_queue.push_back({1'b1, bitmap[index * 8 +: 8]});
        end
        regions_sent++;
    endtask

    task automatic send_trailer(input bit [7:0] frame);
        link_queue.push_back({1'b1, frame});
        link_queue.push_back(9'h000);
        trailers_sent++;
    endtask

    // A record of 2 to 32 bytes is a framing error, which the assembler queues as a cut
    task automatic send_broken(input int length);
        for (int index = 0; index < length; index++) begin
            link_queue.push_back({1'b1, 8'($urandom)});
        end
        link_queue.push_back(9'h000);
        broken_sent++;
    endtask

    task automatic send_gap(input int cycles);
        for (int index = 0; index < cycles; index++) begin
            link_queue.push_back(9'h000);
        end
    endtask

    task automatic wait_link_idle(input int extra = 300);
        while (link_queue.size() > 0) begin
            @(posedge link_clk);
        end
        repeat (extra) @(posedge core_clk);
    endtask

    // 32 hits spread over every row, the longest readout at one hit a cycle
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

    // Queue watch
    // The assembler holds the FIFO only while 14 entries are queued. No legal stream may
    // get there, so the hold is an error in every cycle after reset, whatever the FIFO head.
    int errors = 0;
    int queue_peak = 0;
    int hold_cycles = 0;
    bit stress = 1'b0;

    always @(posedge core_clk) begin
        if (core_rst_n && link_rst_n) begin
            if (int'(dut.u_selector.queue_count) > queue_peak) begin
                queue_peak = int'(dut.u_selector.queue_count);
            end
            if (dut.u_selector.queue_hold) begin
                if (hold_cycles == 0) begin
                    $display("queue hold at %0.1f ns with %0d entries, FIFO head tag %0d, empty %b",
                             $realtime, dut.u_selector.queue_count, dut.fifo_read_data[9:8], dut.fifo_empty);
                end
                hold_cycles++;
            end
        end
    end

    always @(posedge link_clk) begin
        if (link_rst_n && dut.fifo_write && dut.fifo_full) begin
            $error("lane FIFO overflow");
            errors++;
        end
    end

    // Admission follows the seed, so that dropped regions free their buffer at once
    always @(posedge core_clk) begin
        admit <= ($urandom % 8) != 0;
    end

    // Worst region, then trailers one low cycle apart, the first right behind the region
    task automatic trailer_storm(input int count, input int frame_base);
        send_region(8'h40, spread_hits(32));
        for (int index = 0; index < count; index++) begin
            send_trailer(8'(frame_base + index));
        end
    endtask

    // Worst region, then framing errors and trailers in turn
    task automatic mixed_storm(input int count, input int length);
        send_region(8'h41, spread_hits(32));
        for (int index = 0; index < count; index++) begin
            send_trailer(8'(index));
            send_broken(length);
        end
    endtask

    initial begin
        int seed;
        real core_period;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if ($value$plusargs("core_period=%f", core_period)) begin
            core_half_period = core_period / 2.0;
        end
        if ($value$plusargs("link_start=%f", link_start)) begin
            $display("link clock starts at %0.3f ns", link_start);
        end
        stress = $test$plusargs("stress");
        void'($urandom(seed));
        if (stress) begin
            $assertoff(0, dut);
        end

        link_rst_n = 1'b0;
        core_rst_n = 1'b0;
        #200;
        link_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (10) @(posedge link_clk);

        // Storms of every length behind the worst readout, each followed at once by the
        // next worst region, so that a backlog meets the next region's commit
        for (int count = 0; count <= 24; count++) begin
            trailer_storm(count, count * 32);
        end
        trailer_storm(60, 0);
        send_region(8'h42, spread_runs(21));
        for (int index = 0; index < 30; index++) begin
            send_trailer(8'(index));
        end
        wait_link_idle();

        // Framing errors of the shortest lengths between the trailers
        for (int length = 2; length <= 4; length++) begin
            mixed_storm(16, length);
        end
        for (int index = 0; index < 20; index++) begin
            send_broken(2);
        end
        wait_link_idle();

        // Random legal mix
        for (int index = 0; index < 300; index++) begin
            case ($urandom % 6)
                0: send_region(8'($urandom), spread_hits(1 + $urandom % 32));
                1: send_region(8'($urandom), random_bitmap($urandom % 100));
                2: send_broken(2 + $urandom % 31);
                3: send_gap(1 + $urandom % 3);
                default: begin
                    repeat (1 + $urandom % 8) send_trailer(8'($urandom));
                end
            endcase
        end
        wait_link_idle();

        $display("lane_queue_tb: core period %0.3f ns, %0d regions, %0d trailers, %0d framing errors, queue peak %0d of %0d entries",
                 core_half_period * 2.0, regions_sent, trailers_sent, broken_sent, queue_peak, QUEUE_HOLD);
        if (hold_cycles != 0) begin
            $error("the queue held the FIFO for %0d core cycles", hold_cycles);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
