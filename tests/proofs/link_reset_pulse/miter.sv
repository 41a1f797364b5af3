// The lanes' link reset pulse against its mutant with link_running_last inverted, which
// stretches the pulse to the end of the reset and starts it a cycle late
module link_reset_pulse_miter #(
    parameter MIN_LOW = 3
) (
    input wire       core_clk,
    input wire       core_rst_n,
    input wire       link_rst_n,
    input wire       write_rst_n,
    input wire       write_enable,
    input wire [9:0] write_data,
    input wire       queue_hold,
    input wire [1:0] release_buffer,
    input wire       readout_buffer
);

    // Clock and reset block, design and mutant
    wire [3:0] design_core_clk;
    wire [3:0] design_link_clk;
    wire [3:0] mutant_core_clk;
    wire [3:0] mutant_link_clk;
    wire       design_spi_clk;
    wire       mutant_spi_clk;
    wire       design_core_reset_n;
    wire       mutant_core_reset_n;
    wire       design_fifo_clear_n;
    wire       mutant_fifo_clear_n;
    wire       design_link_reset_n;
    wire       mutant_link_reset_n;
    wire       design_spi_reset_n;
    wire       mutant_spi_reset_n;
    wire       design_pulse;
    wire       mutant_pulse;
    wire       design_bist_start;
    wire       mutant_bist_start;

    clock_reset u_design (
        .core_clk          (core_clk),
        .link_clk          (core_clk),
        .spi_sclk          (1'b0),
        .test_clk          (1'b0),
        .core_rst_n        (core_rst_n),
        .link_rst_n        (link_rst_n),
        .test_mode         (1'b0),
        .bist_start        (1'b0),
        .spi_cs_n          (1'b1),
        .group_core_clk    (design_core_clk),
        .group_link_clk    (design_link_clk),
        .spi_clk           (design_spi_clk),
        .core_reset_n      (design_core_reset_n),
        .core_fifo_clear_n (design_fifo_clear_n),
        .link_reset_n      (design_link_reset_n),
        .spi_reset_n       (design_spi_reset_n),
        .spi_frame_enable  (),
        .link_reset_pulse  (design_pulse),
        .bist_start_sync   (design_bist_start)
    );

    clock_reset_mutant u_mutant (
        .core_clk          (core_clk),
        .link_clk          (core_clk),
        .spi_sclk          (1'b0),
        .test_clk          (1'b0),
        .core_rst_n        (core_rst_n),
        .link_rst_n        (link_rst_n),
        .test_mode         (1'b0),
        .bist_start        (1'b0),
        .spi_cs_n          (1'b1),
        .group_core_clk    (mutant_core_clk),
        .group_link_clk    (mutant_link_clk),
        .spi_clk           (mutant_spi_clk),
        .core_reset_n      (mutant_core_reset_n),
        .core_fifo_clear_n (mutant_fifo_clear_n),
        .link_reset_n      (mutant_link_reset_n),
        .spi_reset_n       (mutant_spi_reset_n),
        .spi_frame_enable  (),
        .link_reset_pulse  (mutant_pulse),
        .bist_start_sync   (mutant_bist_start)
    );

    // Lane FIFO
    // The write side runs on the core clock with free inputs and its own free reset, which
    // covers every link clock no faster than the core's and every order of the two releases.
    wire       design_fifo_read;
    wire       mutant_fifo_read;
    wire       fifo_full;
    wire       fifo_empty;
    wire [9:0] fifo_data;

    async_fifo #(
        .WIDTH      (10),
        .DEPTH_LOG2 (4)
    ) u_fifo (
        .test_mode    (1'b0),
        .write_clk    (core_clk),
        .write_rst_n  (write_rst_n),
        .write_clear_n (1'b1),
        .write_enable (write_enable),
        .write_data   (write_data),
        .full         (fifo_full),
        .read_clk     (design_core_clk[3]),
        .read_rst_n   (design_core_reset_n),
        .read_clear_n (design_fifo_clear_n),
        .read_enable  (design_fifo_read),
        .read_data    (fifo_data),
        .empty        (fifo_empty)
    );

    // Assemblers on the same FIFO head and selector inputs
    wire [511:0] design_bitmaps;
    wire [511:0] mutant_bitmaps;
    wire [15:0]  design_rows;
    wire [15:0]  mutant_rows;
    wire         design_last_byte;
    wire         mutant_last_byte;
    wire         design_totals_valid;
    wire         mutant_totals_valid;
    wire [8:0]   design_hits;
    wire [8:0]   mutant_hits;
    wire [7:0]   design_runs;
    wire [7:0]   mutant_runs;
    wire         design_totals_buffer;
    wire         mutant_totals_buffer;
    wire [7:0]   design_address;
    wire [7:0]   mutant_address;
    wire         design_trailer;
    wire         mutant_trailer;
    wire [7:0]   design_frame;
    wire [7:0]   mutant_frame;
    wire         design_error;
    wire         mutant_error;
    wire         design_cut;
    wire         mutant_cut;

    region_assembler u_design_assembler (
        .clk              (design_core_clk[3]),
        .rst_n            (design_core_reset_n),
        .test_mode        (1'b0),
        .link_reset_pulse (design_pulse),
        .fifo_empty       (fifo_empty),
        .fifo_data        (fifo_data),
        .fifo_read        (design_fifo_read),
        .queue_hold       (queue_hold),
        .release_buffer   (release_buffer),
        .readout_buffer   (readout_buffer),
        .bitmaps          (design_bitmaps),
        .readout_rows     (design_rows),
        .last_byte_read   (design_last_byte),
        .totals_valid     (design_totals_valid),
        .hits_total       (design_hits),
        .runs_total       (design_runs),
        .totals_buffer    (design_totals_buffer),
        .totals_address   (design_address),
        .trailer_read     (design_trailer),
        .trailer_frame    (design_frame),
        .framing_error    (design_error),
        .region_cut       (design_cut)
    );

    region_assembler u_mutant_assembler (
        .clk              (design_core_clk[3]),
        .rst_n            (design_core_reset_n),
        .test_mode        (1'b0),
        .link_reset_pulse (mutant_pulse),
        .fifo_empty       (fifo_empty),
        .fifo_data        (fifo_data),
        .fifo_read        (mutant_fifo_read),
        .queue_hold       (queue_hold),
        .release_buffer   (release_buffer),
        .readout_buffer   (readout_buffer),
        .bitmaps          (mutant_bitmaps),
        .readout_rows     (mutant_rows),
        .last_byte_read   (mutant_last_byte),
        .totals_valid     (mutant_totals_valid),
        .hits_total       (mutant_hits),
        .runs_total       (mutant_runs),
        .totals_buffer    (mutant_totals_buffer),
        .totals_address   (mutant_address),
        .trailer_read     (mutant_trailer),
        .trailer_frame    (mutant_frame),
        .framing_error    (mutant_error),
        .region_cut       (mutant_cut)
    );

    // Reset lengths in core cycles
    // The interface's 200 ns are 27 cycles at 7.407 ns; the proof needs only MIN_LOW. The
    // run starts with a core reset, after which every register in the comparison is set.
    reg [2:0] link_low = 3'd0;
    reg [2:0] core_low = 3'd0;
    reg       started = 1'b0;
    reg       design_cut_alone = 1'b0;

    always @(posedge core_clk) begin
        link_low <= link_rst_n ? 3'd0 : (link_low == 3'd7) ? link_low : link_low + 3'd1;
        core_low <= core_rst_n ? 3'd0 : (core_low == 3'd7) ? core_low : core_low + 3'd1;
        if (!core_rst_n && core_low >= MIN_LOW) begin
            started <= 1'b1;
        end
        design_cut_alone <= design_cut & ~mutant_cut;
    end

    always @(*) begin
        if (!started) begin
            assume (!core_rst_n);
        end
        if (link_low != 3'd0 && link_low < MIN_LOW) begin
            assume (!link_rst_n);
        end
        if (core_low != 3'd0 && core_low < MIN_LOW) begin
            assume (!core_rst_n);
        end
    end

    // Same FIFO reads, and each cut of the mutant one cycle after the design's
    // In the cycle between the two cuts no byte is read, so the filling flags differ only
    // where nothing reads them, and the queue entry of the cut comes one cycle later.
    always @(*) begin
        if (started) begin
            assert (design_fifo_read == mutant_fifo_read);
            assert (!(mutant_cut && !design_cut) || design_cut_alone);
            assert (!design_cut_alone || mutant_cut || !design_core_reset_n);
            assert (!(design_cut && !mutant_cut) || !design_fifo_read);
        end
    end

    always @(*) begin
        cover (started && design_cut && !mutant_cut);
    end

endmodule
