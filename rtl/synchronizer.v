// Flip-flop synchronizer for level signals
module synchronizer #(
    parameter WIDTH = 1,
    parameter STAGES = 2,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage [0:STAGES-1];
    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < STAGES; index = index + 1) begin
                stage[index] <= RESET_VALUE[WIDTH-1:0];
            end
        end else begin
            stage[0] <= d;
            for (index = 1; index < STAGES; index = index + 1) begin
                stage[index] <= stage[index-1];
            end
        end
    end

    assign q = stage[STAGES-1];

endmodule
