Release 2.1
===========

Release 2.1 puts 612 spare cells into release 2.0's layout, so that a later fix can be made
by metal and via masks alone. The RTL, the synthesized netlist, the locked bench and every
target of release 2.0 stay as they were. The plan is in the specification, section Spare
cells, and its review in the design review, rows R26 to R38. The layout is R8, built by the
flow of ``7f8f863`` and rebuilt byte for byte by the release run S16 in a clean clone of
``4f0abd6``, which ended in SIGNOFF OPEN with 28 checks passing and only the routing check's
``tool:`` row open (``runs/signoff_whole_runs.rst``).

Spare plan
----------

The flow adds the spares after global placement (``flow/spare_cells.tcl``, hooked with the
scan stitching in ``flow/post_global_place.tcl``). Each of the 36 clusters holds the same
17 spares, three scan flip-flops held in reset, a mux2, an XOR, an XNOR, two a21o, an o21ai,
two NAND2, two NOR2, three inverters and a drive-4 buffer, with one tie-low and one tie-high
cell for their 20 and 23 tied inputs. The stage's log of R8 shows how the clusters were
shared::

    spare cells: lane0          6303 cells, 5 clusters
    spare cells: lane1          6303 cells, 4 clusters
    ...
    spare cells: bank3          1643 cells, 1 clusters
    spare cells: frame_table    2410 cells, 2 clusters
    spare cells: output         3117 cells, 2 clusters
    spare cells: control        3068 cells, 2 clusters
    spare cells: other           820 cells, 1 clusters
    spare cells: farthest logic 1054 um from a cluster at (2237.0, 1710.5)
    ...
    spare cells: farthest logic 360 um from a cluster at (388.6, 1506.3)
    spare cells: 36 clusters, 612 spares, 72 tie cells

================================= ======== ===================================================
Unit                              Clusters Where
================================= ======== ===================================================
lane 0                            5        lane 0's region, west edge
lanes 1, 2, 3                     4 each   their regions along the west and north edges
bank controllers 0 to 3           1 each   beside their bank pairs
frame table, output, control      2 each   centre and south
core's own logic                  1        centre
farthest logic                    8        along the SRAMs' read registers (5), near the
                                           pads (3)
================================= ======== ===================================================

``doc/spare_cells.rst`` lists every spare with its place, cluster and tie cells, and for each
cluster the nearest free leaf of the ungated core_clk tree and the nearest free reset buffer,
with the load a spare flip-flop would add. In R8 every logic cell of the netlist lies within
425 um of a cluster's centre along the axes, 99.9% within 336 um, and the repair buffers on
the long nets to the pads within 645 um.

.. image:: ../doc/images/ijroc_spares.png
   :width: 540

The picture is layout R8 with each cluster marked by a yellow square.

Trials
------

T1 stopped at the stage: a dont_touch cell's pins can't be connected (ODB-0369), so the
stage now sets dont_touch last. In T2 detailed placement pushed the clusters that started
inside a lane's placement region out of it, up to 195 um, since a cell outside the region's
group is kept out of its region. A cluster now joins the group of the region it starts in.

T3 had 48 clusters of 12 spares with two flip-flops and two tie cells of each kind, since a
tie cell was held to the fanout limit of 8. Sign-off's logic, timing and layout checks passed
on it (equiv, rtl and structure with the spares in the netlist, and no entry for them), with
hold at +0.008 ns in func at the fast corner. T4 went to 36 clusters of 17 with three
flip-flops, for the configuration bit in the design's triplicated style, and one tie pair
each: sign-off's electrical check passes a tie net of 23 loads, since a constant net has no
fanout limit. T4's hold was +0.064 ns in func and +0.092 ns in shift. The review (R29) found
that two of T4's clusters had moved 136 and 357 um in detailed placement, because global
placement leaves cells on blockages and macros. T5 legalizes the placement before choosing
the centres, and no cluster moved more than 25 um after that. The reach in the final layout
fell from 617 to 425 um.

R8 is T5's placement with the clock tree step that levels shift group 3
(``runs/shift_group3_skew.rst``).

========= ========== ======= ========== =============== =========== ============
Run       Clusters   Spares  Tie cells  Reach (um)      Hold func   Hold shift
========= ========== ======= ========== =============== =========== ============
T3        48 x 12    576     192        284 (at place)  +0.008      +0.086
T4        36 x 17    612     72         617             +0.064      +0.092
T5        36 x 17    612     72         425             -           -
R8        36 x 17    612     72         425             +0.033      +0.091
========= ========== ======= ========== =============== =========== ============

Timing
------

Slacks of the worst flip-flop or port end in ns, from sign-off's tables of S15 (release 2.0,
R7) and S16 (release 2.1, R8). Six lockup latch ends borrow time and read 0 in setup, and
are left out.

