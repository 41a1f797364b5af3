// Frame pointers and region counts for 64 frames of four lanes, in two 256x32 SRAMs.
// One access a cycle goes to both SRAMs at index {frame[5:0], lane[1:0]}: a lane's close
// writes both words, a framer read returns both. Lanes take turns ahead of the framer.
// The valid bits live in flops, so entries need no clearing after reset.
module frame_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // Lane closes, four requesters
    input  wire [3:0]  close_request,
    input  wire [31:0] close_frame,
    input  wire [95:0] close_pointer_word,
    input  wire [95:0] close_count_word,
    output wire [3:0]  close_grant,

    // Framer
    input  wire [5:0]  present_frame,
    output reg  [3:0]  present,
    input  wire        read_request,
    input  wire [7:0]  read_index,
    output wire        read_grant,
    output reg         read_valid,
    output reg  [23:0] read_pointer_word,
    output reg  [23:0] read_count_word,
    output reg         read_error,
    input  wire        invalidate,
    input  wire [5:0]  invalidate_frame,

    // Self-test
    input  wire        bist_select,
    input  wire        bist_mem_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [8:0]  bist_address,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_expect,
    input  wire        bist_clear,
    output wire        bist_fail
);

    reg  [255:0] entry_valid;
    reg  [1:0]   turn;
    reg  [1:0]   grant_lane;
    reg          grant_any;
    reg  [1:0]   candidate;
    integer      step;

    wire [7:0]   grant_frame;
    wire [23:0]  grant_pointer_word;
    wire [23:0]  grant_count_word;
    wire [7:0]   grant_index;
    wire [31:0]  pointer_code;
    wire [31:0]  count_code;

    reg          access_valid;
    reg          access_write;
    reg  [7:0]   access_index;
    reg  [31:0]  access_pointer_code;
    reg  [31:0]  access_count_code;
    reg          read_stage_1;
    reg          read_stage_2;
    reg          read_stage_3;

    wire [31:0]  sram_pointer_dout;
    wire [31:0]  sram_count_dout;
    reg  [31:0]  pointer_dout;
    reg  [31:0]  count_dout;
    wire [23:0]  pointer_decoded;
    wire [23:0]  count_decoded;
    wire         pointer_uncorrectable;
    wire         count_uncorrectable;

    wire         bist_enable;
    wire         bist_sram_mem_enable;
    wire         bist_sram_write_enable;
    wire         bist_sram_read_enable;
    wire [7:0]   bist_sram_address;
    wire [31:0]  bist_sram_write_data;

    // Lane arbitration, rotating from the lane after the last one served
    always @(*) begin
        grant_any = 1'b0;
        grant_lane = turn;
        for (step = 3; step >= 0; step = step - 1) begin
            candidate = turn + step[1:0];
            if (close_request[candidate]) begin
                grant_any = 1'b1;
                grant_lane = candidate;
            end
        end
    end

    assign close_grant = grant_any ? (4'b0001 << grant_lane) : 4'b0000;
    assign read_grant = read_request & ~grant_any;

    assign grant_frame = close_frame[8*grant_lane +: 8];
    assign grant_pointer_word = close_pointer_word[24*grant_lane +: 24];
    assign grant_count_word = close_count_word[24*grant_lane +: 24];
    assign grant_index = {grant_frame[5:0], grant_lane};

    secded_encode_30 u_pointer_encode (
        .data (grant_pointer_word),
        .word (pointer_code)
    );

    secded_encode_30 u_count_encode (
        .data (grant_count_word),
        .word (count_code)
    );

    // Access register in front of the SRAM pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= 2'd0;
            access_valid <= 1'b0;
            access_write <= 1'b0;
            access_index <= 8'd0;
            access_pointer_code <= 32'd0;
            access_count_code <= 32'd0;
        end else begin
            access_valid <= grant_any | read_grant;
            access_write <= grant_any;
            if (grant_any) begin
                turn <= grant_lane + 2'd1;
                access_index <= grant_index;
                access_pointer_code <= pointer_code;
                access_count_code <= count_code;
            end else if (read_grant) begin
                access_index <= read_index;
            end
        end
    end

    // Valid bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 256'd0;
            present <= 4'd0;
        end else begin
            if (invalidate) begin
                entry_valid[{invalidate_frame, 2'd0}] <= 1'b0;
                entry_valid[{invalidate_frame, 2'd1}] <= 1'b0;
                entry_valid[{invalidate_frame, 2'd2}] <= 1'b0;
                entry_valid[{invalidate_frame, 2'd3}] <= 1'b0;
            end
            if (grant_any) begin
                entry_valid[grant_index] <= 1'b1;
            end
            present[0] <= entry_valid[{present_frame, 2'd0}];
            present[1] <= entry_valid[{present_frame, 2'd1}];
            present[2] <= entry_valid[{present_frame, 2'd2}];
            present[3] <= entry_valid[{present_frame, 2'd3}];
        end
    end

    sram_256x32 u_pointer_table (
        .clk               (clk),
        .test_mode         (test_mode),
        .mem_enable        (access_valid),
        .write_enable      (access_write),
        .read_enable       (access_valid & ~access_write),
        .address           (access_index),
        .write_data        (access_pointer_code),
        .read_data         (sram_pointer_dout),
        .bist_enable       (bist_enable),
        .bist_mem_enable   (bist_sram_mem_enable),
        .bist_write_enable (bist_sram_write_enable),
        .bist_read_enable  (bist_sram_read_enable),
        .bist_address      (bist_sram_address),
        .bist_write_data   (bist_sram_write_data)
    );

    sram_256x32 u_count_table (
        .clk               (clk),
        .test_mode         (test_mode),
        .mem_enable        (access_valid),
        .write_enable      (access_write),
        .read_enable       (access_valid & ~access_write),
        .address           (access_index),
        .write_data        (access_count_code),
        .read_data         (sram_count_dout),
        .bist_enable       (bist_enable),
        .bist_mem_enable   (bist_sram_mem_enable),
        .bist_write_enable (bist_sram_write_enable),
        .bist_read_enable  (bist_sram_read_enable),
        .bist_address      (bist_sram_address),
        .bist_write_data   (bist_sram_write_data)
    );

    // Read data registers at the SRAM pins
    always @(posedge clk) begin
        pointer_dout <= sram_pointer_dout;
        count_dout <= sram_count_dout;
    end

    secded_decode_30 u_pointer_decode (
        .word          (pointer_dout),
        .data          (pointer_decoded),
        .corrected     (),
        .uncorrectable (pointer_uncorrectable)
    );

    secded_decode_30 u_count_decode (
        .word          (count_dout),
        .data          (count_decoded),
        .corrected     (),
        .uncorrectable (count_uncorrectable)
    );

    // Read return, four cycles after the grant
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage_1 <= 1'b0;
            read_stage_2 <= 1'b0;
            read_stage_3 <= 1'b0;
            read_valid <= 1'b0;
            read_pointer_word <= 24'd0;
            read_count_word <= 24'd0;
            read_error <= 1'b0;
        end else begin
            read_stage_1 <= read_grant;
            read_stage_2 <= read_stage_1;
            read_stage_3 <= read_stage_2;
            read_valid <= read_stage_3;
            if (read_stage_3) begin
                read_pointer_word <= pointer_decoded;
                read_count_word <= count_decoded;
                read_error <= pointer_uncorrectable | count_uncorrectable;
            end
        end
    end

    // Self-test slice
    bist_slice #(
        .ADDR_WIDTH (8),
        .DATA_WIDTH (32)
    ) u_bist_slice (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .bist_select            (bist_select),
        .bist_mem_enable        (bist_mem_enable),
        .bist_write             (bist_write),
        .bist_read              (bist_read),
        .bist_address           (bist_address),
        .bist_data              (bist_data),
        .bist_check             (bist_check),
        .bist_expect            (bist_expect),
        .bist_clear             (bist_clear),
        .read_data_0            (pointer_dout),
        .read_data_1            (count_dout),
        .sram_bist_enable       (bist_enable),
        .sram_bist_mem_enable   (bist_sram_mem_enable),
        .sram_bist_write_enable (bist_sram_write_enable),
        .sram_bist_read_enable  (bist_sram_read_enable),
        .sram_bist_address      (bist_sram_address),
        .sram_bist_write_data   (bist_sram_write_data),
        .fail                   (bist_fail)
    );

endmodule
