// Shift test of the stitched netlist: every chain, its exact length and its contents
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam real TEST_HALF_PERIOD = 6.25;

    // Pads
    logic        test_clk = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic        core_rst_n = 1'b1;
    logic        link_rst_n = 1'b1;
    logic        spi_cs_n = 1'b0;
    logic [3:0]  sensor_frame = 4'd0;
    logic [7:0]  sensor_data [4];
    wire         out_valid;
    wire  [15:0] out_data;
    wire         spi_miso;
    wire         bist_done;
    wire         bist_fail;

    ijroc dut (
        .sensor0_frame (sensor_frame[0]),
        .sensor0_data  (sensor_data[0]),
        .sensor1_frame (sensor_frame[1]),
        .sensor1_data  (sensor_data[1]),
        .sensor2_frame (sensor_frame[2]),
        .sensor2_data  (sensor_data[2]),
        .sensor3_frame (sensor_frame[3]),
        .sensor3_data  (sensor_data[3]),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .core_clk      (1'b0),
        .link_clk      (1'b0),
        .test_clk      (test_clk),
        .core_rst_n    (core_rst_n),
        .link_rst_n    (link_rst_n),
        .spi_sclk      (1'b0),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (1'b0),
        .spi_miso      (spi_miso),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .bist_start    (1'b0),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    int length [CHAINS];
    int one_at [CHAINS];
    int seen_one [CHAINS];
    int errors [CHAINS];
    int last_shift;
    int edges = 0;
    int activity_shifts = 0;

    // Input sequence of a chain
    // Alternating bits for two chain lengths fill the chain and bring its contents out,
    // then zeros carry a single one through every flip-flop.
    function automatic logic stimulus(int chain, int shift);
        if (shift < 2 * length[chain] || activity_shifts > 0) begin
            return logic'(shift % 2);
        end
        return logic'(shift == one_at[chain]);
    endfunction

    task automatic drive(int group, int shift);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            sensor_data[group][bit_index] = stimulus(4 * group + bit_index, shift);
        end
    endtask

    // Output check of a group before its next edge
    // After k shifts the last flip-flop of a chain of length L holds input bit k - L.
    task automatic observe(int group, int shift);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            int chain = 4 * group + bit_index;
            logic expected;
            logic actual;
            actual = out_data[chain];
            if (shift < length[chain] || shift >= length[chain] + one_at[chain] + 8) begin
                continue;
            end
            expected = stimulus(chain, shift - length[chain]);
            if (actual !== expected) begin
                if (errors[chain] < 5) begin
                    $display("chain %0d: shift %0d gave %b, expected %b", chain, shift, actual, expected);
                end
                errors[chain]++;
            end
            if (shift >= 2 * length[chain] + length[chain] && actual === 1'b1 && seen_one[chain] < 0) begin
                seen_one[chain] = shift;
            end
        end
    endtask

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
                $fatal(1, "no +length_%0d", chain);
            end
            one_at[chain] = 2 * length[chain] + 3;
            seen_one[chain] = -1;
            errors[chain] = 0;
        end
        last_shift = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            last_shift = (length[chain] + one_at[chain] + 8 > last_shift) ? length[chain] + one_at[chain] + 8 : last_shift;
        end

        // Activity run
        // Alternating bits alone, with no output check. The simulator records the activity
        // over a window that its runner picks after the chains have filled.
        if ($value$plusargs("activity_shifts=%d", activity_shifts)) begin
            last_shift = activity_shifts;
        end

        // Shift mode with the Johnson counter cleared, then the test clock
        // test_mode starts high and falls, since in two-state simulation a reset held from
        // time zero gives the cell models no edge and leaves the counter at random.
        for (int group = 0; group < 4; group++) begin
            sensor_data[group] = 8'd0;
            drive(group, 0);
        end
        #2;
        test_mode = 1'b0;
        #18;
        test_mode = 1'b1;
        #20;
        forever begin
            #(TEST_HALF_PERIOD) test_clk = ~test_clk;
        end
    end

    // Group g rises on test_clk edge 4k + g + 1 of shift k. Inputs of a group change half a
    // test_clk period after its edge, and the next group's outputs are read then.
    always @(negedge test_clk) begin
        int group;
        int shift;
        if (edges > 0) begin
            group = (edges - 1) % 4;
            shift = (edges - 1) / 4;
            drive(group, shift + 1);
            if (activity_shifts == 0) begin
                observe((group + 1) % 4, edges / 4);
            end
            if (group == 3 && shift + 1 == last_shift) begin
                finish_test();
            end
        end
    end

    always @(posedge test_clk) begin
        edges <= edges + 1;
    end

    task automatic finish_test();
        int failed = 0;
        if (activity_shifts > 0) begin
            $display("ACTIVITY %0d shifts of alternating data into every chain, %0.1f ns", activity_shifts, $realtime);
            $finish;
            return;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            int measured = (seen_one[chain] < 0) ? -1 : seen_one[chain] - one_at[chain];
            if (errors[chain] == 0 && measured == length[chain]) begin
                $display("pass  chain %0d: length %0d, alternating data and a walking one", chain, measured);
            end else begin
                $display("FAIL  chain %0d: length %0d expected, one came out after %0d shifts, %0d wrong bits",
                         chain, length[chain], measured, errors[chain]);
                failed++;
            end
        end
        $display("%0d passed, %0d failed", CHAINS - failed, failed);
        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    endtask

endmodule
