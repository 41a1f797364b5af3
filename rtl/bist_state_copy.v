// One copy of the self-test sequencer state. The copy steps from its own voter, and its clock
// gate opens out of idle, on a change of the start level, or when its voter sees the copies
// disagree, so an upset copy reloads at the next edge.
module bist_state_copy (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        start,
    input  wire [4:0]  fail_input,
    input  wire [86:0] state_copies,
    output reg  [28:0] state,
    output wire [28:0] voted,
    output wire        disagree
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

    // Eight cycles cover the slice's five-edge compare and the fail input register
    localparam [2:0] DRAIN_LAST = 3'd7;

    localparam [2:0] LAST_GROUP = 3'd4;
    localparam [2:0] LAST_ELEMENT = 3'd5;

    // State of one copy, least significant first: phase, group, element, second operation,
    // address, wait count, last start level, done, failing groups
    localparam STATE_WIDTH = 29;
    localparam [STATE_WIDTH-1:0] STATE_RESET = {STATE_WIDTH{1'b0}};

    // Next state of one copy
    function automatic [STATE_WIDTH-1:0] next_state;
        input [STATE_WIDTH-1:0] current;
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
            phase_now = current[2:0];
            group_now = current[5:3];
            element_now = current[8:6];
            second_now = current[9];
            address_now = current[18:10];
            wait_now = current[21:19];
            start_last = current[22];
            done_now = current[23];
            failing_now = current[28:24];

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
                        wait_now = 3'd0;
                    end else begin
                        wait_now = wait_now + 3'd1;
                    end
                end

                // A read is followed by a wait cycle with no access, the wait count at 1,
                // because the read registers load A_DOUT two edges after the read.
                PHASE_RUN: begin
                    if (element_now != 3'd0 && !second_now && wait_now == 3'd0) begin
                        wait_now = 3'd1;
                    end else if (!single && !second_now) begin
                        wait_now = 3'd0;
                        second_now = 1'b1;
                    end else begin
                        wait_now = 3'd0;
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

    // Voter
    tmr_voter #(
        .WIDTH (STATE_WIDTH)
    ) u_voter (
        .copy_0   (state_copies[STATE_WIDTH-1:0]),
        .copy_1   (state_copies[2*STATE_WIDTH-1:STATE_WIDTH]),
        .copy_2   (state_copies[3*STATE_WIDTH-1:2*STATE_WIDTH]),
        .voted    (voted),
        .disagree (disagree)
    );

    // State gate
    // An idle copy whose start level matches the last one reloads its own value while the
    // copies agree. The gate also opens in reset, because a two-state simulation that starts
    // in reset sees no falling edge of rst_n and clears the flops only on a clock edge.
    wire state_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      ((state[2:0] != PHASE_IDLE) | (start ^ state[22]) | disagree | ~rst_n),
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

endmodule
