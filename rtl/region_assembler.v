// Double-buffered region assembler. FIFO entries fill one buffer (address, 16 rows of 16
// pixels) while the other waits for its commit or is read out. Each row is written when
// its second byte arrives, and its hits and runs are counted in the next cycle and added
// to the region totals in the cycle after, so the totals are final two cycles after the
// last bitmap byte. A framing error, a stray record boundary or a link reset drops the
// region being filled. Trailers and cuts go to the selector's queue, and the FIFO waits
// only while that queue is nearly full.
module region_assembler (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         link_reset_pulse,

    input  wire         fifo_empty,
    input  wire [9:0]   fifo_data,
    output wire         fifo_read,

    input  wire         queue_hold,
    input  wire [1:0]   release_buffer,
    input  wire         readout_buffer,
    output wire [511:0] bitmaps,
    output wire [15:0]  readout_rows,

    output reg          last_byte_read,
    output reg          totals_valid,
    output reg  [8:0]   hits_total,
    output reg  [7:0]   runs_total,
    output reg          totals_buffer,
    output reg  [7:0]   totals_address,

    output reg          trailer_read,
    output reg  [7:0]   trailer_frame,
    output reg          framing_error,
    output reg          region_cut
);

    localparam TAG_ADDRESS = 2'd0;
    localparam TAG_BITMAP = 2'd1;
    localparam TAG_TRAILER = 2'd2;
    localparam TAG_ERROR = 2'd3;

    wire [1:0] head_tag;
    wire [7:0] head_byte;
    wire       head_allowed;
    wire       take_address;
    wire       take_bitmap;
    wire       take_trailer;
    wire       take_error;
    wire       trailer_cut;
    wire       row_write;
    wire       cut;

    reg        filling;
    reg        fill_select;
    reg  [4:0] byte_count;
    reg  [1:0] buffer_busy;
    reg  [7:0] first_byte;

    // Entry at the head of the FIFO
    assign head_tag = fifo_data[9:8];
    assign head_byte = fifo_data[7:0];
    // A trailer that meets a region still filling first cuts the region and is read in the
    // next cycle, so that the cut and the trailer reach the queue one at a time and in order.
    assign head_allowed = (head_tag == TAG_ADDRESS) ? ~buffer_busy[fill_select] & ~queue_hold :
                          (head_tag == TAG_TRAILER) ? ~filling & ~queue_hold :
                          (head_tag == TAG_ERROR) ? ~queue_hold :
                          1'b1;
    assign fifo_read = ~fifo_empty & head_allowed & ~link_reset_pulse;

    assign take_address = fifo_read & (head_tag == TAG_ADDRESS);
    assign take_bitmap = fifo_read & (head_tag == TAG_BITMAP) & filling;
    assign take_trailer = fifo_read & (head_tag == TAG_TRAILER);
    assign take_error = fifo_read & (head_tag == TAG_ERROR);
    assign trailer_cut = ~fifo_empty & (head_tag == TAG_TRAILER) & filling & ~queue_hold;
    assign row_write = take_bitmap & byte_count[0];
    assign cut = filling & (link_reset_pulse | take_address | trailer_cut | take_error);

    // Fill control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling <= 1'b0;
            fill_select <= 1'b0;
            byte_count <= 5'd0;
            buffer_busy <= 2'b00;
            last_byte_read <= 1'b0;
            trailer_read <= 1'b0;
            framing_error <= 1'b0;
            region_cut <= 1'b0;
        end else begin
            last_byte_read <= 1'b0;
            trailer_read <= take_trailer;
            framing_error <= take_error;
            region_cut <= cut;
            buffer_busy <= buffer_busy & ~release_buffer;
            if (take_address) begin
                filling <= 1'b1;
                byte_count <= 5'd0;
            end else if (cut) begin
                filling <= 1'b0;
            end else if (take_bitmap) begin
                byte_count <= byte_count + 5'd1;
                if (byte_count == 5'd31) begin
                    filling <= 1'b0;
                    fill_select <= ~fill_select;
                    buffer_busy[fill_select] <= 1'b1;
                    last_byte_read <= 1'b1;
                end
            end
        end
    end

    // Gate enables from the FIFO head alone
    // These leave out the read decision, which waits on the selector's queue count.
    wire head_address;
    wire head_bitmap;
    wire head_trailer;

    assign head_address = ~fifo_empty & (head_tag == TAG_ADDRESS);
    assign head_bitmap = ~fifo_empty & (head_tag == TAG_BITMAP);
    assign head_trailer = ~fifo_empty & (head_tag == TAG_TRAILER);

    // Trailer frame
    wire trailer_clk;

    // Gates in front of reset flops also open while rst_n is low. A simulation that starts
    // in reset sees no falling edge of rst_n and clears those flops only on clock edges.
    clock_gate u_trailer_gate (
        .clk         (clk),
        .enable      (head_trailer | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (trailer_clk)
    );

    always @(posedge trailer_clk or negedge rst_n) begin
        if (!rst_n) begin
            trailer_frame <= 8'd0;
        end else if (take_trailer) begin
            trailer_frame <= head_byte;
        end
    end

    // First byte of a row
    // A bitmap byte that is taken never meets a cut, so the fill control's order of
    // cases reduces to this condition.
    wire first_clk;

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (head_bitmap & ~byte_count[0] | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_byte <= 8'd0;
        end else if (take_bitmap && !byte_count[0]) begin
            first_byte <= head_byte;
        end
    end

    // Gated buffers
    // Rows and addresses are written a cycle after their FIFO read, from registers, to
    // keep the FIFO read logic out of the clock gate enables. Each row holds its 16
    // pixels and a nonzero flag for the readout's row search.
    reg         address_write;
    reg         address_buffer;
    reg  [7:0]  address_byte;
    reg  [15:0] count_row;
    reg         count_valid;
    reg  [3:0]  count_index;
    reg         count_buffer;
    wire [16:0] row_data;
    wire [16:0] row_value [0:31];
    wire [7:0]  address_value [0:1];
    wire        address_byte_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_write <= 1'b0;
        end else begin
            address_write <= take_address;
        end
    end

    clock_gate u_address_byte_gate (
        .clk         (clk),
        .enable      (head_address | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (address_byte_clk)
    );

    always @(posedge address_byte_clk or negedge rst_n) begin
        if (!rst_n) begin
            address_buffer <= 1'b0;
            address_byte <= 8'd0;
        end else if (take_address) begin
            address_buffer <= fill_select;
            address_byte <= head_byte;
        end
    end

    assign row_data = {|count_row, count_row};

    genvar buffer_index;
    genvar row_index;
    generate
        for (buffer_index = 0; buffer_index < 2; buffer_index = buffer_index + 1) begin : buffers
            wire       address_clk;
            reg  [7:0] address;

            clock_gate u_address_gate (
                .clk         (clk),
                .enable      (address_write & (address_buffer == buffer_index)),
                .test_enable (test_mode),
                .gated_clk   (address_clk)
            );

            always @(posedge address_clk) begin
                address <= address_byte;
            end

            assign address_value[buffer_index] = address;

            for (row_index = 0; row_index < 16; row_index = row_index + 1) begin : rows
                wire        row_clk;
                reg  [16:0] row;

                clock_gate u_row_gate (
                    .clk         (clk),
                    .enable      (count_valid & (count_buffer == buffer_index) & (count_index == row_index)),
                    .test_enable (test_mode),
                    .gated_clk   (row_clk)
                );

                always @(posedge row_clk) begin
                    row <= row_data;
                end

                assign row_value[buffer_index * 16 + row_index] = row;
            end
        end
    endgenerate

    // Both bitmaps, and the row flags of the buffer being read
    genvar view_index;
    generate
        for (view_index = 0; view_index < 16; view_index = view_index + 1) begin : view
            wire [16:0] row_0;
            wire [16:0] row_1;

            assign row_0 = row_value[view_index];
            assign row_1 = row_value[16 + view_index];
            assign readout_rows[view_index] = readout_buffer ? row_1[16] : row_0[16];
            assign bitmaps[view_index * 16 +: 16] = row_0[15:0];
            assign bitmaps[256 + view_index * 16 +: 16] = row_1[15:0];
        end
    endgenerate

    // Row counts
    reg         count_first;
    reg         count_last;
    reg  [4:0]  row_hits;
    reg  [3:0]  row_runs;
    reg         sum_valid;
    reg         sum_first;
    reg         sum_last;
    reg         sum_buffer;
    wire [15:0] run_starts;
    reg  [4:0]  hit_count;
    reg  [3:0]  start_count;
    integer     bit_index;
    wire        count_clk;
    wire        sum_clk;

    assign run_starts = count_row & ~{count_row[14:0], 1'b0};

    always @(*) begin
        hit_count = 5'd0;
        start_count = 4'd0;
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            hit_count = hit_count + {4'd0, count_row[bit_index]};
            start_count = start_count + {3'd0, run_starts[bit_index]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            count_valid <= row_write;
            sum_valid <= count_valid;
        end
    end

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (head_bitmap & byte_count[0] | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_row <= 16'd0;
            count_index <= 4'd0;
            count_first <= 1'b0;
            count_last <= 1'b0;
            count_buffer <= 1'b0;
        end else if (row_write) begin
            count_row <= {head_byte, first_byte};
            count_index <= byte_count[4:1];
            count_first <= (byte_count[4:1] == 4'd0);
            count_last <= (byte_count[4:1] == 4'd15);
            count_buffer <= fill_select;
        end
    end

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (count_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_hits <= 5'd0;
            row_runs <= 4'd0;
            sum_first <= 1'b0;
            sum_last <= 1'b0;
            sum_buffer <= 1'b0;
        end else if (count_valid) begin
            row_hits <= hit_count;
            row_runs <= start_count;
            sum_first <= count_first;
            sum_last <= count_last;
            sum_buffer <= count_buffer;
        end
    end

    // Region totals
    wire totals_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            totals_valid <= 1'b0;
        end else begin
            totals_valid <= sum_valid & sum_last;
        end
    end

    clock_gate u_totals_gate (
        .clk         (clk),
        .enable      (sum_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (totals_clk)
    );

    always @(posedge totals_clk or negedge rst_n) begin
        if (!rst_n) begin
            hits_total <= 9'd0;
            runs_total <= 8'd0;
            totals_buffer <= 1'b0;
            totals_address <= 8'd0;
        end else if (sum_valid) begin
            hits_total <= (sum_first ? 9'd0 : hits_total) + {4'd0, row_hits};
            runs_total <= (sum_first ? 8'd0 : runs_total) + {4'd0, row_runs};
            totals_buffer <= sum_buffer;
            totals_address <= address_value[sum_buffer];
        end
    end

endmodule
