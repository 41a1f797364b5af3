// Group clock muxes, shift phases, reset synchronizers and the bist_start synchronizer.
// Each of the four shift groups gets its own core_clk and link_clk mux, which selects
// that group's shift phase in test mode. A reset is asserted asynchronously in every domain
// that it clears whole and released through a synchronizer there. link_rst_n reaches the
// core side of the FIFOs, whose readers it does not clear, only through a synchronizer, as
// a synchronous clear. In test mode the pads drive every reset directly. The synchronizers
// and the SPI clock belong to shift group COMMON_GROUP.
module clock_reset #(
    parameter COMMON_GROUP = 3
) (
    input  wire       core_clk,
    input  wire       link_clk,
    input  wire       spi_sclk,
    input  wire       test_clk,
    input  wire       core_rst_n,
    input  wire       link_rst_n,
    input  wire       test_mode,
    input  wire       bist_start,
    input  wire       spi_cs_n,
    output wire [3:0] group_core_clk,
    output wire [3:0] group_link_clk,
    output wire       spi_clk,
    output wire       core_reset_n,
    output wire       core_fifo_clear_n,
    output wire       link_reset_n,
    output wire       spi_reset_n,
    output wire       spi_frame_enable,
    output reg        link_reset_pulse,
    output wire       bist_start_sync
);

    wire [3:0] shift_clk;
    wire       either_rst_n;
    wire       core_release;
    wire       core_fifo_release;
    wire       link_release;
    wire       link_running;
    reg        link_running_last;
    wire       spi_idle;
    reg        spi_frame_allowed;

    // Shift phases, held clear outside test mode
    shift_phase_generator u_shift_phase_generator (
        .test_clk  (test_clk),
        .rst_n     (test_mode),
        .shift_clk (shift_clk)
    );

    // Group clock muxes
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            clock_mux u_core_clk_mux (
                .clk_0   (core_clk),
                .clk_1   (shift_clk[group]),
                .select  (test_mode),
                .clk_out (group_core_clk[group])
            );

            clock_mux u_link_clk_mux (
                .clk_0   (link_clk),
                .clk_1   (shift_clk[group]),
                .select  (test_mode),
                .clk_out (group_link_clk[group])
            );
        end
    endgenerate

    clock_mux u_spi_clk_mux (
        .clk_0   (spi_sclk),
        .clk_1   (shift_clk[COMMON_GROUP]),
        .select  (test_mode),
        .clk_out (spi_clk)
    );

    // Core reset
    synchronizer #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0)
    ) u_core_reset_sync (
        .clk   (group_core_clk[COMMON_GROUP]),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (core_release)
    );

    // test_mode is static, so the bypass muxes never switch under a live reset
    reset_bypass u_core_reset_bypass (
        .synchronized_rst_n (core_release),
        .pad_rst_n          (core_rst_n),
        .test_mode          (test_mode),
        .rst_n              (core_reset_n)
    );

    // Core side of the FIFOs
    // The region assemblers and the framer read these FIFOs and keep their state over a link
    // reset, so a clear straight from the link pad could reach their registers at any point
    // in a cycle. The pad is sampled here instead, and core_fifo_clear_n is a synchronous
    // clear, which reaches the FIFOs' core side and their readers only by timed paths. The
    // FIFOs show empty, or hold their writer, from the cycle in which it falls and clear at
    // the next edge. The lane FIFOs pass their write pointer through two more stages to
    // match, which keeps the records that a link reset cuts the same.
    synchronizer #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0)
    ) u_core_fifo_reset_sync (
        .clk   (group_core_clk[COMMON_GROUP]),
        .rst_n (core_rst_n),
        .d     (link_rst_n),
        .q     (core_fifo_release)
    );

    // Being a synchronous clear, it needs no test-mode bypass: its registers shift with the
    // scan chains like any other, and no flop takes it on a clear pin.
    assign core_fifo_clear_n = core_fifo_release;

    // Link side
    assign either_rst_n = core_rst_n & link_rst_n;

    synchronizer #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0)
    ) u_link_reset_sync (
        .clk   (group_link_clk[COMMON_GROUP]),
        .rst_n (either_rst_n),
        .d     (1'b1),
        .q     (link_release)
    );

    reset_bypass u_link_reset_bypass (
        .synchronized_rst_n (link_release),
        .pad_rst_n          (either_rst_n),
        .test_mode          (test_mode),
        .rst_n              (link_reset_n)
    );

    // SPI resets
    // The SPI toggle and held registers take core_rst_n straight from the pad. A frame
    // that the reset cuts may go on after the release, even at once, so its bit counter and
    // shift registers stay cleared from the reset until spi_cs_n has been seen high. Until
    // then nothing reaches the toggle, which keeps its reset value over the release.
    assign spi_reset_n = core_rst_n;

    synchronizer #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0)
    ) u_spi_idle_sync (
        .clk   (group_core_clk[COMMON_GROUP]),
        .rst_n (core_reset_n),
        .d     (spi_cs_n),
        .q     (spi_idle)
    );

    always @(posedge group_core_clk[COMMON_GROUP] or negedge core_reset_n) begin
        if (!core_reset_n) begin
            spi_frame_allowed <= 1'b0;
        end else if (spi_idle) begin
            spi_frame_allowed <= 1'b1;
        end
    end

    reset_bypass u_spi_frame_bypass (
        .synchronized_rst_n (spi_frame_allowed),
        .pad_rst_n          (core_rst_n),
        .test_mode          (test_mode),
        .rst_n              (spi_frame_enable)
    );

    // Link reset pulse into the core domain
    // It follows the FIFOs' synchronized clear, one cycle after the last byte read.
    assign link_running = core_fifo_release;

    always @(posedge group_core_clk[COMMON_GROUP] or negedge core_reset_n) begin
        if (!core_reset_n) begin
            link_running_last <= 1'b0;
            link_reset_pulse <= 1'b0;
        end else begin
            link_running_last <= link_running;
            link_reset_pulse <= link_running_last & ~link_running;
        end
    end

    // Self-test start
    synchronizer #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0)
    ) u_bist_start_sync (
        .clk   (group_core_clk[COMMON_GROUP]),
        .rst_n (core_reset_n),
        .d     (bist_start),
        .q     (bist_start_sync)
    );

endmodule
