# Pad ring of the final ijroc layout alone, with the core_clk and link_clk pads swapped
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ijroc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2900000 2900000 ) ;
COMPONENTS 184 ;
    - IO_BOND_u_pad_bist_done.u_cell bondpad_70x70 + FIXED ( 2047000 70000 ) N ;
    - IO_BOND_u_pad_bist_fail.u_cell bondpad_70x70 + FIXED ( 2153000 70000 ) N ;
    - IO_BOND_u_pad_bist_start.u_cell bondpad_70x70 + FIXED ( 1941000 70000 ) N ;
    - IO_BOND_u_pad_core_clk.u_cell bondpad_70x70 + FIXED ( 457000 70000 ) N ;
    - IO_BOND_u_pad_core_rst_n.u_cell bondpad_70x70 + FIXED ( 881000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_east_0 bondpad_70x70 + FIXED ( 2760000 2365000 ) W ;
    - IO_BOND_u_pad_iovdd_south_0 bondpad_70x70 + FIXED ( 1517000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_south_1 bondpad_70x70 + FIXED ( 2471000 70000 ) N ;
    - IO_BOND_u_pad_iovss_east_0 bondpad_70x70 + FIXED ( 2760000 2471000 ) W ;
    - IO_BOND_u_pad_iovss_south_0 bondpad_70x70 + FIXED ( 1623000 70000 ) N ;
    - IO_BOND_u_pad_link_clk.u_cell bondpad_70x70 + FIXED ( 351000 70000 ) N ;
    - IO_BOND_u_pad_link_rst_n.u_cell bondpad_70x70 + FIXED ( 987000 70000 ) N ;
    - IO_BOND_u_pad_out_data_0.u_cell bondpad_70x70 + FIXED ( 2760000 457000 ) W ;
    - IO_BOND_u_pad_out_data_1.u_cell bondpad_70x70 + FIXED ( 2760000 563000 ) W ;
    - IO_BOND_u_pad_out_data_10.u_cell bondpad_70x70 + FIXED ( 2760000 1517000 ) W ;
    - IO_BOND_u_pad_out_data_11.u_cell bondpad_70x70 + FIXED ( 2760000 1623000 ) W ;
    - IO_BOND_u_pad_out_data_12.u_cell bondpad_70x70 + FIXED ( 2760000 1729000 ) W ;
    - IO_BOND_u_pad_out_data_13.u_cell bondpad_70x70 + FIXED ( 2760000 1835000 ) W ;
    - IO_BOND_u_pad_out_data_14.u_cell bondpad_70x70 + FIXED ( 2760000 1941000 ) W ;
    - IO_BOND_u_pad_out_data_15.u_cell bondpad_70x70 + FIXED ( 2760000 2047000 ) W ;
    - IO_BOND_u_pad_out_data_2.u_cell bondpad_70x70 + FIXED ( 2760000 669000 ) W ;
    - IO_BOND_u_pad_out_data_3.u_cell bondpad_70x70 + FIXED ( 2760000 775000 ) W ;
    - IO_BOND_u_pad_out_data_4.u_cell bondpad_70x70 + FIXED ( 2760000 881000 ) W ;
    - IO_BOND_u_pad_out_data_5.u_cell bondpad_70x70 + FIXED ( 2760000 987000 ) W ;
    - IO_BOND_u_pad_out_data_6.u_cell bondpad_70x70 + FIXED ( 2760000 1093000 ) W ;
    - IO_BOND_u_pad_out_data_7.u_cell bondpad_70x70 + FIXED ( 2760000 1199000 ) W ;
    - IO_BOND_u_pad_out_data_8.u_cell bondpad_70x70 + FIXED ( 2760000 1305000 ) W ;
    - IO_BOND_u_pad_out_data_9.u_cell bondpad_70x70 + FIXED ( 2760000 1411000 ) W ;
    - IO_BOND_u_pad_out_valid.u_cell bondpad_70x70 + FIXED ( 2760000 351000 ) W ;
    - IO_BOND_u_pad_scan_en.u_cell bondpad_70x70 + FIXED ( 1835000 70000 ) N ;
    - IO_BOND_u_pad_sensor0_data_0.u_cell bondpad_70x70 + FIXED ( 70000 457000 ) FW ;
    - IO_BOND_u_pad_sensor0_data_1.u_cell bondpad_70x70 + FIXED ( 70000 563000 ) FW ;
    - IO_BOND_u_pad_sensor0_data_2.u_cell bondpad_70x70 + FIXED ( 70000 669000 ) FW ;
    - IO_BOND_u_pad_sensor0_data_3.u_cell bondpad_70x70 + FIXED ( 70000 775000 ) FW ;
    - IO_BOND_u_pad_sensor0_data_4.u_cell bondpad_70x70 + FIXED ( 70000 881000 ) FW ;
    - IO_BOND_u_pad_sensor0_data_5.u_cell bondpad_70x70 + FIXED ( 70000 987000 ) FW ;
    - IO_BOND_u_pad_sensor0_data_6.u_cell bondpad_70x70 + FIXED ( 70000 1093000 ) FW ;
    - IO_BOND_u_pad_sensor0_data_7.u_cell bondpad_70x70 + FIXED ( 70000 1199000 ) FW ;
    - IO_BOND_u_pad_sensor0_frame.u_cell bondpad_70x70 + FIXED ( 70000 351000 ) FW ;
    - IO_BOND_u_pad_sensor1_data_0.u_cell bondpad_70x70 + FIXED ( 70000 1411000 ) FW ;
    - IO_BOND_u_pad_sensor1_data_1.u_cell bondpad_70x70 + FIXED ( 70000 1517000 ) FW ;
    - IO_BOND_u_pad_sensor1_data_2.u_cell bondpad_70x70 + FIXED ( 70000 1623000 ) FW ;
    - IO_BOND_u_pad_sensor1_data_3.u_cell bondpad_70x70 + FIXED ( 70000 1729000 ) FW ;
    - IO_BOND_u_pad_sensor1_data_4.u_cell bondpad_70x70 + FIXED ( 70000 1835000 ) FW ;
    - IO_BOND_u_pad_sensor1_data_5.u_cell bondpad_70x70 + FIXED ( 70000 1941000 ) FW ;
    - IO_BOND_u_pad_sensor1_data_6.u_cell bondpad_70x70 + FIXED ( 70000 2047000 ) FW ;
    - IO_BOND_u_pad_sensor1_data_7.u_cell bondpad_70x70 + FIXED ( 70000 2153000 ) FW ;
    - IO_BOND_u_pad_sensor1_frame.u_cell bondpad_70x70 + FIXED ( 70000 1305000 ) FW ;
    - IO_BOND_u_pad_sensor2_data_0.u_cell bondpad_70x70 + FIXED ( 457000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor2_data_1.u_cell bondpad_70x70 + FIXED ( 563000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor2_data_2.u_cell bondpad_70x70 + FIXED ( 669000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor2_data_3.u_cell bondpad_70x70 + FIXED ( 775000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor2_data_4.u_cell bondpad_70x70 + FIXED ( 881000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor2_data_5.u_cell bondpad_70x70 + FIXED ( 987000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor2_data_6.u_cell bondpad_70x70 + FIXED ( 1093000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor2_data_7.u_cell bondpad_70x70 + FIXED ( 1199000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor2_frame.u_cell bondpad_70x70 + FIXED ( 351000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor3_data_0.u_cell bondpad_70x70 + FIXED ( 1411000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor3_data_1.u_cell bondpad_70x70 + FIXED ( 1517000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor3_data_2.u_cell bondpad_70x70 + FIXED ( 1623000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor3_data_3.u_cell bondpad_70x70 + FIXED ( 1729000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor3_data_4.u_cell bondpad_70x70 + FIXED ( 1835000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor3_data_5.u_cell bondpad_70x70 + FIXED ( 1941000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor3_data_6.u_cell bondpad_70x70 + FIXED ( 2047000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor3_data_7.u_cell bondpad_70x70 + FIXED ( 2153000 2760000 ) FS ;
    - IO_BOND_u_pad_sensor3_frame.u_cell bondpad_70x70 + FIXED ( 1305000 2760000 ) FS ;
    - IO_BOND_u_pad_spi_cs_n.u_cell bondpad_70x70 + FIXED ( 1199000 70000 ) N ;
    - IO_BOND_u_pad_spi_miso.u_cell bondpad_70x70 + FIXED ( 1411000 70000 ) N ;
    - IO_BOND_u_pad_spi_mosi.u_cell bondpad_70x70 + FIXED ( 1305000 70000 ) N ;
    - IO_BOND_u_pad_spi_sclk.u_cell bondpad_70x70 + FIXED ( 1093000 70000 ) N ;
    - IO_BOND_u_pad_test_clk.u_cell bondpad_70x70 + FIXED ( 563000 70000 ) N ;
    - IO_BOND_u_pad_test_mode.u_cell bondpad_70x70 + FIXED ( 1729000 70000 ) N ;
    - IO_BOND_u_pad_vdd_east_0 bondpad_70x70 + FIXED ( 2760000 2153000 ) W ;
    - IO_BOND_u_pad_vdd_north_0 bondpad_70x70 + FIXED ( 2365000 2760000 ) FS ;
    - IO_BOND_u_pad_vdd_south_0 bondpad_70x70 + FIXED ( 775000 70000 ) N ;
    - IO_BOND_u_pad_vdd_south_1 bondpad_70x70 + FIXED ( 2259000 70000 ) N ;
    - IO_BOND_u_pad_vdd_west_0 bondpad_70x70 + FIXED ( 70000 2259000 ) FW ;
    - IO_BOND_u_pad_vdd_west_1 bondpad_70x70 + FIXED ( 70000 2471000 ) FW ;
    - IO_BOND_u_pad_vss_east_0 bondpad_70x70 + FIXED ( 2760000 2259000 ) W ;
    - IO_BOND_u_pad_vss_north_0 bondpad_70x70 + FIXED ( 2259000 2760000 ) FS ;
    - IO_BOND_u_pad_vss_north_1 bondpad_70x70 + FIXED ( 2471000 2760000 ) FS ;
    - IO_BOND_u_pad_vss_south_0 bondpad_70x70 + FIXED ( 669000 70000 ) N ;
    - IO_BOND_u_pad_vss_south_1 bondpad_70x70 + FIXED ( 2365000 70000 ) N ;
    - IO_BOND_u_pad_vss_west_0 bondpad_70x70 + FIXED ( 70000 2365000 ) FW ;
    - u_pad_bist_done.u_cell sg13g2_IOPadOut16mA + FIXED ( 2042000 140000 ) N ;
    - u_pad_bist_fail.u_cell sg13g2_IOPadOut16mA + FIXED ( 2148000 140000 ) N ;
    - u_pad_bist_start.u_cell sg13g2_IOPadIn + FIXED ( 1936000 140000 ) N ;
    - u_pad_core_clk.u_cell sg13g2_IOPadIn + FIXED ( 452000 140000 ) N ;
    - u_pad_core_rst_n.u_cell sg13g2_IOPadIn + FIXED ( 876000 140000 ) N ;
    - u_pad_iovdd_east_0 sg13g2_IOPadIOVdd + FIXED ( 2580000 2360000 ) W ;
    - u_pad_iovdd_south_0 sg13g2_IOPadIOVdd + FIXED ( 1512000 140000 ) N ;
    - u_pad_iovdd_south_1 sg13g2_IOPadIOVdd + FIXED ( 2466000 140000 ) N ;
    - u_pad_iovss_east_0 sg13g2_IOPadIOVss + FIXED ( 2580000 2466000 ) W ;
    - u_pad_iovss_south_0 sg13g2_IOPadIOVss + FIXED ( 1618000 140000 ) N ;
    - u_pad_link_clk.u_cell sg13g2_IOPadIn + FIXED ( 346000 140000 ) N ;
    - u_pad_link_rst_n.u_cell sg13g2_IOPadIn + FIXED ( 982000 140000 ) N ;
    - u_pad_out_data_0._2_ sg13g2_nor2b_1 + PLACED ( 1641600 824040 ) FS ;
    - u_pad_out_data_0.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 452000 ) W ;
    - u_pad_out_data_1._2_ sg13g2_nor2b_1 + PLACED ( 1656480 816480 ) FS ;
    - u_pad_out_data_1.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 558000 ) W ;
    - u_pad_out_data_10._2_ sg13g2_nor2b_1 + PLACED ( 1710240 1081080 ) FS ;
    - u_pad_out_data_10.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 1512000 ) W ;
    - u_pad_out_data_11._2_ sg13g2_nor2b_1 + PLACED ( 1706880 1050840 ) FS ;
    - u_pad_out_data_11.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 1618000 ) W ;
    - u_pad_out_data_12._2_ sg13g2_nor2b_1 + PLACED ( 1718400 1050840 ) FS ;
    - u_pad_out_data_12.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 1724000 ) W ;
    - u_pad_out_data_13._2_ sg13g2_nor2b_1 + PLACED ( 1706400 1387260 ) N ;
    - u_pad_out_data_13.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 1830000 ) W ;
    - u_pad_out_data_14._2_ sg13g2_nor2b_1 + PLACED ( 1724640 1069740 ) N ;
    - u_pad_out_data_14.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 1936000 ) W ;
    - u_pad_out_data_15._2_ sg13g2_nor2b_2 + PLACED ( 1708800 1387260 ) N ;
    - u_pad_out_data_15.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 2042000 ) W ;
    - u_pad_out_data_2._2_ sg13g2_nor2b_1 + PLACED ( 1674240 808920 ) FS ;
    - u_pad_out_data_2.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 664000 ) W ;
    - u_pad_out_data_3._2_ sg13g2_nor2b_1 + PLACED ( 1664640 827820 ) N ;
    - u_pad_out_data_3.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 770000 ) W ;
    - u_pad_out_data_4._2_ sg13g2_nor2b_1 + PLACED ( 1631040 914760 ) FS ;
    - u_pad_out_data_4.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 876000 ) W ;
    - u_pad_out_data_5._2_ sg13g2_nor2b_1 + PLACED ( 1640640 990360 ) FS ;
    - u_pad_out_data_5.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 982000 ) W ;
    - u_pad_out_data_6._2_ sg13g2_nor2b_1 + PLACED ( 1688160 1024380 ) N ;
    - u_pad_out_data_6.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 1088000 ) W ;
    - u_pad_out_data_7._2_ sg13g2_nor2b_1 + PLACED ( 1705920 1028160 ) FS ;
    - u_pad_out_data_7.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 1194000 ) W ;
    - u_pad_out_data_8._2_ sg13g2_nor2b_1 + PLACED ( 1700160 1043280 ) FS ;
    - u_pad_out_data_8.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 1300000 ) W ;
    - u_pad_out_data_9._2_ sg13g2_nor2b_1 + PLACED ( 1704960 1047060 ) N ;
    - u_pad_out_data_9.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 1406000 ) W ;
    - u_pad_out_valid.u_cell sg13g2_IOPadOut16mA + FIXED ( 2580000 346000 ) W ;
    - u_pad_scan_en.u_cell sg13g2_IOPadIn + FIXED ( 1830000 140000 ) N ;
    - u_pad_sensor0_data_0.u_cell sg13g2_IOPadIn + FIXED ( 140000 452000 ) FW ;
    - u_pad_sensor0_data_1.u_cell sg13g2_IOPadIn + FIXED ( 140000 558000 ) FW ;
    - u_pad_sensor0_data_2.u_cell sg13g2_IOPadIn + FIXED ( 140000 664000 ) FW ;
    - u_pad_sensor0_data_3.u_cell sg13g2_IOPadIn + FIXED ( 140000 770000 ) FW ;
    - u_pad_sensor0_data_4.u_cell sg13g2_IOPadIn + FIXED ( 140000 876000 ) FW ;
    - u_pad_sensor0_data_5.u_cell sg13g2_IOPadIn + FIXED ( 140000 982000 ) FW ;
    - u_pad_sensor0_data_6.u_cell sg13g2_IOPadIn + FIXED ( 140000 1088000 ) FW ;
    - u_pad_sensor0_data_7.u_cell sg13g2_IOPadIn + FIXED ( 140000 1194000 ) FW ;
    - u_pad_sensor0_frame.u_cell sg13g2_IOPadIn + FIXED ( 140000 346000 ) FW ;
    - u_pad_sensor1_data_0.u_cell sg13g2_IOPadIn + FIXED ( 140000 1406000 ) FW ;
    - u_pad_sensor1_data_1.u_cell sg13g2_IOPadIn + FIXED ( 140000 1512000 ) FW ;
    - u_pad_sensor1_data_2.u_cell sg13g2_IOPadIn + FIXED ( 140000 1618000 ) FW ;
    - u_pad_sensor1_data_3.u_cell sg13g2_IOPadIn + FIXED ( 140000 1724000 ) FW ;
    - u_pad_sensor1_data_4.u_cell sg13g2_IOPadIn + FIXED ( 140000 1830000 ) FW ;
    - u_pad_sensor1_data_5.u_cell sg13g2_IOPadIn + FIXED ( 140000 1936000 ) FW ;
    - u_pad_sensor1_data_6.u_cell sg13g2_IOPadIn + FIXED ( 140000 2042000 ) FW ;
    - u_pad_sensor1_data_7.u_cell sg13g2_IOPadIn + FIXED ( 140000 2148000 ) FW ;
    - u_pad_sensor1_frame.u_cell sg13g2_IOPadIn + FIXED ( 140000 1300000 ) FW ;
    - u_pad_sensor2_data_0.u_cell sg13g2_IOPadIn + FIXED ( 452000 2580000 ) FS ;
    - u_pad_sensor2_data_1.u_cell sg13g2_IOPadIn + FIXED ( 558000 2580000 ) FS ;
    - u_pad_sensor2_data_2.u_cell sg13g2_IOPadIn + FIXED ( 664000 2580000 ) FS ;
    - u_pad_sensor2_data_3.u_cell sg13g2_IOPadIn + FIXED ( 770000 2580000 ) FS ;
    - u_pad_sensor2_data_4.u_cell sg13g2_IOPadIn + FIXED ( 876000 2580000 ) FS ;
    - u_pad_sensor2_data_5.u_cell sg13g2_IOPadIn + FIXED ( 982000 2580000 ) FS ;
    - u_pad_sensor2_data_6.u_cell sg13g2_IOPadIn + FIXED ( 1088000 2580000 ) FS ;
    - u_pad_sensor2_data_7.u_cell sg13g2_IOPadIn + FIXED ( 1194000 2580000 ) FS ;
    - u_pad_sensor2_frame.u_cell sg13g2_IOPadIn + FIXED ( 346000 2580000 ) FS ;
    - u_pad_sensor3_data_0.u_cell sg13g2_IOPadIn + FIXED ( 1406000 2580000 ) FS ;
    - u_pad_sensor3_data_1.u_cell sg13g2_IOPadIn + FIXED ( 1512000 2580000 ) FS ;
    - u_pad_sensor3_data_2.u_cell sg13g2_IOPadIn + FIXED ( 1618000 2580000 ) FS ;
    - u_pad_sensor3_data_3.u_cell sg13g2_IOPadIn + FIXED ( 1724000 2580000 ) FS ;
    - u_pad_sensor3_data_4.u_cell sg13g2_IOPadIn + FIXED ( 1830000 2580000 ) FS ;
    - u_pad_sensor3_data_5.u_cell sg13g2_IOPadIn + FIXED ( 1936000 2580000 ) FS ;
    - u_pad_sensor3_data_6.u_cell sg13g2_IOPadIn + FIXED ( 2042000 2580000 ) FS ;
    - u_pad_sensor3_data_7.u_cell sg13g2_IOPadIn + FIXED ( 2148000 2580000 ) FS ;
    - u_pad_sensor3_frame.u_cell sg13g2_IOPadIn + FIXED ( 1300000 2580000 ) FS ;
    - u_pad_spi_cs_n.u_cell sg13g2_IOPadIn + FIXED ( 1194000 140000 ) N ;
    - u_pad_spi_miso.u_cell sg13g2_IOPadOut16mA + FIXED ( 1406000 140000 ) N ;
    - u_pad_spi_mosi.u_cell sg13g2_IOPadIn + FIXED ( 1300000 140000 ) N ;
    - u_pad_spi_sclk.u_cell sg13g2_IOPadIn + FIXED ( 1088000 140000 ) N ;
    - u_pad_test_clk.u_cell sg13g2_IOPadIn + FIXED ( 558000 140000 ) N ;
    - u_pad_test_mode.u_cell sg13g2_IOPadIn + FIXED ( 1724000 140000 ) N ;
    - u_pad_vdd_east_0 sg13g2_IOPadVdd + FIXED ( 2580000 2148000 ) W ;
    - u_pad_vdd_north_0 sg13g2_IOPadVdd + FIXED ( 2360000 2580000 ) FS ;
    - u_pad_vdd_south_0 sg13g2_IOPadVdd + FIXED ( 770000 140000 ) N ;
    - u_pad_vdd_south_1 sg13g2_IOPadVdd + FIXED ( 2254000 140000 ) N ;
    - u_pad_vdd_west_0 sg13g2_IOPadVdd + FIXED ( 140000 2254000 ) FW ;
    - u_pad_vdd_west_1 sg13g2_IOPadVdd + FIXED ( 140000 2466000 ) FW ;
    - u_pad_vss_east_0 sg13g2_IOPadVss + FIXED ( 2580000 2254000 ) W ;
    - u_pad_vss_north_0 sg13g2_IOPadVss + FIXED ( 2254000 2580000 ) FS ;
    - u_pad_vss_north_1 sg13g2_IOPadVss + FIXED ( 2466000 2580000 ) FS ;
    - u_pad_vss_south_0 sg13g2_IOPadVss + FIXED ( 664000 140000 ) N ;
    - u_pad_vss_south_1 sg13g2_IOPadVss + FIXED ( 2360000 140000 ) N ;
    - u_pad_vss_west_0 sg13g2_IOPadVss + FIXED ( 140000 2360000 ) FW ;
END COMPONENTS
PINS 71 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2506000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1552000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 2400000 ) N ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1658000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 2506000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2294000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 810000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 2188000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2400000 2795000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2506000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2294000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2400000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 704000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 2294000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2506000 2795000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2294000 2795000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2400000 ) N ;
    - bist_done + NET bist_done + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2082000 105000 ) N ;
    - bist_fail + NET bist_fail + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2188000 105000 ) N ;
    - bist_start + NET bist_start + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1976000 105000 ) N ;
    - core_clk + NET core_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 492000 105000 ) N ;
    - core_rst_n + NET core_rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 916000 105000 ) N ;
    - link_clk + NET link_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 386000 105000 ) N ;
    - link_rst_n + NET link_rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1022000 105000 ) N ;
    - out_data[0] + NET out_data[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 492000 ) N ;
    - out_data[10] + NET out_data[10] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 1552000 ) N ;
    - out_data[11] + NET out_data[11] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 1658000 ) N ;
    - out_data[12] + NET out_data[12] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 1764000 ) N ;
    - out_data[13] + NET out_data[13] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 1870000 ) N ;
    - out_data[14] + NET out_data[14] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 1976000 ) N ;
    - out_data[15] + NET out_data[15] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 2082000 ) N ;
    - out_data[1] + NET out_data[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 598000 ) N ;
    - out_data[2] + NET out_data[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 704000 ) N ;
    - out_data[3] + NET out_data[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 810000 ) N ;
    - out_data[4] + NET out_data[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 916000 ) N ;
    - out_data[5] + NET out_data[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 1022000 ) N ;
    - out_data[6] + NET out_data[6] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 1128000 ) N ;
    - out_data[7] + NET out_data[7] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 1234000 ) N ;
    - out_data[8] + NET out_data[8] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 1340000 ) N ;
    - out_data[9] + NET out_data[9] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 1446000 ) N ;
    - out_valid + NET out_valid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2795000 386000 ) N ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1870000 105000 ) N ;
    - sensor0_data[0] + NET sensor0_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 492000 ) N ;
    - sensor0_data[1] + NET sensor0_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 598000 ) N ;
    - sensor0_data[2] + NET sensor0_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 704000 ) N ;
    - sensor0_data[3] + NET sensor0_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 810000 ) N ;
    - sensor0_data[4] + NET sensor0_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 916000 ) N ;
    - sensor0_data[5] + NET sensor0_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1022000 ) N ;
    - sensor0_data[6] + NET sensor0_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1128000 ) N ;
    - sensor0_data[7] + NET sensor0_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1234000 ) N ;
    - sensor0_frame + NET sensor0_frame + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 386000 ) N ;
    - sensor1_data[0] + NET sensor1_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1446000 ) N ;
    - sensor1_data[1] + NET sensor1_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1552000 ) N ;
    - sensor1_data[2] + NET sensor1_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1658000 ) N ;
    - sensor1_data[3] + NET sensor1_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1764000 ) N ;
    - sensor1_data[4] + NET sensor1_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1870000 ) N ;
    - sensor1_data[5] + NET sensor1_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1976000 ) N ;
    - sensor1_data[6] + NET sensor1_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2082000 ) N ;
    - sensor1_data[7] + NET sensor1_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2188000 ) N ;
    - sensor1_frame + NET sensor1_frame + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1340000 ) N ;
    - sensor2_data[0] + NET sensor2_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 492000 2795000 ) N ;
    - sensor2_data[1] + NET sensor2_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 598000 2795000 ) N ;
    - sensor2_data[2] + NET sensor2_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 704000 2795000 ) N ;
    - sensor2_data[3] + NET sensor2_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 810000 2795000 ) N ;
    - sensor2_data[4] + NET sensor2_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 916000 2795000 ) N ;
    - sensor2_data[5] + NET sensor2_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1022000 2795000 ) N ;
    - sensor2_data[6] + NET sensor2_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1128000 2795000 ) N ;
    - sensor2_data[7] + NET sensor2_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1234000 2795000 ) N ;
    - sensor2_frame + NET sensor2_frame + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 386000 2795000 ) N ;
    - sensor3_data[0] + NET sensor3_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1446000 2795000 ) N ;
    - sensor3_data[1] + NET sensor3_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1552000 2795000 ) N ;
    - sensor3_data[2] + NET sensor3_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1658000 2795000 ) N ;
    - sensor3_data[3] + NET sensor3_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1764000 2795000 ) N ;
    - sensor3_data[4] + NET sensor3_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1870000 2795000 ) N ;
    - sensor3_data[5] + NET sensor3_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1976000 2795000 ) N ;
    - sensor3_data[6] + NET sensor3_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2082000 2795000 ) N ;
    - sensor3_data[7] + NET sensor3_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2188000 2795000 ) N ;
    - sensor3_frame + NET sensor3_frame + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1340000 2795000 ) N ;
    - spi_cs_n + NET spi_cs_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1234000 105000 ) N ;
    - spi_miso + NET spi_miso + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1446000 105000 ) N ;
    - spi_mosi + NET spi_mosi + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1340000 105000 ) N ;
    - spi_sclk + NET spi_sclk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1128000 105000 ) N ;
    - test_clk + NET test_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 598000 105000 ) N ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1764000 105000 ) N ;
