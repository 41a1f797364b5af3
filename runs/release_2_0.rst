Release 2.0: clock gating for power
====================================

Release 2.0 is a power respin of release 1.1. The RTL gets clock gates on every register
group that loads in a small share of the cycles, with the function unchanged, and the chip is
implemented again on release 1.0's floorplan, pad ring, SRAM places and clock structure. The
target is the core's power at the functional workload, at most 39.8 mW against release 1.1's
53.1 mW. Where the power went before is in ``power_release_1_1.rst``, and the plan of gates in
the specification (section Clock gating).

The gated RTL
-------------

The gates went in by unit: the lanes (209 gates over 3,285 flops, ``cb01db4``), the frame
buffer, table and framer (63 gates over 1,329 flops, ``b0500b8``) and the control blocks
(``c55af0b``). Every register keeps its own load condition and the gate's enable is that
condition or a simple superset, so all twelve runs of the locked bench pass unchanged and
give the same figures as release 1.1 (``bench_region_cycles`` 33, the same burst window).

Two faults showed in simulation before any layout. Flops with an asynchronous reset behind a
closed gate kept their random start in a simulation that starts in reset, since the flop
models clear only on a falling edge of the reset or on a clock edge. Every gate in front of
reset flops therefore also opens while the reset is low. The unit benches from a random start
found it first in the control blocks. The second was in sign-off's crossing check, which
lost the FIFO memories once they became one register per entry (776 unlisted crossings); the
qualified crossing now names the entries (``de6dd5d``).

``make equivalence-release-1.1`` proves the synthesized netlist equal to the release 1.1 RTL
from the resets on, with the test pins low. Registers are matched by the checker rather than
paired by name, since the FIFO memories, the selector queue and the frame table's valid flags
have new names. It passed in about 1.5 minutes. On a copy whose packer merge gate drops its
wrap term (``shift_valid & shift_flush``), it ends NOT-EQUIVALENT.

A review of the plan before the first whole run found six faults, all minor (R20 to R25 in
the design review). One changed the RTL: the SPI request registers sample ``spi_mosi`` at the
pin, and port registers keep an ungated clock, so that gate came off again (``9e289ad``). The
others corrected the specification.

RTL freeze for release 2.0 is declared at ``9e289ad``. A later RTL change needs a reason
from a report, a review or a failing test.

Power trials (P3, G1)
---------------------

P3 took the gated RTL of ``c55af0b`` through the whole flow (75 s with eight threads) and
sign-off's power check on the workload run. Core power fell from 53.14 to 26.47 mW. The
clock tree's share fell as much as the registers': the leaf buffers below a closed gate stop
too.

G1 placed each gate at the middle of the registers it drives before the tree is built
(``3a443bf``). As the placer left them, the gates stood 33 um (median) and up to 327 um from
their registers' middle; after the move 5 um and at most 28 um. The worst shift insertion
delay at the slow corner fell from 3.35 to 3.29 ns, and the core power rose by 0.6 mW, since
the moved gates lengthen some enable wires. G1 is kept, because the tree below each gate is
then short and balanced.

============================ ======== ======== ======== ========
Class (mW)                   1.1 (S8) P3       G1       R7 (S13)
============================ ======== ======== ======== ========
clock tree cells             15.90    8.91     9.51     9.53
clock gates                  0.24     0.79     0.80     0.80
register clock pins          34.01    13.82    13.82    13.84
register data                0.37     0.37     0.38     0.39
combinational logic          2.09     2.05     2.06     2.14
SRAMs                        0.49     0.49     0.49     0.49
core                         53.14    26.47    27.10    27.22
pads                         17.72    17.72    17.72    17.72
============================ ======== ======== ======== ========

The clock tree row holds the clock cells of the class table without the 9 clock muxes, which
draw 0.04 mW in each run. The register groups' own savings are in the specification's table
(section Clock gating): 19.6 mW from the flops and gates together, and 6.4 mW from the tree.

Whole runs (S9 to S14)
----------------------

S9 was the first whole run, from a clean clone of ``4fa7f7b``. It was stopped after 18
minutes, with every check so far passing, when the review found the SPI gate on the port
registers (R21); its layout carried that gate.

S10 ran ``make signoff`` in a clean clone of ``669f4df`` and built layout R7 (final DEF sha256
``3126d7edbfeedd0e...``) in about seven minutes with eight threads, GDS included. The sign-off
command took 46 minutes and ended in SIGNOFF FAIL: 26 checks passed, routing and mutants were
open under their pending rows, and DRC failed on density::

    FAIL  drc          3 of 5 items passed, 1769 s
            fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
            ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in
            ijroc, (1200.00, 1200.00) in ijroc
            fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage
            ratio ...' at (800.00, 1200.00) in ijroc

