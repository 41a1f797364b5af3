// March C- self-test on a bank pair and the frame table pair of kit SRAM models
module ctrl_bist_tb;

    localparam real CORE_HALF = 3.7035;

    reg        clk = 1'b0;
    reg        rst_n = 1'b1;
    reg        start = 1'b0;
    wire [4:0] slice_fail;
    wire [4:0] bist_select;
    wire       bist_mem_enable;
    wire       bist_write;
    wire       bist_read;
    wire [8:0] bist_address;
    wire       bist_data;
    wire       bist_check;
    wire       bist_expect;
    wire       bist_clear;
    wire       done;
    wire       fail;
    wire [4:0] failing_group;
    wire       vote_disagree;

    integer passed = 0;
    integer failed = 0;

    always #(CORE_HALF) clk = ~clk;

    bist_controller u_bist_controller (
        .clk             (clk),
        .rst_n           (rst_n),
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
        .fail            (fail),
        .failing_group   (failing_group),
        .vote_disagree   (vote_disagree)
    );

    // Bank pair 0
    wire        bank_enable;
    wire        bank_mem_enable;
    wire        bank_write_enable;
    wire        bank_read_enable;
    wire [8:0]  bank_address;
    wire [63:0] bank_write_data;
    wire [63:0] bank_dout_0;
    wire [63:0] bank_dout_1;
    reg  [63:0] bank_read_0;
    reg  [63:0] bank_read_1;

    bist_slice #(
        .ADDR_WIDTH (9),
        .DATA_WIDTH (64)
    ) u_bank_slice (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .bist_select            (bist_select[0]),
        .bist_mem_enable        (bist_mem_enable),
        .bist_write             (bist_write),
        .bist_read              (bist_read),
        .bist_address           (bist_address),
        .bist_data              (bist_data),
        .bist_check             (bist_check),
        .bist_expect            (bist_expect),
        .bist_clear             (bist_clear),
        .read_data_0            (bank_read_0),
        .read_data_1            (bank_read_1),
        .sram_bist_enable       (bank_enable),
        .sram_bist_mem_enable   (bank_mem_enable),
        .sram_bist_write_enable (bank_write_enable),
        .sram_bist_read_enable  (bank_read_enable),
        .sram_bist_address      (bank_address),
        .sram_bist_write_data   (bank_write_data),
        .fail                   (slice_fail[0])
    );

    sram_512x64 u_bank_0 (
        .clk               (clk),
        .test_mode         (1'b0),
        .mem_enable        (1'b0),
        .write_enable      (1'b0),
        .read_enable       (1'b0),
        .address           (9'd0),
        .write_data        (64'd0),
        .read_data         (bank_dout_0),
        .bist_enable       (bank_enable),
        .bist_mem_enable   (bank_mem_enable),
        .bist_write_enable (bank_write_enable),
        .bist_read_enable  (bank_read_enable),
        .bist_address      (bank_address),
        .bist_write_data   (bank_write_data)
    );

    sram_512x64 u_bank_1 (
        .clk               (clk),
        .test_mode         (1'b0),
        .mem_enable        (1'b0),
        .write_enable      (1'b0),
        .read_enable       (1'b0),
        .address           (9'd0),
        .write_data        (64'd0),
        .read_data         (bank_dout_1),
        .bist_enable       (bank_enable),
        .bist_mem_enable   (bank_mem_enable),
        .bist_write_enable (bank_write_enable),
        .bist_read_enable  (bank_read_enable),
        .bist_address      (bank_address),
        .bist_write_data   (bank_write_data)
    );

    // Read registers at the pins, as in the bank controller
    always @(posedge clk) begin
        bank_read_0 <= bank_dout_0;
        bank_read_1 <= bank_dout_1;
    end

    // Frame table pair
    wire        table_enable;
    wire        table_mem_enable;
    wire        table_write_enable;
    wire        table_read_enable;
    wire [7:0]  table_address;
    wire [31:0] table_write_data;
    wire [31:0] table_dout_0;
    wire [31:0] table_dout_1;
    reg  [31:0] table_read_0;
    reg  [31:0] table_read_1;

    bist_slice #(
        .ADDR_WIDTH (8),
        .DATA_WIDTH (32)
    ) u_table_slice (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .bist_select            (bist_select[4]),
        .bist_mem_enable        (bist_mem_enable),
        .bist_write             (bist_write),
        .bist_read              (bist_read),
        .bist_address           (bist_address),
        .bist_data              (bist_data),
        .bist_check             (bist_check),
        .bist_expect            (bist_expect),
        .bist_clear             (bist_clear),
        .read_data_0            (table_read_0),
        .read_data_1            (table_read_1),
        .sram_bist_enable       (table_enable),
        .sram_bist_mem_enable   (table_mem_enable),
        .sram_bist_write_enable (table_write_enable),
        .sram_bist_read_enable  (table_read_enable),
        .sram_bist_address      (table_address),
        .sram_bist_write_data   (table_write_data),
        .fail                   (slice_fail[4])
    );

    sram_256x32 u_table_0 (
        .clk               (clk),
        .test_mode         (1'b0),
        .mem_enable        (1'b0),
        .write_enable      (1'b0),
        .read_enable       (1'b0),
        .address           (8'd0),
        .write_data        (32'd0),
        .read_data         (table_dout_0),
        .bist_enable       (table_enable),
        .bist_mem_enable   (table_mem_enable),
        .bist_write_enable (table_write_enable),
        .bist_read_enable  (table_read_enable),
        .bist_address      (table_address),
        .bist_write_data   (table_write_data)
    );

    sram_256x32 u_table_1 (
        .clk               (clk),
        .test_mode         (1'b0),
        .mem_enable        (1'b0),
        .write_enable      (1'b0),
        .read_enable       (1'b0),
        .address           (8'd0),
        .write_data        (32'd0),
        .read_data         (table_dout_1),
        .bist_enable       (table_enable),
        .bist_mem_enable   (table_mem_enable),
        .bist_write_enable (table_write_enable),
        .bist_read_enable  (table_read_enable),
        .bist_address      (table_address),
        .bist_write_data   (table_write_data)
    );

    always @(posedge clk) begin
        table_read_0 <= table_dout_0;
        table_read_1 <= table_dout_1;
    end

    // The other three bank pairs are not modelled here
    assign slice_fail[3:1] = 3'd0;

    task automatic check(input string what, input integer seen, input integer want);
        if (seen == want) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %s: %0d, expected %0d", what, seen, want);
        end
    endtask

    // Operation counts and the idle cycles around A_BIST_EN
    integer bank_writes = 0;
    integer bank_reads = 0;
    integer table_writes = 0;
    integer table_reads = 0;
    integer idle_faults = 0;
    integer select_faults = 0;
    reg [2:0] bank_enable_history = 3'd0;
    reg [2:0] bank_access_history = 3'd0;
    reg [2:0] table_enable_history = 3'd0;
    reg [2:0] table_access_history = 3'd0;

    always @(posedge clk) begin
        if (bank_mem_enable && bank_write_enable) begin
            bank_writes = bank_writes + 1;
        end
        if (bank_mem_enable && bank_read_enable) begin
            bank_reads = bank_reads + 1;
        end
        if (table_mem_enable && table_write_enable) begin
            table_writes = table_writes + 1;
        end
        if (table_mem_enable && table_read_enable) begin
            table_reads = table_reads + 1;
        end

        bank_enable_history = {bank_enable_history[1:0], bank_enable};
        bank_access_history = {bank_access_history[1:0], bank_mem_enable};
        table_enable_history = {table_enable_history[1:0], table_enable};
        table_access_history = {table_access_history[1:0], table_mem_enable};
        if (bank_enable_history[2] != bank_enable_history[1] && bank_access_history != 3'd0) begin
            idle_faults = idle_faults + 1;
        end
        if (table_enable_history[2] != table_enable_history[1] && table_access_history != 3'd0) begin
            idle_faults = idle_faults + 1;
        end
        if ((bist_select & (bist_select - 5'd1)) != 5'd0 || (bank_enable && table_enable)) begin
            select_faults = select_faults + 1;
        end
    end

    task automatic run_test(input string what, input integer want_fail, input integer want_group);
        integer cycles;
        bank_writes = 0;
        bank_reads = 0;
        table_writes = 0;
        table_reads = 0;
        @(negedge clk);
        start = 1'b1;
        repeat (3) @(negedge clk);
        check({what, ": done drops at the start"}, done, 0);
        cycles = 3;
        while (!done && cycles < 40000) begin
            @(negedge clk);
            cycles = cycles + 1;
        end
        start = 1'b0;
        $display("%s: %0d cycles, fail %b, failing groups %b", what, cycles, fail, failing_group);
        check({what, ": done"}, done, 1);
        check({what, ": fail"}, fail, want_fail);
        check({what, ": failing groups"}, failing_group, want_group);
        check({what, ": bank writes"}, bank_writes, 5 * 512);
        check({what, ": bank reads"}, bank_reads, 5 * 512);
        check({what, ": table writes"}, table_writes, 5 * 256);
        check({what, ": table reads"}, table_reads, 5 * 256);
        check({what, ": idle cycle around A_BIST_EN"}, idle_faults, 0);
        check({what, ": one group at a time"}, select_faults, 0);
        check({what, ": copies agree"}, vote_disagree, 0);
        repeat (10) @(negedge clk);
    endtask

    initial begin
        #3;
        rst_n = 1'b0;
        #50;
        rst_n = 1'b1;
        #50;
        check("done after reset", done, 0);

        run_test("clean memories", 0, 0);

        // A start edge while the test runs is ignored, so only a new edge restarts it
        force u_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[17] = 1'b1;
        run_test("bank 1 bit 17 stuck at 1", 1, 5'b00001);
        release u_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[17];

        force u_table_0.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[5] = 1'b0;
        run_test("table 0 bit 5 stuck at 0", 1, 5'b10000);
        release u_table_0.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[5];

        run_test("clean memories again", 0, 0);

        // One upset copy of the sequencer is outvoted and flagged
        force u_bist_controller.g_copy[2].state[4] = 1'b1;
        @(negedge clk);
        check("upset copy flagged", vote_disagree, 1);
        release u_bist_controller.g_copy[2].state[4];
        @(negedge clk);
        @(negedge clk);
        check("upset copy restored", vote_disagree, 0);

        $display("ctrl_bist_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "ctrl_bist_tb failed");
        end
        $finish;
    end

endmodule
