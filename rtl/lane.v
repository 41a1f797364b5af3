// One sensor lane: link receiver, FIFO into the core clock, region assembler, encoding
// selector, hit readout and word packer. Regions and frame trailers leave in link order
// as 64-bit codewords and trailer tokens for the bank controller.
module lane #(
    parameter LANE = 0,
    parameter HITS_PER_CYCLE = 1
) (
    input  wire        link_clk,
    input  wire        link_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        fifo_read_clear_n,
    input  wire        link_reset_pulse,
    input  wire        test_mode,
    input  wire        lane_enable_link,
    input  wire        sensor_frame,
    input  wire [7:0]  sensor_data,
    input  wire        admit,
    output wire        word_valid,
    output wire [63:0] word_data,
    output wire        region_commit,
    output wire        region_drop,
    output wire        trailer_valid,
    output wire [7:0]  trailer_frame,
    output wire        framing_error
);

    // Link side
    wire       fifo_write;
    wire [9:0] fifo_write_data;
    wire       fifo_full;

    link_receiver u_receiver (
        .clk          (link_clk),
        .rst_n        (link_rst_n),
        .lane_enable  (lane_enable_link),
        .sensor_frame (sensor_frame),
        .sensor_data  (sensor_data),
        .fifo_write   (fifo_write),
        .fifo_data    (fifo_write_data),
        .fifo_full    (fifo_full)
    );

    wire       fifo_read;
    wire [9:0] fifo_read_data;
    wire       fifo_empty;

    // The core side clears at a core_clk edge two cycles after link_rst_n falls, through its
    // synchronizer, and shows empty from the cycle before, so the write pointer takes two
    // cycles more to match. A byte is then read before a link reset exactly when it would
    // have been with the clear straight from the pad.
    async_fifo #(
        .WIDTH                (10),
        .DEPTH_LOG2           (4),
        .WRITE_POINTER_STAGES (4)
    ) u_fifo (
        .test_mode    (test_mode),
        .write_clk    (link_clk),
        .write_rst_n  (link_rst_n),
        .write_clear_n (1'b1),
        .write_enable (fifo_write),
        .write_data   (fifo_write_data),
        .full         (fifo_full),
        .read_clk     (core_clk),
        .read_rst_n   (core_rst_n),
        .read_clear_n (fifo_read_clear_n),
        .read_enable  (fifo_read),
        .read_data    (fifo_read_data),
        .empty        (fifo_empty)
    );

    // Region assembly
    wire         queue_hold;
    wire [1:0]   release_buffer;
    wire         commit_buffer;
    wire [511:0] bitmaps;
    wire [15:0]  readout_rows;
    wire         last_byte_read;
    wire         totals_valid;
    wire [8:0]   hits_total;
    wire [7:0]   runs_total;
    wire         totals_buffer;
    wire [7:0]   totals_address;
    wire         trailer_read;
    wire [7:0]   trailer_read_frame;
    wire         region_cut;

    region_assembler u_assembler (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .link_reset_pulse (link_reset_pulse),
        .fifo_empty       (fifo_empty),
        .fifo_data        (fifo_read_data),
        .fifo_read        (fifo_read),
        .queue_hold       (queue_hold),
        .release_buffer   (release_buffer),
        .readout_buffer   (commit_buffer),
        .bitmaps          (bitmaps),
        .readout_rows     (readout_rows),
        .last_byte_read   (last_byte_read),
        .totals_valid     (totals_valid),
        .hits_total       (hits_total),
        .runs_total       (runs_total),
        .totals_buffer    (totals_buffer),
        .totals_address   (totals_address),
        .trailer_read     (trailer_read),
        .trailer_frame    (trailer_read_frame),
        .framing_error    (framing_error),
        .region_cut       (region_cut)
    );

    // Selection and commit
    wire        engine_idle;
    wire        selector_drop;
    wire        cut_drop;
    wire        readout_done;
    wire [1:0]  commit_kind;
    wire [15:0] commit_header;
    wire        flush;
    wire [7:0]  flush_frame;

    encoding_selector u_selector (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .totals_valid     (totals_valid),
        .hits_total       (hits_total),
        .runs_total       (runs_total),
        .totals_buffer    (totals_buffer),
        .totals_address   (totals_address),
        .last_byte_read   (last_byte_read),
        .trailer_read     (trailer_read),
        .trailer_frame_in (trailer_read_frame),
        .region_cut       (region_cut),
        .readout_done     (readout_done),
        .admit            (admit),
        .engine_idle      (engine_idle),
        .region_commit    (region_commit),
        .region_drop      (selector_drop),
        .commit_kind      (commit_kind),
        .commit_header    (commit_header),
        .commit_buffer    (commit_buffer),
        .cut_drop         (cut_drop),
        .flush            (flush),
        .flush_frame      (flush_frame),
        .queue_hold       (queue_hold)
    );

    // Readout of the committed region
    wire        readout_field_valid;
    wire [31:0] readout_field_data;
    wire [5:0]  readout_field_length;
    wire        readout_busy;

    hit_readout #(
        .HITS_PER_CYCLE (HITS_PER_CYCLE)
    ) u_readout (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .start        (region_commit),
        .kind         (commit_kind),
        .buffer       (commit_buffer),
        .bitmaps      (bitmaps),
        .rows         (readout_rows),
        .field_valid  (readout_field_valid),
        .field_data   (readout_field_data),
        .field_length (readout_field_length),
        .busy         (readout_busy),
        .done         (readout_done)
    );

    assign release_buffer[0] = (selector_drop | readout_done) & ~commit_buffer;
    assign release_buffer[1] = (selector_drop | readout_done) & commit_buffer;

    // Header first, then the payload
    wire        field_valid;
    wire [31:0] field_data;
    wire [5:0]  field_length;
    wire        packer_busy;

    assign field_valid = region_commit | readout_field_valid;
    assign field_data = region_commit ? {commit_header, 16'd0} : readout_field_data;
    assign field_length = region_commit ? 6'd16 : readout_field_length;

    word_packer u_packer (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .field_valid   (field_valid),
        .field_data    (field_data),
        .field_length  (field_length),
        .flush         (flush),
        .flush_frame   (flush_frame),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .trailer_valid (trailer_valid),
        .trailer_frame (trailer_frame),
        .busy          (packer_busy)
    );

    assign engine_idle = ~region_commit & ~flush & ~readout_busy & ~readout_field_valid & ~packer_busy;

    // Drop events
    // The selector never issues a cut in the cycle of an admit drop.
    assign region_drop = selector_drop | cut_drop;

    // Assertions armed by the first reset
    // The assertions wait until a clock edge has seen the reset low, because before that the
    // state is arbitrary and the synchronized reset may read high. Synthesis leaves this
    // block out.
    reg assertions_armed;

    initial begin
        assertions_armed = 1'b0;
        @(posedge core_clk iff !core_rst_n);
        assertions_armed = 1'b1;
    end

    always @(posedge core_clk) begin
        if (core_rst_n && assertions_armed) begin
            assert (!(selector_drop && cut_drop)) else $error("lane %0d: cut and admit drop in one cycle", LANE);
        end
    end

    // Commit latency
    // Counts the core clock edges from the FIFO read of a region's last bitmap byte to the
    // edge that registers its commit or drop, at most six. The read flag is one edge late.
    reg [3:0] commit_age;
    reg       commit_waiting;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            commit_age <= 4'd0;
            commit_waiting <= 1'b0;
        end else begin
            if (last_byte_read) begin
                commit_age <= 4'd1;
                commit_waiting <= 1'b1;
            end else if (region_commit || selector_drop) begin
                commit_waiting <= 1'b0;
            end else if (commit_waiting && commit_age != 4'd15) begin
                commit_age <= commit_age + 4'd1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_rst_n && assertions_armed && (region_commit || selector_drop)) begin
            assert (commit_waiting && commit_age <= 4'd6) else $error("lane %0d: commit %0d cycles after the last byte", LANE, commit_age);
        end
    end

endmodule
