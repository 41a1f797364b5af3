// Sensor link receiver. It registers the link at the pins, frames records by counting
// bytes while the strobe is high and writes one FIFO entry per byte, tagged as region
// address, bitmap byte, trailer or framing error. Each byte is written one cycle late,
// because only the next strobe value tells a region address from a one-byte trailer.
module link_receiver (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       lane_enable,
    input  wire       sensor_frame,
    input  wire [7:0] sensor_data,
    output reg        fifo_write,
    output reg  [9:0] fifo_data,
    input  wire       fifo_full
);

    localparam TAG_ADDRESS = 2'd0;
    localparam TAG_BITMAP = 2'd1;
    localparam TAG_TRAILER = 2'd2;
    localparam TAG_ERROR = 2'd3;

    reg        frame_pin;
    reg  [7:0] data_pin;
    reg        discard;
    reg        held_valid;
    reg  [7:0] held_byte;
    reg  [5:0] held_index;
    wire       accept;
    wire       continues;
    wire [5:0] byte_index;

    // Pin registers
    // The strobe register resets high, so the low strobe that ends the discard is a
    // sampled one and never the reset value.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_pin <= 1'b1;
            data_pin <= 8'd0;
        end else begin
            frame_pin <= sensor_frame;
            data_pin <= sensor_data;
        end
    end

    // Resynchronize on a low strobe after reset or while disabled
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard <= 1'b1;
        end else if (!lane_enable) begin
            discard <= 1'b1;
        end else if (!frame_pin) begin
            discard <= 1'b0;
        end
    end

    // Byte position in the record
    assign accept = lane_enable & frame_pin & ~discard;
    assign continues = held_valid & (held_index != 6'd32);
    assign byte_index = continues ? held_index + 6'd1 : 6'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_byte <= 8'd0;
            held_index <= 6'd0;
        end else begin
            held_valid <= accept;
            held_byte <= data_pin;
            held_index <= byte_index;
        end
    end

    // Tag the held byte now that the next strobe is known
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= 1'b0;
            fifo_data <= 10'd0;
        end else begin
            fifo_write <= held_valid & lane_enable;
            if (held_index == 6'd0) begin
                fifo_data <= {accept ? TAG_ADDRESS : TAG_TRAILER, held_byte};
            end else if (held_index == 6'd32 || accept) begin
                fifo_data <= {TAG_BITMAP, held_byte};
            end else begin
                fifo_data <= {TAG_ERROR, held_byte};
            end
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
            assert (!(fifo_write && fifo_full)) else $error("lane FIFO overflow");
        end
    end

endmodule
