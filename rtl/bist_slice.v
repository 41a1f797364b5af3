// Drives one SRAM pair's BIST ports from the self-test bus and compares its reads locally.
// The bus is registered once here, then the SRAM reads on the next edge and the read
// registers load A_DOUT two edges later, so check and expect are delayed by four cycles and
// the compare lands on the fifth edge after the bus cycle of the read.
module bist_slice #(
    parameter ADDR_WIDTH = 9,
    parameter DATA_WIDTH = 64
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  bist_select,
    input  wire                  bist_mem_enable,
    input  wire                  bist_write,
    input  wire                  bist_read,
    input  wire [8:0]            bist_address,
    input  wire                  bist_data,
    input  wire                  bist_check,
    input  wire                  bist_expect,
    input  wire                  bist_clear,
    input  wire [DATA_WIDTH-1:0] read_data_0,
    input  wire [DATA_WIDTH-1:0] read_data_1,
    output reg                   sram_bist_enable,
    output reg                   sram_bist_mem_enable,
    output reg                   sram_bist_write_enable,
    output reg                   sram_bist_read_enable,
    output reg  [ADDR_WIDTH-1:0] sram_bist_address,
    output wire [DATA_WIDTH-1:0] sram_bist_write_data,
    output reg                   fail
);

    reg        write_bit;
    reg        clear;
    reg  [3:0] check_delay;
    reg  [3:0] expect_delay;
    wire       mismatch;

    // Bus register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_bist_enable <= 1'b0;
            sram_bist_mem_enable <= 1'b0;
            sram_bist_write_enable <= 1'b0;
            sram_bist_read_enable <= 1'b0;
            sram_bist_address <= {ADDR_WIDTH{1'b0}};
            write_bit <= 1'b0;
            clear <= 1'b0;
        end else begin
            sram_bist_enable <= bist_select;
            sram_bist_mem_enable <= bist_select & bist_mem_enable;
            sram_bist_write_enable <= bist_select & bist_write;
            sram_bist_read_enable <= bist_select & bist_read;
            sram_bist_address <= bist_address[ADDR_WIDTH-1:0];
            write_bit <= bist_data;
            clear <= bist_clear;
        end
    end

    // Solid data background
    assign sram_bist_write_data = {DATA_WIDTH{write_bit}};

    // Check alignment with the registered read data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_delay <= 4'd0;
            expect_delay <= 4'd0;
        end else begin
            check_delay <= {check_delay[2:0], bist_select & bist_check};
            expect_delay <= {expect_delay[2:0], bist_expect};
        end
    end

    assign mismatch = (read_data_0 != {DATA_WIDTH{expect_delay[3]}})
                    | (read_data_1 != {DATA_WIDTH{expect_delay[3]}});

    // Sticky result
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (clear) begin
            fail <= 1'b0;
        end else if (check_delay[3] && mismatch) begin
            fail <= 1'b1;
        end
    end

endmodule
