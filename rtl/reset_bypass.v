// Test-mode bypass of a reset synchronizer, kept as one mux cell so that the raw reset
// pad reaches the registers only while test_mode is high
module reset_bypass (
    input  wire synchronized_rst_n,
    input  wire pad_rst_n,
    input  wire test_mode,
    output wire rst_n
);

    sg13g2_mux2_1 u_cell (
        .A0 (synchronized_rst_n),
        .A1 (pad_rst_n),
        .S  (test_mode),
        .X  (rst_n)
    );

endmodule
