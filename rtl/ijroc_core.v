// Core of the readout chip: four lanes with their bank controllers, the frame table,
// framer and output link, SPI configuration, self-test, clocks and resets.
// Lane g and bank controller g run on the clocks of shift group g, about 1,920 scan flops
// each in the first synthesis. The common blocks are shared out to balance the groups:
// group 0 takes the register file (485 flops), group 1 the frame table (470), group 2 the
// framer (440), and group 3 the output link, the self-test controller, the SPI slave and
// the reset synchronizers (442), which puts every group within 2% of the mean.
module ijroc_core (
    input  wire        sensor0_frame,
    input  wire [7:0]  sensor0_data,
    input  wire        sensor1_frame,
    input  wire [7:0]  sensor1_data,
    input  wire        sensor2_frame,
    input  wire [7:0]  sensor2_data,
    input  wire        sensor3_frame,
    input  wire [7:0]  sensor3_data,
    output wire        out_valid,
    output wire [15:0] out_data,
    input  wire        core_clk,
    input  wire        link_clk,
    input  wire        test_clk,
    input  wire        core_rst_n,
    input  wire        link_rst_n,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bist_start,
    output wire        bist_done,
    output wire        bist_fail
);

    // Shift groups of the common blocks
    localparam CONFIG_GROUP = 0;
    localparam TABLE_GROUP = 1;
    localparam FRAMER_GROUP = 2;
    localparam LINK_GROUP = 3;
    localparam BIST_GROUP = 3;
    localparam COMMON_GROUP = 3;

    // Clocks and resets
    wire [3:0]   group_core_clk;
    wire [3:0]   group_link_clk;
    wire         spi_clk;
    wire         core_reset_n;
    wire         core_fifo_clear_n;
    wire         link_reset_n;
    wire         spi_reset_n;
    wire         spi_frame_enable;
    wire         link_reset_pulse;
    wire         bist_start_sync;

    // Lanes and bank controllers
    wire [3:0]   sensor_frame;
    wire [31:0]  sensor_data;
    wire [3:0]   lane_enable_link;
    wire [3:0]   admit;
    wire [3:0]   word_valid;
    wire [255:0] word_data;
    wire [3:0]   region_commit;
    wire [3:0]   region_drop;
    wire [3:0]   trailer_valid;
    wire [31:0]  trailer_frame;
    wire [3:0]   framing_error;
    wire [3:0]   lane_past;
    wire [3:0]   lane_holding;
    wire [3:0]   word_read_request;
    wire [3:0]   word_read_valid;
    wire [255:0] word_read_data;
    wire [3:0]   close_request;
    wire [3:0]   close_second;
    wire [31:0]  close_frame;
    wire [95:0]  close_pointer_word;
    wire [95:0]  close_count_word;
    wire [3:0]   close_grant;
    wire [3:0]   close_pending;
    wire [31:0]  expected_frame;
    wire [3:0]   lane_inject_done;
    wire [3:0]   bank_bist_fail;

    // Framer
    wire [7:0]   send_frame;
    wire         send_busy;
    wire         release_frame;
    wire [43:0]  release_count;
    wire [9:0]   word_read_address;
    wire [3:0]   table_present;
    wire         table_read_request;
    wire [7:0]   table_read_index;
    wire         table_read_grant;
    wire         table_read_valid;
    wire [23:0]  table_pointer_word;
    wire [23:0]  table_count_word;
    wire         table_read_error;
    wire         table_decode_corrected;
    wire         table_decode_uncorrectable;
    wire         table_count;
    wire         table_invalidate;
    wire         beat_valid;
    wire [15:0]  beat_data;
    wire         beat_last;
    wire         beat_ready;
    wire         frame_left;
    wire         link_restart;
    wire         ecc_corrected;
    wire         ecc_uncorrectable;
    wire         frame_sent;
    wire [3:0]   frame_lost;
    wire         framer_vote_disagree;
    wire [15:0]  link_data;

    // Configuration
    wire         request_toggle;
    wire         request_write;
    wire [6:0]   request_address;
    wire [15:0]  request_data;
    wire [15:0]  read_data;
    wire [3:0]   lane_enable;
    wire [15:0]  timeout;
    wire [15:0]  ecc_inject;
    wire         ecc_inject_new;

    // Self-test
    wire [4:0]   bist_select;
    wire         bist_mem_enable;
    wire         bist_write;
    wire         bist_read;
    wire [8:0]   bist_address;
    wire         bist_data;
    wire         bist_check;
    wire         bist_expect;
    wire         bist_clear;
    wire         table_bist_fail;
    wire [4:0]   bist_failing;
    wire         bist_vote_disagree;

    // Chain c shifts in from sensor(c/4)_data[c%4] and out on out_data[c]. The chains,
    // and scan_en with them, are stitched after placement, so the chain outputs are tied
    // low here.
    wire [15:0]  scan_out;

    clock_reset #(
        .COMMON_GROUP (COMMON_GROUP)
    ) u_clock_reset (
        .core_clk          (core_clk),
        .link_clk          (link_clk),
        .spi_sclk          (spi_sclk),
        .test_clk          (test_clk),
        .core_rst_n        (core_rst_n),
        .link_rst_n        (link_rst_n),
        .test_mode         (test_mode),
        .bist_start        (bist_start),
        .spi_cs_n          (spi_cs_n),
        .group_core_clk    (group_core_clk),
        .group_link_clk    (group_link_clk),
        .spi_clk           (spi_clk),
        .core_reset_n      (core_reset_n),
        .core_fifo_clear_n (core_fifo_clear_n),
        .link_reset_n      (link_reset_n),
        .spi_reset_n       (spi_reset_n),
        .spi_frame_enable  (spi_frame_enable),
        .link_reset_pulse  (link_reset_pulse),
        .bist_start_sync   (bist_start_sync)
    );

    // Lanes with their bank pairs
    assign sensor_frame = {sensor3_frame, sensor2_frame, sensor1_frame, sensor0_frame};
    assign sensor_data = {sensor3_data, sensor2_data, sensor1_data, sensor0_data};

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_lane
            synchronizer #(
                .WIDTH       (1),
                .STAGES      (2),
                .RESET_VALUE (1)
            ) u_enable_sync (
                .clk   (group_link_clk[group]),
                .rst_n (link_reset_n),
                .d     (lane_enable[group]),
                .q     (lane_enable_link[group])
            );

            lane #(
                .LANE (group)
            ) u_lane (
                .link_clk         (group_link_clk[group]),
                .link_rst_n       (link_reset_n),
                .core_clk         (group_core_clk[group]),
                .core_rst_n       (core_reset_n),
                .fifo_read_clear_n (core_fifo_clear_n),
                .link_reset_pulse (link_reset_pulse),
                .test_mode        (test_mode),
                .lane_enable_link (lane_enable_link[group]),
                .sensor_frame     (sensor_frame[group]),
                .sensor_data      (sensor_data[8*group +: 8]),
                .admit            (admit[group]),
                .word_valid       (word_valid[group]),
                .word_data        (word_data[64*group +: 64]),
                .region_commit    (region_commit[group]),
                .region_drop      (region_drop[group]),
                .trailer_valid    (trailer_valid[group]),
                .trailer_frame    (trailer_frame[8*group +: 8]),
                .framing_error    (framing_error[group])
            );

            bank_controller #(
                .LANE (group)
            ) u_bank_controller (
                .clk                (group_core_clk[group]),
                .rst_n              (core_reset_n),
                .test_mode          (test_mode),
                .word_valid         (word_valid[group]),
                .word_data          (word_data[64*group +: 64]),
                .region_commit      (region_commit[group]),
                .region_drop        (region_drop[group]),
                .trailer_valid      (trailer_valid[group]),
                .trailer_frame      (trailer_frame[8*group +: 8]),
                .admit              (admit[group]),
                .send_frame         (send_frame),
                .send_busy          (send_busy),
                .release_frame      (release_frame),
                .release_count      (release_count[11*group +: 11]),
                .past               (lane_past[group]),
                .holding            (lane_holding[group]),
                .read_request       (word_read_request[group]),
                .read_address       (word_read_address),
                .read_valid         (word_read_valid[group]),
                .read_data          (word_read_data[64*group +: 64]),
                .close_request      (close_request[group]),
                .close_second       (close_second[group]),
                .close_frame        (close_frame[8*group +: 8]),
                .close_pointer_word (close_pointer_word[24*group +: 24]),
                .close_count_word   (close_count_word[24*group +: 24]),
                .close_grant        (close_grant[group]),
                .close_pending      (close_pending[group]),
                .expected_frame     (expected_frame[8*group +: 8]),
                .ecc_inject         (ecc_inject),
                .ecc_inject_new     (ecc_inject_new),
                .ecc_inject_done    (lane_inject_done[group]),
                .bist_select        (bist_select[group]),
                .bist_mem_enable    (bist_mem_enable),
                .bist_write         (bist_write),
                .bist_read          (bist_read),
                .bist_address       (bist_address),
                .bist_data          (bist_data),
                .bist_check         (bist_check),
                .bist_expect        (bist_expect),
                .bist_clear         (bist_clear),
                .bist_fail          (bank_bist_fail[group])
            );
        end
    endgenerate

    // Frame table
    frame_table u_frame_table (
        .clk                (group_core_clk[TABLE_GROUP]),
        .rst_n              (core_reset_n),
        .test_mode          (test_mode),
        .close_request      (close_request),
        .close_second       (close_second),
        .close_frame        (close_frame),
        .close_pointer_word (close_pointer_word),
        .close_count_word   (close_count_word),
        .close_grant        (close_grant),
        .present_frame      (send_frame[5:0]),
        .present            (table_present),
        .read_request       (table_read_request),
        .read_index         (table_read_index),
        .read_grant         (table_read_grant),
        .read_valid         (table_read_valid),
        .read_pointer_word  (table_pointer_word),
        .read_count_word    (table_count_word),
        .read_error         (table_read_error),
        .decode_corrected   (table_decode_corrected),
        .decode_uncorrectable (table_decode_uncorrectable),
        .invalidate         (table_invalidate),
        .invalidate_frame   (send_frame[5:0]),
        .bist_select        (bist_select[4]),
        .bist_mem_enable    (bist_mem_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_check         (bist_check),
        .bist_expect        (bist_expect),
        .bist_clear         (bist_clear),
        .bist_fail          (table_bist_fail)
    );

    // Framer
    output_framer u_output_framer (
        .clk                (group_core_clk[FRAMER_GROUP]),
        .rst_n              (core_reset_n),
        .test_mode          (test_mode),
        .lane_enable        (lane_enable),
        .timeout            (timeout),
        .lane_past          (lane_past),
        .lane_holding       (lane_holding),
        .close_pending      (close_pending),
        .send_frame         (send_frame),
        .send_busy          (send_busy),
        .release_frame      (release_frame),
        .release_count      (release_count),
        .word_read_request  (word_read_request),
        .word_read_address  (word_read_address),
        .word_read_valid    (word_read_valid),
        .word_read_data     (word_read_data),
        .table_present      (table_present),
        .table_read_request (table_read_request),
        .table_read_index   (table_read_index),
        .table_read_grant   (table_read_grant),
        .table_read_valid   (table_read_valid),
        .table_pointer_word (table_pointer_word),
        .table_count_word   (table_count_word),
        .table_read_error   (table_read_error),
        .table_count        (table_count),
        .table_decode_corrected (table_decode_corrected),
        .table_decode_uncorrectable (table_decode_uncorrectable),
        .table_invalidate   (table_invalidate),
        .beat_valid         (beat_valid),
        .beat_data          (beat_data),
        .beat_last          (beat_last),
        .beat_ready         (beat_ready),
        .frame_left         (frame_left),
        .link_restart       (link_restart),
        .ecc_corrected      (ecc_corrected),
        .ecc_uncorrectable  (ecc_uncorrectable),
        .frame_sent         (frame_sent),
        .frame_lost         (frame_lost),
        .vote_disagree      (framer_vote_disagree)
    );

    // Output link
    output_link u_output_link (
        .core_clk         (group_core_clk[LINK_GROUP]),
        .core_rst_n       (core_reset_n),
        .test_mode        (test_mode),
        .fifo_write_clear_n (core_fifo_clear_n),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_last        (beat_last),
        .beat_ready       (beat_ready),
        .frame_left       (frame_left),
        .link_restart     (link_restart),
        .link_clk         (group_link_clk[LINK_GROUP]),
        .link_rst_n       (link_reset_n),
        .out_valid        (out_valid),
        .out_data         (link_data)
    );

    // Scan outputs share out_data in test mode
    assign scan_out = 16'd0;
    assign out_data = test_mode ? scan_out : link_data;

    // SPI and registers
    spi_slave u_spi_slave (
        .clk             (spi_clk),
        .rst_n           (spi_reset_n),
        .frame_enable    (spi_frame_enable),
        .cs_n            (spi_cs_n),
        .mosi            (spi_mosi),
        .miso            (spi_miso),
        .read_data       (read_data),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data)
    );

    config_registers u_config_registers (
        .clk                  (group_core_clk[CONFIG_GROUP]),
        .rst_n                (core_reset_n),
        .test_mode            (test_mode),
        .request_toggle       (request_toggle),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_data         (request_data),
        .read_data            (read_data),
        .region_accepted      (region_commit),
        .region_dropped       (region_drop),
        .framing_error        (framing_error),
        .frame_lost           (frame_lost),
        .ecc_corrected        (ecc_corrected),
        .ecc_uncorrectable    (ecc_uncorrectable),
        .frame_sent           (frame_sent),
        .framer_vote_disagree (framer_vote_disagree),
        .bist_vote_disagree   (bist_vote_disagree),
        .bist_done            (bist_done),
        .bist_fail            (bist_fail),
        .bist_failing         (bist_failing),
        .send_frame           (send_frame),
        .send_busy            (send_busy),
        .expected_frame       (expected_frame),
        .ecc_inject_done      (|lane_inject_done),
        .ecc_inject_new       (ecc_inject_new),
        .table_count          (table_count),
        .lane_enable          (lane_enable),
        .timeout              (timeout),
        .ecc_inject           (ecc_inject)
    );

    // Self-test
    bist_controller u_bist_controller (
        .clk             (group_core_clk[BIST_GROUP]),
        .rst_n           (core_reset_n),
        .test_mode       (test_mode),
        .start           (bist_start_sync),
        .slice_fail      ({table_bist_fail, bank_bist_fail}),
        .bist_select     (bist_select),
        .bist_mem_enable (bist_mem_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_check      (bist_check),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .done            (bist_done),
        .fail            (bist_fail),
        .failing_group   (bist_failing),
        .vote_disagree   (bist_vote_disagree)
    );

endmodule
