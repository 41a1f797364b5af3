// Chip netlist stand-in whose out_data[3] register has lost its reset and only reloads itself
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

    wire [15:0] data_q;
    wire        data_3_q;
    wire        valid_q;
    wire        done_q;

    sg13g2_dfrbpq_1 u_valid (.CLK(link_clk), .RESET_B(link_rst_n), .D(1'b0), .Q(valid_q));
    sg13g2_dfrbpq_1 u_done (.CLK(core_clk), .RESET_B(core_rst_n), .D(1'b0), .Q(done_q));
    sg13g2_dfrbpq_1 u_data_0 (.CLK(link_clk), .RESET_B(link_rst_n), .D(1'b0), .Q(data_q[0]));
    sg13g2_dfrbpq_1 u_data_3 (.CLK(link_clk), .RESET_B(1'b1), .D(data_3_q), .Q(data_3_q));

    assign out_valid = valid_q;
    assign out_data = {12'd0, data_3_q, 2'd0, data_q[0]};
    assign spi_miso = 1'b0;
    assign bist_done = done_q;
    assign bist_fail = done_q;

endmodule
