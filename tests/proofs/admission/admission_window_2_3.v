// Release 2.3's window rule for a lane's next cycle, as its bank controller computed it:
// the trailer decides the next expected and newest frame, then the rule is applied once.
// The reference of the admission proof.
module admission_window_2_3 (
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

    wire trailer_match;
    wire trailer_closes;
    reg  [7:0] expected_next;
    reg  [7:0] newest_next;
    reg        newest_valid_next;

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

    assign trailer_match = (trailer_number == expected);
    assign trailer_closes = trailer_seen & trailer_match & expected_writable;

    always @(*) begin
        expected_next = expected;
        newest_next = newest;
        newest_valid_next = newest_valid;

        if (trailer_seen) begin
            if (trailer_closes) begin
                newest_next = expected;
                newest_valid_next = 1'b1;
            end
            expected_next = trailer_number + 8'd1;
        end

        if (release_now) begin
            if (newest_valid_next && newest_next == send) begin
                newest_valid_next = 1'b0;
            end
        end
    end

    assign writable_next = writable_frame(expected_next, send, busy, newest_next, newest_valid_next);

endmodule
