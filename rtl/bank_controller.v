// One lane's pair of 512x64 banks, its circular word buffer and the state of its open frame.
// Words from the lane pass a stage and a write register, then are written at word address w
// into bank w[0], row w[9:1]. The framer's reads wait in a two-entry queue and start when
// neither write register holds a word for their bank; a read takes two cycles, and its bank
// sees no access in the second. A trailer either closes the open frame, which queues its two
// frame table words, or discards the frame's words by moving the write pointer back.
module bank_controller #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // Lane
    input  wire        word_valid,
    input  wire [63:0] word_data,
    input  wire        region_commit,
    input  wire        region_drop,
    input  wire        trailer_valid,
    input  wire [7:0]  trailer_frame,
    output reg         admit,

    // Framer
    input  wire [7:0]  send_frame,
    input  wire        send_busy,
    input  wire        release_frame,
    input  wire [10:0] release_count,
    output reg         past,
    output wire        holding,
    input  wire        read_request,
    input  wire [9:0]  read_address,
    output wire        read_valid,
    output wire [63:0] read_data,

    // Frame table
    output wire        close_request,
    output wire        close_second,
    output wire [7:0]  close_frame,
    output wire [23:0] close_pointer_word,
    output wire [23:0] close_count_word,
    input  wire        close_grant,
    output wire        close_pending,

    // Status
    output wire [7:0]  expected_frame,

    // Error injection
    input  wire [15:0] ecc_inject,
    input  wire        ecc_inject_new,
    output reg         ecc_inject_done,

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

    // A region takes at most 5 words after a partial word, and the trailer's flush one more.
    localparam [10:0] BUFFER_WORDS = 11'd1024;
    localparam [10:0] ADMIT_USED_MAX = 11'd1018;

    // Trailer and framer state, registered on arrival
    reg         trailer_seen;
    reg  [7:0]  trailer_number;
    reg  [7:0]  send;
    reg         busy;
    reg         release_now;
    reg  [10:0] release_target;

    // Write stage and write register
    reg         stage_valid;
    wire [9:0]  stage_address;
    reg  [63:0] stage_data;
    reg         write_valid;
    reg  [9:0]  write_address;
    reg  [63:0] write_data;

    // Buffer pointers, 11 bits so that full and empty differ
    reg  [10:0] write_pointer;
    reg  [10:0] frame_start;
    reg  [10:0] release_pointer;
    reg  [10:0] write_pointer_next;
    reg  [10:0] frame_start_next;
    reg  [10:0] release_pointer_next;

    // Open frame
    reg  [7:0]  expected;
    reg  [7:0]  expected_next;
    reg  [8:0]  region_count;
    reg  [8:0]  drop_count;
    reg         truncated;
    reg         lost;
    reg  [7:0]  newest;
    reg         newest_valid;
    reg  [7:0]  newest_next;
    reg         newest_valid_next;
    reg         past_next;
    reg         expected_writable;
    wire        writable_next;

    // Close queue, two entries
    reg  [48:0] queue_entry_0;
    reg  [48:0] queue_entry_1;
    reg  [1:0]  queue_count;
    wire [48:0] close_entry;
    wire        close_now;

    // Injection
    reg         inject_used;
    wire        inject_armed;
    wire [63:0] inject_mask;

    // Read queue and read pipeline
    reg  [1:0]  request_valid;
    reg  [9:0]  request_address_0;
    reg  [9:0]  request_address_1;
    wire        head_bank;
    wire        bank_busy_0;
    wire        bank_busy_1;
    wire        read_start;
    wire        bist_sram_read;
    reg         bist_enable_last;
    wire        bist_hold;
    wire        read_access_0;
    wire        read_access_1;
    reg         read_wait_0;
    reg         read_wait_1;
    reg         read_capture_0;
    reg         read_capture_1;
    reg  [2:0]  return_valid;
    reg  [2:0]  return_bank;
    reg  [63:0] dout_0;
    reg  [63:0] dout_1;
    wire [63:0] sram_dout_0;
    wire [63:0] sram_dout_1;

    // SRAM ports
    wire        write_0;
    wire        write_1;
    wire        read_0;
    wire        read_1;
    wire        bist_enable;
    wire        bist_sram_mem_enable;
    wire        bist_sram_write_enable;
    wire        bist_sram_read_enable;
    wire [8:0]  bist_sram_address;
    wire [63:0] bist_sram_write_data;

    // Trailer decision
    wire        trailer_match;
    wire        trailer_closes;
    wire        trailer_passes_send;
    wire [10:0] open_words;
    wire [10:0] used_now;
    wire [10:0] used_rollback;
    wire        admit_room;


    // The lane and the framer sit across the die, so their signals are registered first.
    // A close that misses send_busy by this cycle is caught by the framer's wait for empty
    // close queues.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trailer_seen <= 1'b0;
            trailer_number <= 8'd0;
            send <= 8'd0;
            busy <= 1'b0;
            release_now <= 1'b0;
            release_target <= 11'd0;
        end else begin
            trailer_seen <= trailer_valid;
            trailer_number <= trailer_frame;
            send <= send_frame;
            busy <= send_busy;
            release_now <= release_frame;
            release_target <= release_pointer + release_count;
        end
    end

    // Lane word into the write stage
    // The stage is a plain input register. The word is written from it at write_pointer,
    // which then moves on.
    // A newly written value arms the lane again, even in the cycle after a use of the old one
    assign inject_armed = ecc_inject[15] & (ecc_inject[14:13] == LANE) & (~inject_used | ecc_inject_new);
    assign inject_mask = (64'd1 << ecc_inject[5:0]) | ({63'd0, ecc_inject[12]} << ecc_inject[11:6]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_data <= 64'd0;
            inject_used <= 1'b0;
            ecc_inject_done <= 1'b0;
        end else begin
            stage_valid <= word_valid;
            stage_data <= inject_armed ? (word_data ^ inject_mask) : word_data;
            ecc_inject_done <= word_valid & inject_armed;
            if (word_valid && inject_armed) begin
                inject_used <= 1'b1;
            end else if (!ecc_inject[15] || ecc_inject_new) begin
                inject_used <= 1'b0;
            end
        end
    end

    assign stage_address = write_pointer[9:0];

    // Write register
    // The SRAM is written from here, one cycle after the stage, so that a read can see from
    // registers alone whether its bank is written at either of the next two edges.
    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (stage_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= stage_valid;
        end
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 10'd0;
            write_data <= 64'd0;
        end else begin
            write_address <= stage_address;
            write_data <= stage_data;
        end
    end

    // Trailer decision
    assign open_words = write_pointer - frame_start;
    assign trailer_match = (trailer_number == expected);
    assign trailer_closes = trailer_seen & trailer_match & expected_writable;
    assign trailer_passes_send = ((send - expected) <= (trailer_number - expected));

    // Pointers and open frame state
    always @(*) begin
        write_pointer_next = write_pointer;
        frame_start_next = frame_start;
        release_pointer_next = release_pointer;
        expected_next = expected;
        newest_next = newest;
        newest_valid_next = newest_valid;
        past_next = past;

        if (stage_valid) begin
            write_pointer_next = write_pointer + 11'd1;
        end

        if (trailer_seen) begin
            if (trailer_closes) begin
                newest_next = expected;
                newest_valid_next = 1'b1;
            end else begin
                write_pointer_next = frame_start;
            end
            frame_start_next = trailer_closes ? write_pointer : frame_start;
            expected_next = trailer_number + 8'd1;
            if (trailer_passes_send) begin
                past_next = 1'b1;
            end
        end

        // The framer releases frame send and moves on to the next one.
        if (release_now) begin
            release_pointer_next = release_target;
            if (newest_valid_next && newest_next == send) begin
                newest_valid_next = 1'b0;
            end
            past_next = past_next & (expected_next != send + 8'd1);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 11'd0;
            release_pointer <= 11'd0;
            newest_valid <= 1'b0;
            past <= 1'b0;
        end else begin
            write_pointer <= write_pointer_next;
            release_pointer <= release_pointer_next;
            newest_valid <= newest_valid_next;
            past <= past_next;
        end
    end

    // Frame start, expected and newest frame, which move only on a trailer
    wire frame_clk;

    // Gates in front of reset flops also open while rst_n is low. A simulation that starts
    // in reset sees no falling edge of rst_n and clears those flops only on clock edges.
    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (trailer_seen | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start <= 11'd0;
            expected <= 8'd0;
            newest <= 8'd0;
        end else begin
            frame_start <= frame_start_next;
            expected <= expected_next;
            newest <= newest_next;
        end
    end

    // Room for the next cycle
    // A word that the lane hands over in this cycle already counts, because the lane may
    // decide its next region in the following cycle. word_valid only selects among compares
    // made from registers.
    assign used_now = write_pointer - release_pointer_next;
    assign used_rollback = frame_start - release_pointer_next;
    assign admit_room = (trailer_seen & ~trailer_closes) ? (used_rollback <= ADMIT_USED_MAX)
                      : (stage_valid & word_valid) ? (used_now <= ADMIT_USED_MAX - 11'd2)
                      : (stage_valid | word_valid) ? (used_now <= ADMIT_USED_MAX - 11'd1)
                      : (used_now <= ADMIT_USED_MAX);

    // Window rule for the next cycle
    admission_window u_admission_window (
        .trailer_seen      (trailer_seen),
        .trailer_number    (trailer_number),
        .expected          (expected),
        .expected_writable (expected_writable),
        .newest            (newest),
        .newest_valid      (newest_valid),
        .send              (send),
        .busy              (busy),
        .release_now       (release_now),
        .writable_next     (writable_next)
    );

    // Admission for the next cycle
    // The trailer decision uses expected_writable from the cycle before, which keeps the
    // window compare out of the pointer path. The framer's start allows for the lag.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_writable <= 1'b0;
            admit <= 1'b0;
        end else begin
            expected_writable <= writable_next;
            admit <= admit_room & writable_next;
        end
    end

    // Region and drop counts of the open frame
    wire region_clk;
    wire drop_clk;

    clock_gate u_region_gate (
        .clk         (clk),
        .enable      (trailer_seen | region_commit | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (region_clk)
    );

    clock_gate u_drop_gate (
        .clk         (clk),
        .enable      (trailer_seen | region_drop | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (drop_clk)
    );

    always @(posedge region_clk or negedge rst_n) begin
        if (!rst_n) begin
            region_count <= 9'd0;
        end else if (trailer_seen) begin
            region_count <= 9'd0;
        end else if (region_commit && region_count != 9'h1FF) begin
            region_count <= region_count + 9'd1;
        end
    end

    always @(posedge drop_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 9'd0;
            truncated <= 1'b0;
            lost <= 1'b0;
        end else if (trailer_seen) begin
            drop_count <= 9'd0;
            truncated <= 1'b0;
            lost <= 1'b0;
        end else begin
            if (region_drop) begin
                if (drop_count != 9'h1FF) begin
                    drop_count <= drop_count + 9'd1;
                end
                if (expected_writable) begin
                    truncated <= 1'b1;
                end else begin
                    lost <= 1'b1;
                end
            end
        end
    end

    // Close queue
    // Entry: frame, lost, truncated, drops, regions, word count, start.
    assign close_entry = {expected, lost, truncated, drop_count, region_count, open_words, frame_start[9:0]};
    assign close_now = trailer_closes;

    // Queue entry gates
    // A close needs a trailer, so the enables take trailer_seen instead of the trailer
    // compare.
    wire queue_clk_0;
    wire queue_clk_1;

    clock_gate u_queue_0_gate (
        .clk         (clk),
        .enable      (trailer_seen | close_grant | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (queue_clk_0)
    );

    clock_gate u_queue_1_gate (
        .clk         (clk),
        .enable      (trailer_seen | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (queue_clk_1)
    );

    always @(posedge queue_clk_0 or negedge rst_n) begin
        if (!rst_n) begin
            queue_entry_0 <= 49'd0;
        end else begin
            case ({close_now, close_grant})
                2'b10: begin
                    if (queue_count == 2'd0) begin
                        queue_entry_0 <= close_entry;
                    end
                end
                2'b01: begin
                    queue_entry_0 <= queue_entry_1;
                end
                2'b11: begin
                    if (queue_count == 2'd1) begin
                        queue_entry_0 <= close_entry;
                    end else begin
                        queue_entry_0 <= queue_entry_1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    always @(posedge queue_clk_1 or negedge rst_n) begin
        if (!rst_n) begin
            queue_entry_1 <= 49'd0;
        end else begin
            case ({close_now, close_grant})
                2'b10: begin
                    if (queue_count != 2'd0) begin
                        queue_entry_1 <= close_entry;
                    end
                end
                2'b11: begin
                    if (queue_count != 2'd1) begin
                        queue_entry_1 <= close_entry;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
        end else begin
            case ({close_now, close_grant})
                2'b10: begin
                    queue_count <= queue_count + 2'd1;
                end
                2'b01: begin
                    queue_count <= queue_count - 2'd1;
                end
                default: begin
                end
            endcase
        end
    end

    assign holding = newest_valid;
    assign expected_frame = expected;
    assign close_request = (queue_count != 2'd0);
    assign close_second = (queue_count == 2'd2);
    assign close_pending = (queue_count != 2'd0);
    assign close_frame = queue_entry_0[48:41];
    assign close_pointer_word = {1'b1, queue_entry_0[48:47], queue_entry_0[20:0]};
    assign close_count_word = {4'd0, queue_entry_0[40:21]};

    // Read queue, two entries
    // The framer keeps at most two reads between its request and its word FIFO, so the
    // queue never overflows. Its head starts when neither write register holds a word for
    // the head's bank and that bank is not in the wait cycle of a read.
    assign head_bank = request_address_0[0];
    assign bank_busy_0 = (write_valid & ~write_address[0]) | (stage_valid & ~stage_address[0]) | read_wait_0;
    assign bank_busy_1 = (write_valid & write_address[0]) | (stage_valid & stage_address[0]) | read_wait_1;
    assign read_start = request_valid[0] & ~bist_hold & ~(head_bank ? bank_busy_1 : bank_busy_0);

    // Self-test interlock
    // A_BIST_EN switches the macros' ports, and no access may be sampled at the edge where it
    // changes or at the edge after. Reads are held from the cycle in which the controller's
    // select rises, a cycle ahead of A_BIST_EN, until A_BIST_EN has been low at two edges.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable_last <= 1'b0;
        end else begin
            bist_enable_last <= bist_enable;
        end
    end

    assign bist_hold = bist_select | bist_enable | bist_enable_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 2'b00;
        end else begin
            case ({read_request, read_start})
                2'b10: begin
                    request_valid <= {request_valid[0], 1'b1};
                end
                2'b01: begin
                    request_valid <= {1'b0, request_valid[1]};
                end
                default: begin
                end
            endcase
        end
    end

    wire request_clk;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (read_request | read_start | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_address_0 <= 10'd0;
            request_address_1 <= 10'd0;
        end else begin
            case ({read_request, read_start})
                2'b10: begin
                    if (!request_valid[0]) begin
                        request_address_0 <= read_address;
                    end else begin
                        request_address_1 <= read_address;
                    end
                end
                2'b01: begin
                    request_address_0 <= request_address_1;
                end
                2'b11: begin
                    if (request_valid[1]) begin
                        request_address_0 <= request_address_1;
                        request_address_1 <= read_address;
                    end else begin
                        request_address_0 <= read_address;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Bank ports
    assign write_0 = write_valid & ~write_address[0];
    assign write_1 = write_valid & write_address[0];
    assign read_0 = read_start & ~head_bank;
    assign read_1 = read_start & head_bank;

    sram_512x64 u_bank_0 (
        .clk               (clk),
        .test_mode         (test_mode),
        .mem_enable        (write_0 | read_0),
        .write_enable      (write_0),
        .read_enable       (read_0),
        .address           (write_0 ? write_address[9:1] : request_address_0[9:1]),
        .write_data        (write_data),
        .read_data         (sram_dout_0),
        .bist_enable       (bist_enable),
        .bist_mem_enable   (bist_sram_mem_enable),
        .bist_write_enable (bist_sram_write_enable),
        .bist_read_enable  (bist_sram_read_enable),
        .bist_address      (bist_sram_address),
        .bist_write_data   (bist_sram_write_data)
    );

    sram_512x64 u_bank_1 (
        .clk               (clk),
        .test_mode         (test_mode),
        .mem_enable        (write_1 | read_1),
        .write_enable      (write_1),
        .read_enable       (read_1),
        .address           (write_1 ? write_address[9:1] : request_address_0[9:1]),
        .write_data        (write_data),
        .read_data         (sram_dout_1),
        .bist_enable       (bist_enable),
        .bist_mem_enable   (bist_sram_mem_enable),
        .bist_write_enable (bist_sram_write_enable),
        .bist_read_enable  (bist_sram_read_enable),
        .bist_address      (bist_sram_address),
        .bist_write_data   (bist_sram_write_data)
    );

    // Two-cycle reads
    // A read, from the framer or the self-test, is sampled by the macro at the end of its
    // access cycle, and its bank sees no access in the wait cycle after it. The read
    // registers load at the edge after the wait cycle, two periods after the macro's clock
    // edge, and hold at every other edge. The constraints give this path two cycles.
    assign bist_sram_read = bist_enable & bist_sram_mem_enable & bist_sram_read_enable;
    assign read_access_0 = read_0 | bist_sram_read;
    assign read_access_1 = read_1 | bist_sram_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait_0 <= 1'b0;
            read_wait_1 <= 1'b0;
            read_capture_0 <= 1'b0;
            read_capture_1 <= 1'b0;
        end else begin
            read_wait_0 <= read_access_0;
            read_wait_1 <= read_access_1;
            read_capture_0 <= read_wait_0;
            read_capture_1 <= read_wait_1;
        end
    end

    wire dout_clk_0;
    wire dout_clk_1;

    clock_gate u_dout_0_gate (
        .clk         (clk),
        .enable      (read_capture_0),
        .test_enable (test_mode),
        .gated_clk   (dout_clk_0)
    );

    clock_gate u_dout_1_gate (
        .clk         (clk),
        .enable      (read_capture_1),
        .test_enable (test_mode),
        .gated_clk   (dout_clk_1)
    );

    // Read registers at the SRAM pins
    // Nothing may sit between A_DOUT and these flops, so that the two cycles cover the
    // macro's clock-to-output and the wire alone.
    always @(posedge dout_clk_0) begin
        dout_0 <= sram_dout_0;
    end

    always @(posedge dout_clk_1) begin
        dout_1 <= sram_dout_1;
    end

    // Read return, three cycles after the read starts
    // The framer registers the word again, so only a bank select follows the read registers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= 3'd0;
            return_bank <= 3'd0;
        end else begin
            return_valid <= {return_valid[1:0], read_start};
            return_bank <= {return_bank[1:0], head_bank};
        end
    end

    assign read_valid = return_valid[2];
    assign read_data = return_bank[2] ? dout_1 : dout_0;

    // Self-test slice
    bist_slice #(
        .ADDR_WIDTH (9),
        .DATA_WIDTH (64)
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
        .read_data_0            (dout_0),
        .read_data_1            (dout_1),
        .sram_bist_enable       (bist_enable),
        .sram_bist_mem_enable   (bist_sram_mem_enable),
        .sram_bist_write_enable (bist_sram_write_enable),
        .sram_bist_read_enable  (bist_sram_read_enable),
        .sram_bist_address      (bist_sram_address),
        .sram_bist_write_data   (bist_sram_write_data),
        .fail                   (bist_fail)
    );

    // Assertions armed by the first reset
    // The assertions wait until a clock edge has seen the reset low, because before that the
    // state is arbitrary and the synchronized reset may read high. Synthesis leaves this
    // block out.
    reg assertions_armed;

    initial begin
        assertions_armed = 1'b0;
        @(posedge clk iff !rst_n);
        assertions_armed = 1'b1;
    end

    // Buffer invariants
    always @(posedge clk) begin
        if (rst_n && assertions_armed) begin
            assert ((write_pointer - release_pointer) <= BUFFER_WORDS)
                else $error("lane %0d write pointer passed the release pointer", LANE);
            assert (!(close_now && queue_count == 2'd2 && !close_grant))
                else $error("lane %0d close queue overflow", LANE);
            assert (!(read_request && request_valid == 2'b11 && !read_start))
                else $error("lane %0d read queue overflow", LANE);
            assert (!(read_start && write_valid && write_address == request_address_0))
                else $error("lane %0d read of a word still in the write register", LANE);
            assert (!(read_start && stage_valid && stage_address == request_address_0))
                else $error("lane %0d read of a word still in the stage", LANE);
        end
    end

    // Two-cycle read rule, on which the constraints' multicycle path rests: no access of
    // either port reaches a bank in the wait cycle of its read.
    wire bank_access_0;
    wire bank_access_1;

    assign bank_access_0 = ~test_mode & (bist_enable ? bist_sram_mem_enable : (write_0 | read_0));
    assign bank_access_1 = ~test_mode & (bist_enable ? bist_sram_mem_enable : (write_1 | read_1));

    always @(posedge clk) begin
        if (rst_n && assertions_armed) begin
            assert (!(read_wait_0 && bank_access_0))
                else $error("lane %0d bank 0 accessed in the wait cycle of a read", LANE);
            assert (!(read_wait_1 && bank_access_1))
                else $error("lane %0d bank 1 accessed in the wait cycle of a read", LANE);
            assert (!((write_0 && read_0) || (write_1 && read_1)))
                else $error("lane %0d read enable on a write, which the macro writes through to A_DOUT", LANE);
            assert (!((read_0 || read_1) && (bist_enable != bist_enable_last)))
                else $error("lane %0d read sampled at the edge after A_BIST_EN changed", LANE);
        end
    end

endmodule
