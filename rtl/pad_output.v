// 16 mA output pad cell
module pad_output (
    inout  wire pad,
    input  wire core
);

    sg13g2_IOPadOut16mA u_cell (
        .pad (pad),
        .c2p (core)
    );

endmodule
