// 16 mA output pad cell
module pad_output (
    output wire pad,
    input  wire core
);

    sg13g2_IOPadOut16mA u_cell (
        .pad (pad),
        .c2p (core)
    );

endmodule
