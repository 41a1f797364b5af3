// Window rule of a lane's open frame for the next cycle. The rule is applied to each outcome
// of this cycle's trailer (none, closing, discarding) from registers alone, and the trailer
// compare selects the result last, which keeps the compare off the rule's path.
module admission_window (
    input  wire       trailer_seen,
    input  wire [7:0] trailer_number,
    input  wire [7:0] expected,
    input  wire       expected_writable,
    input  wire [7:0] newest,
    input  wire       newest_valid,
    input  wire [7:0] send,
    input  wire       busy,
    input  wire       release_now,
    output wire       writable_next
);

    localparam [7:0] WINDOW = 8'd64;

    wire trailer_closes;
    wire newest_stays_valid;
    wire writable_no_trailer;
    wire writable_closing;
    wire writable_discarding;

    // Window and entry rule for a frame
    // A frame at or before the lane's newest unsent entry is not writable, so a trailer that
    // steps back can never write over an entry that has not been sent.
    function automatic writable_frame;
        input [7:0] frame;
        input [7:0] base;
        input       started;
        input [7:0] newest_frame;
        input       newest_present;
        reg   [7:0] distance;
        reg   [7:0] newest_distance;
        begin
            distance = frame - base;
            newest_distance = newest_frame - base;
            writable_frame = (distance < WINDOW)
                           & ~(started & (distance == 8'd0))
                           & (~newest_present | (distance > newest_distance));
        end
    endfunction

    assign trailer_closes = (trailer_number == expected) & expected_writable;

    // A closing trailer matched expected, so the next expected frame is expected + 1 and the
    // newest unsent entry becomes expected. The framer's release of frame send clears the
    // newest entry if it is that frame.
    assign newest_stays_valid = newest_valid & ~(release_now & (newest == send));
    assign writable_no_trailer = writable_frame(expected, send, busy, newest, newest_stays_valid);
    assign writable_closing = writable_frame(expected + 8'd1, send, busy, expected, ~(release_now & (expected == send)));
    assign writable_discarding = writable_frame(trailer_number + 8'd1, send, busy, newest, newest_stays_valid);

    assign writable_next = ~trailer_seen ? writable_no_trailer
                         : trailer_closes ? writable_closing
                         : writable_discarding;

endmodule
