// Hsiao (30,24) check and single-bit correction of a frame table word
module secded_decode_30 (
    input  wire [31:0] word,
    output wire [23:0] data,
    output wire        corrected,
    output wire        uncorrectable
);

    // Twenty weight-three columns, then the first four of weight five, one byte each.
    localparam [191:0] COLUMNS = 192'h3B372F1F383432312C2A292625231C1A191615130E0D0B07;

    localparam [23:0] MASK_0 = 24'hF12CB7;
    localparam [23:0] MASK_1 = 24'hF2555B;
    localparam [23:0] MASK_2 = 24'h749A6D;
    localparam [23:0] MASK_3 = 24'hB8E38E;
    localparam [23:0] MASK_4 = 24'hDF03F0;
    localparam [23:0] MASK_5 = 24'hEFFC00;

    wire [23:0] stored_data;
    wire [5:0]  stored_check;
    wire [5:0]  syndrome;
    wire [23:0] flip;
    wire        data_error;
    wire        check_error;

    assign stored_data = word[23:0];
    assign stored_check = word[29:24];

    // Syndrome
    assign syndrome[0] = ^(stored_data & MASK_0) ^ stored_check[0];
    assign syndrome[1] = ^(stored_data & MASK_1) ^ stored_check[1];
    assign syndrome[2] = ^(stored_data & MASK_2) ^ stored_check[2];
    assign syndrome[3] = ^(stored_data & MASK_3) ^ stored_check[3];
    assign syndrome[4] = ^(stored_data & MASK_4) ^ stored_check[4];
    assign syndrome[5] = ^(stored_data & MASK_5) ^ stored_check[5];

    // Column match
    genvar i;
    generate
        for (i = 0; i < 24; i = i + 1) begin : g_column
            assign flip[i] = (syndrome == COLUMNS[8*i +: 6]);
        end
    endgenerate

    assign data = stored_data ^ flip;

    // Outcome
    assign data_error = |flip;
    assign check_error = (syndrome != 6'h00) & ((syndrome & (syndrome - 6'h01)) == 6'h00);
    assign corrected = data_error | check_error;
    assign uncorrectable = (syndrome != 6'h00) & ~data_error & ~check_error;

endmodule
