// The frame table's read return: the entry on its outputs moves only with read_valid
module table_return_check (
    input wire        clk,
    input wire        rst_n,
    input wire [3:0]  close_request,
    input wire [3:0]  close_second,
    input wire [31:0] close_frame,
    input wire [95:0] close_pointer_word,
    input wire [95:0] close_count_word,
    input wire [5:0]  present_frame,
    input wire        read_request,
    input wire [7:0]  read_index,
    input wire        invalidate,
    input wire [5:0]  invalidate_frame,
    input wire        bist_select,
    input wire        bist_mem_enable,
    input wire        bist_write,
    input wire        bist_read,
    input wire [8:0]  bist_address,
    input wire        bist_data,
    input wire        bist_check,
    input wire        bist_expect,
    input wire        bist_clear
);

    wire [3:0]  close_grant;
    wire [3:0]  present;
    wire        read_grant;
    wire        read_valid;
    wire [23:0] read_pointer_word;
    wire [23:0] read_count_word;
    wire        read_error;
    wire        decode_corrected;
    wire        decode_uncorrectable;
    wire        bist_fail;

    frame_table u_table (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_mode            (1'b0),
        .close_request        (close_request),
        .close_second         (close_second),
        .close_frame          (close_frame),
        .close_pointer_word   (close_pointer_word),
        .close_count_word     (close_count_word),
        .close_grant          (close_grant),
        .present_frame        (present_frame),
        .present              (present),
        .read_request         (read_request),
        .read_index           (read_index),
        .read_grant           (read_grant),
        .read_valid           (read_valid),
        .read_pointer_word    (read_pointer_word),
        .read_count_word      (read_count_word),
        .read_error           (read_error),
        .decode_corrected     (decode_corrected),
        .decode_uncorrectable (decode_uncorrectable),
        .invalidate           (invalidate),
        .invalidate_frame     (invalidate_frame),
        .bist_select          (bist_select),
        .bist_mem_enable      (bist_mem_enable),
        .bist_write           (bist_write),
        .bist_read            (bist_read),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_check           (bist_check),
        .bist_expect          (bist_expect),
        .bist_clear           (bist_clear),
        .bist_fail            (bist_fail)
    );

    reg        started = 1'b0;
    reg [48:0] entry_last = 49'd0;

    always @(posedge clk) begin
        started <= 1'b1;
        entry_last <= {read_error, read_count_word, read_pointer_word};
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
        if (started && rst_n) begin
            assert (read_valid || {read_error, read_count_word, read_pointer_word} == entry_last);
        end
    end

endmodule
