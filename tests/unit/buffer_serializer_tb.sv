// Beat serializer and output link: beat order, padding and the frame-left report
`timescale 1ns / 1ps

module buffer_serializer_tb;

    logic        core_clk = 0;
    logic        link_clk = 0;
    logic        rst_n = 0;
    logic        in_valid = 0;
    logic        in_is_word = 0;
    logic        in_last = 0;
    logic [55:0] in_data = '0;
    logic        in_ready;
    logic        empty;
    logic        beat_valid;
    logic [15:0] beat_data;
    logic        beat_last;
    logic        beat_ready;
    logic        frame_left;
    logic        link_restart;
    logic        out_valid;
    logic [15:0] out_data;

    always #3.7035 core_clk = ~core_clk;
    always #10 link_clk = ~link_clk;

    beat_serializer u_serializer (
        .test_mode  (1'b0),
        .clk        (core_clk),
        .rst_n      (rst_n),
        .clear      (1'b0),
        .in_valid   (in_valid),
        .in_is_word (in_is_word),
        .in_last    (in_last),
        .in_data    (in_data),
        .in_ready   (in_ready),
        .empty      (empty),
        .out_valid  (beat_valid),
        .out_data   (beat_data),
        .out_last   (beat_last),
        .out_ready  (beat_ready)
    );

    output_link u_link (
        .test_mode        (1'b0),
        .core_clk         (core_clk),
        .core_rst_n       (rst_n),
        .fifo_write_clear_n (rst_n),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_last        (beat_last),
        .beat_ready       (beat_ready),
        .frame_left       (frame_left),
        .link_restart     (link_restart),
        .link_clk         (link_clk),
        .link_rst_n       (rst_n),
        .out_valid        (out_valid),
        .out_data         (out_data)
    );

    logic [15:0] expected [$];
    int          frames_sent;
    int          frames_left;
    int          last_beats_seen;
    int          errors;
    int          checks;

    // Reference stream
    task automatic push_words(input logic [55:0] words [$]);
        logic [7:0] bytes [$];
        for (int w = 0; w < words.size(); w++) begin
            for (int b = 6; b >= 0; b--) begin
                bytes.push_back(words[w][8*b +: 8]);
            end
        end
        if (bytes.size() % 2 == 1) begin
            bytes.push_back(8'h00);
        end
        for (int b = 0; b < bytes.size(); b += 2) begin
            expected.push_back({bytes[b], bytes[b+1]});
        end
    endtask

    // Inputs change on the falling edge, so the rising edge samples them cleanly.
    task automatic send(input bit is_word, input bit last, input logic [55:0] value);
        bit taken;
        in_valid = 1;
        in_is_word = is_word;
        in_last = last;
        in_data = value;
        taken = 0;
        while (!taken) begin
            #1;
            taken = in_ready;
            @(negedge core_clk);
        end
        in_valid = 0;
        if ($urandom_range(0, 3) == 0) begin
            repeat ($urandom_range(1, 12)) @(negedge core_clk);
        end
    endtask

    task automatic send_beat(input logic [15:0] value, input bit last);
        expected.push_back(value);
        send(0, last, {40'd0, value});
    endtask

    // Output check
    always @(posedge link_clk) begin
        if (rst_n && out_valid) begin
            checks++;
            if (expected.size() == 0) begin
                errors++;
                $display("FAIL unexpected beat %h", out_data);
            end else begin
                logic [15:0] want;
                want = expected.pop_front();
                if (out_data !== want) begin
                    errors++;
                    $display("FAIL beat %h expected %h at %0t", out_data, want, $time);
                end
                if (want[15:8] == 8'hEE) begin
                    last_beats_seen++;
                end
            end
        end
    end

    // The framer's copies read the empty flag for a single beat, so it must equal in_ready there
    always @(posedge core_clk) begin
        if (rst_n && !in_is_word) begin
            checks++;
            if (empty !== in_ready) begin
                errors++;
                $display("FAIL empty %b while in_ready %b for a single beat at %0t", empty, in_ready, $time);
            end
        end
    end

    // A frame may be reported as left only after its last beat was on the pins
    always @(posedge core_clk) begin
        if (rst_n && frame_left) begin
            frames_left++;
            checks++;
            if (frames_left > last_beats_seen) begin
                errors++;
                $display("FAIL frame_left %0d before its last beat (%0d seen)", frames_left, last_beats_seen);
            end
        end
    end

    initial begin
        logic [55:0] words [$];
        errors = 0;
        checks = 0;
        frames_sent = 0;
        frames_left = 0;
        last_beats_seen = 0;
        repeat (5) @(negedge core_clk);
        rst_n = 1;
        repeat (5) @(negedge core_clk);

        for (int frame = 0; frame < 40; frame++) begin
            send_beat({8'hFA, frame[7:0]}, 0);
            for (int lane = 0; lane < 4; lane++) begin
                int count;
                count = $urandom_range(0, 7);
                send_beat({lane[1:0], 3'd0, count[10:0]}, 0);
                send_beat({14'h048D, lane[1:0]}, 0);
                words.delete();
                for (int w = 0; w < count; w++) begin
                    words.push_back(56'({$urandom, $urandom}));
                end
                push_words(words);
                for (int w = 0; w < count; w++) begin
                    send(1, 0, words[w]);
                end
            end
            send_beat({8'hFE, frame[7:0]}, 0);
            send_beat({8'hEE, frame[7:0]}, 1);
            frames_sent++;
        end

        repeat (400) @(posedge core_clk);
        checks++;
        if (expected.size() != 0 || frames_left != frames_sent) begin
            errors++;
            $display("FAIL %0d beats missing, %0d of %0d frames reported", expected.size(), frames_left, frames_sent);
        end
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0) begin
            $error("serializer checks failed");
        end
        $finish;
    end

endmodule
