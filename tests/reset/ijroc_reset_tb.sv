// Four-state reset check of the chip: no control output is unknown once both resets have been released
`timescale 1ns/1ps

module ijroc_reset_tb;

    localparam real CORE_HALF = 4.3475;
    localparam real LINK_HALF = 10.0;
    localparam real TEST_HALF = 6.25;
    localparam real SCLK_HALF = 50.0;
    localparam real RESET_LENGTH = 200.0;
    localparam real WATCH_LENGTH = 3000.0;

    reg         core_clk = 1'b0;
    reg         link_clk = 1'b0;
    reg         test_clk = 1'b0;
    reg         spi_sclk = 1'b0;
    reg         core_rst_n;
    reg         link_rst_n;
    reg         spi_cs_n = 1'b1;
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

    reg         watching = 1'b0;
    integer     samples = 0;
    integer     unknown_samples = 0;

    // Clocks
    always #(CORE_HALF) core_clk = ~core_clk;
    always #(LINK_HALF) link_clk = ~link_clk;
    always #(TEST_HALF) test_clk = ~test_clk;
    always #(SCLK_HALF) spi_sclk = ~spi_sclk;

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

    task automatic report_unknown(input string name, input logic unknown, input [15:0] value);
        if (unknown) begin
            $display("RESET FAIL %s is %b at %0.3f ns, %0.3f ns after release", name, value, $realtime,
                     $realtime - RESET_LENGTH);
        end
    endtask

    // Control outputs, every nanosecond after the release
    always #1.0 begin
        if (watching) begin
            samples = samples + 1;
            if ($isunknown({out_valid, out_data, spi_miso, bist_done, bist_fail})) begin
                if (unknown_samples == 0) begin
                    report_unknown("out_valid", $isunknown(out_valid), {15'd0, out_valid});
                    report_unknown("out_data", $isunknown(out_data), out_data);
                    report_unknown("spi_miso", $isunknown(spi_miso), {15'd0, spi_miso});
                    report_unknown("bist_done", $isunknown(bist_done), {15'd0, bist_done});
                    report_unknown("bist_fail", $isunknown(bist_fail), {15'd0, bist_fail});
                end
                unknown_samples = unknown_samples + 1;
            end
        end
    end

    // Both resets for the specified minimum length, clocks running
    // The reset pads start unknown and fall at time 0, so that every asynchronous reset sees an edge.
    initial begin
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        watching = 1'b1;
        #(WATCH_LENGTH);
        watching = 1'b0;
        $display("RESET outputs at the end: out_valid %b, out_data %h, spi_miso %b, bist_done %b, bist_fail %b",
                 out_valid, out_data, spi_miso, bist_done, bist_fail);
        $display("RESET %0d of %0d samples over %0.0f ns with an unknown control output", unknown_samples, samples,
                 WATCH_LENGTH);
        if (unknown_samples == 0 && samples > 0) begin
            $display("RESET PASS");
        end else begin
            $error("RESET FAIL");
        end
        $finish;
    end

endmodule
