// Register file behind the SPI slave, in the core domain.
// A change of the synchronized request toggle captures the held command, and the next
// cycle writes a register or loads the held read data for the SPI side. The edge detector
// follows the toggle even in reset, so a reset neither creates nor replays a request.
// CONTROL, TIMEOUT and ECC_INJECT are held in three copies (config_copy), each refreshed
// from its own voters; a disagreement sets a sticky bit in VOTE_STATUS.
module config_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        request_toggle,
    input  wire        request_write,
    input  wire [6:0]  request_address,
    input  wire [15:0] request_data,
    output reg  [15:0] read_data,
    input  wire [3:0]  region_accepted,
    input  wire [3:0]  region_dropped,
    input  wire [3:0]  framing_error,
    input  wire [3:0]  frame_lost,
    input  wire        ecc_corrected,
    input  wire        ecc_uncorrectable,
    input  wire        frame_sent,
    input  wire        framer_vote_disagree,
    input  wire        bist_vote_disagree,
    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire [4:0]  bist_failing,
    input  wire [7:0]  send_frame,
    input  wire        send_busy,
    input  wire [31:0] expected_frame,
    input  wire        ecc_inject_done,
    output reg         ecc_inject_new,
    output wire [3:0]  lane_enable,
    output wire [15:0] timeout,
    output wire [15:0] ecc_inject,
    output wire        table_count
);

    localparam COUNTERS = 19;

    localparam [6:0] ADDRESS_ID = 7'h00;
    localparam [6:0] ADDRESS_CONTROL = 7'h01;
    localparam [6:0] ADDRESS_TIMEOUT = 7'h02;
    localparam [6:0] ADDRESS_ECC_INJECT = 7'h03;
    localparam [6:0] ADDRESS_VOTE_STATUS = 7'h04;
    localparam [6:0] ADDRESS_BIST_STATUS = 7'h05;
    localparam [6:0] ADDRESS_SEND_STATUS = 7'h06;
    localparam [6:0] ADDRESS_EXPECTED_0 = 7'h08;
    localparam [6:0] ADDRESS_EXPECTED_1 = 7'h09;
    localparam [6:0] ADDRESS_EXPECTED_2 = 7'h0A;
    localparam [6:0] ADDRESS_EXPECTED_3 = 7'h0B;
    localparam [6:0] ADDRESS_FIRST_COUNTER = 7'h10;
    localparam [6:0] ADDRESS_LAST_COUNTER = 7'h22;

    localparam [15:0] CHIP_ID = 16'h4A52;

    wire                    toggle_sync;
    reg                     toggle_seen;
    wire                    request_change;
    reg                     request_valid;
    reg                     command_write;
    reg  [6:0]              command_address;
    reg  [15:0]             command_data;
    wire                    write_strobe;
    wire                    read_strobe;
    wire                    counter_selected;
    wire [6:0]              counter_offset;
    reg  [COUNTERS-1:0]     event_pulse;
    wire [16*COUNTERS-1:0]  counter_values;
    wire [511:0]            counter_table;
    reg  [4:0]              vote_flag;
    reg  [4:0]              vote_status;
    wire [4:0]              vote_clear;
    reg  [15:0]             read_value;

    wire [14:0] control_copies;
    wire [47:0] timeout_copies;
    wire [47:0] ecc_inject_copies;
    wire [2:0]  control_disagree;
    wire [2:0]  timeout_disagree;
    wire [2:0]  ecc_inject_disagree;

    // Request toggle. The synchronizer and the edge detector are not reset, so they keep
    // following the toggle through a core reset and no edge is left over when it ends.
    synchronizer #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0)
    ) u_toggle_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request_toggle),
        .q     (toggle_sync)
    );

    always @(posedge clk) begin
        toggle_seen <= toggle_sync;
    end

    assign request_change = toggle_sync ^ toggle_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= request_change;
        end
    end

    // Held command, stable since before the toggle changed
    // Every gate in this block also opens in reset. A two-state simulation that starts in
    // reset sees no falling edge of rst_n, so it clears the flops only on a clock edge.
    wire command_clk;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (request_change | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            command_write <= 1'b0;
            command_address <= 7'd0;
            command_data <= 16'd0;
        end else begin
            if (request_change) begin
                command_write <= request_write;
                command_address <= request_address;
                command_data <= request_data;
            end
        end
    end

    assign write_strobe = request_valid & command_write;
    assign read_strobe = request_valid & ~command_write;

    // First cycle of a written ECC_INJECT
    // A use of the old injection that meets the write finishes a cycle later. This flag
    // tells the copies to drop that use's clear and the lanes to arm again for the new value.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ecc_inject_new <= 1'b0;
        end else begin
            ecc_inject_new <= write_strobe & (command_address == ADDRESS_ECC_INJECT);
        end
    end

    // Triplicated configuration
    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : g_copy
            wire [4:0]  control_voted;
            wire [15:0] timeout_voted;
            wire [15:0] ecc_inject_voted;

            config_copy u_copy (
                .clk                 (clk),
                .rst_n               (rst_n),
                .test_mode           (test_mode),
                .write_strobe        (write_strobe),
                .command_address     (command_address),
                .command_data        (command_data),
                .ecc_inject_done     (ecc_inject_done),
                .ecc_inject_new      (ecc_inject_new),
                .control_copies      (control_copies),
                .timeout_copies      (timeout_copies),
                .ecc_inject_copies   (ecc_inject_copies),
                .control             (control_copies[copy*5 +: 5]),
                .timeout             (timeout_copies[copy*16 +: 16]),
                .ecc_inject          (ecc_inject_copies[copy*16 +: 16]),
                .control_voted       (control_voted),
                .timeout_voted       (timeout_voted),
                .ecc_inject_voted    (ecc_inject_voted),
                .control_disagree    (control_disagree[copy]),
                .timeout_disagree    (timeout_disagree[copy]),
                .ecc_inject_disagree (ecc_inject_disagree[copy])
            );

            // Copy 0's voter drives the design
            if (copy == 0) begin : g_output
                assign lane_enable = control_voted[3:0];
                assign table_count = control_voted[4];
                assign timeout = timeout_voted;
                assign ecc_inject = ecc_inject_voted;
            end
        end
    endgenerate

    // Vote status, a new flag wins over a clear in the same cycle
    assign vote_clear = (write_strobe && command_address == ADDRESS_VOTE_STATUS) ? command_data[4:0]
                                                                                 : 5'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vote_flag <= 5'd0;
            vote_status <= 5'd0;
        end else begin
            vote_flag[0] <= |control_disagree;
            vote_flag[1] <= |timeout_disagree;
            vote_flag[2] <= |ecc_inject_disagree;
            vote_flag[3] <= framer_vote_disagree;
            vote_flag[4] <= bist_vote_disagree;
            vote_status <= (vote_status & ~vote_clear) | vote_flag;
        end
    end

    // Event pulses, registered once near the counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_pulse <= {COUNTERS{1'b0}};
        end else begin
            event_pulse <= {frame_sent, ecc_uncorrectable, ecc_corrected, frame_lost,
                            framing_error, region_dropped, region_accepted};
        end
    end

    // Saturating counters, a clearing write wins over an event in the same cycle
    assign counter_selected = (command_address >= ADDRESS_FIRST_COUNTER)
                            && (command_address <= ADDRESS_LAST_COUNTER);
    assign counter_offset = command_address - ADDRESS_FIRST_COUNTER;

    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
            reg  [15:0] count;
            wire        count_clk;

            // Counter gate, open on its event or its clearing write
            clock_gate u_count_gate (
                .clk         (clk),
                .enable      (event_pulse[index]
                              | (request_valid & command_write
                                 & (command_address == ADDRESS_FIRST_COUNTER + index))
                              | ~rst_n),
                .test_enable (test_mode),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else if (write_strobe && counter_selected && counter_offset == index) begin
                    count <= 16'd0;
                end else if (event_pulse[index] && count != 16'hFFFF) begin
                    count <= count + 16'd1;
                end
            end

            assign counter_values[index*16 +: 16] = count;
        end
    endgenerate

    // Read multiplexer, with the unused counter addresses reading 0
    assign counter_table = {{(32-COUNTERS)*16{1'b0}}, counter_values};

    always @(*) begin
        read_value = 16'd0;
        case (command_address)
            ADDRESS_ID: read_value = CHIP_ID;
            ADDRESS_CONTROL: read_value = {11'd0, table_count, lane_enable};
            ADDRESS_TIMEOUT: read_value = timeout;
            ADDRESS_ECC_INJECT: read_value = ecc_inject;
            ADDRESS_VOTE_STATUS: read_value = {11'd0, vote_status};
            ADDRESS_BIST_STATUS: read_value = {9'd0, bist_failing, bist_fail, bist_done};
            ADDRESS_SEND_STATUS: read_value = {7'd0, send_busy, send_frame};
            ADDRESS_EXPECTED_0: read_value = {8'd0, expected_frame[7:0]};
            ADDRESS_EXPECTED_1: read_value = {8'd0, expected_frame[15:8]};
            ADDRESS_EXPECTED_2: read_value = {8'd0, expected_frame[23:16]};
            ADDRESS_EXPECTED_3: read_value = {8'd0, expected_frame[31:24]};
            default: begin
                if (counter_selected) begin
                    read_value = counter_table[counter_offset[4:0]*16 +: 16];
                end
            end
        endcase
    end

    // Read data gate
    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_strobe | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 16'd0;
        end else if (read_strobe) begin
            read_data <= read_value;
        end
    end

endmodule