The two windows centred at (800, 1200) and (1200, 1200) um hold the lanes' logic west of the
frame tables. There R7 has about as much routed Metal2 as release 1.1 (8.5% against 7.8% of
the first window) but much less fill (14.4% against 17.7%), since its wires leave channels
too narrow for the fill's grid of squares. Release 1.1 passed the same rule with 25.5%.
Squares off the grid took the windows only to 23.8% and 24.3%, and placing each square where
it fits best to 24.7% and 25.1%. Bars of 1.0 um along the channels, then shorter bars and
squares, each kept the filler spacing of 0.42 um from every shape placed before, reach 26.1%
and 26.4% on Metal2 and 28.9% and 29.4% on Metal3 (``d58889b``). The fill script runs about
10 minutes instead of 4. Only the GDS changes, so the DEF and every figure but DRC stay.

S11 streamed R7 again with that fill in the clone of S10 and ran sign-off's DRC and LVS on
it. Density passed, and LVS (21 of 21), but the new tiles broke two rules of the kit's main
deck that the squares had never met::

    FAIL  drc          3 of 9 items passed, 1319 s
            fail rule/M1Fil.a2: 1809 of '5.18. M1Fil.a2 : Max. Metal1:filler width is 5.0 um'
            fail rule/M2Fil.a2: 6153 of ... (M3Fil.a2 11395, M4Fil.a2 32174, M5Fil.a2 14548)
            fail rule/metal1_filler_Offgrid: 340 of '3.1 metal1_filler_Offgrid: metal1_filler
            layer is Offgrid (All features are on a drawing grid of 5 nm)'

The bars were 6 um long, over the filler's maximum width of 5 um, and a tile placed where it
fits best lands anywhere, not on the 5 nm grid. S12, a whole run in a new clean clone of
``3b4c15c`` started before S11's answer, rebuilt R7 with the same DEF (sha256
``3126d7edbfeedd0e...``) and gave the same figures as S10, with S11's DRC result. The bars are
now 4.8 um at most, and each channel tile keeps 10 nm more than the filler spacing and is
then moved down and left onto the grid (``2469a5b``). A trial on R7's sealed GDS gave
25.8% and 26.1% on Metal2 and 28.7% and 29.3% on Metal3 in the two windows, and a check of the five fill layers in the 1.2 by 0.8 mm area
around them found no tile off the grid, over 5 um, under 1 um wide, or nearer than 0.42 um to
another tile or to routed metal.

S13 ran ``make signoff`` in a clean clone of ``2469a5b`` and ``make views`` after it.
R7 came out again with the same DEF. The sign-off command took 46 minutes
and gave the same figures as S10 in every check but DRC, 26 checks passing, routing and
mutants open, and DRC failing on 252 Metal1 fill tiles off the grid, all near the die's
north-east corner. Moving the tile instances in place had missed some of them, so the
channel tiles are now written as plain boxes of the top cell, each moved onto the grid
(``9d3ec69``); on a trial GDS every fill shape of every layer was then on the grid.

S14 streamed R7 with that fill in the clone of S10 and ran sign-off's DRC and LVS on it:
DRC passed 3 of 3, density included, with the same 956
markers inside the kit's pad cells as every release, not counted. LVS passed 21 of 21 in
2,212 s, as in S13 on the same DEF.

Own checks
----------

On R7 in S10, and again in S12 and S13, 8 of 8 own checks pass, the equivalence with the
release 1.1 RTL holds, and the scan check traced 10,029 flip-flops in 16 chains::

    equivalence-release-1.1  EQUIVALENT, registers free, test pins low, from the resets
    own-clock      func slow: core_clk 2.597 ns insertion, skew 0.265 (link_clk 0.267,
                   spi_sclk 0.042); shift slow: 3.147 to 3.359 ns, skew 0.259 to 0.568;
                   435 gates with 7,391 register clock pins behind them, 5.2 um (median)
                   and at most 48.3 um from their registers' middle
    own-utilization 53.63% (56,691 cells 1.0822 mm2, macros 1.2998 mm2)
    own-ir         func VDD 0.25%, VSS 0.21% at 44.97 mW (0.31%, 0.26% at 1.25 times);
                   shift VDD 0.29%, VSS 0.27% at 61.40 mW (0.37%, 0.33% at 1.25 times)
    own-cells      44,712 synthesized, 56,691 final, under the ceiling of 62,000
    own-topmetal2, own-signal-layers, own-pad-order, own-reset  pass
    scan-sim       16 of 16 chains in both simulators

