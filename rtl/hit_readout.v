// Hit readout of a committed region. For an address list or a run list it walks the
// nonzero rows in order: one stage fetches the next nonzero row from the buffer while the
// other takes up to HITS_PER_CYCLE hits (or up to two runs) from the current row each
// cycle. Runs are paired from the run starts and run ends of the row. The raw form is
// sent as eight fields of four bitmap bytes. Both buffers come in, and the buffer being
// read is folded into one-hot row and word selects, so no single select fans out to the
// whole buffer.
module hit_readout #(
    parameter HITS_PER_CYCLE = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         start,
    input  wire [1:0]   kind,
    input  wire         buffer,
    input  wire [511:0] bitmaps,
    input  wire [15:0]  rows,
    output reg          field_valid,
    output reg  [31:0]  field_data,
    output reg  [5:0]   field_length,
    output wire         busy,
    output reg          done
);

    localparam RUNS_PER_CYCLE = (HITS_PER_CYCLE > 1) ? 2 : 1;
    localparam [4:0] HIT_PICKS = HITS_PER_CYCLE;
    localparam [4:0] RUN_PICKS = RUNS_PER_CYCLE;
    localparam KIND_RUN = 2'd1;
    localparam KIND_RAW = 2'd2;

    function automatic [15:0] lowest_bit;
        input [15:0] vector;
        integer position;
        reg below;
        begin
            below = 1'b0;
            for (position = 0; position < 16; position = position + 1) begin
                lowest_bit[position] = vector[position] & ~below;
                below = below | vector[position];
            end
        end
    endfunction

    function automatic [3:0] encode;
        input [15:0] onehot;
        integer position;
        begin
            encode = 4'd0;
            for (position = 0; position < 16; position = position + 1) begin
                if (onehot[position]) begin
                    encode = encode | position[3:0];
                end
            end
        end
    endfunction

    reg         active;
    reg         buffer_select;
    reg         run_mode;
    reg         raw_mode;
    reg  [15:0] rows_left;
    reg  [2:0]  raw_word;
    reg  [15:0] raw_pick;

    reg         fetch_valid;
    reg  [3:0]  fetch_index;
    reg  [15:0] fetch_primary;
    reg  [15:0] fetch_secondary;

    reg         row_valid;
    reg  [3:0]  row_index;
    reg  [15:0] row_primary;
    reg  [15:0] row_secondary;

    assign busy = active;

    // Next nonzero row
    // The lowest remaining row is kept one-hot in a register, so the priority encoder is
    // not in series with the wide row multiplexer. It is first found in the cycle after
    // the start.
    reg  [15:0] next_row;
    reg  [31:0] next_pick;
    wire [15:0] rows_after;
    wire [15:0] rows_after_lowest;
    wire [15:0] rows_left_lowest;
    wire [15:0] next_bits;
    wire [15:0] next_starts;
    wire [15:0] next_ends;
    reg  [15:0] next_bits_or;
    integer     row_position;

    assign rows_after = rows_left & ~next_row;
    assign rows_after_lowest = lowest_bit(rows_after);
    assign rows_left_lowest = lowest_bit(rows_left);

    always @(*) begin
        next_bits_or = 16'd0;
        for (row_position = 0; row_position < 32; row_position = row_position + 1) begin
            next_bits_or = next_bits_or | ({16{next_pick[row_position]}} & bitmaps[row_position * 16 +: 16]);
        end
    end

    assign next_bits = next_bits_or;
    assign next_starts = next_bits & ~{next_bits[14:0], 1'b0};
    assign next_ends = next_bits & ~{1'b0, next_bits[15:1]};

    // Take hits or runs from the current row
    wire [15:0] primary_left [0:HITS_PER_CYCLE];
    wire [15:0] secondary_left [0:HITS_PER_CYCLE];
    wire [15:0] primary_pick [0:HITS_PER_CYCLE-1];
    wire [15:0] secondary_pick [0:HITS_PER_CYCLE-1];

    assign primary_left[0] = row_primary;
    assign secondary_left[0] = row_secondary;

    genvar pick;
    generate
        for (pick = 0; pick < HITS_PER_CYCLE; pick = pick + 1) begin : picks
            wire used;

            assign used = (pick < RUNS_PER_CYCLE) ? 1'b1 : ~run_mode;
            assign primary_pick[pick] = lowest_bit(primary_left[pick]) & {16{used}};
            assign secondary_pick[pick] = lowest_bit(secondary_left[pick]) & {16{used}};
            assign primary_left[pick + 1] = primary_left[pick] & ~primary_pick[pick];
            assign secondary_left[pick + 1] = secondary_left[pick] & ~secondary_pick[pick];
        end
    endgenerate

    // Row end from a count of the items left, which keeps the cascade of picks out of
    // the load decisions
    reg  [4:0]  row_count;
    reg  [4:0]  fetch_count;
    wire [4:0]  pick_limit;
    wire        row_finished;
    integer     count_index;

    always @(*) begin
        fetch_count = 5'd0;
        for (count_index = 0; count_index < 16; count_index = count_index + 1) begin
            fetch_count = fetch_count + {4'd0, fetch_primary[count_index]};
        end
    end

    assign pick_limit = run_mode ? RUN_PICKS : HIT_PICKS;
    assign row_finished = (row_count <= pick_limit);

    // Field from the picks, most significant item first
    reg  [31:0] row_field;
    reg  [5:0]  row_length;
    reg  [3:0]  first_column;
    reg  [3:0]  last_column;
    integer     item;

    always @(*) begin
        row_field = 32'd0;
        row_length = 6'd0;
        first_column = 4'd0;
        last_column = 4'd0;
        for (item = 0; item < HITS_PER_CYCLE; item = item + 1) begin
            first_column = encode(primary_pick[item]);
            last_column = encode(secondary_pick[item]);
            if (primary_pick[item] != 16'd0) begin
                if (run_mode) begin
                    row_field[31 - 12 * item -: 12] = {row_index, first_column, last_column - first_column};
                    row_length = row_length + 6'd12;
                end else begin
                    row_field[31 - 8 * item -: 8] = {row_index, first_column};
                    row_length = row_length + 6'd8;
                end
            end
        end
    end

    // Raw bytes in arrival order
    reg  [31:0] raw_field;
    integer     word_position;

    always @(*) begin
        raw_field = 32'd0;
        for (word_position = 0; word_position < 16; word_position = word_position + 1) begin
            raw_field = raw_field | ({32{raw_pick[word_position]}} &
                                     {bitmaps[word_position * 32 +: 8], bitmaps[word_position * 32 + 8 +: 8],
                                      bitmaps[word_position * 32 + 16 +: 8], bitmaps[word_position * 32 + 24 +: 8]});
        end
    end

    // Sequencing
    wire row_load;
    wire fetch_load;
    wire list_finished;
    wire raw_finished;

    assign row_load = fetch_valid & (~row_valid | row_finished);
    assign fetch_load = active & ~raw_mode & (~fetch_valid | row_load) & (next_row != 16'd0);
    assign list_finished = active & ~raw_mode & (rows_left == 16'd0) & ~fetch_valid & (~row_valid | row_finished);
    assign raw_finished = active & raw_mode & (raw_word == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= list_finished | raw_finished;
            if (start) begin
                active <= 1'b1;
            end else if (list_finished | raw_finished) begin
                active <= 1'b0;
            end
        end
    end

    // Row search and fetch
    wire fetch_clk;

    // Gates in front of reset flops also open while rst_n is low. A simulation that starts
    // in reset sees no falling edge of rst_n and clears those flops only on clock edges.
    clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (start | fetch_load | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (fetch_clk)
    );

    always @(posedge fetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_select <= 1'b0;
            run_mode <= 1'b0;
            raw_mode <= 1'b0;
            rows_left <= 16'd0;
        end else if (start) begin
            buffer_select <= buffer;
            run_mode <= (kind == KIND_RUN);
            raw_mode <= (kind == KIND_RAW);
            rows_left <= (kind == KIND_RAW) ? 16'd0 : rows;
        end else if (fetch_load) begin
            rows_left <= rows_after;
        end
    end

    always @(posedge fetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_index <= 4'd0;
            fetch_primary <= 16'd0;
            fetch_secondary <= 16'd0;
        end else if (fetch_load) begin
            fetch_index <= encode(next_row);
            fetch_primary <= run_mode ? next_starts : next_bits;
            fetch_secondary <= run_mode ? next_ends : 16'd0;
        end
    end

    // Next row
    // This search has no gate, because it loads in every cycle with no row found, idle
    // cycles included.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_row <= 16'd0;
            next_pick <= 32'd0;
        end else if (start) begin
            next_row <= 16'd0;
            next_pick <= 32'd0;
        end else if (fetch_load) begin
            next_row <= rows_after_lowest;
            next_pick <= buffer_select ? {rows_after_lowest, 16'd0} : {16'd0, rows_after_lowest};
        end else if (next_row == 16'd0) begin
            next_row <= rows_left_lowest;
            next_pick <= buffer_select ? {rows_left_lowest, 16'd0} : {16'd0, rows_left_lowest};
        end
    end

    // Raw words
    wire raw_clk;

    clock_gate u_raw_gate (
        .clk         (clk),
        .enable      (start | (active & raw_mode) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (raw_clk)
    );

    always @(posedge raw_clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_word <= 3'd0;
            raw_pick <= 16'd0;
        end else if (start) begin
            raw_word <= 3'd0;
            raw_pick <= buffer ? 16'h0100 : 16'h0001;
        end else if (active & raw_mode) begin
            raw_word <= raw_word + 3'd1;
            raw_pick <= {raw_pick[14:0], 1'b0};
        end
    end

    // Current row
    // The row gate opens while either stage holds a row, a superset of its loads that
    // comes straight from the two valid flags.
    wire row_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            row_valid <= 1'b0;
        end else begin
            if (fetch_load) begin
                fetch_valid <= 1'b1;
            end else if (row_load) begin
                fetch_valid <= 1'b0;
            end
            if (row_load) begin
                row_valid <= 1'b1;
            end else if (row_valid) begin
                row_valid <= ~row_finished;
            end
        end
    end

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (fetch_valid | row_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_index <= 4'd0;
            row_primary <= 16'd0;
            row_secondary <= 16'd0;
            row_count <= 5'd0;
        end else if (row_load) begin
            row_index <= fetch_index;
            row_primary <= fetch_primary;
            row_secondary <= fetch_secondary;
            row_count <= fetch_count;
        end else if (row_valid) begin
            row_count <= row_count - pick_limit;
            row_primary <= primary_left[HITS_PER_CYCLE];
            row_secondary <= secondary_left[HITS_PER_CYCLE];
        end
    end

    // Registered field to the packer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_valid <= 1'b0;
            field_data <= 32'd0;
            field_length <= 6'd0;
        end else begin
            field_valid <= row_valid | (active & raw_mode);
            field_data <= raw_mode ? raw_field : row_field;
            field_length <= raw_mode ? 6'd32 : row_length;
        end
    end

endmodule
