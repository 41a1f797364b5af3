// Bond pad of the pad ring, a metal shape with no logic
module bondpad_70x70 (
    input wire pad
);

endmodule