Shift group 3 has the widest spread, 0.568 ns at the slow corner against the limit of 0.6 ns.
Its SPI registers are reached 0.31 ns before the rest of the group, and the step of the flow
that should delay them (``flow/post_cts.tcl``, section SPI tree in shift mode) finds no loads
on the SPI mux's output in this layout (RSZ-3015) and inserts nothing. In release 1.1 the
gap was 0.16 ns, under the step's 0.2 ns threshold, so the step never acted. The limit is
met, so the script stays as it is for this release, and the weakness is listed.

Worst ends by mode (``build/reports/timing_by_mode.txt``): func setup +0.446 ns on an SRAM read
(estimate, as the SRAM's Liberty is an abstract model), func hold +0.056 ns at the
``spi_mosi`` port, shift setup +3.208 ns at ``out_valid``, shift hold +0.092 ns in the phase
generator.

Power
-----

Sign-off's power check in S10 gave 44.94 mW, of which 17.72 mW in the pads, so
``core_power_mw`` is 27.22 mW against the goal of 39.8 mW and release 1.1's 53.14 mW. By
unit, from ``scripts/power_table.py`` on S10's per-instance table (mW, own power, lanes
summed):

=================================== ========= =========
Unit                                1.1 (S8)  2.0 (S10)
=================================== ========= =========
lane FIFO                           2.25      1.31
lane assembler                      3.46      2.55
lane readout                        4.06      1.93
lane selector                       4.68      0.60
lane packer                         4.73      2.18
bank controllers                    8.07      5.34
frame table                         2.24      0.51
output framer                       2.20      1.24
output link                         0.86      0.42
config registers                    2.35      0.21
BIST controller                     0.57      0.14
clock tree                          15.85     8.99
=================================== ========= =========

What is left is mostly the tree (9.0 mW), the bank controllers' SRAM read registers and write
stage that load every cycle (about 3.2 mW), the readout's next-row search (about 0.9 mW) and
the gated flops' own remainder. The workload's regions are all raw bitmaps, so the readout's
fetch and row gates stay shut; a dense address-list region would add about 1 to 1.5 mW by
estimate.

The kit's extra rules
---------------------

``make extra-drc`` ran the kit's DRC in full, extra and recommended rules included, on R7's
GDS as S10 first streamed it, with the fill of squares alone; the final GDS differs from it
only in the channel fill of Metal1 to Metal5. It started at 14:19 beside S10's sign-off and
took 11,488 s, the extra-rules deck 11,483 s of it on about one core and up to 12.5 GB. Every
table ran to the end. It found exactly release 1.1's markers, all in the kit's cells or where
they meet, none in the standard cells, their wiring, the gates or the fill::

    metal1_pin_Offgrid  9,216   Metal1 pins off the grid inside the SRAMs (1,024 a 512x64,
                                512 a 256x32)
    Pad.fR_M2 ... TM2     956   recommended exit length of metal where each bond pad meets
                                its I/O cell (509 + 84 x 4 + 111)
    Pad.kR                576   TopVia2 under the opening of the kit's bond pad cell
    Pad.d1R                 4   I/O cell and filler Activ within 11.2 um of a pad opening

All but the off-grid pins are recommended rules, and the ring is release 1.0's, so the
outcome equals release 1.1's (``release_1_1.rst``, section The kit's extra rules).

The channel fill itself was checked by ``make extra-drc-window``, the same deck on a window of
1.2 by 0.8 mm around the two lane windows, cut from S13's GDS with its hierarchy and run on
one thread. Its main tables ran to the end in 1,064 s and found nothing inside the window;
all 1,738 markers lie within 10 um of the cut, where cells are cut in half. Its extra-rules
deck was still running when this record was written, so the fill's own width and spacing
rules were checked by ``flow/density_fill.py``'s construction and a check of the trial GDS
(no tile off the grid, over 5 um, under 1 um wide or nearer than 0.42 um to metal or fill),
not yet by the kit's extra deck. The kit's main deck in sign-off (S14) holds the fill's width, grid and
density rules over the whole die.

Landing checks
--------------

``.ci/run`` with an empty HOME and CI set, in a clean clone of ``2469a5b`` beside the project's
workspace, passed all 9 pieces in 937 s with eight threads (``9 passed, 0 failed``): sign-off's
lock, design, bench, coverage and mutants (552 s, mutants open under their row), the flow to
placement with its checks (29 s), equivalence of the placed netlist with the RTL (4 s) and of
the synthesized netlist with the release 1.1 RTL (75 s), the early sign-off, the floorplan
and scan checks, and the unit benches (213 s). The ECO piece of release 1.1 is gone with the
ECO, and the unit benches and the release 1.1 equivalence are new.
