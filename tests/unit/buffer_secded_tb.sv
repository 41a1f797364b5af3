// SEC-DED codes of the bank words and frame table words
module buffer_secded_tb;

    logic [63:0] codeword;
    logic [55:0] data_64;
    logic        corrected_64;
    logic        uncorrectable_64;

    logic [23:0] table_data;
    logic [31:0] table_word;
    logic [31:0] table_read;
    logic [23:0] data_30;
    logic        corrected_30;
    logic        uncorrectable_30;

    int errors;
    int checks;

    secded_decode_64 u_decode_64 (
        .codeword      (codeword),
        .data          (data_64),
        .corrected     (corrected_64),
        .uncorrectable (uncorrectable_64)
    );

    secded_encode_30 u_encode_30 (
        .data (table_data),
        .word (table_word)
    );

    secded_decode_30 u_decode_30 (
        .word          (table_read),
        .data          (data_30),
        .corrected     (corrected_30),
        .uncorrectable (uncorrectable_30)
    );

    // Reference columns, built from their definition
    logic [7:0] column_64 [56];
    logic [5:0] column_30 [24];

    function automatic int weight(input int value);
        int count;
        count = 0;
        for (int b = 0; b < 8; b++) begin
            count += (value >> b) & 1;
        end
        return count;
    endfunction

    function automatic logic [63:0] encode_64(input logic [55:0] value);
        logic [7:0] check;
        check = '0;
        for (int i = 0; i < 56; i++) begin
            if (value[i]) begin
                check ^= column_64[i];
            end
        end
        return {check, value};
    endfunction

    function automatic logic [31:0] encode_30(input logic [23:0] value);
        logic [5:0] check;
        check = '0;
        for (int i = 0; i < 24; i++) begin
            if (value[i]) begin
                check ^= column_30[i];
            end
        end
        return {2'b00, check, value};
    endfunction

    task automatic expect_64(input logic [55:0] value, input bit want_corrected, input bit want_uncorrectable, input string what);
        #1;
        checks++;
        if (want_uncorrectable) begin
            if (!uncorrectable_64 || corrected_64) begin
                errors++;
                $display("FAIL 64 %s: codeword %h corrected %b uncorrectable %b", what, codeword, corrected_64, uncorrectable_64);
            end
        end else if (data_64 !== value || corrected_64 !== want_corrected || uncorrectable_64 !== 1'b0) begin
            errors++;
            $display("FAIL 64 %s: codeword %h data %h expected %h corrected %b", what, codeword, data_64, value, corrected_64);
        end
    endtask

    task automatic expect_30(input logic [23:0] value, input bit want_corrected, input bit want_uncorrectable, input string what);
        #1;
        checks++;
        if (want_uncorrectable) begin
            if (!uncorrectable_30 || corrected_30) begin
                errors++;
                $display("FAIL 30 %s: word %h corrected %b uncorrectable %b", what, table_read, corrected_30, uncorrectable_30);
            end
        end else if (data_30 !== value || corrected_30 !== want_corrected || uncorrectable_30 !== 1'b0) begin
            errors++;
            $display("FAIL 30 %s: word %h data %h expected %h corrected %b", what, table_read, data_30, value, corrected_30);
        end
    endtask

    initial begin
        int index;
        logic [55:0] value;
        logic [63:0] clean;
        logic [23:0] table_value;
        logic [31:0] table_clean;

        errors = 0;
        checks = 0;

        // Column lists
        index = 0;
        for (int v = 0; v < 256; v++) begin
            if (weight(v) == 3) begin
                column_64[index] = v[7:0];
                index++;
            end
        end
        index = 0;
        for (int v = 0; v < 64; v++) begin
            if (weight(v) == 3) begin
                column_30[index] = v[5:0];
                index++;
            end
        end
        for (int v = 0; v < 64 && index < 24; v++) begin
            if (weight(v) == 5) begin
                column_30[index] = v[5:0];
                index++;
            end
        end

        // Bank words: clean, every single error, every double error
        for (int trial = 0; trial < 6; trial++) begin
            case (trial)
                0: value = '0;
                1: value = '1;
                default: value = 56'({$urandom, $urandom});
            endcase
            clean = encode_64(value);
            codeword = clean;
            expect_64(value, 0, 0, "clean");
            for (int a = 0; a < 64; a++) begin
                codeword = clean ^ (64'd1 << a);
                expect_64(value, 1, 0, "single");
            end
            if (trial < 3) begin
                for (int a = 0; a < 64; a++) begin
                    for (int b = a + 1; b < 64; b++) begin
                        codeword = clean ^ (64'd1 << a) ^ (64'd1 << b);
                        expect_64(value, 0, 1, "double");
                    end
                end
            end
        end

        // Table words: encoder, clean, every single error, every double error
        for (int trial = 0; trial < 6; trial++) begin
            case (trial)
                0: table_value = '0;
                1: table_value = '1;
                default: table_value = 24'($urandom);
            endcase
            table_data = table_value;
            #1;
            table_clean = encode_30(table_value);
            checks++;
            if (table_word !== table_clean) begin
                errors++;
                $display("FAIL 30 encode: data %h word %h expected %h", table_value, table_word, table_clean);
            end
            table_read = table_clean;
            expect_30(table_value, 0, 0, "clean");
            for (int a = 0; a < 30; a++) begin
                table_read = table_clean ^ (32'd1 << a);
                expect_30(table_value, 1, 0, "single");
            end
            for (int a = 0; a < 30; a++) begin
                for (int b = a + 1; b < 30; b++) begin
                    table_read = table_clean ^ (32'd1 << a) ^ (32'd1 << b);
                    expect_30(table_value, 0, 1, "double");
                end
            end
        end

        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0) begin
            $error("SEC-DED checks failed");
        end
        $finish;
    end

endmodule
