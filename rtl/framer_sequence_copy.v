// One copy of the framer's sequencer state {state, lane, frame}. The copy steps from its own
// voter in every cycle. The entry condition reads the current lane, so each copy forms it from
// its own voter. A beat is taken in the single-beat states when the serializer is empty,
// which its registers alone decide; the serializer's ready flag also reads copy 0's state.
module framer_sequence_copy (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start_ok,
    input  wire        freeze_done,
    input  wire        serializer_empty,
    input  wire [3:0]  lane_present,
    input  wire        table_issued,
    input  wire        table_outstanding,
    input  wire        data_done,
    input  wire        frame_left,
    input  wire        link_restart,
    input  wire        restart_drained,
    input  wire [41:0] sequence_copies,
    output reg  [13:0] sequencer,
    output wire [13:0] voted,
    output wire        disagree
);

    localparam [3:0] IDLE        = 4'd0;
    localparam [3:0] FREEZE      = 4'd1;
    localparam [3:0] HEADER      = 4'd2;
    localparam [3:0] ENTRY       = 4'd3;
    localparam [3:0] LANE_HEAD_0 = 4'd4;
    localparam [3:0] LANE_HEAD_1 = 4'd5;
    localparam [3:0] DATA        = 4'd6;
    localparam [3:0] TRAILER_0   = 4'd7;
    localparam [3:0] TRAILER_1   = 4'd8;
    localparam [3:0] DRAIN       = 4'd9;
    localparam [3:0] RELEASE     = 4'd10;
    localparam [3:0] RESTART     = 4'd11;

    wire       entry_done;
    wire [7:0] conditions;

    // Sequencer next state
    function automatic [13:0] sequence_next;
        input [13:0] current;
        input [7:0]  condition;
        reg   [3:0]  next_state;
        reg   [1:0]  next_lane;
        reg   [7:0]  next_frame;
        reg          start;
        reg          frozen;
        reg          beat_taken;
        reg          entry_read;
        reg          lane_sent;
        reg          left;
        reg          restart;
        reg          drained;
        begin
            next_state = current[13:10];
            next_lane = current[9:8];
            next_frame = current[7:0];
            start = condition[0];
            frozen = condition[1];
            beat_taken = condition[2];
            entry_read = condition[3];
            lane_sent = condition[4];
            left = condition[5];
            restart = condition[6];
            drained = condition[7];

            case (current[13:10])
                IDLE: begin
                    if (start) begin
                        next_state = FREEZE;
                    end
                end
                FREEZE: begin
                    if (frozen) begin
                        next_state = HEADER;
                    end
                end
                HEADER: begin
                    if (beat_taken) begin
                        next_state = ENTRY;
                        next_lane = 2'd0;
                    end
                end
                ENTRY: begin
                    if (entry_read) begin
                        next_state = LANE_HEAD_0;
                    end
                end
                LANE_HEAD_0: begin
                    if (beat_taken) begin
                        next_state = LANE_HEAD_1;
                    end
                end
                LANE_HEAD_1: begin
                    if (beat_taken) begin
                        next_state = DATA;
                    end
                end
                DATA: begin
                    if (lane_sent) begin
                        next_state = (current[9:8] == 2'd3) ? TRAILER_0 : ENTRY;
                        next_lane = current[9:8] + 2'd1;
                    end
                end
                TRAILER_0: begin
                    if (beat_taken) begin
                        next_state = TRAILER_1;
                    end
                end
                TRAILER_1: begin
                    if (beat_taken) begin
                        next_state = DRAIN;
                    end
                end
                DRAIN: begin
                    if (left) begin
                        next_state = RELEASE;
                    end
                end
                RELEASE: begin
                    next_state = IDLE;
                    next_frame = current[7:0] + 8'd1;
                end
                RESTART: begin
                    if (drained) begin
                        next_state = HEADER;
                    end
                end
                default: begin
                    next_state = IDLE;
                end
            endcase

            // A link reset sends the frame again from its header.
            if (restart && current[13:10] != IDLE && current[13:10] != FREEZE && current[13:10] != RELEASE) begin
                next_state = RESTART;
            end

            sequence_next = {next_state, next_lane, next_frame};
        end
    endfunction

    // Voter
    tmr_voter #(
        .WIDTH (14)
    ) u_voter (
        .copy_0   (sequence_copies[13:0]),
        .copy_1   (sequence_copies[27:14]),
        .copy_2   (sequence_copies[41:28]),
        .voted    (voted),
        .disagree (disagree)
    );

    // Conditions
    assign entry_done = ~lane_present[voted[9:8]] | (table_issued & ~table_outstanding);
    assign conditions = {restart_drained, link_restart, frame_left, data_done, entry_done,
                        serializer_empty, freeze_done, start_ok};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequencer <= {IDLE, 2'd0, 8'd0};
        end else begin
            sequencer <= sequence_next(voted, conditions);
        end
    end

endmodule
