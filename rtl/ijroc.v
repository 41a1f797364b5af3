// Chip top: the pad ring in pinout order around the core
module ijroc (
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

    wire        sensor0_frame_core;
    wire [7:0]  sensor0_data_core;
    wire        sensor1_frame_core;
    wire [7:0]  sensor1_data_core;
    wire        sensor2_frame_core;
    wire [7:0]  sensor2_data_core;
    wire        sensor3_frame_core;
    wire [7:0]  sensor3_data_core;
    wire        out_valid_core;
    wire [15:0] out_data_core;
    wire        core_clk_core;
    wire        link_clk_core;
    wire        test_clk_core;
    wire        core_rst_n_core;
    wire        link_rst_n_core;
    wire        spi_sclk_core;
    wire        spi_cs_n_core;
    wire        spi_mosi_core;
    wire        spi_miso_core;
    wire        test_mode_core;

    // scan_en has no load until the chains are stitched, so its pad is kept by attribute
    (* keep *)
    wire        scan_en_core;

    wire        bist_start_core;
    wire        bist_done_core;
    wire        bist_fail_core;

    // Supply pads have no signal pins, so synthesis keeps them only by their attribute.

    // West edge, south to north
    pad_input u_pad_sensor0_frame (
        .pad  (sensor0_frame),
        .core (sensor0_frame_core)
    );

    pad_input u_pad_sensor0_data_0 (
        .pad  (sensor0_data[0]),
        .core (sensor0_data_core[0])
    );

    pad_input u_pad_sensor0_data_1 (
        .pad  (sensor0_data[1]),
        .core (sensor0_data_core[1])
    );

    pad_input u_pad_sensor0_data_2 (
        .pad  (sensor0_data[2]),
        .core (sensor0_data_core[2])
    );

    pad_input u_pad_sensor0_data_3 (
        .pad  (sensor0_data[3]),
        .core (sensor0_data_core[3])
    );

    pad_input u_pad_sensor0_data_4 (
        .pad  (sensor0_data[4]),
        .core (sensor0_data_core[4])
    );

    pad_input u_pad_sensor0_data_5 (
        .pad  (sensor0_data[5]),
        .core (sensor0_data_core[5])
    );

    pad_input u_pad_sensor0_data_6 (
        .pad  (sensor0_data[6]),
        .core (sensor0_data_core[6])
    );

    pad_input u_pad_sensor0_data_7 (
        .pad  (sensor0_data[7]),
        .core (sensor0_data_core[7])
    );

    pad_input u_pad_sensor1_frame (
        .pad  (sensor1_frame),
        .core (sensor1_frame_core)
    );

    pad_input u_pad_sensor1_data_0 (
        .pad  (sensor1_data[0]),
        .core (sensor1_data_core[0])
    );

    pad_input u_pad_sensor1_data_1 (
        .pad  (sensor1_data[1]),
        .core (sensor1_data_core[1])
    );

    pad_input u_pad_sensor1_data_2 (
        .pad  (sensor1_data[2]),
        .core (sensor1_data_core[2])
    );

    pad_input u_pad_sensor1_data_3 (
        .pad  (sensor1_data[3]),
        .core (sensor1_data_core[3])
    );

    pad_input u_pad_sensor1_data_4 (
        .pad  (sensor1_data[4]),
        .core (sensor1_data_core[4])
    );

    pad_input u_pad_sensor1_data_5 (
        .pad  (sensor1_data[5]),
        .core (sensor1_data_core[5])
    );

    pad_input u_pad_sensor1_data_6 (
        .pad  (sensor1_data[6]),
        .core (sensor1_data_core[6])
    );

    pad_input u_pad_sensor1_data_7 (
        .pad  (sensor1_data[7]),
        .core (sensor1_data_core[7])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west_1 ();

    // North edge, west to east
    pad_input u_pad_sensor2_frame (
        .pad  (sensor2_frame),
        .core (sensor2_frame_core)
    );

    pad_input u_pad_sensor2_data_0 (
        .pad  (sensor2_data[0]),
        .core (sensor2_data_core[0])
    );

    pad_input u_pad_sensor2_data_1 (
        .pad  (sensor2_data[1]),
        .core (sensor2_data_core[1])
    );

    pad_input u_pad_sensor2_data_2 (
        .pad  (sensor2_data[2]),
        .core (sensor2_data_core[2])
    );

    pad_input u_pad_sensor2_data_3 (
        .pad  (sensor2_data[3]),
        .core (sensor2_data_core[3])
    );

    pad_input u_pad_sensor2_data_4 (
        .pad  (sensor2_data[4]),
        .core (sensor2_data_core[4])
    );

    pad_input u_pad_sensor2_data_5 (
        .pad  (sensor2_data[5]),
        .core (sensor2_data_core[5])
    );

    pad_input u_pad_sensor2_data_6 (
        .pad  (sensor2_data[6]),
        .core (sensor2_data_core[6])
    );

    pad_input u_pad_sensor2_data_7 (
        .pad  (sensor2_data[7]),
        .core (sensor2_data_core[7])
    );

    pad_input u_pad_sensor3_frame (
        .pad  (sensor3_frame),
        .core (sensor3_frame_core)
    );

    pad_input u_pad_sensor3_data_0 (
        .pad  (sensor3_data[0]),
        .core (sensor3_data_core[0])
    );

    pad_input u_pad_sensor3_data_1 (
        .pad  (sensor3_data[1]),
        .core (sensor3_data_core[1])
    );

    pad_input u_pad_sensor3_data_2 (
        .pad  (sensor3_data[2]),
        .core (sensor3_data_core[2])
    );

    pad_input u_pad_sensor3_data_3 (
        .pad  (sensor3_data[3]),
        .core (sensor3_data_core[3])
    );

    pad_input u_pad_sensor3_data_4 (
        .pad  (sensor3_data[4]),
        .core (sensor3_data_core[4])
    );

    pad_input u_pad_sensor3_data_5 (
        .pad  (sensor3_data[5]),
        .core (sensor3_data_core[5])
    );

    pad_input u_pad_sensor3_data_6 (
        .pad  (sensor3_data[6]),
        .core (sensor3_data_core[6])
    );

    pad_input u_pad_sensor3_data_7 (
        .pad  (sensor3_data[7]),
        .core (sensor3_data_core[7])
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north_1 ();

    // East edge, south to north
    pad_output u_pad_out_valid (
        .pad  (out_valid),
        .core (out_valid_core)
    );

    pad_output u_pad_out_data_0 (
        .pad  (out_data[0]),
        .core (out_data_core[0])
    );

    pad_output u_pad_out_data_1 (
        .pad  (out_data[1]),
        .core (out_data_core[1])
    );

    pad_output u_pad_out_data_2 (
        .pad  (out_data[2]),
        .core (out_data_core[2])
    );

    pad_output u_pad_out_data_3 (
        .pad  (out_data[3]),
        .core (out_data_core[3])
    );

    pad_output u_pad_out_data_4 (
        .pad  (out_data[4]),
        .core (out_data_core[4])
    );

    pad_output u_pad_out_data_5 (
        .pad  (out_data[5]),
        .core (out_data_core[5])
    );

    pad_output u_pad_out_data_6 (
        .pad  (out_data[6]),
        .core (out_data_core[6])
    );

    pad_output u_pad_out_data_7 (
        .pad  (out_data[7]),
        .core (out_data_core[7])
    );

    pad_output u_pad_out_data_8 (
        .pad  (out_data[8]),
        .core (out_data_core[8])
    );

    pad_output u_pad_out_data_9 (
        .pad  (out_data[9]),
        .core (out_data_core[9])
    );

    pad_output u_pad_out_data_10 (
        .pad  (out_data[10]),
        .core (out_data_core[10])
    );

    pad_output u_pad_out_data_11 (
        .pad  (out_data[11]),
        .core (out_data_core[11])
    );

    pad_output u_pad_out_data_12 (
        .pad  (out_data[12]),
        .core (out_data_core[12])
    );

    pad_output u_pad_out_data_13 (
        .pad  (out_data[13]),
        .core (out_data_core[13])
    );

    pad_output u_pad_out_data_14 (
        .pad  (out_data[14]),
        .core (out_data_core[14])
    );

    pad_output u_pad_out_data_15 (
        .pad  (out_data[15]),
        .core (out_data_core[15])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_east_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

    // South edge, west to east
    pad_input u_pad_core_clk (
        .pad  (core_clk),
        .core (core_clk_core)
    );

    pad_input u_pad_link_clk (
        .pad  (link_clk),
        .core (link_clk_core)
    );

    pad_input u_pad_test_clk (
        .pad  (test_clk),
        .core (test_clk_core)
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south_0 ();

    pad_input u_pad_core_rst_n (
        .pad  (core_rst_n),
        .core (core_rst_n_core)
    );

    pad_input u_pad_link_rst_n (
        .pad  (link_rst_n),
        .core (link_rst_n_core)
    );

    pad_input u_pad_spi_sclk (
        .pad  (spi_sclk),
        .core (spi_sclk_core)
    );

    pad_input u_pad_spi_cs_n (
        .pad  (spi_cs_n),
        .core (spi_cs_n_core)
    );

    pad_input u_pad_spi_mosi (
        .pad  (spi_mosi),
        .core (spi_mosi_core)
    );

    pad_output u_pad_spi_miso (
        .pad  (spi_miso),
        .core (spi_miso_core)
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

    pad_input u_pad_test_mode (
        .pad  (test_mode),
        .core (test_mode_core)
    );

    pad_input u_pad_scan_en (
        .pad  (scan_en),
        .core (scan_en_core)
    );

    pad_input u_pad_bist_start (
        .pad  (bist_start),
        .core (bist_start_core)
    );

    pad_output u_pad_bist_done (
        .pad  (bist_done),
        .core (bist_done_core)
    );

    pad_output u_pad_bist_fail (
        .pad  (bist_fail),
        .core (bist_fail_core)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south_1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();

    // Core
    ijroc_core u_core (
        .sensor0_frame (sensor0_frame_core),
        .sensor0_data  (sensor0_data_core),
        .sensor1_frame (sensor1_frame_core),
        .sensor1_data  (sensor1_data_core),
        .sensor2_frame (sensor2_frame_core),
        .sensor2_data  (sensor2_data_core),
        .sensor3_frame (sensor3_frame_core),
        .sensor3_data  (sensor3_data_core),
        .out_valid     (out_valid_core),
        .out_data      (out_data_core),
        .core_clk      (core_clk_core),
        .link_clk      (link_clk_core),
        .test_clk      (test_clk_core),
        .core_rst_n    (core_rst_n_core),
        .link_rst_n    (link_rst_n_core),
        .spi_sclk      (spi_sclk_core),
        .spi_cs_n      (spi_cs_n_core),
        .spi_mosi      (spi_mosi_core),
        .spi_miso      (spi_miso_core),
        .test_mode     (test_mode_core),
        .scan_en       (scan_en_core),
        .bist_start    (bist_start_core),
        .bist_done     (bist_done_core),
        .bist_fail     (bist_fail_core)
    );

endmodule
