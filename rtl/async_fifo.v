// Asynchronous FIFO with Gray-coded pointers. The read side shows the oldest entry on
// read_data while empty is low, and read_enable takes it. The oldest entry is moved from
// the memory into an output register ahead of the read. Each pointer crosses to the other
// clock in Gray code through a synchronizer, so full and empty are pessimistic by the
// synchronizer delay and never wrong. WRITE_POINTER_STAGES sets the depth of the write
// pointer's synchronizer.
//
// Each side has an asynchronous reset (write_rst_n, read_rst_n) and a synchronous clear
// (write_clear_n, read_clear_n, tied high where unused). A clear sets the side's pointers,
// and on the read side head_valid, to their reset values at the first clock edge that sees
// it low. The read side shows empty from the cycle in which its clear falls, so that its
// reader sees the clear within the cycle by timed paths; a write while the write side's
// clear is low is dropped, and the writer holds its own writes then. The pointer
// synchronizer of a cleared side keeps following the other side: a clear must come with
// the other side's reset and last longer than that synchronizer, so that the two sides
// meet at zero.
module async_fifo #(
    parameter WIDTH = 10,
    parameter DEPTH_LOG2 = 4,
    parameter WRITE_POINTER_STAGES = 2
) (
    input  wire             test_mode,
    input  wire             write_clk,
    input  wire             write_rst_n,
    input  wire             write_clear_n,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire             full,
    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             read_clear_n,
    input  wire             read_enable,
    output wire [WIDTH-1:0] read_data,
    output wire             empty
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    wire [WIDTH-1:0]    memory [0:DEPTH-1];
    reg  [DEPTH_LOG2:0] write_binary;
    reg  [DEPTH_LOG2:0] write_gray;
    reg  [DEPTH_LOG2:0] read_binary;
    reg  [DEPTH_LOG2:0] read_gray;
    wire [DEPTH_LOG2:0] read_gray_synced;
    wire [DEPTH_LOG2:0] write_gray_synced;
    wire [DEPTH_LOG2:0] write_binary_next;
    wire [DEPTH_LOG2:0] write_gray_next;
    wire [DEPTH_LOG2:0] read_binary_next;
    wire [DEPTH_LOG2:0] read_gray_next;
    wire                write_take;
    wire                memory_empty;
    wire                refill;
    reg                 head_valid;
    reg  [WIDTH-1:0]    head_data;

    // Write side
    assign write_take = write_enable & ~full;
    assign write_binary_next = write_binary + {{DEPTH_LOG2{1'b0}}, 1'b1};
    assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= {(DEPTH_LOG2 + 1){1'b0}};
            write_gray <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (!write_clear_n) begin
            write_binary <= {(DEPTH_LOG2 + 1){1'b0}};
            write_gray <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (write_take) begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
        end
    end

    // Gated entries
    // Each entry's gate opens on a write request at its address. The request is taken
    // before the full check, which keeps the pointer compare out of the enable.
    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin : entries
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;

            clock_gate u_entry_gate (
                .clk         (write_clk),
                .enable      (write_enable & (write_binary[DEPTH_LOG2-1:0] == entry_index)),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (write_take && write_binary[DEPTH_LOG2-1:0] == entry_index) begin
                    entry <= write_data;
                end
            end

            assign memory[entry_index] = entry;
        end
    endgenerate

    synchronizer #(
        .WIDTH (DEPTH_LOG2 + 1),
        .STAGES (2),
        .RESET_VALUE (0)
    ) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // Full when the write pointer is one lap ahead of the read pointer
    assign full = (write_gray == {~read_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_synced[DEPTH_LOG2-2:0]});

    // Read side
    assign memory_empty = (read_gray == write_gray_synced);
    assign refill = ~memory_empty & (~head_valid | read_enable);
    assign read_binary_next = read_binary + {{DEPTH_LOG2{1'b0}}, 1'b1};
    assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= {(DEPTH_LOG2 + 1){1'b0}};
            read_gray <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (!read_clear_n) begin
            read_binary <= {(DEPTH_LOG2 + 1){1'b0}};
            read_gray <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (refill) begin
            read_binary <= read_binary_next;
            read_gray <= read_gray_next;
        end
    end

    // Output register
    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            head_valid <= 1'b0;
        end else if (!read_clear_n) begin
            head_valid <= 1'b0;
        end else if (refill) begin
            head_valid <= 1'b1;
        end else if (read_enable) begin
            head_valid <= 1'b0;
        end
    end

    // The head's gate opens while the memory holds an entry, without the read, so the
    // enable stays a pointer compare. The clear leaves head_data alone, since nothing reads
    // it while head_valid is low.
    wire head_clk;

    // Gates in front of reset flops also open while read_rst_n is low. A simulation that starts
    // in reset sees no falling edge of read_rst_n and clears those flops only on clock edges.
    clock_gate u_head_gate (
        .clk         (read_clk),
        .enable      (~memory_empty | ~read_rst_n),
        .test_enable (test_mode),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            head_data <= {WIDTH{1'b0}};
        end else if (refill) begin
            head_data <= memory[read_binary[DEPTH_LOG2-1:0]];
        end
    end

    synchronizer #(
        .WIDTH (DEPTH_LOG2 + 1),
        .STAGES (WRITE_POINTER_STAGES),
        .RESET_VALUE (0)
    ) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    assign empty = ~head_valid | ~read_clear_n;
    assign read_data = head_data;

endmodule
