// Mode 0 SPI slave with a toggle request into the core domain.
// A write frame is a command byte and two data bytes; the 24th rising edge loads the held
// address and data and flips the request toggle. A read frame flips the toggle after the
// command byte, and the core answers with held data that is shifted out from edge 17, one
// bit per rising edge. The toggle and held registers are cleared only by the core reset.
// The bit counter and shift registers are cleared while spi_cs_n is high, and from a core
// reset until spi_cs_n has been high after it, which frame_enable gives.
module spi_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        frame_enable,
    input  wire        cs_n,
    input  wire        mosi,
    output wire        miso,
    input  wire [15:0] read_data,
    output reg         request_toggle,
    output reg         request_write,
    output reg  [6:0]  request_address,
    output reg  [15:0] request_data
);

    wire        frame_rst_n;
    wire [15:0] read_sync;
    reg  [5:0]  bit_count;
    reg  [22:0] receive_shift;
    reg  [15:0] transmit_shift;

    assign frame_rst_n = ~cs_n & frame_enable;

    // Held read data, stable for several edges before edge 17
    synchronizer #(
        .WIDTH       (16),
        .STAGES      (2),
        .RESET_VALUE (0)
    ) u_read_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_data),
        .q     (read_sync)
    );

    // Bit counter and shift registers
    always @(posedge clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 6'd0;
            receive_shift <= 23'd0;
            transmit_shift <= 16'd0;
        end else begin
            if (bit_count != 6'd63) begin
                bit_count <= bit_count + 6'd1;
            end

            receive_shift <= {receive_shift[21:0], mosi};

            if (bit_count == 6'd16) begin
                transmit_shift <= read_sync;
            end else begin
                transmit_shift <= {transmit_shift[14:0], 1'b0};
            end
        end
    end

    // Launched on the rising edge, sampled by the host one edge later
    assign miso = transmit_shift[15];

    // Requests
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= 7'd0;
            request_data <= 16'd0;
        end else begin
            if (bit_count == 6'd7 && receive_shift[6]) begin
                request_toggle <= ~request_toggle;
                request_write <= 1'b0;
                request_address <= {receive_shift[5:0], mosi};
            end

            if (bit_count == 6'd23 && !receive_shift[22]) begin
                request_toggle <= ~request_toggle;
                request_write <= 1'b1;
                request_address <= receive_shift[21:15];
                request_data <= {receive_shift[14:0], mosi};
            end
        end
    end

endmodule
