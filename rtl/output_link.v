// Output beat FIFO into the link clock, with the frame-left report back to the core.
// The core writes 16-bit beats with a last-of-frame flag into an 8-entry asynchronous FIFO.
// The link side drains it into registered out_data and out_valid, and toggles a flag when
// the last beat of a frame has been on the pins for its cycle. The core side turns that
// toggle into a frame_left pulse, so a frame's words are released only after it has left.
// A link reset clears the link side asynchronously and the core side synchronously, with
// fifo_write_clear_n; from the cycle in which that clear falls, beat_ready, frame_left and
// the restart flag's input are low, so the framer sees the clear within the cycle.
module output_link (
    input  wire        test_mode,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        fifo_write_clear_n,
    input  wire        beat_valid,
    input  wire [15:0] beat_data,
    input  wire        beat_last,
    output wire        beat_ready,
    output wire        frame_left,
    output wire        link_restart,
    input  wire        link_clk,
    input  wire        link_rst_n,
    output reg         out_valid,
    output reg  [15:0] out_data
);

    wire        write_up;
    wire        write_enable;
    wire        full;
    wire        empty;
    wire        read_enable;
    wire [16:0] read_data;
    wire        up_seen;
    wire        toggle_seen;
    reg  [1:0]  up_stages;
    reg         up_delayed;
    reg         toggle_delayed;
    reg         out_last;
    reg         left_toggle;

    // Write side
    // write_up rises two cycles after fifo_write_clear_n, so no beat is written into a FIFO
    // that has just left its clear, and falls in the cycle in which the clear falls.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            up_stages <= 2'b00;
        end else if (!fifo_write_clear_n) begin
            up_stages <= 2'b00;
        end else begin
            up_stages <= {up_stages[0], 1'b1};
        end
    end

    assign write_up = up_stages[1] & fifo_write_clear_n;

    // up_seen is the same flag two cycles later, so no beat is taken after a link reset
    // before the framer has had the restart pulse.
    assign beat_ready = write_up & up_seen & ~full;
    assign write_enable = beat_valid & beat_ready;

    async_fifo #(
        .WIDTH      (17),
        .DEPTH_LOG2 (3)
    ) u_fifo (
        .test_mode    (test_mode),
        .write_clk    (core_clk),
        .write_rst_n  (core_rst_n),
        .write_clear_n (fifo_write_clear_n),
        .write_enable (write_enable),
        .write_data   ({beat_last, beat_data}),
        .full         (full),
        .read_clk     (link_clk),
        .read_rst_n   (link_rst_n),
        .read_clear_n (1'b1),
        .read_enable  (read_enable),
        .read_data    (read_data),
        .empty        (empty)
    );

    // Restart after a link reset
    // The restart pulse comes from the core reset domain, which a link reset leaves alone.
    synchronizer #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0)
    ) u_up_seen (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_up),
        .q     (up_seen)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            up_delayed <= 1'b0;
        end else begin
            up_delayed <= up_seen;
        end
    end

    assign link_restart = up_delayed & ~up_seen;

    // Frame-left toggle into the core
    // A link reset clears left_toggle, which the synchronizer follows during the clear, so
    // frame_left is held low while the clear is.
    synchronizer #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0)
    ) u_toggle_seen (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (left_toggle),
        .q     (toggle_seen)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            toggle_delayed <= 1'b0;
        end else begin
            toggle_delayed <= toggle_seen;
        end
    end

    assign frame_left = (toggle_seen ^ toggle_delayed) & fifo_write_clear_n;

    // Link side
    assign read_enable = ~empty;

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            out_valid <= 1'b0;
            out_data <= 16'd0;
            out_last <= 1'b0;
            left_toggle <= 1'b0;
        end else begin
            out_valid <= read_enable;
            out_last <= read_enable & read_data[16];
            if (read_enable) begin
                out_data <= read_data[15:0];
            end
            if (out_valid & out_last) begin
                left_toggle <= ~left_toggle;
            end
        end
    end

endmodule
