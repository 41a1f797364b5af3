// Turns 56-bit data words and single header beats into 16-bit output beats
module beat_serializer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        clear,
    input  wire        in_valid,
    input  wire        in_is_word,
    input  wire        in_last,
    input  wire [55:0] in_data,
    output wire        in_ready,
    output wire        empty,
    output wire        out_valid,
    output wire [15:0] out_data,
    output wire        out_last,
    input  wire        out_ready
);

    // Bytes are kept left-aligned in the buffer. A word is loaded when at most one byte is
    // left, and a single beat only into an empty buffer, so a lone byte left over from an odd
    // word count goes out zero-padded in front of the next header beat.
    reg [63:0] buffer;
    reg [3:0]  bytes;
    reg        last_flag;

    wire emit_full;
    wire emit_pad;
    wire consume;
    wire load_word;
    wire load_beat;

    assign emit_full = (bytes >= 4'd2);
    assign emit_pad = (bytes == 4'd1) & in_valid & ~in_is_word;
    assign out_valid = emit_full | emit_pad;
    assign out_data = emit_pad ? {buffer[63:56], 8'h00} : buffer[63:48];
    assign out_last = last_flag & emit_full;
    assign consume = out_valid & out_ready;

    assign in_ready = in_is_word ? (bytes <= 4'd1) : (bytes == 4'd0);
    assign empty = (bytes == 4'd0);
    assign load_word = in_valid & in_is_word & (bytes <= 4'd1);
    assign load_beat = in_valid & ~in_is_word & (bytes == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bytes <= 4'd0;
            last_flag <= 1'b0;
        end else if (clear) begin
            bytes <= 4'd0;
            last_flag <= 1'b0;
        end else if (load_word) begin
            if (bytes == 4'd0) begin
                bytes <= 4'd7;
            end else begin
                bytes <= 4'd8;
            end
        end else if (load_beat) begin
            bytes <= 4'd2;
            last_flag <= in_last;
        end else if (consume) begin
            if (emit_pad) begin
                bytes <= 4'd0;
            end else begin
                bytes <= bytes - 4'd2;
                last_flag <= 1'b0;
            end
        end
    end

    // Buffer
    // A load needs at most one byte left and a shift needs two bytes and out_ready, so the
    // enable is taken from the byte count and out_ready without the framer's state decode.
    wire buffer_clk;

    // Gates in front of reset flops also open while rst_n is low. A simulation that starts
    // in reset sees no falling edge of rst_n and clears those flops only on clock edges.
    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      ((bytes <= 4'd1) | out_ready | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer <= 64'd0;
        end else if (!clear) begin
            if (load_word) begin
                if (bytes == 4'd0) begin
                    buffer <= {in_data, 8'h00};
                end else begin
                    buffer <= {buffer[63:56], in_data};
                end
            end else if (load_beat) begin
                buffer <= {in_data[15:0], 48'd0};
            end else if (consume && !emit_pad) begin
                buffer <= {buffer[47:0], 16'd0};
            end
        end
    end

endmodule
