// Chip-level smoke run through the pads: reset, SPI access and the memory self-test
module ctrl_chip_tb;

    localparam real CORE_HALF = 3.7035;
    localparam real LINK_HALF = 10.0;
    localparam real SCLK_HALF = 50.0;

    reg         core_clk = 1'b0;
    reg         link_clk = 1'b0;
    reg         test_clk = 1'b0;
    reg         core_rst_n = 1'b1;
    reg         link_rst_n = 1'b1;
    reg         spi_sclk = 1'b0;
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

    integer passed = 0;
    integer failed = 0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(LINK_HALF) link_clk = ~link_clk;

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

    task automatic check(input string what, input [15:0] seen, input [15:0] want);
        if (seen === want) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %s: 0x%04h, expected 0x%04h", what, seen, want);
        end
    endtask

    task automatic spi_frame(input [31:0] bits, input integer edges, output [33:0] sampled);
        integer edge_number;
        sampled = 34'd0;
        spi_cs_n = 1'b0;
        #(SCLK_HALF);
        for (edge_number = 1; edge_number <= edges; edge_number = edge_number + 1) begin
            spi_mosi = (edge_number <= 32) ? bits[32-edge_number] : 1'b0;
            #(SCLK_HALF);
            sampled[edge_number] = spi_miso;
            spi_sclk = 1'b1;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
        #(SCLK_HALF);
        spi_cs_n = 1'b1;
        #1000;
    endtask

    task automatic spi_write(input [6:0] address, input [15:0] data);
        reg [33:0] sampled;
        spi_frame({1'b0, address, data, 8'd0}, 24, sampled);
    endtask

    task automatic spi_read(input [6:0] address, output [15:0] data);
        reg [33:0] sampled;
        integer bit_index;
        spi_frame({1'b1, address, 24'd0}, 33, sampled);
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            data[bit_index] = sampled[33-bit_index];
        end
    endtask

    task automatic run_bist(input string what, input [15:0] want_status);
        reg [15:0] status;
        integer    cycles;
        @(negedge core_clk);
        bist_start = 1'b1;
        cycles = 0;
        repeat (10) @(negedge core_clk);
        check({what, ": bist_done drops"}, {15'd0, bist_done}, 16'd0);
        while (bist_done !== 1'b1 && cycles < 40000) begin
            @(negedge core_clk);
            cycles = cycles + 1;
        end
        bist_start = 1'b0;
        $display("%s: bist_done after %0d core cycles, bist_fail %b", what, cycles, bist_fail);
        check({what, ": bist_done"}, {15'd0, bist_done}, 16'd1);
        check({what, ": bist_fail"}, {15'd0, bist_fail}, {15'd0, want_status[1]});
        spi_read(7'h05, status);
        check({what, ": BIST_STATUS"}, status, want_status);
    endtask

    reg [15:0] value;

    initial begin
        #1;
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        spi_cs_n = 1'b1;
        #300;
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        #1000;

        // From a random start the SPI frame clear can be low from time 0, and a simulation
        // clears its registers only at an edge. One spi_sclk pulse with spi_cs_n high does
        // what the level-sensitive clear does in the chip.
        spi_sclk = 1'b1;
        #(SCLK_HALF);
        spi_sclk = 1'b0;
        #(SCLK_HALF);

        // Control outputs are known after reset
        check("bist_done known", {15'd0, bist_done}, 16'd0);
        check("bist_fail known", {15'd0, bist_fail}, 16'd0);
        check("out_valid known", {15'd0, out_valid}, 16'd0);
        check("spi_miso known", {15'd0, spi_miso}, 16'd0);
        check("out_data known", out_data, 16'd0);

        // Registers through the pads
        spi_read(7'h00, value);
        check("ID", value, 16'h4A52);
        spi_write(7'h02, 16'h00A5);
        spi_read(7'h02, value);
        check("TIMEOUT", value, 16'h00A5);

        // Self-test of all ten memories, then with a stuck bit in bank 5 (pair 2)
        run_bist("all memories", 16'h0001);
        force dut.u_core.g_lane[2].u_bank_controller.u_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[40] = 1'b0;
        run_bist("bank 5 bit 40 stuck at 0", 16'h0013);
        release dut.u_core.g_lane[2].u_bank_controller.u_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[40];

        // Scan outputs take out_data in test mode
        test_mode = 1'b1;
        #10;
        check("out_data in test mode", out_data, 16'd0);
        test_mode = 1'b0;

        $display("ctrl_chip_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "ctrl_chip_tb failed");
        end
        $finish;
    end

endmodule
