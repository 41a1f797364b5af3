// Hsiao (64,56) check bits, column i being the i-th 8-bit value of weight three
module secded_encode_64 (
    input  wire [55:0] data,
    output wire [63:0] codeword
);

    function [447:0] columns;
        input integer count;
        integer value;
        integer index;
        begin
            columns = 448'd0;
            index = 0;
            for (value = 0; value < 256; value = value + 1) begin
                if ((value[0] + value[1] + value[2] + value[3] + value[4] + value[5] + value[6] + value[7]) == 3) begin
                    if (index < count) begin
                        columns[index * 8 +: 8] = value[7:0];
                    end
                    index = index + 1;
                end
            end
        end
    endfunction

    localparam [447:0] COLUMNS = columns(56);

    wire [7:0] check;

    genvar check_index;
    genvar data_index;
    generate
        for (check_index = 0; check_index < 8; check_index = check_index + 1) begin : checks
            wire [55:0] members;

            for (data_index = 0; data_index < 56; data_index = data_index + 1) begin : members_of
                assign members[data_index] = data[data_index] & COLUMNS[data_index * 8 + check_index];
            end

            assign check[check_index] = ^members;
        end
    endgenerate

    assign codeword = {check, data};

endmodule
