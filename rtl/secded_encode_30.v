// Check bits of a frame table word, Hsiao (30,24)
module secded_encode_30 (
    input  wire [23:0] data,
    output wire [31:0] word
);

    localparam [23:0] MASK_0 = 24'hF12CB7;
    localparam [23:0] MASK_1 = 24'hF2555B;
    localparam [23:0] MASK_2 = 24'h749A6D;
    localparam [23:0] MASK_3 = 24'hB8E38E;
    localparam [23:0] MASK_4 = 24'hDF03F0;
    localparam [23:0] MASK_5 = 24'hEFFC00;

    wire [5:0] check;

    assign check[0] = ^(data & MASK_0);
    assign check[1] = ^(data & MASK_1);
    assign check[2] = ^(data & MASK_2);
    assign check[3] = ^(data & MASK_3);
    assign check[4] = ^(data & MASK_4);
    assign check[5] = ^(data & MASK_5);

    assign word = {2'b00, check, data};

endmodule
