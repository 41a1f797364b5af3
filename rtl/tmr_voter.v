// Bitwise majority of three copies
module tmr_voter #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] copy_0,
    input  wire [WIDTH-1:0] copy_1,
    input  wire [WIDTH-1:0] copy_2,
    output wire [WIDTH-1:0] voted,
    output wire             disagree
);

    assign voted = (copy_0 & copy_1) | (copy_1 & copy_2) | (copy_0 & copy_2);
    assign disagree = (copy_0 != copy_1) | (copy_1 != copy_2);

endmodule
