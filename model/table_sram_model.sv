// Behavioural model of the frame table SRAM, RM_IHPSG13_1P_256x32_c2_bm_bist, with upsets
// that a testbench places in stored words
`timescale 1ns/1ps

// Upsets of the two frame table memories, 0 the pointer table and 1 the count table
// A mask armed for an index is XORed into the next functional write there, as if the
// stored word were upset right after the write, and then disarmed. A table's constant mask
// goes into every functional write. The bench clears everything at time 0, because a
// simulation from a random start fills these variables too.
package table_upsets;

  localparam int POINTER_TABLE = 0;
  localparam int COUNT_TABLE = 1;

  bit [31:0] armed_mask [2][256];
  bit [31:0] constant_mask [2];
  int placed [2];
  int writes [2];

  function automatic void clear();
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 256; i++) begin
        armed_mask[t][i] = '0;
      end
      constant_mask[t] = '0;
      placed[t] = 0;
      writes[t] = 0;
    end
  endfunction

  function automatic void arm(int table_number, bit [7:0] index, bit [31:0] mask);
    armed_mask[table_number][index] = mask;
  endfunction

  // Table of a macro instance from its path, -1 for neither
  function automatic int table_of(string path);
    for (int i = 0; i + 13 <= path.len(); i++) begin
      if (path.substr(i, i + 12) == "pointer_table") begin
        return POINTER_TABLE;
      end
    end
    for (int i = 0; i + 11 <= path.len(); i++) begin
      if (path.substr(i, i + 10) == "count_table") begin
        return COUNT_TABLE;
      end
    end
    return -1;
  endfunction

  function automatic bit [31:0] stored_mask(int table_number, bit [7:0] index);
    bit [31:0] mask;
    if (table_number < 0) begin
      return '0;
    end
    mask = armed_mask[table_number][index] ^ constant_mask[table_number];
    writes[table_number]++;
    if (armed_mask[table_number][index] != '0) begin
      placed[table_number]++;
      armed_mask[table_number][index] = '0;
    end
    return mask;
  endfunction

endpackage

// One port, chosen by A_BIST_EN, with a registered read, bit-masked writes and write-through
// when A_REN is high with A_WEN. A_DLY only trims the silicon's timing.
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

  reg  [31:0] words [0:255];
  reg  [31:0] read_word;
  int         table_number;

  wire        bist = A_BIST_EN;
  wire        clock = bist ? A_BIST_CLK : A_CLK;
  wire        enable = bist ? A_BIST_MEN : A_MEN;
  wire        write = bist ? A_BIST_WEN : A_WEN;
  wire        read = bist ? A_BIST_REN : A_REN;
  wire [7:0]  address = bist ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data = bist ? A_BIST_DIN : A_DIN;
  wire [31:0] bit_mask = bist ? A_BIST_BM : A_BM;

  initial begin
    table_number = table_upsets::table_of($sformatf("%m"));
  end

  always @(posedge clock) begin
    if (enable && write) begin
      reg [31:0] merged;
      merged = (words[address] & ~bit_mask) | (data & bit_mask);
      if (!bist) begin
        merged = merged ^ table_upsets::stored_mask(table_number, address);
      end
      words[address] <= merged;
      if (read) begin
        read_word <= merged;
      end
    end
    else if (enable && read) begin
      read_word <= words[address];
    end
  end

  assign A_DOUT = read_word;

endmodule
