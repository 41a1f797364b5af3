// Bench models of the two SRAM macros whose A_DOUT is valid only from the second edge after a read
`timescale 1ns/1ps

package sram_settling;

    int violations = 0;

    function automatic void violation(input string message);
        violations++;
        if (violations <= 20) begin
            $display("FAIL at %0t: %s", $time, message);
        end
    endfunction

endpackage

// Both ports share one array, selected by A_BIST_EN as in the kit's model. A read puts the
// inverse of the word on A_DOUT after its sampling edge and the word itself after the next
// edge, so a register that takes A_DOUT one edge early gets a wrong value. The pin rules of
// the two-cycle read are checked at every edge.
module sram_settling_array #(
    parameter ADDR_WIDTH = 9,
    parameter DATA_WIDTH = 64
) (
    input  wire                  A_CLK,
    input  wire                  A_MEN,
    input  wire                  A_WEN,
    input  wire                  A_REN,
    input  wire [ADDR_WIDTH-1:0] A_ADDR,
    input  wire [DATA_WIDTH-1:0] A_DIN,
    input  wire [DATA_WIDTH-1:0] A_BM,
    output reg  [DATA_WIDTH-1:0] A_DOUT,
    input  wire                  A_BIST_CLK,
    input  wire                  A_BIST_EN,
    input  wire                  A_BIST_MEN,
    input  wire                  A_BIST_WEN,
    input  wire                  A_BIST_REN,
    input  wire [ADDR_WIDTH-1:0] A_BIST_ADDR,
    input  wire [DATA_WIDTH-1:0] A_BIST_DIN,
    input  wire [DATA_WIDTH-1:0] A_BIST_BM
);

    reg  [DATA_WIDTH-1:0] memory [0:(1 << ADDR_WIDTH) - 1];
    reg  [DATA_WIDTH-1:0] pending = {DATA_WIDTH{1'b0}};
    reg                   settling = 1'b0;
    reg                   bist_enable_last = 1'b0;
    reg                   access_last = 1'b0;

    // The edge that ends this cycle may load the read register
    reg                   capture_next = 1'b0;

    wire                  enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire                  write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire                  read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [ADDR_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [DATA_WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [DATA_WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

    initial begin
        A_DOUT = {DATA_WIDTH{1'b0}};
    end

    always @(posedge A_CLK) begin
        // Pin rules
        if (enable === 1'b1 && settling) begin
            sram_settling::violation($sformatf("%m: access at the edge after a read"));
        end
        if ((enable === 1'b1 || access_last) && A_BIST_EN !== bist_enable_last) begin
            sram_settling::violation($sformatf("%m: access at the edge where A_BIST_EN changed or at the edge after"));
        end
        if (enable === 1'b1 && write === 1'b1 && read === 1'b1) begin
            sram_settling::violation($sformatf("%m: read enable on a write"));
        end
        if (A_BIST_CLK !== A_CLK) begin
            sram_settling::violation($sformatf("%m: A_BIST_CLK differs from A_CLK"));
        end

        // Output of the read sampled at the edge before
        capture_next <= settling;
        settling <= 1'b0;
        if (settling) begin
            A_DOUT <= pending;
        end

        // This edge's access
        if (enable === 1'b1 && write === 1'b1) begin
            memory[address] <= (memory[address] & ~mask) | (data & mask);
        end else if (enable === 1'b1 && read === 1'b1) begin
            pending <= memory[address];
            A_DOUT <= ~memory[address];
            settling <= 1'b1;
        end

        access_last <= (enable === 1'b1);
        bist_enable_last <= A_BIST_EN;
    end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    sram_settling_array #(
        .ADDR_WIDTH (9),
        .DATA_WIDTH (64)
    ) u_array (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

    sram_settling_array #(
        .ADDR_WIDTH (8),
        .DATA_WIDTH (32)
    ) u_array (.*);

endmodule