===== ======= ====================== ====================== ======================
Mode  Corner  Check                  Release 2.0 (R7)       Release 2.1 (R8)
===== ======= ====================== ====================== ======================
func  slow    setup                  +0.446 (SRAM read)     +0.526 (SRAM read)
func  slow    hold                   +0.203                 +0.181
func  fast    setup                  +3.308                 +3.222
func  fast    hold                   +0.056                 +0.033 (SRAM data in)
shift slow    setup                  +3.208 (an output)     +3.118 (an output)
shift slow    hold                   +0.293                 +0.288
shift fast    setup                  +7.757                 +7.710
shift fast    hold                   +0.092                 +0.091
===== ======= ====================== ====================== ======================

Clock tree
----------

Insertion delay and skew from the own clock check with sign-off's extracted parasitics,
slow and fast corners, in ns.

=============== ============== ============== ============== ==============
Clock           2.0 slow       2.1 slow       2.0 fast       2.1 fast
=============== ============== ============== ============== ==============
core_clk        2.60 / 0.27    2.68 / 0.32    1.19 / 0.16    1.20 / 0.17
link_clk        - / 0.27       - / 0.27       - / 0.13       - / 0.11
spi_sclk        - / 0.04       - / 0.04       - / 0.02       - / 0.02
shift_clk0      3.15 / 0.29    3.23 / 0.32    1.35 / 0.14    1.37 / 0.14
shift_clk1      3.29 / 0.26    3.29 / 0.24    1.39 / 0.11    1.41 / 0.13
shift_clk2      3.15 / 0.27    3.20 / 0.32    1.40 / 0.14    1.39 / 0.14
shift_clk3      3.36 / 0.57    3.23 / 0.22    1.44 / 0.25    1.39 / 0.13
=============== ============== ============== ============== ==============

Shift group 3 falls from 0.568 to 0.220 ns at the slow corner, within the other groups'
0.237 to 0.318 ns, since the flow's step now delays the SPI tree by two cells and levels
the group's link_clk branch. The step logs its work::

    SPI tree: u_core.u_clock_reset.u_spi_clk_mux.u_cell drives 102 registers, first level clkbuf_0_u_core__1582_/A
    SPI tree: shift_clk3 reaches the SPI registers 0.355 ns before group 3
    SPI tree: spi_clock_delay14002 added, shift_clk3 reaches the SPI registers 0.149 ns before group 3
    SPI tree: spi_clock_delay14004 added, shift_clk3 reaches the SPI registers -0.051 ns before group 3
    SPI tree: 2 delay cells

The 108 spare flip-flops are no sinks: the clock check counts them apart, each with its clock
pin tied low.

Power
-----

Core power at the functional workload by class, from sign-off's per-instance table
(``scripts/power_table.py``), in mW. S16's table equals the trial run's on R8.

============================================ ============= =============
Class                                        2.0 (S15)     2.1 (S16)
============================================ ============= =============
clock buffers, inverters and delay cells     9.53          9.26
clock muxes                                  0.04          0.04
clock gates                                  0.80          0.80
register clock pins                          13.84         13.84
register data                                0.39          0.39
combinational logic                          2.14          2.11
SRAMs                                        0.49          0.49
core                                         27.22         26.93
pads (outside the core)                      17.72         17.72
============================================ ============= =============

The spares switch nothing and leak about 0.15 uW. The tree is 0.27 mW lighter in R8, a
difference of the tree that the builder made, not of the spares.

IR drop
-------

Static drop of each rail from the own IR check in S16, on the routed netlist's activity of
each mode's worst workload, against 2% of the supply at 1.25 times the workload:

===== ============= ============= =============== ===============
Mode  Power (core)  VDD           VSS             At 1.25 times
===== ============= ============= =============== ===============
func  26.91 mW      0.23%         0.20%           0.28%, 0.24%
shift 40.68 mW      0.29%         0.27%           0.36%, 0.33%
===== ============= ============= =============== ===============

Release 2.0 (S15) read 0.25% and 0.21% in func and 0.29% and 0.27% in shift. Sign-off's own
drop check gives 0.225% and 0.196% in func.

Cells and area
--------------

The outline stays release 2.0's: a die of 2,870 um (8.237 mm2 against 8.26) and a core of
2,109.6 by 2,105.5 um. The spares and their ties add 684 cells and 0.0125 mm2, and the core's
utilization is 53.83% with them and 53.55% without (own check on R8; release 2.0 53.63%).
Global routing left 1,036 edges over the router's derated capacity, none short of tracks
(R7: 1,082), and the router 0 violations, with 3.82 m of wire (R7 3.81 m).

Mutants
-------

