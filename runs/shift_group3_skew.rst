Shift group 3 skew
==================

In shift mode group 3 takes three branches of the clock tree: the core_clk and link_clk
trees below its muxes at the centre of the core, and the SPI tree below the SPI clock mux
beside the south pads. On R7 the own clock check measured its skew at 0.568 ns at the slow
corner, against the limit of 0.6 ns, while groups 0 to 2 stayed between 0.259 and 0.292 ns.
The step after the tree that should delay the SPI registers had never inserted a cell.

Cause
-----

The step looked for the SPI mux by tracing from the ``spi_sclk`` pad through buffers. The
tree builder, however, builds its own tree from the pad's output to the mux's ``spi_sclk``
input, and that tree starts with an inverter. A trace on R7's tree database shows the pad's
only load and the mux with its one load, the branch delay that the clock tree script puts
behind it::

    pad output: u_pad_spi_sclk.u_cell/p2c net _064_
      load clkbuf_0__064_/A sg13g2_inv_8
    mux cell u_core.u_clock_reset.u_spi_clk_mux.u_cell sg13g2_mux2_2
      pin u_core.u_clock_reset.u_spi_clk_mux.u_cell/A0 input net clknet_leaf_0__064_
      pin u_core.u_clock_reset.u_spi_clk_mux.u_cell/X output net spi_sclk_mux14013
        load spi_sclk_delay14012/A sg13g2_dlygate4sd3_1 dont_touch=1

The trace stopped at the inverter and returned no mux, so each of the eight passes handed the
buffer insertion an empty list of loads. It only warned, and the log repeated the same gap::

    SPI tree: shift_clk3 reaches the SPI registers 0.309 ns before group 3

A mux found by the trace would not have served either, since its only load is that dont_touch
branch delay.

The SPI registers were not the whole story. Group 3's link_clk branch also carries the output
link at the east edge, and its mean arrival was 0.16 ns after the core_clk branch's, against
0.06 to 0.13 ns in the other groups. A first trial that fixed only the SPI step brought
group 3 to 0.404 ns, still above the other groups.

Fix
---

``flow/post_cts.tcl`` now finds each mux by the clocks at its output, the only mux that passes
``spi_sclk`` and ``shift_clk3`` and the only one that passes ``link_clk`` and ``shift_clk3``,
and then the dont_touch branch delay behind it. Then it works in two steps:

- The link_clk branch delay is tried as ``dlygate4sd2_1``, ``dlygate4sd1_1`` and ``buf_1``, and
  the cell that brings the branch's mean arrival nearest the core_clk branch's is kept.
- ``dlygate4sd1_1`` cells (about 0.21 ns each at the slow corner) go in before the first level
  of the SPI tree, below the branch delay, until the SPI registers are within 0.1 ns, half a
  cell, of the rest of the group.

The step stops the flow with an error if it finds no mux or more than one, no branch delay,
no loads below it, a cell that does not delay the SPI registers, or a gap still open after
eight cells. As a bad input, we took the dont_touch off the SPI branch delay in a session on
the tree database, and the step ended it with::

    clock tree: u_core.u_clock_reset.u_spi_clk_mux.u_cell drives no single branch delay cell

The clock tree stage now logs::

    Link branch: with sg13g2_dlygate4sd2_1, shift_clk3 reaches the link_clk registers +0.186 ns from the core_clk registers
    Link branch: with sg13g2_dlygate4sd1_1, shift_clk3 reaches the link_clk registers +0.102 ns from the core_clk registers
    Link branch: with sg13g2_buf_1, shift_clk3 reaches the link_clk registers -0.010 ns from the core_clk registers
    Link branch: link_clk_delay_314008 is sg13g2_buf_1
    SPI tree: u_core.u_clock_reset.u_spi_clk_mux.u_cell drives 102 registers, first level clkbuf_0_u_core__1582_/A
    SPI tree: shift_clk3 reaches the SPI registers 0.286 ns before group 3
    SPI tree: spi_clock_delay14032 added, shift_clk3 reaches the SPI registers 0.075 ns before group 3
    SPI tree: 1 delay cells

Results
-------

R7 was rebuilt from ``11bfb4a`` with the same final DEF as S10 to S13 (sha256
``3126d7edbfeedd0e...``). The new layout is built by ``make gds final-def`` at eight threads
from ``3a9d837`` (final DEF sha256 ``2c5383662fcc26a8...``). Each DEF was judged by
``signoff run signoff/ijroc.toml --only timing -j 8`` and by ``make own-clock`` on that run's
extracted parasitics. Skew and insertion are the own check's, without derate, in ns. The
trial is the SPI step alone.

=================================== ============ ============ ============
Figure                              R7           SPI trial    New layout
=================================== ============ ============ ============
shift_clk0 skew, slow               0.292        0.279        0.281
shift_clk1 skew, slow               0.259        0.261        0.269
shift_clk2 skew, slow               0.265        0.279        0.286
shift_clk3 skew, slow               0.568        0.404        0.255
shift_clk3 skew, fast               0.247        0.160        0.149
groups 0 to 2 skew, fast            0.105-0.142  0.102-0.150  0.112-0.157
worst shift insertion, slow         3.359 (g3)   3.359 (g3)   3.298 (g1)
link_clk skew, func, slow           0.267        0.274        0.295
worst hold, func, fast              +0.056       +0.059       +0.060
worst hold, shift, fast             +0.092       +0.092       +0.092
=================================== ============ ============ ============

Sign-off's timing check passed all eight of its checks on both layouts (slack 42 of 42,
clocks 25 of 25). Its sink arrivals at the slow corner tell the same story with derate: group
3 spread over 0.538 ns on R7 and 0.226 ns now, against 0.240 to 0.255 ns for groups 0 to 2.
The worst flip-flop setup end in func mode is still an SRAM read, at +0.523 ns against
+0.446 ns (an estimate on the SRAM's abstract model), and in shift mode an output port, at
+3.136 ns against +3.208 ns.

On the new GDS and DEF, ``signoff run signoff/ijroc.toml --only
placement,routing,antenna,equiv,structure,lvs,drc -j 8`` passed placement, structure,
antenna, equivalence, DRC (3 of 3, without the kit's extra rules) and LVS (21 of 21). Routing
stays open on its pending row, the 67 ports on the bond pads' TopMetal2.

Not checked on the new layout: power, IR drop, crossings, the gate simulation, the record
check, the scan shift simulation and the own checks other than the clock check.
