// Sends the buffered frames in frame order over the output link, one frame at a time.
// Frame S starts once every enabled lane has closed it, or when the timeout runs out after
// the first lane did. The framer then reads each lane's table entry and words, corrects the
// words and hands beats to the serializer. After the last beat has left the link it releases
// the frame's words and table entries and moves to S + 1. A link reset restarts the frame.
module output_framer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // Configuration
    input  wire [3:0]   lane_enable,
    input  wire [15:0]  timeout,

    // Bank controllers
    input  wire [3:0]   lane_past,
    input  wire [3:0]   lane_holding,
    input  wire [3:0]   close_pending,
    output wire [7:0]   send_frame,
    output wire         send_busy,
    output wire         release_frame,
    output wire [43:0]  release_count,
    output wire [3:0]   word_read_request,
    output wire [9:0]   word_read_address,
    input  wire [3:0]   word_read_valid,
    input  wire [255:0] word_read_data,

    // Frame table
    input  wire [3:0]   table_present,
    output wire         table_read_request,
    output wire [7:0]   table_read_index,
    input  wire         table_read_grant,
    input  wire         table_read_valid,
    input  wire [23:0]  table_pointer_word,
    input  wire [23:0]  table_count_word,
    input  wire         table_read_error,
    input  wire         table_count,
    input  wire         table_decode_corrected,
    input  wire         table_decode_uncorrectable,
    output wire         table_invalidate,

    // Output link
    output wire         beat_valid,
    output wire [15:0]  beat_data,
    output wire         beat_last,
    input  wire         beat_ready,
    input  wire         frame_left,
    input  wire         link_restart,

    // Events
    output reg          ecc_corrected,
    output reg          ecc_uncorrectable,
    output wire         frame_sent,
    output wire [3:0]   frame_lost,
    output reg          vote_disagree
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

    // Sequencer: {state, lane, frame}, held in three copies (framer_sequence_copy)
    wire [41:0] sequence_copies;
    wire [13:0] sequence_voted [0:2];
    wire [2:0]  sequence_disagree;
    wire [3:0]  state;
    wire [1:0]  lane;
    wire [7:0]  frame;

    // Start condition and timeout
    reg  [1:0]  idle_age;
    wire        settled;
    reg  [3:0]  prescale;
    reg  [15:0] timeout_units;
    reg         timer_expired;
    wire        timer_running;
    wire        all_closed;
    wire        start_ok;
    wire [15:0] timeout_limit;

    // Freeze
    reg  [1:0]  freeze_count;
    wire        freeze_done;

    // Lane entries
    reg  [3:0]  lane_present;
    reg         table_issued;
    reg         table_outstanding;
    reg  [1:0]  lane_status;
    reg  [10:0] lane_words;
    reg  [9:0]  lane_start;
    reg  [6:0]  lane_dropped;
    reg  [8:0]  lane_regions;
    reg  [10:0] lane_release [0:3];
    reg  [3:0]  lane_missing;
    wire        entry_ok;
    wire [1:0]  entry_status;

    // Word reads
    reg  [10:0] issued;
    reg  [1:0]  outstanding;
    reg  [55:0] word_fifo_0;
    reg  [55:0] word_fifo_1;
    reg  [1:0]  word_fifo_count;
    wire        read_issue;
    wire        read_taken;
    reg         returned_any;
    reg  [63:0] returned_merge;
    integer     return_lane;
    reg         read_return;
    reg  [63:0] returned_word;
    wire [55:0] decoded_word;
    wire        decoded_corrected;
    wire        decoded_uncorrectable;
    wire        word_push;
    wire        word_pop;
    wire        data_done;
    wire        restart_drained;

    // Frame error counts
    reg  [7:0]  frame_corrected;
    reg  [7:0]  frame_uncorrectable;

    // Serializer input
    reg         serializer_valid;
    reg         serializer_is_word;
    reg         serializer_last;
    reg  [55:0] serializer_data;
    wire        serializer_ready;
    wire        serializer_empty;
    wire        serializer_clear;


    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : g_sequence
            framer_sequence_copy u_copy (
                .clk               (clk),
                .rst_n             (rst_n),
                .start_ok          (start_ok),
                .freeze_done       (freeze_done),
                .serializer_empty  (serializer_empty),
                .lane_present      (lane_present),
                .table_issued      (table_issued),
                .table_outstanding (table_outstanding),
                .data_done         (data_done),
                .frame_left        (frame_left),
                .link_restart      (link_restart),
                .restart_drained   (restart_drained),
                .sequence_copies   (sequence_copies),
                .sequencer         (sequence_copies[14*copy +: 14]),
                .voted             (sequence_voted[copy]),
                .disagree          (sequence_disagree[copy])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vote_disagree <= 1'b0;
        end else begin
            vote_disagree <= |sequence_disagree;
        end
    end

    assign state = sequence_voted[0][13:10];
    assign lane = sequence_voted[0][9:8];
    assign frame = sequence_voted[0][7:0];

    assign send_frame = frame;
    assign send_busy = (state != IDLE);

    // Start condition
    // The bank controllers register the release before they update their past flags, so
    // the flags are read only from the third idle cycle on.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_age <= 2'd0;
        end else if (state != IDLE) begin
            idle_age <= 2'd0;
        end else if (idle_age != 2'd3) begin
            idle_age <= idle_age + 2'd1;
        end
    end

    assign settled = (idle_age == 2'd3);
    assign all_closed = (lane_enable != 4'd0) & ((lane_past | ~lane_enable) == 4'hF);
    // A lane that holds unsent entries arms the timeout as well, or a lane whose expected
    // frame has wrapped round to S would hold its frames back for good.
    assign timer_running = |((lane_past | lane_holding) & lane_enable);
    assign timeout_limit = (timeout == 16'd0) ? 16'd1 : timeout;
    assign start_ok = settled & (all_closed | timer_expired);

    // Timeout in units of 16 cycles
    // The units are cleared in every cycle that the timer is stopped, so their gate opens
    // then too.
    wire timeout_clk;

    // Gates in front of reset flops also open while rst_n is low. A simulation that starts
    // in reset sees no falling edge of rst_n and clears those flops only on clock edges.
    clock_gate u_timeout_gate (
        .clk         (clk),
        .enable      (~settled | ~timer_running | (prescale == 4'hF) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (timeout_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prescale <= 4'd0;
            timer_expired <= 1'b0;
        end else if (!settled || !timer_running) begin
            prescale <= 4'd0;
            timer_expired <= 1'b0;
        end else begin
            prescale <= prescale + 4'd1;
            if (timeout_units >= timeout_limit) begin
                timer_expired <= 1'b1;
            end
        end
    end

    always @(posedge timeout_clk or negedge rst_n) begin
        if (!rst_n) begin
            timeout_units <= 16'd0;
        end else if (!settled || !timer_running) begin
            timeout_units <= 16'd0;
        end else if (prescale == 4'hF) begin
            timeout_units <= timeout_units + 16'd1;
        end
    end

    // Freeze
    // A bank controller acts on send_busy two cycles late and may queue the close of this
    // frame in that time, so the start waits until every close queue has been empty for
    // three cycles.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freeze_count <= 2'd0;
        end else if (state != FREEZE || close_pending != 4'd0) begin
            freeze_count <= 2'd0;
        end else if (freeze_count != 2'd3) begin
            freeze_count <= freeze_count + 2'd1;
        end
    end

    assign freeze_done = (freeze_count == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_present <= 4'd0;
        end else if (state == FREEZE && freeze_done) begin
            lane_present <= table_present;
        end
    end

    // Table entry of the current lane
    assign table_read_request = (state == ENTRY) & lane_present[lane] & ~table_issued;
    assign table_read_index = {frame[5:0], lane};
    assign table_invalidate = (state == RELEASE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_issued <= 1'b0;
            table_outstanding <= 1'b0;
        end else begin
            if (table_read_request && table_read_grant) begin
                table_issued <= 1'b1;
                table_outstanding <= 1'b1;
            end else if (state != ENTRY && state != RESTART) begin
                table_issued <= 1'b0;
            end else if (state == RESTART && !table_outstanding) begin
                table_issued <= 1'b0;
            end
            if (table_read_valid) begin
                table_outstanding <= 1'b0;
            end
        end
    end

    assign entry_ok = ~table_read_error & table_pointer_word[23] & (table_pointer_word[22:21] == frame[7:6]);
    assign entry_status = ~lane_enable[lane] ? 2'd3
                        : (~entry_ok | table_count_word[19]) ? 2'd2
                        : table_count_word[18] ? 2'd1
                        : 2'd0;

    // Lane entry registers, written only in the entry state
    wire entry_clk;

    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (state == ENTRY | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_status <= 2'd0;
            lane_words <= 11'd0;
            lane_start <= 10'd0;
            lane_dropped <= 7'd0;
            lane_regions <= 9'd0;
            lane_release[0] <= 11'd0;
            lane_release[1] <= 11'd0;
            lane_release[2] <= 11'd0;
            lane_release[3] <= 11'd0;
            lane_missing <= 4'd0;
        end else if (state == ENTRY && !lane_present[lane]) begin
            lane_status <= lane_enable[lane] ? 2'd2 : 2'd3;
            lane_words <= 11'd0;
            lane_dropped <= 7'd0;
            lane_regions <= 9'd0;
            lane_release[lane] <= 11'd0;
            lane_missing[lane] <= lane_enable[lane];
        end else if (state == ENTRY && table_read_valid) begin
            lane_status <= entry_status;
            lane_words <= entry_status[1] ? 11'd0 : table_pointer_word[20:10];
            lane_start <= table_pointer_word[9:0];
            lane_dropped <= (table_count_word[17:16] != 2'd0) ? 7'h7F : table_count_word[15:9];
            lane_regions <= table_count_word[8:0];
            lane_release[lane] <= entry_ok ? table_pointer_word[20:10] : 11'd0;
            lane_missing[lane] <= (entry_status == 2'd2);
        end
    end

    // Word reads, at most two words between request and serializer
    wire read_space;

    assign read_space = ({1'b0, outstanding} + {1'b0, word_fifo_count} < 3'd2);
    assign read_issue = (state == DATA) & (issued != lane_words) & read_space;
    assign word_read_request = read_issue ? (4'b0001 << lane) : 4'b0000;
    assign word_read_address = lane_start + issued[9:0];
    assign read_taken = read_issue;

    // Returned words are registered before the decode. Only one lane has reads in flight,
    // so the four returns are merged without the lane select.
    always @(*) begin
        returned_any = 1'b0;
        returned_merge = 64'd0;
        for (return_lane = 0; return_lane < 4; return_lane = return_lane + 1) begin
            returned_any = returned_any | word_read_valid[return_lane];
            returned_merge = returned_merge | (word_read_data[64*return_lane +: 64] & {64{word_read_valid[return_lane]}});
        end
    end

    wire returned_clk;

    clock_gate u_returned_gate (
        .clk         (clk),
        .enable      (returned_any | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (returned_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_return <= 1'b0;
        end else begin
            read_return <= returned_any;
        end
    end

    always @(posedge returned_clk or negedge rst_n) begin
        if (!rst_n) begin
            returned_word <= 64'd0;
        end else if (returned_any) begin
            returned_word <= returned_merge;
        end
    end

    secded_decode_64 u_decode (
        .codeword      (returned_word),
        .data          (decoded_word),
        .corrected     (decoded_corrected),
        .uncorrectable (decoded_uncorrectable)
    );

    assign word_push = read_return & (state == DATA);
    assign word_pop = (state == DATA) & (word_fifo_count != 2'd0) & serializer_ready;
    assign data_done = (issued == lane_words) & (outstanding == 2'd0) & (word_fifo_count == 2'd0);
    assign restart_drained = (outstanding == 2'd0) & ~table_outstanding;

    // Issued count
    // A read is issued only with room for its word, so the gate opens on read_space.
    wire issued_clk;

    clock_gate u_issued_gate (
        .clk         (clk),
        .enable      ((state != DATA) | read_space | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (issued_clk)
    );

    always @(posedge issued_clk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= 11'd0;
        end else if (state != DATA) begin
            issued <= 11'd0;
        end else if (read_taken) begin
            issued <= issued + 11'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 2'd0;
        end else begin
            case ({read_taken, read_return})
                2'b10: outstanding <= outstanding + 2'd1;
                2'b01: outstanding <= outstanding - 2'd1;
                default: begin
                end
            endcase
        end
    end

    // Word FIFO
    // A push needs read_return, so the enables leave out the state decode.
    wire word_clk_0;
    wire word_clk_1;

    clock_gate u_word_0_gate (
        .clk         (clk),
        .enable      (read_return | ((word_fifo_count != 2'd0) & serializer_ready) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (word_clk_0)
    );

    clock_gate u_word_1_gate (
        .clk         (clk),
        .enable      (read_return | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (word_clk_1)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_fifo_count <= 2'd0;
        end else if (state != DATA) begin
            word_fifo_count <= 2'd0;
        end else begin
            case ({word_push, word_pop})
                2'b10: begin
                    word_fifo_count <= word_fifo_count + 2'd1;
                end
                2'b01: begin
                    word_fifo_count <= word_fifo_count - 2'd1;
                end
                default: begin
                end
            endcase
        end
    end

    always @(posedge word_clk_0 or negedge rst_n) begin
        if (!rst_n) begin
            word_fifo_0 <= 56'd0;
        end else if (state == DATA) begin
            case ({word_push, word_pop})
                2'b10: begin
                    if (word_fifo_count == 2'd0) begin
                        word_fifo_0 <= decoded_word;
                    end
                end
                2'b01: begin
                    word_fifo_0 <= word_fifo_1;
                end
                2'b11: begin
                    if (word_fifo_count == 2'd1) begin
                        word_fifo_0 <= decoded_word;
                    end else begin
                        word_fifo_0 <= word_fifo_1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    always @(posedge word_clk_1 or negedge rst_n) begin
        if (!rst_n) begin
            word_fifo_1 <= 56'd0;
        end else if (state == DATA) begin
            case ({word_push, word_pop})
                2'b10: begin
                    if (word_fifo_count != 2'd0) begin
                        word_fifo_1 <= decoded_word;
                    end
                end
                2'b11: begin
                    if (word_fifo_count != 2'd1) begin
                        word_fifo_1 <= decoded_word;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Error counts
    // The counts load only on a word push or at a frame start, and a push needs
    // read_return, which keeps the decoder out of the gate enable.
    wire count_clk;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (read_return | (state == FREEZE) | (state == RESTART) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (count_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ecc_corrected <= 1'b0;
            ecc_uncorrectable <= 1'b0;
        end else begin
            // A table entry's error, counted while CONTROL bit 4 is set, joins the word's
            ecc_corrected <= (word_push & decoded_corrected)
                             | (table_count & table_decode_corrected);
            ecc_uncorrectable <= (word_push & decoded_uncorrectable)
                                 | (table_count & table_decode_uncorrectable);
        end
    end

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_corrected <= 8'd0;
            frame_uncorrectable <= 8'd0;
        end else begin
            if (state == FREEZE || state == RESTART) begin
                frame_corrected <= 8'd0;
                frame_uncorrectable <= 8'd0;
            end else begin
                if (word_push && decoded_corrected && frame_corrected != 8'hFF) begin
                    frame_corrected <= frame_corrected + 8'd1;
                end
                if (word_push && decoded_uncorrectable && frame_uncorrectable != 8'hFF) begin
                    frame_uncorrectable <= frame_uncorrectable + 8'd1;
                end
            end
        end
    end

    // Beats
    always @(*) begin
        serializer_valid = 1'b0;
        serializer_is_word = 1'b0;
        serializer_last = 1'b0;
        serializer_data = 56'd0;
        case (state)
            HEADER: begin
                serializer_valid = 1'b1;
                serializer_data[15:0] = {8'hFA, frame};
            end
            LANE_HEAD_0: begin
                serializer_valid = 1'b1;
                serializer_data[15:0] = {lane, lane_status, 1'b0, lane_words};
            end
            LANE_HEAD_1: begin
                serializer_valid = 1'b1;
                serializer_data[15:0] = {lane_dropped, lane_regions};
            end
            DATA: begin
                serializer_valid = (word_fifo_count != 2'd0);
                serializer_is_word = 1'b1;
                serializer_data = word_fifo_0;
            end
            TRAILER_0: begin
                serializer_valid = 1'b1;
                serializer_data[15:0] = {8'hFE, frame};
            end
            TRAILER_1: begin
                serializer_valid = 1'b1;
                serializer_last = 1'b1;
                serializer_data[15:0] = {frame_corrected, frame_uncorrectable};
            end
            default: begin
            end
        endcase
    end

    assign serializer_clear = (state == RESTART);

    beat_serializer u_serializer (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .clear      (serializer_clear),
        .in_valid   (serializer_valid),
        .in_is_word (serializer_is_word),
        .in_last    (serializer_last),
        .in_data    (serializer_data),
        .in_ready   (serializer_ready),
        .empty      (serializer_empty),
        .out_valid  (beat_valid),
        .out_data   (beat_data),
        .out_last   (beat_last),
        .out_ready  (beat_ready)
    );

    // Release
    assign release_frame = (state == RELEASE);

    // Assertions armed by the first reset
    // The assertions wait until a clock edge has seen the reset low, because before that the
    // state is arbitrary and the synchronized reset may read high. Synthesis leaves this
    // block out.
    reg assertions_armed;

    initial begin
        assertions_armed = 1'b0;
        @(posedge clk iff !rst_n);
        assertions_armed = 1'b1;
    end

    // The frame-left notice is cleared by a link reset, so it can only come while draining.
    always @(posedge clk) begin
        if (rst_n && assertions_armed) begin
            assert (!(frame_left && state != DRAIN))
                else $error("frame-left notice outside the drain state");
        end
    end

    assign release_count = {lane_release[3], lane_release[2], lane_release[1], lane_release[0]};
    assign frame_sent = (state == RELEASE);
    assign frame_lost = (state == RELEASE) ? lane_missing : 4'd0;

    // A table entry is decoded only in ENTRY and a word pushed only in DATA, so the two error
    // sources of the ECC event registers never meet in one cycle
    always @(posedge clk) begin
        if (rst_n && assertions_armed) begin
            assert (!(word_push && (table_decode_corrected || table_decode_uncorrectable)))
                else $error("a table entry was decoded in the cycle of a word push");
        end
    end

endmodule