The RTL is release 2.0's, so sign-off draws the same 30 mutants. Release 2.0's bench and its
extra bench on the self-test status caught 25. A second extra bench,
``tests/extra/ijroc_memory_tb.sv``, watches the pins of the ten SRAMs through ``bind`` on the
two RAM wrappers, which stay separate instances in the flat mutated design. It simulates
86 us in 0.3 s and passes from a random start in both simulators. Each new check is the
specification's rule at that point, and each fails on its mutant, in sign-off's mutated build
and with the change made by hand:

========= ============================================================ =========== ==========
Survivor  Check                                                        Design      Mutant
========= ============================================================ =========== ==========
3         the framer's bank reads stay at least three words ahead of   pass (3)    fail (2)
          lane 0's words on ``out_data`` while the link is the limit
14        every functional write to a frame-table SRAM is a codeword   pass (8     fail (4 bad
          of the table code (a 525-word frame on each lane sets bit    writes)     words)
          19 of the pointer word)
30        no SRAM is enabled at a clock edge while ``test_mode`` is    pass        fail
          high
========= ============================================================ =========== ==========

With it the count is 28 of 30 (93.3%, bar 85%), control 17 of 20, in 637 s at four jobs,
and the mutant row leaves the pending list. Two survive with neither a test nor a proof:

* Mutant 4 inverts bit 1 of the selector's count of decided regions, which drops the region
  wait for odd-numbered regions. At the design clock that wait never decides alone: a region
  ahead that was committed has sent its trailer before the engine goes idle, and the double
  buffer and the 33-byte record keep a dropped region ahead from meeting a selected next one
  within two cycles. The lane bench with assertions at a 17 ns core clock passes on it too.
* Mutant 24 inverts ``link_running_last``, so the lanes' link reset pulse starts a core
  cycle later and lasts through the reset. The lane FIFOs are held in reset from the pad
  meanwhile, so the same region is cut and counted; only the moment of the count moves by a
  cycle, which the interface does not time.

No equivalence proof can close either: with free resets and free clock ratios both differ
(a reset shorter than two core cycles gives no pulse, and slow core clocks make the selector
lag), and the equivalence tool takes held constants and a reset sequence but no assumption
on the inputs, so a proof would end NOT-EQUIVALENT or undecided. Both stay listed in the
README. At a ``--release`` run only the locked main bench counts, which catches 80%.

Landing checks
--------------

``.ci/run`` with an empty HOME in a clean clone of ``a33c8e4`` passed 9 of 9 pieces in 16.9
minutes, while S16 and the extra DRC ran beside it: sign-off's lock, design, bench, coverage
and mutants (576 s, mutants 2 of 2), the flow through placement with its checks (the spare
flip-flops pass as unclocked where a tie-low drives their clock), equivalence of the placed
netlist with the RTL and of the synthesized netlist with the release 1.1 RTL, the early
sign-off, the floorplan and scan checks, and the unit benches. From a clean clone of
``0d2245a``, ``make release-1.0 release-1.1`` rebuilt both final DEFs byte for byte in 5.5
minutes, and from one of ``e53b595`` ``make release-2.0`` rebuilt release 2.0's.
The own checks' bad inputs all failed as they should on R8 (``make own-checks-test``), the
new ones among them: an unused spare flip-flop clocked from a functional net, a spare
inverter driving a functional net, and an unused spare flip-flop with its scan enable on
``scan_en``. The kit's density rules alone passed on R8's GDS in 9 minutes.

Kit's extra rules
-----------------

``make extra-drc`` ran the kit's DRC with its extra and recommended rules on R8's GDS, which
equals S16's record for record apart from the header timestamps, in 3 h 32 min (the
extra-rules deck 12,688 s in deep mode on about one core, up to 21 GB). It exits 1 on the same
markers as releases 1.1 and 2.0, all in the kit's SRAM and pad cells or their joints, and on
none of the spares, the tie nets or the channel fill::

    Rule Pad.d1R: 4 error(s)
    Rule Pad.kR: 576 error(s)
    Violated rules are : {'Pad.fR_TM2', 'metal1_pin_Offgrid', 'Pad.fR_M5', 'Pad.fR_M4',
                          'Pad.fR_TM1', 'Pad.d1R', 'Pad.kR', 'Pad.fR_M3', 'Pad.fR_M2'}

=============================== ========== ========== ==========================================
Rule                            2.0 (R7)   2.1 (R8)   Where
=============================== ========== ========== ==========================================
metal1_pin_Offgrid              9,216      9,216      the SRAMs' own pins
Pad.fR (M2 to TM2)              956        956        each bond pad's joint with its I/O cell
Pad.kR                          576        576        TopVia2 under the opening in the bond pad
Pad.d1R                         4          4          I/O cells within 11.2 um of an opening
=============================== ========== ========== ==========================================

Release 2.0's full run was on R7 as first streamed, with square fill alone, so this is the
first run of the extra deck over the channel fill, and it finds nothing in it. The markers
are recorded as findings and not mended, as in releases 1.1 and 2.0.
