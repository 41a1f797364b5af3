// Word packer. Fields of up to 32 bits are appended most significant bit first to a
// 56-bit word, and a full word leaves with its SEC-DED check. The first stage only
// updates the bit offset; the second shifts the field by the offset registered there and
// merges it, so the offset is the only value that feeds back within one cycle. A flush
// sends a partial word padded with zeros, and the trailer follows one cycle after it.
module word_packer (
    input  wire        clk,
    input  wire        rst_n,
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
            offset <= 6'd0;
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
                offset <= 6'd0;
            end else begin
                shift_wraps <= sum_wraps;
                if (field_valid) begin
                    offset <= sum_wraps ? offset_sum[5:0] - 6'd56 : offset_sum[5:0];
                end
            end
        end
    end

    // Shift and merge
    // Bits 87:32 of the window land in the current word, bits 31:0 start the next one.
    wire [87:0] window;
    wire [55:0] merged;

    assign window = {shift_field, 56'd0} >> shift_amount;
    assign merged = partial | window[87:32];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= 56'd0;
            merged_valid <= 1'b0;
            merged_word <= 56'd0;
            merged_trailer <= 1'b0;
            merged_frame <= 8'd0;
        end else begin
            merged_valid <= shift_valid & shift_wraps;
            merged_trailer <= shift_valid & shift_flush;
            merged_frame <= shift_frame;
            if (shift_valid) begin
                if (shift_flush) begin
                    merged_word <= partial;
                    partial <= 56'd0;
                end else if (shift_wraps) begin
                    merged_word <= merged;
                    partial <= {window[31:0], 24'd0};
                end else begin
                    partial <= merged;
                end
            end
        end
    end

    // Check bits
    wire [63:0] codeword;

    secded_encode_64 u_encode (
        .data     (merged_word),
        .codeword (codeword)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_data <= 64'd0;
            encoded_trailer <= 1'b0;
            encoded_frame <= 8'd0;
            trailer_valid <= 1'b0;
            trailer_frame <= 8'd0;
        end else begin
            word_valid <= merged_valid;
            if (merged_valid) begin
                word_data <= codeword;
            end
            encoded_trailer <= merged_trailer;
            encoded_frame <= merged_frame;
            trailer_valid <= encoded_trailer;
            if (encoded_trailer) begin
                trailer_frame <= encoded_frame;
            end
        end
    end

    assign busy = shift_valid | merged_valid | merged_trailer | word_valid | encoded_trailer;

endmodule
