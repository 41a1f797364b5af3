// Four shift clocks a quarter period apart from a two-flop Johnson counter
module shift_phase_generator (
    input  wire       test_clk,
    input  wire       rst_n,
    output wire [3:0] shift_clk
);

    reg phase_0;
    reg phase_1;

    // Johnson sequence 00, 10, 11, 01
    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_0 <= 1'b0;
            phase_1 <= 1'b0;
        end else begin
            phase_0 <= ~phase_1;
            phase_1 <= phase_0;
        end
    end

    // Rising 0, 12.5, 25 and 37.5 ns after the counter leaves 00
    assign shift_clk[0] = phase_0;
    assign shift_clk[1] = phase_1;
    assign shift_clk[2] = ~phase_0;
    assign shift_clk[3] = ~phase_1;

endmodule
