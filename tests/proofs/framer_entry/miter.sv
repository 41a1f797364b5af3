// The framer against its mutant whose lane entry registers load in every cycle of ENTRY.
// Sign-off's mutant holds that branch's condition at 1, and the entry registers' clock gate
// opens only in ENTRY, so on the proofs' single clock the condition becomes state == ENTRY.
module framer_entry_miter #(
    parameter ENABLE_CHANGE = 0
) (
    input wire         clk,
    input wire         core_rst_n,
    input wire [3:0]   lane_enable,
    input wire [15:0]  timeout,
    input wire [3:0]   lane_past,
    input wire [3:0]   lane_holding,
    input wire [3:0]   close_pending,
    input wire [3:0]   word_read_valid,
    input wire [255:0] word_read_data,
    input wire [3:0]   table_present,
    input wire         table_grant,
    input wire         table_return,
    input wire [23:0]  table_pointer_next,
    input wire [23:0]  table_count_next,
    input wire         table_error_next,
    input wire         table_count,
    input wire         table_decode_corrected,
    input wire         table_decode_uncorrectable,
    input wire         beat_ready,
    input wire         frame_left,
    input wire         link_restart
);

    // Frame table
    // One read at a time, answered a cycle or more after its grant, with the entry held
    // between answers, as frame_table's read return does (task table).
    wire        table_read_request;
    wire [7:0]  table_read_index;
    wire        table_read_grant;
    reg         table_pending = 1'b0;
    reg         table_read_valid = 1'b0;
    reg  [23:0] table_pointer_word = 24'd0;
    reg  [23:0] table_count_word = 24'd0;
    reg         table_read_error = 1'b0;

    assign table_read_grant = table_read_request & table_grant & ~table_pending;

    always @(posedge clk) begin
        table_read_valid <= table_pending & table_return;
        if (table_pending && table_return) begin
            table_pending <= 1'b0;
            table_pointer_word <= table_pointer_next;
            table_count_word <= table_count_next;
            table_read_error <= table_error_next;
        end else if (table_read_grant) begin
            table_pending <= 1'b1;
        end
    end

    // Core reset for the first cycles, then free
    reg [2:0] reset_cycles = 3'd0;
    reg       rst_n = 1'b0;

    always @(posedge clk) begin
        if (reset_cycles != 3'd4) begin
            reset_cycles <= reset_cycles + 3'd1;
        end
        rst_n <= (reset_cycles == 3'd4) & core_rst_n;
    end

    // Design and mutant
    wire [7:0]  design_send_frame;
    wire [7:0]  mutant_send_frame;
    wire        design_send_busy;
    wire        mutant_send_busy;
    wire        design_release;
    wire        mutant_release;
    wire [43:0] design_release_count;
    wire [43:0] mutant_release_count;
    wire [3:0]  design_word_request;
    wire [3:0]  mutant_word_request;
    wire [9:0]  design_word_address;
    wire [9:0]  mutant_word_address;
    wire        mutant_table_request;
    wire [7:0]  mutant_table_index;
    wire        design_invalidate;
    wire        mutant_invalidate;
    wire        design_beat_valid;
    wire        mutant_beat_valid;
    wire [15:0] design_beat_data;
    wire [15:0] mutant_beat_data;
    wire        design_beat_last;
    wire        mutant_beat_last;
    wire        design_corrected;
    wire        mutant_corrected;
    wire        design_uncorrectable;
    wire        mutant_uncorrectable;
    wire        design_sent;
    wire        mutant_sent;
    wire [3:0]  design_lost;
    wire [3:0]  mutant_lost;
    wire        design_disagree;
    wire        mutant_disagree;

    output_framer u_design (
        .clk                        (clk),
        .rst_n                      (rst_n),
        .test_mode                  (1'b0),
        .lane_enable                (lane_enable),
        .timeout                    (timeout),
        .lane_past                  (lane_past),
        .lane_holding               (lane_holding),
        .close_pending              (close_pending),
        .send_frame                 (design_send_frame),
        .send_busy                  (design_send_busy),
        .release_frame              (design_release),
        .release_count              (design_release_count),
        .word_read_request          (design_word_request),
        .word_read_address          (design_word_address),
        .word_read_valid            (word_read_valid),
        .word_read_data             (word_read_data),
        .table_present              (table_present),
        .table_read_request         (table_read_request),
        .table_read_index           (table_read_index),
        .table_read_grant           (table_read_grant),
        .table_read_valid           (table_read_valid),
        .table_pointer_word         (table_pointer_word),
        .table_count_word           (table_count_word),
        .table_read_error           (table_read_error),
        .table_count                (table_count),
        .table_decode_corrected     (table_decode_corrected),
        .table_decode_uncorrectable (table_decode_uncorrectable),
        .table_invalidate           (design_invalidate),
        .beat_valid                 (design_beat_valid),
        .beat_data                  (design_beat_data),
        .beat_last                  (design_beat_last),
        .beat_ready                 (beat_ready),
        .frame_left                 (frame_left),
        .link_restart               (link_restart),
        .ecc_corrected              (design_corrected),
        .ecc_uncorrectable          (design_uncorrectable),
        .frame_sent                 (design_sent),
        .frame_lost                 (design_lost),
        .vote_disagree              (design_disagree)
    );

    output_framer_mutant u_mutant (
        .clk                        (clk),
        .rst_n                      (rst_n),
        .test_mode                  (1'b0),
        .lane_enable                (lane_enable),
        .timeout                    (timeout),
        .lane_past                  (lane_past),
        .lane_holding               (lane_holding),
        .close_pending              (close_pending),
        .send_frame                 (mutant_send_frame),
        .send_busy                  (mutant_send_busy),
        .release_frame              (mutant_release),
        .release_count              (mutant_release_count),
        .word_read_request          (mutant_word_request),
        .word_read_address          (mutant_word_address),
        .word_read_valid            (word_read_valid),
        .word_read_data             (word_read_data),
        .table_present              (table_present),
        .table_read_request         (mutant_table_request),
        .table_read_index           (mutant_table_index),
        .table_read_grant           (table_read_grant),
        .table_read_valid           (table_read_valid),
        .table_pointer_word         (table_pointer_word),
        .table_count_word           (table_count_word),
        .table_read_error           (table_read_error),
        .table_count                (table_count),
        .table_decode_corrected     (table_decode_corrected),
        .table_decode_uncorrectable (table_decode_uncorrectable),
        .table_invalidate           (mutant_invalidate),
        .beat_valid                 (mutant_beat_valid),
        .beat_data                  (mutant_beat_data),
        .beat_last                  (mutant_beat_last),
        .beat_ready                 (beat_ready),
        .frame_left                 (frame_left),
        .link_restart               (link_restart),
        .ecc_corrected              (mutant_corrected),
        .ecc_uncorrectable          (mutant_uncorrectable),
        .frame_sent                 (mutant_sent),
        .frame_lost                 (mutant_lost),
        .vote_disagree              (mutant_disagree)
    );

    // Lane enables in the cycle after a table entry returns
    // The mutant takes the entry a second time in that cycle, with the enable bits of that
    // cycle. The bad task lets CONTROL change there and must find the lane header differ.
    reg [3:0] enable_last = 4'd0;
    reg       return_last = 1'b0;

    always @(posedge clk) begin
        enable_last <= lane_enable;
        return_last <= table_read_valid;
    end

    always @(*) begin
        if (!ENABLE_CHANGE && return_last) begin
            assume (lane_enable == enable_last);
        end
    end

    // Every output the same, the word address while a word is requested and the release
    // counts in the cycle of the release, when the bank controllers take them
    always @(*) begin
        if (rst_n) begin
            assert (design_send_frame == mutant_send_frame);
            assert (design_send_busy == mutant_send_busy);
            assert (design_release == mutant_release);
            assert (!design_release || design_release_count == mutant_release_count);
            assert (design_word_request == mutant_word_request);
            assert (design_word_request == 4'd0 || design_word_address == mutant_word_address);
            assert (table_read_request == mutant_table_request);
            assert (table_read_index == mutant_table_index);
            assert (design_invalidate == mutant_invalidate);
            assert (design_beat_valid == mutant_beat_valid);
            assert (design_beat_data == mutant_beat_data);
            assert (design_beat_last == mutant_beat_last);
            assert (design_corrected == mutant_corrected);
            assert (design_uncorrectable == mutant_uncorrectable);
            assert (design_sent == mutant_sent);
            assert (design_lost == mutant_lost);
            assert (design_disagree == mutant_disagree);
        end
    end

    // A lane header with a word count, sent after an entry came back
    always @(*) begin
        cover (rst_n && return_last && design_send_busy && design_beat_valid && design_beat_data[10:0] != 11'd0);
    end

endmodule
