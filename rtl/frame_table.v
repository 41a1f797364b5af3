// Frame pointers and region counts for 64 frames of four lanes, in two 256x32 SRAMs.
// One access a cycle goes to both SRAMs at index {frame[5:0], lane[1:0]}: a lane's close
// writes both words, a framer read returns both. Lanes take turns ahead of the framer, from
// request flags registered here. A read takes two cycles, and no access follows it in the
// second. The valid bits live in flops, so entries need no clearing after reset.
module frame_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // Lane closes, four requesters
    input  wire [3:0]  close_request,
    input  wire [3:0]  close_second,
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
    output wire        decode_corrected,
    output wire        decode_uncorrectable,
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

    wire [255:0] entry_valid;
    reg  [3:0]   request_flags;
    reg  [3:0]   second_flags;
    reg  [3:0]   granted_last;
    wire [3:0]   eligible;
    reg  [1:0]   turn;
    reg  [3:0]   lane_grant;
    wire [1:0]   grant_lane;
    wire         grant_any;
    integer      lane_a;
    integer      lane_b;

    wire [7:0]   grant_frame;
    wire [127:0] lane_pointer_code;
    wire [127:0] lane_count_code;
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
    reg          read_stage_4;
    wire         table_read;
    wire         bist_sram_read;
    reg          bist_enable_last;
    wire         bist_hold;
    wire         table_enable;
    reg          read_wait;
    reg          read_capture;

    wire [31:0]  sram_pointer_dout;
    wire [31:0]  sram_count_dout;
    reg  [31:0]  pointer_dout;
    reg  [31:0]  count_dout;
    wire [23:0]  pointer_decoded;
    wire [23:0]  count_decoded;
    wire         pointer_corrected;
    wire         count_corrected;
    wire         pointer_uncorrectable;
    wire         count_uncorrectable;

    wire         bist_enable;
    wire         bist_sram_mem_enable;
    wire         bist_sram_write_enable;
    wire         bist_sram_read_enable;
    wire [7:0]   bist_sram_address;
    wire [31:0]  bist_sram_write_data;

    // Close request flags
    // The lanes sit across the die, so their request flags are registered here first. The
    // flags are one cycle old. A lane granted in the cycle before stays eligible only if it
    // then held two entries, since the grant took the first. The close words come from the
    // lanes' queue registers, which hold still while their request is pending.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_flags <= 4'd0;
            second_flags <= 4'd0;
            granted_last <= 4'd0;
        end else begin
            request_flags <= close_request;
            second_flags <= close_second;
            granted_last <= close_grant;
        end
    end

    assign eligible = request_flags & ~(granted_last & ~second_flags);

    // Lane arbitration, rotating from the lane after the last one served
    // A lane wins when no eligible lane comes before it counting from turn. The grant is kept
    // one-hot, and the words, the index and the valid flags are selected by its bits. No
    // access may follow a read's access cycle, so nothing is granted in the cycle after a
    // read grant.
    always @(*) begin
        for (lane_a = 0; lane_a < 4; lane_a = lane_a + 1) begin
            lane_grant[lane_a] = eligible[lane_a] & ~read_stage_1;
            for (lane_b = 0; lane_b < 4; lane_b = lane_b + 1) begin
                if (eligible[lane_b] && ((lane_b[1:0] - turn) < (lane_a[1:0] - turn))) begin
                    lane_grant[lane_a] = 1'b0;
                end
            end
        end
    end

    assign grant_any = |lane_grant;
    assign grant_lane = {lane_grant[3] | lane_grant[2], lane_grant[3] | lane_grant[1]};
    assign close_grant = lane_grant;
    assign read_grant = read_request & ~grant_any & ~read_stage_1 & ~bist_hold;

    // Self-test interlock
    // No functional access may be sampled at the edge where A_BIST_EN changes or at the edge
    // after. Read grants are held from the cycle in which the controller's select rises until
    // A_BIST_EN has been low at two edges, and over the same cycles the access register is
    // kept off the pins. The interface asks for traffic to stop during the self-test, so only
    // an access that meets a test in progress is dropped.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable_last <= 1'b0;
        end else begin
            bist_enable_last <= bist_enable;
        end
    end

    assign bist_hold = bist_select | bist_enable | bist_enable_last;
    assign table_enable = access_valid & ~bist_hold;

    assign grant_frame = ({8{lane_grant[0]}} & close_frame[7:0])
                       | ({8{lane_grant[1]}} & close_frame[15:8])
                       | ({8{lane_grant[2]}} & close_frame[23:16])
                       | ({8{lane_grant[3]}} & close_frame[31:24]);
    assign pointer_code = ({32{lane_grant[0]}} & lane_pointer_code[31:0])
                        | ({32{lane_grant[1]}} & lane_pointer_code[63:32])
                        | ({32{lane_grant[2]}} & lane_pointer_code[95:64])
                        | ({32{lane_grant[3]}} & lane_pointer_code[127:96]);
    assign count_code = ({32{lane_grant[0]}} & lane_count_code[31:0])
                      | ({32{lane_grant[1]}} & lane_count_code[63:32])
                      | ({32{lane_grant[2]}} & lane_count_code[95:64])
                      | ({32{lane_grant[3]}} & lane_count_code[127:96]);
    assign grant_index = {grant_frame[5:0], grant_lane};

    // Each lane's words are encoded before the grant selects one, which keeps the encoders
    // off the arbitration's path.
    genvar code_lane;

    generate
        for (code_lane = 0; code_lane < 4; code_lane = code_lane + 1) begin : lane_codes
            secded_encode_30 u_pointer_encode (
                .data (close_pointer_word[24*code_lane +: 24]),
                .word (lane_pointer_code[32*code_lane +: 32])
            );

            secded_encode_30 u_count_encode (
                .data (close_count_word[24*code_lane +: 24]),
                .word (lane_count_code[32*code_lane +: 32])
            );
        end
    endgenerate

    // Access register in front of the SRAM pins
    wire code_clk;
    wire index_clk;

    // Gates in front of reset flops also open while rst_n is low. A simulation that starts
    // in reset sees no falling edge of rst_n and clears those flops only on clock edges.
    clock_gate u_code_gate (
        .clk         (clk),
        .enable      (grant_any | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (code_clk)
    );

    clock_gate u_index_gate (
        .clk         (clk),
        .enable      (grant_any | read_request | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (index_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_write <= 1'b0;
        end else begin
            access_valid <= grant_any | read_grant;
            access_write <= grant_any;
        end
    end

    always @(posedge code_clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= 2'd0;
            access_pointer_code <= 32'd0;
            access_count_code <= 32'd0;
        end else if (grant_any) begin
            turn <= grant_lane + 2'd1;
            access_pointer_code <= pointer_code;
            access_count_code <= count_code;
        end
    end

    always @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_index <= 8'd0;
        end else if (grant_any) begin
            access_index <= grant_index;
        end else if (read_grant) begin
            access_index <= read_index;
        end
    end

    // Valid bits, gated by lane and eight consecutive frames
    // A grant goes only to a requesting lane, so each block's enable is taken from that
    // lane's request and its own queued frame number instead of from the arbiter. Flag k
    // of block b of lane l is entry {8b + k, l}.
    genvar lane_index;
    genvar block_index;
    genvar flag_index;
    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : valid_lanes
            for (block_index = 0; block_index < 8; block_index = block_index + 1) begin : valid_blocks
                localparam [2:0] BLOCK = block_index;

                wire       valid_clk;
                wire       valid_enable;
                wire [2:0] close_block;
                reg  [7:0] valid;
                integer    flag;

                assign close_block = close_frame[8 * lane_index + 3 +: 3];
                assign valid_enable = (request_flags[lane_index] & (close_block == BLOCK))
                                    | (invalidate & (invalidate_frame[5:3] == BLOCK));

                clock_gate u_valid_gate (
                    .clk         (clk),
                    .enable      (valid_enable | ~rst_n),
                    .test_enable (test_mode),
                    .gated_clk   (valid_clk)
                );

                always @(posedge valid_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        valid <= 8'd0;
                    end else begin
                        for (flag = 0; flag < 8; flag = flag + 1) begin
                            if (invalidate && invalidate_frame == {BLOCK, flag[2:0]}) begin
                                valid[flag] <= 1'b0;
                            end
                            if (lane_grant[lane_index] && close_frame[8 * lane_index +: 6] == {BLOCK, flag[2:0]}) begin
                                valid[flag] <= 1'b1;
                            end
                        end
                    end
                end

                for (flag_index = 0; flag_index < 8; flag_index = flag_index + 1) begin : entries
                    assign entry_valid[4 * (8 * block_index + flag_index) + lane_index] = valid[flag_index];
                end
            end
        end
    endgenerate

    // Flags of the frame in view
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present <= 4'd0;
        end else begin
            present[0] <= entry_valid[{present_frame, 2'd0}];
            present[1] <= entry_valid[{present_frame, 2'd1}];
            present[2] <= entry_valid[{present_frame, 2'd2}];
            present[3] <= entry_valid[{present_frame, 2'd3}];
        end
    end

    sram_256x32 u_pointer_table (
        .clk               (clk),
        .test_mode         (test_mode),
        .mem_enable        (table_enable),
        .write_enable      (access_write),
        .read_enable       (table_enable & ~access_write),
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
        .mem_enable        (table_enable),
        .write_enable      (access_write),
        .read_enable       (table_enable & ~access_write),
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

    // Two-cycle reads
    // As in the bank controllers, the read registers load at the edge after the wait cycle,
    // two periods after the macro's clock edge, and hold at every other edge.
    assign table_read = table_enable & ~access_write;
    assign bist_sram_read = bist_enable & bist_sram_mem_enable & bist_sram_read_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait <= 1'b0;
            read_capture <= 1'b0;
        end else begin
            read_wait <= table_read | bist_sram_read;
            read_capture <= read_wait;
        end
    end

    wire dout_clk;

    clock_gate u_dout_gate (
        .clk         (clk),
        .enable      (read_capture),
        .test_enable (test_mode),
        .gated_clk   (dout_clk)
    );

    // Read registers at the SRAM pins
    always @(posedge dout_clk) begin
        pointer_dout <= sram_pointer_dout;
        count_dout <= sram_count_dout;
    end

    secded_decode_30 u_pointer_decode (
        .word          (pointer_dout),
        .data          (pointer_decoded),
        .corrected     (pointer_corrected),
        .uncorrectable (pointer_uncorrectable)
    );

    secded_decode_30 u_count_decode (
        .word          (count_dout),
        .data          (count_decoded),
        .corrected     (count_corrected),
        .uncorrectable (count_uncorrectable)
    );

    // Outcome of the entry being decoded, for the error counters. An entry is corrected when
    // a word was and neither is uncorrectable.
    assign decode_corrected = read_stage_4 & (pointer_corrected | count_corrected)
                              & ~(pointer_uncorrectable | count_uncorrectable);
    assign decode_uncorrectable = read_stage_4 & (pointer_uncorrectable | count_uncorrectable);

    // Read return, five cycles after the grant
    wire return_clk;

    clock_gate u_return_gate (
        .clk         (clk),
        .enable      (read_stage_4 | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (return_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage_1 <= 1'b0;
            read_stage_2 <= 1'b0;
            read_stage_3 <= 1'b0;
            read_stage_4 <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_stage_1 <= read_grant;
            read_stage_2 <= read_stage_1;
            read_stage_3 <= read_stage_2;
            read_stage_4 <= read_stage_3;
            read_valid <= read_stage_4;
        end
    end

    always @(posedge return_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer_word <= 24'd0;
            read_count_word <= 24'd0;
            read_error <= 1'b0;
        end else if (read_stage_4) begin
            read_pointer_word <= pointer_decoded;
            read_count_word <= count_decoded;
            read_error <= pointer_uncorrectable | count_uncorrectable;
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

    // Two-cycle read rule, on which the constraints' multicycle path rests: no access of
    // either port reaches the table SRAMs in the wait cycle of a read. Synthesis leaves this
    // block out.
    reg  assertions_armed;
    wire table_access;

    assign table_access = ~test_mode & (bist_enable ? bist_sram_mem_enable : table_enable);

    initial begin
        assertions_armed = 1'b0;
        @(posedge clk iff !rst_n);
        assertions_armed = 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n && assertions_armed) begin
            assert (!(read_wait && table_access))
                else $error("frame table accessed in the wait cycle of a read");
            // In test mode the lanes' queues and these flags run on shift phases a quarter
            // period apart, so a flag can be older than one cycle there.
            assert (test_mode || !(grant_any && !close_request[grant_lane]))
                else $error("frame table granted a lane with no close pending");
            assert (!(table_enable && (bist_enable != bist_enable_last)))
                else $error("frame table accessed at the edge after A_BIST_EN changed");
        end
    end

endmodule
