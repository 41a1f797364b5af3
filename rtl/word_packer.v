// Word packer. Fields of up to 32 bits are appended most significant bit first to a
// 56-bit word, and a full word leaves with its SEC-DED check. The first stage only
// updates the bit offset; the second shifts the field by the offset registered there and
// merges it, so the offset is the only value that feeds back within one cycle. A flush
// sends a partial word padded with zeros, and the trailer follows one cycle after it.
module word_packer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        field_valid,
    input  wire [31:0] field_data,
    input  wire [5:0]  field_length,
    input  wire        flush,
    input  wire [7:0]  flush_frame,
    output reg         word_valid,
    output reg  [63:0] word_data,
    output reg         trailer_valid,
    output reg  [7:0]  trailer_frame,
    output wire        busy
);

    reg  [5:0]  offset;
    wire [6:0]  offset_sum;
    wire        sum_wraps;

    reg         shift_valid;
    reg         shift_flush;
    reg         shift_wraps;
    reg  [5:0]  shift_amount;
    reg  [31:0] shift_field;
    reg  [7:0]  shift_frame;

    reg  [55:0] partial;
    reg         merged_valid;
    reg  [55:0] merged_word;
    reg         merged_trailer;
    reg  [7:0]  merged_frame;
    reg         encoded_trailer;
    reg  [7:0]  encoded_frame;

    // Offset update
    assign offset_sum = {1'b0, offset} + {1'b0, field_length};
    assign sum_wraps = (offset_sum >= 7'd56);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_valid <= 1'b0;
            shift_flush <= 1'b0;
            shift_wraps <= 1'b0;
            shift_amount <= 6'd0;
            shift_field <= 32'd0;
            shift_frame <= 8'd0;
        end else begin
            shift_valid <= field_valid | flush;
            shift_flush <= flush;
            shift_amount <= offset;
            shift_field <= field_data;
            shift_frame <= flush_frame;
            if (flush) begin
                shift_wraps <= (offset != 6'd0);
            end else begin
                shift_wraps <= sum_wraps;
            end
        end
    end

    // Bit offset
    // Six flops only, but they hold through every idle cycle, so the gate saves more
    // than it draws.
    wire offset_clk;

    // Gates in front of reset flops also open while rst_n is low. A simulation that starts
    // in reset sees no falling edge of rst_n and clears those flops only on clock edges.
    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (field_valid | flush | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (offset_clk)
    );

    always @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= 6'd0;
        end else if (flush) begin
            offset <= 6'd0;
        end else if (field_valid) begin
            offset <= sum_wraps ? offset_sum[5:0] - 6'd56 : offset_sum[5:0];
        end
    end

    // Shift and merge
    // Bits 87:32 of the window land in the current word, bits 31:0 start the next one.
    wire [87:0] window;
    wire [55:0] merged;

    assign window = {shift_field, 56'd0} >> shift_amount;
    assign merged = partial | window[87:32];

    wire partial_clk;
    wire merged_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merged_valid <= 1'b0;
            merged_trailer <= 1'b0;
            merged_frame <= 8'd0;
        end else begin
            merged_valid <= shift_valid & shift_wraps;
            merged_trailer <= shift_valid & shift_flush;
            merged_frame <= shift_frame;
        end
    end

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (shift_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= 56'd0;
        end else if (shift_valid) begin
            if (shift_flush) begin
                partial <= 56'd0;
            end else if (shift_wraps) begin
                partial <= {window[31:0], 24'd0};
            end else begin
                partial <= merged;
            end
        end
    end

    clock_gate u_merged_gate (
        .clk         (clk),
        .enable      (shift_valid & (shift_flush | shift_wraps) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (merged_clk)
    );

    always @(posedge merged_clk or negedge rst_n) begin
        if (!rst_n) begin
            merged_word <= 56'd0;
        end else if (shift_valid) begin
            if (shift_flush) begin
                merged_word <= partial;
            end else if (shift_wraps) begin
                merged_word <= merged;
            end
        end
    end

    // Check bits
    wire [63:0] codeword;

    secded_encode_64 u_encode (
        .data     (merged_word),
        .codeword (codeword)
    );

    wire word_clk;
    wire trailer_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            encoded_trailer <= 1'b0;
            encoded_frame <= 8'd0;
            trailer_valid <= 1'b0;
        end else begin
            word_valid <= merged_valid;
            encoded_trailer <= merged_trailer;
            encoded_frame <= merged_frame;
            trailer_valid <= encoded_trailer;
        end
    end

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (merged_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_data <= 64'd0;
        end else if (merged_valid) begin
            word_data <= codeword;
        end
    end

    clock_gate u_trailer_gate (
        .clk         (clk),
        .enable      (encoded_trailer | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (trailer_clk)
    );

    always @(posedge trailer_clk or negedge rst_n) begin
        if (!rst_n) begin
            trailer_frame <= 8'd0;
        end else if (encoded_trailer) begin
            trailer_frame <= encoded_frame;
        end
    end

    assign busy = shift_valid | merged_valid | merged_trailer | word_valid | encoded_trailer;

endmodule
