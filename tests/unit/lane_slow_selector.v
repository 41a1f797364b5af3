// Encoding selector with three extra cycles of latency, for the commit latency check only
module encoding_selector (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        totals_valid,
    input  wire [8:0]  hits_total,
    input  wire [7:0]  runs_total,
    input  wire        totals_buffer,
    input  wire [7:0]  totals_address,
    input  wire        last_byte_read,
    input  wire        trailer_read,
    input  wire [7:0]  trailer_frame_in,

    input  wire        admit,
    input  wire        engine_idle,

    output reg         region_commit,
    output reg         region_drop,
    output reg  [1:0]  commit_kind,
    output reg  [15:0] commit_header,
    output reg         commit_buffer,
    output reg         flush,
    output reg  [7:0]  flush_frame,
    output reg         trailer_pending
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

    wire [9:0] address_cost;
    wire [9:0] run_cost;
    wire       address_wins;
    wire       run_wins;
    wire [1:0] kind;
    wire [5:0] count;
    wire       decide;
    wire       trailer_ahead;
    wire       flush_now;

    reg        selected;
    reg  [1:0] selected_kind;
    reg  [15:0] selected_header;
    reg        selected_buffer;
    reg        region_closing;
    reg        trailer_behind;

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
    // A trailer read before this region's last byte goes first.
    assign trailer_ahead = trailer_pending & ~trailer_behind;
    assign decide = selected & engine_idle & ~trailer_ahead;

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

    // Trailer queue
    assign flush_now = trailer_ahead & engine_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_closing <= 1'b0;
            trailer_pending <= 1'b0;
            trailer_behind <= 1'b0;
            flush <= 1'b0;
            flush_frame <= 8'd0;
        end else begin
            flush <= flush_now;
            if (last_byte_read) begin
                region_closing <= 1'b1;
            end else if (decide) begin
                region_closing <= 1'b0;
            end
            if (trailer_read) begin
                trailer_pending <= 1'b1;
                trailer_behind <= region_closing & ~decide;
                flush_frame <= trailer_frame_in;
            end else begin
                if (flush_now) begin
                    trailer_pending <= 1'b0;
                end
                if (decide) begin
                    trailer_behind <= 1'b0;
                end
            end
        end
    end

endmodule
