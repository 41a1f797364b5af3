// Encoding selector with three extra cycles of latency, for the commit latency check only
module encoding_selector #(
    parameter QUEUE_DEPTH_LOG2 = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        totals_valid,
    input  wire [8:0]  hits_total,
    input  wire [7:0]  runs_total,
    input  wire        totals_buffer,
    input  wire [7:0]  totals_address,
    input  wire        last_byte_read,
    input  wire        trailer_read,
    input  wire [7:0]  trailer_frame_in,
    input  wire        region_cut,
    input  wire        readout_done,

    input  wire        admit,
    input  wire        engine_idle,

    output reg         region_commit,
    output reg         region_drop,
    output reg  [1:0]  commit_kind,
    output reg  [15:0] commit_header,
    output reg         commit_buffer,
    output reg         cut_drop,
    output reg         flush,
    output reg  [7:0]  flush_frame,
    output wire        queue_hold
);

    // Three extra stages between the totals and the selection
    reg  [26:0] delay_line [0:2];
    wire        late_totals_valid;
    wire [8:0]  late_hits_total;
    wire [7:0]  late_runs_total;
    wire        late_totals_buffer;
    wire [7:0]  late_totals_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_line[0] <= 27'd0;
            delay_line[1] <= 27'd0;
            delay_line[2] <= 27'd0;
        end else begin
            delay_line[0] <= {totals_valid, hits_total, runs_total, totals_buffer, totals_address};
            delay_line[1] <= delay_line[0];
            delay_line[2] <= delay_line[1];
        end
    end

    assign {late_totals_valid, late_hits_total, late_runs_total, late_totals_buffer, late_totals_address} = delay_line[2];

    localparam KIND_ADDRESS = 2'd0;
    localparam KIND_RUN = 2'd1;
    localparam KIND_RAW = 2'd2;
    localparam QUEUE_DEPTH = 1 << QUEUE_DEPTH_LOG2;

    wire [9:0] address_cost;
    wire [9:0] run_cost;
    wire       address_wins;
    wire       run_wins;
    wire [1:0] kind;
    wire [5:0] count;
    wire       decide;

    reg        selected;
    reg  [1:0] selected_kind;
    reg  [15:0] selected_header;
    reg        selected_buffer;

    // Region counts, modulo 4
    // At most two regions are filled and not yet packed, one in each assembler buffer,
    // so two bits tell every tag apart.
    reg  [1:0] filled_count;
    reg  [1:0] decided_count;
    reg  [1:0] packed_count;

    // Queue of trailers and cuts
    reg  [10:0] queue_entry [0:QUEUE_DEPTH-1];
    reg  [QUEUE_DEPTH_LOG2:0] queue_write;
    reg  [QUEUE_DEPTH_LOG2:0] queue_read;
    wire [QUEUE_DEPTH_LOG2:0] queue_count;
    wire        queue_push;
    wire        queue_pop;
    wire        queue_empty;
    wire [10:0] head;
    wire        head_cut;
    wire [1:0]  head_tag;
    wire        region_waits;
    wire        trailer_issue;
    wire        cut_issue;
    reg  [2:0]  trailer_age;

    // Compare in units of 4 bits, 2h against 3r
    assign address_cost = {late_hits_total, 1'b0};
    assign run_cost = {2'b00, late_runs_total} + {1'b0, late_runs_total, 1'b0};
    assign address_wins = (late_hits_total <= 9'd32) & (address_cost <= run_cost);
    assign run_wins = (late_runs_total <= 8'd21) & (run_cost < address_cost);
    assign kind = address_wins ? KIND_ADDRESS : run_wins ? KIND_RUN : KIND_RAW;
    assign count = address_wins ? late_hits_total[5:0] : run_wins ? late_runs_total[5:0] : 6'd0;

    // Selection and header
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            selected <= 1'b0;
            selected_kind <= KIND_ADDRESS;
            selected_header <= 16'd0;
            selected_buffer <= 1'b0;
        end else begin
            if (late_totals_valid) begin
                selected <= 1'b1;
                selected_kind <= kind;
                selected_header <= {kind, late_totals_address, count};
                selected_buffer <= late_totals_buffer;
            end else if (decide) begin
                selected <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(late_totals_valid && selected && !decide)) else $error("region selected while the previous one waits");
        end
    end

    // Commit or drop
    // The bank controller's admit follows a trailer two cycles after trailer_valid, and
    // it resets its frame counts in the cycle after, so a region is decided no sooner
    // than 7 cycles after its trailer is issued.
    assign region_waits = ~queue_empty & (head_tag == decided_count);
    assign decide = selected & engine_idle & ~region_waits & (trailer_age == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_commit <= 1'b0;
            region_drop <= 1'b0;
            commit_kind <= KIND_ADDRESS;
            commit_header <= 16'd0;
            commit_buffer <= 1'b0;
        end else begin
            region_commit <= decide & admit;
            region_drop <= decide & ~admit;
            if (decide) begin
                commit_kind <= selected_kind;
                commit_header <= selected_header;
                commit_buffer <= selected_buffer;
            end
        end
    end

    // Region counts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled_count <= 2'd0;
            decided_count <= 2'd0;
            packed_count <= 2'd0;
        end else begin
            if (last_byte_read) begin
                filled_count <= filled_count + 2'd1;
            end
            if (decide) begin
                decided_count <= decided_count + 2'd1;
            end
            if (readout_done || region_drop) begin
                packed_count <= packed_count + 2'd1;
            end
        end
    end

    // Queue entries
    // Entry: cut flag, regions filled before it, frame number.
    assign queue_count = queue_write - queue_read;
    assign queue_empty = (queue_count == {(QUEUE_DEPTH_LOG2 + 1){1'b0}});
    assign queue_push = trailer_read | region_cut;
    assign queue_hold = (queue_count >= QUEUE_DEPTH - 2);
    assign head = queue_entry[queue_read[QUEUE_DEPTH_LOG2-1:0]];
    assign head_cut = head[10];
    assign head_tag = head[9:8];

    always @(posedge clk) begin
        if (queue_push) begin
            queue_entry[queue_write[QUEUE_DEPTH_LOG2-1:0]] <= {region_cut, filled_count, trailer_frame_in};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= {(QUEUE_DEPTH_LOG2 + 1){1'b0}};
            queue_read <= {(QUEUE_DEPTH_LOG2 + 1){1'b0}};
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + {{QUEUE_DEPTH_LOG2{1'b0}}, 1'b1};
            end
            if (queue_pop) begin
                queue_read <= queue_read + {{QUEUE_DEPTH_LOG2{1'b0}}, 1'b1};
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(queue_push && queue_count == QUEUE_DEPTH)) else $error("trailer queue overflow");
            assert (!(trailer_read && region_cut)) else $error("trailer and cut in one cycle");
            assert (!(trailer_issue && decide)) else $error("trailer and region decided in one cycle");
            assert (!(readout_done && region_drop)) else $error("readout end and drop in one cycle");
        end
    end

    // Trailer and cut issue
    // A trailer leaves once every region filled before it is packed, at least 4 cycles
    // after the one before, because the bank controller's close queue takes one close of
    // a lane every 4 cycles. A cut counts as a dropped region of the frame it came in, so
    // it follows the trailer ahead of it by 6 cycles, which puts its drop pulse after the
    // bank controller has seen that trailer.
    assign trailer_issue = ~queue_empty & ~head_cut & (head_tag == packed_count) & (trailer_age >= 3'd4);
    assign cut_issue = ~queue_empty & head_cut & (trailer_age >= 3'd6) & ~decide;
    assign queue_pop = trailer_issue | cut_issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trailer_age <= 3'd7;
            flush <= 1'b0;
            flush_frame <= 8'd0;
            cut_drop <= 1'b0;
        end else begin
            flush <= trailer_issue;
            cut_drop <= cut_issue;
            if (trailer_issue) begin
                trailer_age <= 3'd1;
                flush_frame <= head[7:0];
            end else if (trailer_age != 3'd7) begin
                trailer_age <= trailer_age + 3'd1;
            end
        end
    end

endmodule
