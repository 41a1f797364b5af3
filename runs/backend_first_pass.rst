Clock tree, routing and GDS without scan
=========================================

B1 took the P2 placement through the clock tree, routing and the GDS, to try the back-end
scripts before scan existed.

The stock tree, built from the pads, spent skew on timing: 1.31 ns on core_clk. Building each
mux output as its own net left gated branches unbalanced (0.6 to 0.85 ns a net). Bounding
skew at 0.25 ns brought core_clk to 1.1 ns, and the rest came from the lane regions, whose
legalizer pushed tree buffers for lane registers outside them. With the regions removed
before the tree, core_clk skew fell to 0.21 ns. The trunk from the southwest pads to the
group muxes at the core centre is placed and kept by the clock hook, and the tree is built
below the muxes.

.. list-table::
   :header-rows: 1

   * - Clock (placement parasitics)
     - First arrival (ns)
     - Last arrival (ns)
     - Skew (ns)
   * - core_clk
     - 2.110
     - 2.317
     - 0.207
   * - link_clk
     - 1.861
     - 1.976
     - 0.115
   * - shift_clk0 to shift_clk3
     - 2.463 to 2.660
     - 2.785 to 2.979
     - 0.319 to 0.443

Detailed routing reached no violation after five iterations, antenna repair added 15 diodes,
and sign-off's slack, electrical and clock checks passed all 86 items (setup +0.727 ns, hold
+0.038 ns). The kit's metal fill left 42 of the 800 um density windows over the logic under
25%, because its squares stand 1.5 to 2 um apart. The project's fill lays 2.4 um squares
0.6 um apart, with Metal1 in step with the rows, and the density deck then passed. Activ is
the thinnest margin at 35.45% against 35%.
