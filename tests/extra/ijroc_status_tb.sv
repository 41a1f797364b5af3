// Status registers of the chip: BIST_STATUS and VOTE_STATUS after a clean March C- run and
// after a frame of fault-free traffic
`timescale 1ns/1ps

module ijroc_status_tb;

    localparam real LINK_HALF = 10.0;
    localparam real TEST_HALF = 6.25;
    localparam real SCLK_HALF = 50.0;
    localparam real RESET_LENGTH = 200.0;
    localparam real FRAME_GAP = 1000.0;
    localparam real START_PULSE = 100.0;
    localparam real BIST_LIMIT = 1000000.0;
    localparam real FRAME_LIMIT = 20000.0;
    localparam real WATCHDOG = 3000000.0;

    localparam [6:0] ADDRESS_ID = 7'h00;
    localparam [6:0] ADDRESS_VOTE_STATUS = 7'h04;
    localparam [6:0] ADDRESS_BIST_STATUS = 7'h05;
    localparam [6:0] ADDRESS_FRAMES_SENT = 7'h22;

    localparam [15:0] CHIP_ID = 16'h4A52;
    localparam [15:0] BIST_PASSED = 16'h0001;

    // Frame 0 with one region a lane, an address list of 3 hits in one 56-bit word
    localparam [7:0]  REGION_ADDRESS = 8'h5A;
    localparam [7:0]  TRAFFIC_FRAME = 8'd0;
    localparam int    FRAME_BEATS = 27;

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
    string      start_mode;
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
    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            core_half = period_ns / 2.0;
        end
        forever begin
            #(core_half);
            core_clk = ~core_clk;
        end
    end

    // The link clock starts off the core clock's edges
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
        $display("BENCH FAIL at %0.0f ns: %s", $realtime, message);
    endtask

    // SPI mode 0 frame
    // spi_miso is launched on a rising edge, so it is sampled just before the next one:
    // read bit b is the value seen before rising edge 33 - b.
    task automatic spi_frame(input [23:0] mosi_bits, input integer edges, output [15:0] read_bits);
        integer edge_number;
        read_bits = 16'd0;
        spi_cs_n = 1'b0;
        for (edge_number = 1; edge_number <= edges; edge_number = edge_number + 1) begin
            spi_mosi = (edge_number <= 24) ? mosi_bits[24 - edge_number] : 1'b0;
            #(SCLK_HALF);
            if (edge_number >= 18) begin
                if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
                    fail($sformatf("spi_miso is %b before rising edge %0d", spi_miso, edge_number));
                end
                read_bits[33 - edge_number] = (spi_miso === 1'b1);
            end
            spi_sclk = 1'b1;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
        #(SCLK_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(FRAME_GAP);
    endtask

    task automatic spi_read(input [6:0] address, output [15:0] value);
        spi_frame({1'b1, address, 16'h0000}, 33, value);
    endtask

    task automatic expect_register(input [6:0] address, input [15:0] expected, input string name);
        reg [15:0] value;
        spi_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s reads %04h, expected %04h", name, value, expected));
        end
    endtask

    // Resets, both at the minimum length, then the quiet time before the first frame
    task automatic reset_chip();
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        #(FRAME_GAP);
    endtask

    task automatic core_reset();
        core_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        #(FRAME_GAP);
    endtask

    task automatic wait_for_done();
        real started;
        started = $realtime;
        while (bist_done !== 1'b1 && $realtime - started <= BIST_LIMIT) begin
            @(posedge core_clk);
        end
        if (bist_done !== 1'b1) begin
            fail("bist_done did not rise");
            $finish;
        end else begin
            $display("self-test took %0.0f ns", $realtime - started);
        end
    endtask

    // Self-test result
    // A clean run leaves every voter group in agreement, so VOTE_STATUS stays 0.
    task automatic check_result();
        if (bist_fail !== 1'b0) begin
            fail($sformatf("bist_fail is %b after a run on clean memories", bist_fail));
        end
        // Both status pins hold for a while after the end
        repeat (16) @(posedge core_clk);
        if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
            fail($sformatf("bist_done %b and bist_fail %b after the end", bist_done, bist_fail));
        end
        expect_register(ADDRESS_BIST_STATUS, BIST_PASSED, "BIST_STATUS");
        expect_register(ADDRESS_VOTE_STATUS, 16'h0000, "VOTE_STATUS");
        expect_register(ADDRESS_BIST_STATUS, BIST_PASSED, "BIST_STATUS again");
    endtask

    // One byte on every sensor link, changed on the falling edge of link_clk
    task automatic link_byte(input bit strobe, input [7:0] value);
        @(negedge link_clk);
        sensor_frame = {4{strobe}};
        sensor_data = {4{value}};
    endtask

    // Beats on out_data, counted from the frame header once the traffic starts
    integer beats = 0;
    bit     beats_armed = 1'b0;
    bit     header_seen = 1'b0;

    always @(posedge link_clk) begin
        if (beats_armed && out_valid === 1'b1) begin
            if (!header_seen && out_data !== {8'hFA, TRAFFIC_FRAME}) begin
                fail($sformatf("first beat %04h, expected the header of frame %0d", out_data, TRAFFIC_FRAME));
            end
            header_seen = 1'b1;
            beats = beats + 1;
        end
    end

    // A frame of fault-free traffic
    // Every lane sends one region and the trailer of frame 0, and the frame must leave whole.
    // While the framer waits for a lane's table entry, all three copies of its state must stay
    // in step, so VOTE_STATUS still reads 0.
    task automatic traffic_frame();
        real started;
        reg [15:0] value;
        beats_armed = 1'b1;
        link_byte(1'b1, REGION_ADDRESS);
        for (integer index = 0; index < 32; index = index + 1) begin
            link_byte(1'b1, (index == 0) ? 8'h05 : (index == 30) ? 8'h80 : 8'h00);
        end
        link_byte(1'b1, TRAFFIC_FRAME);
        link_byte(1'b0, 8'h00);
        started = $realtime;
        while (beats < FRAME_BEATS && $realtime - started <= FRAME_LIMIT) begin
            @(posedge link_clk);
        end
        repeat (20) @(posedge link_clk);
        if (beats != FRAME_BEATS) begin
            fail($sformatf("%0d beats on out_data, expected a frame of %0d", beats, FRAME_BEATS));
        end
        spi_read(ADDRESS_FRAMES_SENT, value);
        if (value !== 16'd1) begin
            fail($sformatf("FRAMES_SENT reads %04h after one frame", value));
        end
        expect_register(ADDRESS_VOTE_STATUS, 16'h0000, "VOTE_STATUS after a frame");
    endtask

    initial begin
        if (!$value$plusargs("start=%s", start_mode)) begin
            start_mode = "edge";
        end
        $display("self-test started by %s", start_mode);

        // A two-state simulation clears a flop asynchronously only on an edge of its reset,
        // so the resets start high and spi_cs_n low, and each changes just after time 0.
        #1.0;
        spi_cs_n = 1'b1;

        if (start_mode == "edge") begin
            reset_chip();
            expect_register(ADDRESS_ID, CHIP_ID, "ID");
            expect_register(ADDRESS_VOTE_STATUS, 16'h0000, "VOTE_STATUS after reset");
            expect_register(ADDRESS_BIST_STATUS, 16'h0000, "BIST_STATUS after reset");
            bist_start = 1'b1;
            #(START_PULSE);
            bist_start = 1'b0;
            wait_for_done();
            check_result();
        end else if (start_mode == "reset") begin
            // bist_start already high when core_rst_n is released
            bist_start = 1'b1;
            reset_chip();
            wait_for_done();
            bist_start = 1'b0;
            check_result();
        end else begin
            fail($sformatf("unknown start mode %s", start_mode));
        end

        // A core reset clears the result
        core_reset();
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
            fail($sformatf("bist_done %b and bist_fail %b after a core reset", bist_done, bist_fail));
        end
        expect_register(ADDRESS_BIST_STATUS, 16'h0000, "BIST_STATUS after a core reset");
        expect_register(ADDRESS_VOTE_STATUS, 16'h0000, "VOTE_STATUS after a core reset");

        traffic_frame();

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d checks failed", failures);
        end
        $finish;
    end

endmodule