END PINS
SPECIALNETS 71 ;
    - IOVDD ( PIN IOVDD ) ( * iovdd ) ( IO_BOND_u_pad_iovdd_east_0 pad ) ( IO_BOND_u_pad_iovdd_south_0 pad ) ( IO_BOND_u_pad_iovdd_south_1 pad ) ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) ( IO_BOND_u_pad_iovss_east_0 pad ) ( IO_BOND_u_pad_iovss_south_0 pad ) ;
    - VDD ( PIN VDD ) ( * vdd ) ( IO_BOND_u_pad_vdd_west_0 pad ) ( IO_BOND_u_pad_vdd_west_1 pad ) ( IO_BOND_u_pad_vdd_north_0 pad ) ( IO_BOND_u_pad_vdd_east_0 pad ) ( IO_BOND_u_pad_vdd_south_0 pad ) ( IO_BOND_u_pad_vdd_south_1 pad ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) ;
    - VSS ( PIN VSS ) ( * vss ) ( IO_BOND_u_pad_vss_west_0 pad ) ( IO_BOND_u_pad_vss_north_0 pad ) ( IO_BOND_u_pad_vss_north_1 pad ) ( IO_BOND_u_pad_vss_east_0 pad ) ( IO_BOND_u_pad_vss_south_0 pad ) ( IO_BOND_u_pad_vss_south_1 pad ) ( * VSS ) ( * VSS! ) ;
    - bist_done ( PIN bist_done ) ( u_pad_bist_done.u_cell pad ) ( IO_BOND_u_pad_bist_done.u_cell pad ) + USE SIGNAL ;
    - bist_fail ( PIN bist_fail ) ( u_pad_bist_fail.u_cell pad ) ( IO_BOND_u_pad_bist_fail.u_cell pad ) + USE SIGNAL ;
    - bist_start ( PIN bist_start ) ( u_pad_bist_start.u_cell pad ) ( IO_BOND_u_pad_bist_start.u_cell pad ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk.u_cell pad ) ( IO_BOND_u_pad_core_clk.u_cell pad ) + USE CLOCK ;
    - core_rst_n ( PIN core_rst_n ) ( u_pad_core_rst_n.u_cell pad ) ( IO_BOND_u_pad_core_rst_n.u_cell pad ) + USE SIGNAL ;
    - link_clk ( PIN link_clk ) ( u_pad_link_clk.u_cell pad ) ( IO_BOND_u_pad_link_clk.u_cell pad ) + USE CLOCK ;
    - link_rst_n ( PIN link_rst_n ) ( u_pad_link_rst_n.u_cell pad ) ( IO_BOND_u_pad_link_rst_n.u_cell pad ) + USE SIGNAL ;
    - out_data[0] ( PIN out_data[0] ) ( u_pad_out_data_0.u_cell pad ) ( IO_BOND_u_pad_out_data_0.u_cell pad ) + USE SIGNAL ;
    - out_data[10] ( PIN out_data[10] ) ( u_pad_out_data_10.u_cell pad ) ( IO_BOND_u_pad_out_data_10.u_cell pad ) + USE SIGNAL ;
    - out_data[11] ( PIN out_data[11] ) ( u_pad_out_data_11.u_cell pad ) ( IO_BOND_u_pad_out_data_11.u_cell pad ) + USE SIGNAL ;
    - out_data[12] ( PIN out_data[12] ) ( u_pad_out_data_12.u_cell pad ) ( IO_BOND_u_pad_out_data_12.u_cell pad ) + USE SIGNAL ;
    - out_data[13] ( PIN out_data[13] ) ( u_pad_out_data_13.u_cell pad ) ( IO_BOND_u_pad_out_data_13.u_cell pad ) + USE SIGNAL ;
    - out_data[14] ( PIN out_data[14] ) ( u_pad_out_data_14.u_cell pad ) ( IO_BOND_u_pad_out_data_14.u_cell pad ) + USE SIGNAL ;
    - out_data[15] ( PIN out_data[15] ) ( u_pad_out_data_15.u_cell pad ) ( IO_BOND_u_pad_out_data_15.u_cell pad ) + USE SIGNAL ;
    - out_data[1] ( PIN out_data[1] ) ( u_pad_out_data_1.u_cell pad ) ( IO_BOND_u_pad_out_data_1.u_cell pad ) + USE SIGNAL ;
    - out_data[2] ( PIN out_data[2] ) ( u_pad_out_data_2.u_cell pad ) ( IO_BOND_u_pad_out_data_2.u_cell pad ) + USE SIGNAL ;
    - out_data[3] ( PIN out_data[3] ) ( u_pad_out_data_3.u_cell pad ) ( IO_BOND_u_pad_out_data_3.u_cell pad ) + USE SIGNAL ;
    - out_data[4] ( PIN out_data[4] ) ( u_pad_out_data_4.u_cell pad ) ( IO_BOND_u_pad_out_data_4.u_cell pad ) + USE SIGNAL ;
    - out_data[5] ( PIN out_data[5] ) ( u_pad_out_data_5.u_cell pad ) ( IO_BOND_u_pad_out_data_5.u_cell pad ) + USE SIGNAL ;
    - out_data[6] ( PIN out_data[6] ) ( u_pad_out_data_6.u_cell pad ) ( IO_BOND_u_pad_out_data_6.u_cell pad ) + USE SIGNAL ;
    - out_data[7] ( PIN out_data[7] ) ( u_pad_out_data_7.u_cell pad ) ( IO_BOND_u_pad_out_data_7.u_cell pad ) + USE SIGNAL ;
    - out_data[8] ( PIN out_data[8] ) ( u_pad_out_data_8.u_cell pad ) ( IO_BOND_u_pad_out_data_8.u_cell pad ) + USE SIGNAL ;
    - out_data[9] ( PIN out_data[9] ) ( u_pad_out_data_9.u_cell pad ) ( IO_BOND_u_pad_out_data_9.u_cell pad ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( u_pad_out_valid.u_cell pad ) ( IO_BOND_u_pad_out_valid.u_cell pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en.u_cell pad ) ( IO_BOND_u_pad_scan_en.u_cell pad ) + USE SIGNAL ;
    - sensor0_data[0] ( PIN sensor0_data[0] ) ( u_pad_sensor0_data_0.u_cell pad ) ( IO_BOND_u_pad_sensor0_data_0.u_cell pad ) + USE SIGNAL ;
    - sensor0_data[1] ( PIN sensor0_data[1] ) ( u_pad_sensor0_data_1.u_cell pad ) ( IO_BOND_u_pad_sensor0_data_1.u_cell pad ) + USE SIGNAL ;
    - sensor0_data[2] ( PIN sensor0_data[2] ) ( u_pad_sensor0_data_2.u_cell pad ) ( IO_BOND_u_pad_sensor0_data_2.u_cell pad ) + USE SIGNAL ;
    - sensor0_data[3] ( PIN sensor0_data[3] ) ( u_pad_sensor0_data_3.u_cell pad ) ( IO_BOND_u_pad_sensor0_data_3.u_cell pad ) + USE SIGNAL ;
    - sensor0_data[4] ( PIN sensor0_data[4] ) ( u_pad_sensor0_data_4.u_cell pad ) ( IO_BOND_u_pad_sensor0_data_4.u_cell pad ) + USE SIGNAL ;
    - sensor0_data[5] ( PIN sensor0_data[5] ) ( u_pad_sensor0_data_5.u_cell pad ) ( IO_BOND_u_pad_sensor0_data_5.u_cell pad ) + USE SIGNAL ;
    - sensor0_data[6] ( PIN sensor0_data[6] ) ( u_pad_sensor0_data_6.u_cell pad ) ( IO_BOND_u_pad_sensor0_data_6.u_cell pad ) + USE SIGNAL ;
    - sensor0_data[7] ( PIN sensor0_data[7] ) ( u_pad_sensor0_data_7.u_cell pad ) ( IO_BOND_u_pad_sensor0_data_7.u_cell pad ) + USE SIGNAL ;
    - sensor0_frame ( PIN sensor0_frame ) ( u_pad_sensor0_frame.u_cell pad ) ( IO_BOND_u_pad_sensor0_frame.u_cell pad ) + USE SIGNAL ;
    - sensor1_data[0] ( PIN sensor1_data[0] ) ( u_pad_sensor1_data_0.u_cell pad ) ( IO_BOND_u_pad_sensor1_data_0.u_cell pad ) + USE SIGNAL ;
    - sensor1_data[1] ( PIN sensor1_data[1] ) ( u_pad_sensor1_data_1.u_cell pad ) ( IO_BOND_u_pad_sensor1_data_1.u_cell pad ) + USE SIGNAL ;
    - sensor1_data[2] ( PIN sensor1_data[2] ) ( u_pad_sensor1_data_2.u_cell pad ) ( IO_BOND_u_pad_sensor1_data_2.u_cell pad ) + USE SIGNAL ;
    - sensor1_data[3] ( PIN sensor1_data[3] ) ( u_pad_sensor1_data_3.u_cell pad ) ( IO_BOND_u_pad_sensor1_data_3.u_cell pad ) + USE SIGNAL ;
    - sensor1_data[4] ( PIN sensor1_data[4] ) ( u_pad_sensor1_data_4.u_cell pad ) ( IO_BOND_u_pad_sensor1_data_4.u_cell pad ) + USE SIGNAL ;
    - sensor1_data[5] ( PIN sensor1_data[5] ) ( u_pad_sensor1_data_5.u_cell pad ) ( IO_BOND_u_pad_sensor1_data_5.u_cell pad ) + USE SIGNAL ;
    - sensor1_data[6] ( PIN sensor1_data[6] ) ( u_pad_sensor1_data_6.u_cell pad ) ( IO_BOND_u_pad_sensor1_data_6.u_cell pad ) + USE SIGNAL ;
    - sensor1_data[7] ( PIN sensor1_data[7] ) ( u_pad_sensor1_data_7.u_cell pad ) ( IO_BOND_u_pad_sensor1_data_7.u_cell pad ) + USE SIGNAL ;
    - sensor1_frame ( PIN sensor1_frame ) ( u_pad_sensor1_frame.u_cell pad ) ( IO_BOND_u_pad_sensor1_frame.u_cell pad ) + USE SIGNAL ;
    - sensor2_data[0] ( PIN sensor2_data[0] ) ( u_pad_sensor2_data_0.u_cell pad ) ( IO_BOND_u_pad_sensor2_data_0.u_cell pad ) + USE SIGNAL ;
    - sensor2_data[1] ( PIN sensor2_data[1] ) ( u_pad_sensor2_data_1.u_cell pad ) ( IO_BOND_u_pad_sensor2_data_1.u_cell pad ) + USE SIGNAL ;
    - sensor2_data[2] ( PIN sensor2_data[2] ) ( u_pad_sensor2_data_2.u_cell pad ) ( IO_BOND_u_pad_sensor2_data_2.u_cell pad ) + USE SIGNAL ;
    - sensor2_data[3] ( PIN sensor2_data[3] ) ( u_pad_sensor2_data_3.u_cell pad ) ( IO_BOND_u_pad_sensor2_data_3.u_cell pad ) + USE SIGNAL ;
    - sensor2_data[4] ( PIN sensor2_data[4] ) ( u_pad_sensor2_data_4.u_cell pad ) ( IO_BOND_u_pad_sensor2_data_4.u_cell pad ) + USE SIGNAL ;
    - sensor2_data[5] ( PIN sensor2_data[5] ) ( u_pad_sensor2_data_5.u_cell pad ) ( IO_BOND_u_pad_sensor2_data_5.u_cell pad ) + USE SIGNAL ;
    - sensor2_data[6] ( PIN sensor2_data[6] ) ( u_pad_sensor2_data_6.u_cell pad ) ( IO_BOND_u_pad_sensor2_data_6.u_cell pad ) + USE SIGNAL ;
    - sensor2_data[7] ( PIN sensor2_data[7] ) ( u_pad_sensor2_data_7.u_cell pad ) ( IO_BOND_u_pad_sensor2_data_7.u_cell pad ) + USE SIGNAL ;
    - sensor2_frame ( PIN sensor2_frame ) ( u_pad_sensor2_frame.u_cell pad ) ( IO_BOND_u_pad_sensor2_frame.u_cell pad ) + USE SIGNAL ;
    - sensor3_data[0] ( PIN sensor3_data[0] ) ( u_pad_sensor3_data_0.u_cell pad ) ( IO_BOND_u_pad_sensor3_data_0.u_cell pad ) + USE SIGNAL ;
    - sensor3_data[1] ( PIN sensor3_data[1] ) ( u_pad_sensor3_data_1.u_cell pad ) ( IO_BOND_u_pad_sensor3_data_1.u_cell pad ) + USE SIGNAL ;
    - sensor3_data[2] ( PIN sensor3_data[2] ) ( u_pad_sensor3_data_2.u_cell pad ) ( IO_BOND_u_pad_sensor3_data_2.u_cell pad ) + USE SIGNAL ;
    - sensor3_data[3] ( PIN sensor3_data[3] ) ( u_pad_sensor3_data_3.u_cell pad ) ( IO_BOND_u_pad_sensor3_data_3.u_cell pad ) + USE SIGNAL ;
    - sensor3_data[4] ( PIN sensor3_data[4] ) ( u_pad_sensor3_data_4.u_cell pad ) ( IO_BOND_u_pad_sensor3_data_4.u_cell pad ) + USE SIGNAL ;
    - sensor3_data[5] ( PIN sensor3_data[5] ) ( u_pad_sensor3_data_5.u_cell pad ) ( IO_BOND_u_pad_sensor3_data_5.u_cell pad ) + USE SIGNAL ;
    - sensor3_data[6] ( PIN sensor3_data[6] ) ( u_pad_sensor3_data_6.u_cell pad ) ( IO_BOND_u_pad_sensor3_data_6.u_cell pad ) + USE SIGNAL ;
    - sensor3_data[7] ( PIN sensor3_data[7] ) ( u_pad_sensor3_data_7.u_cell pad ) ( IO_BOND_u_pad_sensor3_data_7.u_cell pad ) + USE SIGNAL ;
    - sensor3_frame ( PIN sensor3_frame ) ( u_pad_sensor3_frame.u_cell pad ) ( IO_BOND_u_pad_sensor3_frame.u_cell pad ) + USE SIGNAL ;
    - spi_cs_n ( PIN spi_cs_n ) ( u_pad_spi_cs_n.u_cell pad ) ( IO_BOND_u_pad_spi_cs_n.u_cell pad ) + USE SIGNAL ;
    - spi_miso ( PIN spi_miso ) ( u_pad_spi_miso.u_cell pad ) ( IO_BOND_u_pad_spi_miso.u_cell pad ) + USE SIGNAL ;
    - spi_mosi ( PIN spi_mosi ) ( u_pad_spi_mosi.u_cell pad ) ( IO_BOND_u_pad_spi_mosi.u_cell pad ) + USE SIGNAL ;
    - spi_sclk ( PIN spi_sclk ) ( u_pad_spi_sclk.u_cell pad ) ( IO_BOND_u_pad_spi_sclk.u_cell pad ) + USE CLOCK ;
    - test_clk ( PIN test_clk ) ( u_pad_test_clk.u_cell pad ) ( IO_BOND_u_pad_test_clk.u_cell pad ) + USE CLOCK ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode.u_cell pad ) ( IO_BOND_u_pad_test_mode.u_cell pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
