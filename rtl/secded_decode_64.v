// Hsiao (64,56) check and single-bit correction of a bank word
module secded_decode_64 (
    input  wire [63:0] codeword,
    output wire [55:0] data,
    output wire        corrected,
    output wire        uncorrectable
);

    // Column i of the check matrix is byte i, the i-th weight-three value in ascending order.
    localparam [447:0] COLUMNS = 448'hE0D0C8C4C2C1B0A8A4A2A1989492918C_8A898685837068646261585452514C4A_49464543383432312C2A292625231C1A_191615130E0D0B07;

    localparam [55:0] MASK_0 = 56'h04225844B12CB7;
    localparam [55:0] MASK_1 = 56'h0844A88952555B;
    localparam [55:0] MASK_2 = 56'h10893112649A6D;
    localparam [55:0] MASK_3 = 56'h2111C22388E38E;
    localparam [55:0] MASK_4 = 56'h421E043C0F03F0;
    localparam [55:0] MASK_5 = 56'h83E007C00FFC00;
    localparam [55:0] MASK_6 = 56'hFC0007FFF00000;
    localparam [55:0] MASK_7 = 56'hFFFFF800000000;

    wire [55:0] stored_data;
    wire [7:0]  stored_check;
    wire [7:0]  syndrome;
    wire [55:0] flip;
    wire        data_error;
    wire        check_error;

    assign stored_data = codeword[55:0];
    assign stored_check = codeword[63:56];

    // Syndrome
    assign syndrome[0] = ^(stored_data & MASK_0) ^ stored_check[0];
    assign syndrome[1] = ^(stored_data & MASK_1) ^ stored_check[1];
    assign syndrome[2] = ^(stored_data & MASK_2) ^ stored_check[2];
    assign syndrome[3] = ^(stored_data & MASK_3) ^ stored_check[3];
    assign syndrome[4] = ^(stored_data & MASK_4) ^ stored_check[4];
    assign syndrome[5] = ^(stored_data & MASK_5) ^ stored_check[5];
    assign syndrome[6] = ^(stored_data & MASK_6) ^ stored_check[6];
    assign syndrome[7] = ^(stored_data & MASK_7) ^ stored_check[7];

    // Column match
    genvar i;
    generate
        for (i = 0; i < 56; i = i + 1) begin : g_column
            assign flip[i] = (syndrome == COLUMNS[8*i +: 8]);
        end
    endgenerate

    assign data = stored_data ^ flip;

    // Outcome
    assign data_error = |flip;
    assign check_error = (syndrome != 8'h00) & ((syndrome & (syndrome - 8'h01)) == 8'h00);
    assign corrected = data_error | check_error;
    assign uncorrectable = (syndrome != 8'h00) & ~data_error & ~check_error;

endmodule
