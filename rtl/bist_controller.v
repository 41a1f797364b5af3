// March C- self-test sequencer for the ten SRAMs, one bank pair or the frame table pair
// at a time. A rising edge of the synchronized bist_start clears the slices and steps
// through groups 0 to 4; each group gets idle cycles with its select high before the
// first operation and after the last, then a cycle with every select low. The sequencer
// state is held in three copies, each advanced from its own voter.
module bist_controller (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       start,
    input  wire [4:0] slice_fail,
    output reg  [4:0] bist_select,
    output reg        bist_mem_enable,
    output reg        bist_write,
    output reg        bist_read,
    output reg  [8:0] bist_address,
    output reg        bist_data,
    output reg        bist_check,
    output reg        bist_expect,
    output reg        bist_clear,
    output reg        done,
    output reg        fail,
    output wire [4:0] failing_group,
    output wire       vote_disagree
);

    localparam [2:0] PHASE_IDLE = 3'd0;
    localparam [2:0] PHASE_CLEAR = 3'd1;
    localparam [2:0] PHASE_ENTER = 3'd2;
    localparam [2:0] PHASE_RUN = 3'd3;
    localparam [2:0] PHASE_DRAIN = 3'd4;
    localparam [2:0] PHASE_LEAVE = 3'd5;

    // Two idle cycles after the select rises, so the SRAM sees A_BIST_EN high and no
    // access on the edge after it changes as well as on the edge where it changes
    localparam [2:0] ENTER_LAST = 3'd1;

    // Eight cycles cover the slice's four-edge compare and the fail input register
    localparam [2:0] DRAIN_LAST = 3'd7;

    localparam [2:0] LAST_GROUP = 3'd4;
    localparam [2:0] LAST_ELEMENT = 3'd5;

    // State of one copy, least significant first: phase, group, element, second operation,
    // address, wait count, last start level, done, failing groups
    localparam STATE_WIDTH = 29;
    localparam [STATE_WIDTH-1:0] STATE_RESET = {STATE_WIDTH{1'b0}};

    reg  [4:0]               fail_input;
    wire [3*STATE_WIDTH-1:0] state_copies;
    wire [2:0]               copy_disagree;
    wire [2:0]               phase;
    wire [2:0]               group;
    wire [2:0]               element;
    wire                     second;
    wire [8:0]               address;
    wire                     done_state;
    wire [4:0]               failing;
    wire                     read_operation;
    wire                     operation_data;

    // Next state of one copy
    function automatic [STATE_WIDTH-1:0] next_state;
        input [STATE_WIDTH-1:0] state;
        input                   start_level;
        input [4:0]             fail_level;
        reg [2:0] phase_now;
        reg [2:0] group_now;
        reg [2:0] element_now;
        reg       second_now;
        reg [8:0] address_now;
        reg [2:0] wait_now;
        reg       start_last;
        reg       done_now;
        reg [4:0] failing_now;
        reg [8:0] top;
        reg       single;
        reg       down;
        reg       next_down;
        reg       last_address;
        begin
            phase_now = state[2:0];
            group_now = state[5:3];
            element_now = state[8:6];
            second_now = state[9];
            address_now = state[18:10];
            wait_now = state[21:19];
            start_last = state[22];
            done_now = state[23];
            failing_now = state[28:24];

            top = (group_now == LAST_GROUP) ? 9'd255 : 9'd511;
            single = (element_now == 3'd0) || (element_now == LAST_ELEMENT);
            down = (element_now == 3'd3) || (element_now == 3'd4);
            next_down = (element_now == 3'd2) || (element_now == 3'd3);
            last_address = down ? (address_now == 9'd0) : (address_now == top);

            case (phase_now)
                PHASE_IDLE: begin
                    if (start_level && !start_last) begin
                        phase_now = PHASE_CLEAR;
                        done_now = 1'b0;
                        failing_now = 5'd0;
                    end
                end

                PHASE_CLEAR: begin
                    phase_now = PHASE_ENTER;
                    group_now = 3'd0;
                    wait_now = 3'd0;
                end

                PHASE_ENTER: begin
                    if (wait_now == ENTER_LAST) begin
                        phase_now = PHASE_RUN;
                        element_now = 3'd0;
                        second_now = 1'b0;
                        address_now = 9'd0;
                    end else begin
                        wait_now = wait_now + 3'd1;
                    end
                end

                PHASE_RUN: begin
                    if (!single && !second_now) begin
                        second_now = 1'b1;
                    end else begin
                        second_now = 1'b0;
                        if (!last_address) begin
                            address_now = down ? address_now - 9'd1 : address_now + 9'd1;
                        end else if (element_now == LAST_ELEMENT) begin
                            phase_now = PHASE_DRAIN;
                            wait_now = 3'd0;
                        end else begin
                            element_now = element_now + 3'd1;
                            address_now = next_down ? top : 9'd0;
                        end
                    end
                end

                PHASE_DRAIN: begin
                    if (wait_now == DRAIN_LAST) begin
                        phase_now = PHASE_LEAVE;
                        failing_now = failing_now | (fail_level & (5'd1 << group_now));
                    end else begin
                        wait_now = wait_now + 3'd1;
                    end
                end

                PHASE_LEAVE: begin
                    if (group_now == LAST_GROUP) begin
                        phase_now = PHASE_IDLE;
                        done_now = 1'b1;
                    end else begin
                        phase_now = PHASE_ENTER;
                        group_now = group_now + 3'd1;
                        wait_now = 3'd0;
                    end
                end

                default: begin
                    phase_now = PHASE_IDLE;
                end
            endcase

            start_last = start_level;

            next_state = {failing_now, done_now, start_last, wait_now, address_now,
                          second_now, element_now, group_now, phase_now};
        end
    endfunction

    // Slice results come from the far bank channels
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_input <= 5'd0;
        end else begin
            fail_input <= slice_fail;
        end
    end

    // Triplicated state
    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : g_copy
            reg  [STATE_WIDTH-1:0] state;
            wire [STATE_WIDTH-1:0] voted;

            tmr_voter #(
                .WIDTH (STATE_WIDTH)
            ) u_state_voter (
                .copy_0   (state_copies[STATE_WIDTH-1:0]),
                .copy_1   (state_copies[2*STATE_WIDTH-1:STATE_WIDTH]),
                .copy_2   (state_copies[3*STATE_WIDTH-1:2*STATE_WIDTH]),
                .voted    (voted),
                .disagree (copy_disagree[copy])
            );

            // State gate
            // An idle copy whose start level matches the last one reloads its own value
            // while the copies agree. So the gate opens out of idle, on a change of the
            // start level, or on a disagreement seen by this copy's voter. It also opens in
            // reset, because a two-state simulation that starts in reset sees no falling
            // edge of rst_n and clears the flops only on a clock edge.
            wire state_clk;

            clock_gate u_state_gate (
                .clk         (clk),
                .enable      ((state[2:0] != PHASE_IDLE) | (start ^ state[22])
                              | copy_disagree[copy] | ~rst_n),
                .test_enable (test_mode),
                .gated_clk   (state_clk)
            );

            always @(posedge state_clk or negedge rst_n) begin
                if (!rst_n) begin
                    state <= STATE_RESET;
                end else begin
                    state <= next_state(voted, start, fail_input);
                end
            end

            assign state_copies[copy*STATE_WIDTH +: STATE_WIDTH] = state;

            // Copy 0's voter drives the bus
            if (copy == 0) begin : g_output
                assign phase = voted[2:0];
                assign group = voted[5:3];
                assign element = voted[8:6];
                assign second = voted[9];
                assign address = voted[18:10];
                assign done_state = voted[23];
                assign failing = voted[28:24];
            end
        end
    endgenerate

    assign vote_disagree = |copy_disagree;

    // March C- operation: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
    assign read_operation = (element != 3'd0) && !second;
    assign operation_data = ((element == 3'd2) || (element == 3'd4)) ? read_operation
                                                                     : (!read_operation && element != 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_select <= 5'd0;
            bist_mem_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_address <= 9'd0;
            bist_data <= 1'b0;
            bist_check <= 1'b0;
            bist_expect <= 1'b0;
            bist_clear <= 1'b0;
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            if (phase == PHASE_ENTER || phase == PHASE_RUN || phase == PHASE_DRAIN) begin
                bist_select <= 5'd1 << group;
            end else begin
                bist_select <= 5'd0;
            end
            bist_mem_enable <= phase == PHASE_RUN;
            bist_write <= phase == PHASE_RUN && !read_operation;
            bist_read <= phase == PHASE_RUN && read_operation;
            bist_check <= phase == PHASE_RUN && read_operation;
            bist_address <= address;
            bist_data <= operation_data;
            bist_expect <= operation_data;
            bist_clear <= phase == PHASE_CLEAR;
            done <= done_state;
            fail <= done_state && failing != 5'd0;
        end
    end

    assign failing_group = failing;

endmodule
