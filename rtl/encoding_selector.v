// Encoding selector. From the region totals it picks the shortest form (address list
// 16 + 8h bits, run list 16 + 12r, raw bitmap 272, ties in that order), forms the header,
// and then commits the region to the readout or drops it, as the bank controller's admit
// says. Frame trailers and cut regions wait in a queue, each entry tagged with the number
// of regions filled before it, so a trailer reaches the packer once those regions are
// packed and never holds up the FIFO, and a region is decided only after the entries
// ahead of it have left.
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
    wire [10:0] queue_entry [0:QUEUE_DEPTH-1];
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
    assign address_cost = {hits_total, 1'b0};
    assign run_cost = {2'b00, runs_total} + {1'b0, runs_total, 1'b0};
    assign address_wins = (hits_total <= 9'd32) & (address_cost <= run_cost);
    assign run_wins = (runs_total <= 8'd21) & (run_cost < address_cost);
    assign kind = address_wins ? KIND_ADDRESS : run_wins ? KIND_RUN : KIND_RAW;
    assign count = address_wins ? hits_total[5:0] : run_wins ? runs_total[5:0] : 6'd0;

    // Selection and header
    wire selected_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            selected <= 1'b0;
        end else begin
            if (totals_valid) begin
                selected <= 1'b1;
            end else if (decide) begin
                selected <= 1'b0;
            end
        end
    end

    // Gates in front of reset flops also open while rst_n is low. A simulation that starts
    // in reset sees no falling edge of rst_n and clears those flops only on clock edges.
    clock_gate u_selected_gate (
        .clk         (clk),
        .enable      (totals_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (selected_clk)
    );

    always @(posedge selected_clk or negedge rst_n) begin
        if (!rst_n) begin
            selected_kind <= KIND_ADDRESS;
            selected_header <= 16'd0;
            selected_buffer <= 1'b0;
        end else if (totals_valid) begin
            selected_kind <= kind;
            selected_header <= {kind, totals_address, count};
            selected_buffer <= totals_buffer;
        end
    end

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

    always @(posedge clk) begin
        if (rst_n && assertions_armed) begin
            assert (!(totals_valid && selected && !decide)) else $error("region selected while the previous one waits");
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
        end else begin
            region_commit <= decide & admit;
            region_drop <= decide & ~admit;
        end
    end

    // The commit gate opens for as long as a region is selected, which keeps the queue
    // head and the engine state out of its enable.
    wire commit_clk;

    clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (selected | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (commit_clk)
    );

    always @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_kind <= KIND_ADDRESS;
            commit_header <= 16'd0;
            commit_buffer <= 1'b0;
        end else if (decide) begin
            commit_kind <= selected_kind;
            commit_header <= selected_header;
            commit_buffer <= selected_buffer;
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

    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < QUEUE_DEPTH; entry_index = entry_index + 1) begin : entries
            wire        entry_clk;
            reg  [10:0] entry;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (queue_push & (queue_write[QUEUE_DEPTH_LOG2-1:0] == entry_index)),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (queue_push && queue_write[QUEUE_DEPTH_LOG2-1:0] == entry_index) begin
                    entry <= {region_cut, filled_count, trailer_frame_in};
                end
            end

            assign queue_entry[entry_index] = entry;
        end
    endgenerate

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
        if (rst_n && assertions_armed) begin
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
            cut_drop <= 1'b0;
        end else begin
            flush <= trailer_issue;
            cut_drop <= cut_issue;
            if (trailer_issue) begin
                trailer_age <= 3'd1;
            end else if (trailer_age != 3'd7) begin
                trailer_age <= trailer_age + 3'd1;
            end
        end
    end

    // The flush gate opens while the queue holds an entry and the trailer spacing allows
    // an issue. The pointers are compared directly, not through the count, and the queue
    // head is left out, to keep the enable short.
    wire flush_clk;

    clock_gate u_flush_gate (
        .clk         (clk),
        .enable      ((queue_write != queue_read) & trailer_age[2] | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (flush_clk)
    );

    always @(posedge flush_clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_frame <= 8'd0;
        end else if (trailer_issue) begin
            flush_frame <= head[7:0];
        end
    end

endmodule
