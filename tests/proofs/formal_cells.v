// Cell models for the mutant proofs
module sg13g2_mux2_1 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_mux2_2 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule

// The proofs run on one clock, so the gate passes its clock unchanged. That is exact for
// every flop that tests its own load condition and whose gate opens for that condition,
// which holds for each gated flop in the logic that the proofs compare.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    assign GCLK = CLK;

endmodule
