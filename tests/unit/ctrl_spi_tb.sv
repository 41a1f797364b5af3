// SPI slave and register file against the register map of the interface description
module ctrl_spi_tb;

    localparam real CORE_HALF = 3.7035;
    localparam real SCLK_HALF = 50.0;

    reg         core_clk = 1'b0;
    reg         core_rst_n = 1'b1;
    reg         sclk = 1'b0;
    reg         cs_n = 1'b0;
    reg         mosi = 1'b0;
    wire        miso;
    reg  [3:0]  region_accepted = 4'd0;
    reg  [3:0]  region_dropped = 4'd0;
    reg  [3:0]  framing_error = 4'd0;
    reg  [3:0]  frame_lost = 4'd0;
    reg         ecc_corrected = 1'b0;
    reg         ecc_uncorrectable = 1'b0;
    reg         frame_sent = 1'b0;
    reg         framer_vote_disagree = 1'b0;
    reg         bist_vote_disagree = 1'b0;
    reg         bist_done = 1'b0;
    reg         bist_fail = 1'b0;
    reg  [4:0]  bist_failing = 5'd0;
    reg         ecc_inject_done = 1'b0;
    wire [3:0]  lane_enable;
    wire        table_count;
    wire [15:0] timeout;
    wire [15:0] ecc_inject;

    wire [3:0]  group_core_clk;
    wire [3:0]  group_link_clk;
    wire        spi_clk;
    wire        core_reset_n;
    wire        core_fifo_clear_n;
    wire        link_reset_n;
    wire        spi_reset_n;
    wire        spi_frame_enable;
    wire        link_reset_pulse;
    wire        bist_start_sync;
    wire [15:0] read_data;
    wire        request_toggle;
    wire        request_write;
    wire [6:0]  request_address;
    wire [15:0] request_data;

    integer passed = 0;
    integer failed = 0;
    integer spi_writes = 0;
    integer core_writes = 0;

    always #(CORE_HALF) core_clk = ~core_clk;

    clock_reset u_clock_reset (
        .core_clk          (core_clk),
        .link_clk          (1'b0),
        .spi_sclk          (sclk),
        .test_clk          (1'b0),
        .core_rst_n        (core_rst_n),
        .link_rst_n        (1'b1),
        .test_mode         (1'b0),
        .bist_start        (1'b0),
        .spi_cs_n          (cs_n),
        .group_core_clk    (group_core_clk),
        .group_link_clk    (group_link_clk),
        .spi_clk           (spi_clk),
        .core_reset_n      (core_reset_n),
        .core_fifo_clear_n (core_fifo_clear_n),
        .link_reset_n      (link_reset_n),
        .spi_reset_n       (spi_reset_n),
        .spi_frame_enable  (spi_frame_enable),
        .link_reset_pulse  (link_reset_pulse),
        .bist_start_sync   (bist_start_sync)
    );

    spi_slave u_spi_slave (
        .clk             (spi_clk),
        .rst_n           (spi_reset_n),
        .frame_enable    (spi_frame_enable),
        .cs_n            (cs_n),
        .mosi            (mosi),
        .miso            (miso),
        .read_data       (read_data),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data)
    );

    config_registers u_config_registers (
        .clk                  (group_core_clk[0]),
        .rst_n                (core_reset_n),
        .request_toggle       (request_toggle),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_data         (request_data),
        .read_data            (read_data),
        .region_accepted      (region_accepted),
        .region_dropped       (region_dropped),
        .framing_error        (framing_error),
        .frame_lost           (frame_lost),
        .ecc_corrected        (ecc_corrected),
        .ecc_uncorrectable    (ecc_uncorrectable),
        .frame_sent           (frame_sent),
        .framer_vote_disagree (framer_vote_disagree),
        .bist_vote_disagree   (bist_vote_disagree),
        .bist_done            (bist_done),
        .bist_fail            (bist_fail),
        .bist_failing         (bist_failing),
        .ecc_inject_done      (ecc_inject_done),
        .lane_enable          (lane_enable),
        .timeout              (timeout),
        .ecc_inject           (ecc_inject),
        .table_count          (table_count)
    );

    // Core write strobes
    always @(posedge group_core_clk[0]) begin
        if (u_config_registers.write_strobe) begin
            core_writes = core_writes + 1;
        end
    end

    task automatic check(input string what, input [15:0] seen, input [15:0] want);
        if (seen === want) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %s: read 0x%04h, expected 0x%04h", what, seen, want);
        end
    endtask

    task automatic check_count(input string what, input integer seen, input integer want);
        if (seen == want) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %s: %0d, expected %0d", what, seen, want);
        end
    endtask

    // One frame of mode 0; miso is taken just before each rising edge
    task automatic spi_frame(input [31:0] bits, input integer edges, output [33:0] sampled);
        integer edge_number;
        sampled = 34'd0;
        cs_n = 1'b0;
        #(SCLK_HALF);
        for (edge_number = 1; edge_number <= edges; edge_number = edge_number + 1) begin
            mosi = (edge_number <= 32) ? bits[32-edge_number] : 1'b0;
            #(SCLK_HALF);
            sampled[edge_number] = miso;
            sclk = 1'b1;
            #(SCLK_HALF);
            sclk = 1'b0;
        end
        #(SCLK_HALF);
        cs_n = 1'b1;
        #1000;
    endtask

    task automatic spi_write(input [6:0] address, input [15:0] data);
        reg [33:0] sampled;
        spi_frame({1'b0, address, data, 8'd0}, 24, sampled);
        spi_writes = spi_writes + 1;
    endtask

    task automatic spi_read(input [6:0] address, output [15:0] data);
        reg [33:0] sampled;
        integer bit_index;
        spi_frame({1'b1, address, 24'd0}, 33, sampled);
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            data[bit_index] = sampled[33-bit_index];
        end
    endtask

    task automatic core_reset_pulse;
        #37;
        core_rst_n = 1'b0;
        #200;
        core_rst_n = 1'b1;
        #1000;
    endtask

    task automatic pulse_events(input integer cycles);
        integer cycle;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge core_clk);
            region_accepted = 4'hF;
            region_dropped = 4'hF;
            framing_error = 4'hF;
            frame_lost = 4'hF;
            ecc_corrected = 1'b1;
            ecc_uncorrectable = 1'b1;
            frame_sent = 1'b1;
        end
        @(negedge core_clk);
        region_accepted = 4'h0;
        region_dropped = 4'h0;
        framing_error = 4'h0;
        frame_lost = 4'h0;
        ecc_corrected = 1'b0;
        ecc_uncorrectable = 1'b0;
        frame_sent = 1'b0;
    endtask

    reg [15:0] value;
    integer    index;
    integer    writes_before;
    reg [33:0] ignored;

    // Reset and spi_cs_n start with an edge so that the four-state run clears the flops
    initial begin
        #1;
        core_rst_n = 1'b0;
        cs_n = 1'b1;
        #300;
        core_rst_n = 1'b1;
        #1000;

        // Strobes count from the first reset, since a random start state may make one before it
        core_writes = 0;

        // Reset values
        spi_read(7'h00, value);
        check("ID", value, 16'h4A52);
        spi_read(7'h01, value);
        check("CONTROL reset", value, 16'h000F);
        spi_read(7'h02, value);
        check("TIMEOUT reset", value, 16'h1000);
        spi_read(7'h03, value);
        check("ECC_INJECT reset", value, 16'h0000);
        spi_read(7'h04, value);
        check("VOTE_STATUS reset", value, 16'h0000);
        spi_read(7'h05, value);
        check("BIST_STATUS reset", value, 16'h0000);
        for (index = 7'h10; index <= 7'h22; index = index + 1) begin
            spi_read(index[6:0], value);
            check("counter reset", value, 16'h0000);
        end

        // RW registers
        spi_write(7'h01, 16'hFFF5);
        spi_read(7'h01, value);
        check("CONTROL keeps bits 4:0", value, 16'h0015);
        check("lane_enable", {12'd0, lane_enable}, 16'h0005);
        check("table count", {15'd0, table_count}, 16'h0001);
        spi_write(7'h01, 16'h000F);
        spi_read(7'h01, value);
        check("CONTROL bit 4 cleared", value, 16'h000F);
        check("table count cleared", {15'd0, table_count}, 16'h0000);
        spi_write(7'h01, 16'hFFF5);
        spi_write(7'h02, 16'hBEEF);
        spi_read(7'h02, value);
        check("TIMEOUT", value, 16'hBEEF);
        check("timeout output", timeout, 16'hBEEF);
        spi_write(7'h03, 16'hA5C3);
        spi_read(7'h03, value);
        check("ECC_INJECT", value, 16'hA5C3);

        // Arm bit clears when the injection is used
        @(negedge core_clk);
        ecc_inject_done = 1'b1;
        @(negedge core_clk);
        ecc_inject_done = 1'b0;
        spi_read(7'h03, value);
        check("ECC_INJECT after use", value, 16'h25C3);

        // RO and unused addresses
        spi_write(7'h00, 16'h1234);
        spi_read(7'h00, value);
        check("ID after write", value, 16'h4A52);
        spi_write(7'h05, 16'hFFFF);
        spi_read(7'h05, value);
        check("BIST_STATUS after write", value, 16'h0000);
        spi_write(7'h30, 16'hFFFF);
        spi_read(7'h30, value);
        check("unused address", value, 16'h0000);
        spi_read(7'h7F, value);
        check("unused address 0x7F", value, 16'h0000);

        // BIST status
        bist_done = 1'b1;
        bist_fail = 1'b1;
        bist_failing = 5'b10010;
        spi_read(7'h05, value);
        check("BIST_STATUS", value, 16'h004B);

        // A frame cut by spi_cs_n writes nothing
        writes_before = core_writes;
        spi_frame({1'b0, 7'h02, 16'h0000, 8'd0}, 12, ignored);
        spi_read(7'h02, value);
        check("TIMEOUT after a cut frame", value, 16'hBEEF);
        check_count("strobes for a cut frame", core_writes - writes_before, 0);

        // Voter flags are sticky and cleared by writing ones
        force u_config_registers.g_copy[1].u_copy.timeout = 16'h0000;
        @(negedge core_clk);
        @(negedge core_clk);
        release u_config_registers.g_copy[1].u_copy.timeout;
        spi_read(7'h02, value);
        check("TIMEOUT outvotes one copy", value, 16'hBEEF);
        @(negedge core_clk);
        framer_vote_disagree = 1'b1;
        @(negedge core_clk);
        framer_vote_disagree = 1'b0;
        spi_read(7'h04, value);
        check("VOTE_STATUS sticky", value, 16'h000A);
        spi_write(7'h04, 16'h0000);
        spi_read(7'h04, value);
        check("VOTE_STATUS after writing 0", value, 16'h000A);
        spi_write(7'h04, 16'h0002);
        spi_read(7'h04, value);
        check("VOTE_STATUS after clearing bit 1", value, 16'h0008);
        @(negedge core_clk);
        bist_vote_disagree = 1'b1;
        @(negedge core_clk);
        bist_vote_disagree = 1'b0;
        spi_write(7'h04, 16'h001F);
        spi_read(7'h04, value);
        check("VOTE_STATUS cleared", value, 16'h0000);

        // Counters count and clear
        pulse_events(5);
        for (index = 7'h10; index <= 7'h22; index = index + 1) begin
            spi_read(index[6:0], value);
            check("counter after 5 events", value, 16'd5);
        end
        spi_write(7'h15, 16'h1234);
        spi_read(7'h15, value);
        check("DROPPED_1 cleared", value, 16'd0);
        spi_read(7'h16, value);
        check("DROPPED_2 kept", value, 16'd5);

        // Counters saturate
        pulse_events(65540);
        for (index = 7'h10; index <= 7'h22; index = index + 1) begin
            spi_read(index[6:0], value);
            check("counter saturated", value, 16'hFFFF);
        end
        spi_write(7'h22, 16'h0000);
        spi_read(7'h22, value);
        check("FRAMES_SENT cleared", value, 16'd0);

        // A core reset restores the defaults and replays no write, with the toggle left
        // at either value
        for (index = 0; index < 2; index = index + 1) begin
            if (index == 1) begin
                spi_read(7'h00, value);
            end
            spi_write(7'h02, 16'h1234);
            writes_before = core_writes;
            core_reset_pulse();
            check_count("strobes after a reset", core_writes - writes_before, 0);
            spi_read(7'h02, value);
            check("TIMEOUT after reset", value, 16'h1000);
            spi_read(7'h01, value);
            check("CONTROL after reset", value, 16'h000F);
            spi_read(7'h12, value);
            check("REGIONS_2 after reset", value, 16'd0);
        end

        // A write during core reset has no effect
        writes_before = core_writes;
        core_rst_n = 1'b0;
        #100;
        spi_write(7'h02, 16'h5555);
        spi_read(7'h00, value);
        check("read during reset", value, 16'h0000);
        core_rst_n = 1'b1;
        #1000;
        check_count("strobes for a write in reset", core_writes - writes_before, 0);
        spi_read(7'h02, value);
        check("TIMEOUT after a write in reset", value, 16'h1000);

        // The next write works
        spi_write(7'h02, 16'h0042);
        spi_read(7'h02, value);
        check("TIMEOUT after reset and write", value, 16'h0042);

        // Exactly one strobe per write frame
        check_count("strobes per SPI write", core_writes, spi_writes - 1);

        $display("ctrl_spi_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "ctrl_spi_tb failed");
        end
        $finish;
    end

endmodule
