Release 2.2
===========

Release 2.2 is a respin of release 2.1 that keeps the three copies of every triplicated bit
apart, in the netlist and on the die. The review of the spare plan had found that synthesis
merged the copies' next-state logic and gate enables (design review R26), so one fault in
that shared logic could reach all three copies. The plan is in the specification, section
Triplication, and its review in the design review, rows R39 to R47. The function, the locked
bench, the outline, the floorplan, the clock structure, the clock gates and the spare cells
of release 2.1 stay. The layout is R9, built and signed off by the release run S18.

Netlist
-------

Each copy is now an instance of its own module (``config_copy``, ``bist_state_copy``,
``framer_sequence_copy``) with its voter, next-state logic, clock gate and the gate's enable.
Synthesis keeps the three modules with the ports of their text, so no logic passes their
borders. Each framer copy also forms the entry condition from its own voter, and reads the
serializer's empty flag in place of its ready flag (R39). The independence check
(``scripts/check_independence.py``) traces the fan-in cones of the three copies of every bit
and sorts the cells that two copies share. On release 2.1's synthesized netlist it fails on
all 79 bits::

    group          bits  copy 0  copy 1  copy 2   (1) clock  (2) buffer  (3) source  violations
    0 CONTROL         4     210     210     210           0          17         156          36
    1 TIMEOUT        16     252     252     252           0          17         107         127
    2 ECC_INJECT     16     254     254     254           0          17         112         124
    3 framer         14     210     210     210           5           8          55         142
    4 BIST           29     371     371     371           0          12           3         352
    FAIL  CONTROL bit 0: 21 shared cells outside the allowed classes, such as u_core._2550_, ...
    FAIL  BIST bit 0: 200 shared cells outside the allowed classes, such as u_core._2687_, ...
    INDEPENDENCE FAIL

The equal cone sizes show the merge: the three copies of a bit read one cone. The framer
fails as well, which R26 had not named, because all three copies read the entry condition
and the serializer's ready flag, both formed from copy 0's voter. Release 2.1's final netlist
fails the same way (37, 127, 125, 155 and 352 shared cells). On release 2.2 the synthesized
netlist passes, and so does the final netlist of S18::

    group          bits  copy 0  copy 1  copy 2   (1) clock  (2) buffer  (3) source  violations
    0 CONTROL         4     164     171     279           0          27           6           0
    1 TIMEOUT        16     227     234     342           0          27           6           0
    2 ECC_INJECT     16     228     235     343           0          27           6           0
    3 framer         14     219     233     263           3          36          50           0
    4 BIST           29     356     385     415           0          34           1           0
    INDEPENDENCE PASS

The cells shared in class 3 are the write strobe, the OR of the four inject flags and, for
the framer, the conditions formed from the framer's and the link's registers and from copy 0's
``CONTROL`` and ``TIMEOUT`` voters (R46). The first synthesized netlist of the new RTL still
shared 28 framer cells through the serializer's ready flag; the review found it, and the
check confirmed it before the fix.

The copies cost 2,901 cells and 0.026 mm2 in the synthesized netlist (standard cells only,
slow-corner Liberty areas):

===================== ================ ================ ==========
Unit                  2.1 cells (um2)  2.2 cells (um2)  Added
===================== ================ ================ ==========
configuration         2,562 (43,551)   3,417 (50,954)   855
BIST controller       362 (7,865)      1,252 (16,512)   890
output framer         2,551 (42,199)   3,116 (46,060)   565
other units           39,237           39,828           591
all                   44,712 (819,540) 47,613 (845,667) 2,901
===================== ================ ================ ==========

Each configuration copy has 350 cells, each BIST copy 380 and each framer copy 200. The 591
cells elsewhere are synthesis's own variation between builds of a changed text. The
synthesized netlist is proved equal to release 1.1's RTL (``make
equivalence-release-1.1``, EQUIVALENT) and the locked bench passes unchanged, 18 of 18.

Layout trials
-------------

Each trial ran the flow from synthesis to the final DEF with eight threads (about 90 s) and
was judged by the separation check, the spare list's reach, and each mode's worst setup and
hold ends at both corners on the flow's own extraction.

T6 gave each copy a placement region before global placement and put the buffers that the
placement's repair adds into their copy's region before detailed placement. The placed
design held 50.4 um, but the final DEF failed at 0.00 um in every group: the clock tree stage
removed all regions before the tree, and the repairs behind the tree, after global route and
in the ECO added or re-placed buffers of the reset, scan-enable and clock trees that one copy
alone holds, next to cells of another copy (``load_slew13589`` of configuration copy 1 beside
``load_slew13590`` of copy 2, both reset leaves).

T7 lifted the copy regions only while the tree and its repair run, with the copies' cells
locked, restored them after, and ran the grouping again after the tree, after global route
(inside an incremental global route) and in the ECO. Separation passed at 50.4 um with
timing met, but the spare list failed its reach: the repair behind the tree moves the
inverter that drives an SRAM's read enable beside the pin, into the channel between the two
SRAMs of a pair, 686 um from the nearest cluster (``u_core.g_lane[3].u_bank_controller._1649_``
at 2094, 2185 um). In release 2.1 a cluster placed for the banks' read registers happened to
cover it. Marking the SRAMs' pins as logic for the eight farthest clusters sent them all to
the ends of the data pin rows (reach 615 um); the control pins alone, with the centre at the
logic cell nearest the pin, gave 464 to 487 um, since the nearest cell at placement lies
hundreds of um from the channel. With the centre on the pin itself, up to five of the eight
clusters go into the channels and the reach fell to 416 um, but separation failed at 0.48 um:
the grouping after global route had looked at cells outside the regions only when some cell
was already waiting to join one, so a new reset leaf of configuration copy 0 stayed beside
region 1. R9 is that layout with the loop mended.

========= ============================== ============ ============ ===================
Run       Change                         Separation   Reach (um)   func setup / hold
========= ============================== ============ ============ ===================
T6        regions, placement only        0.00         686          +0.645 / +0.058
T7        regions through every stage    50.40        686          +0.694 / +0.065
T8        spare clusters on SRAM pins    0.48         416          +0.656 / +0.069
R9        grouping loop mended           50.40        416          +0.661 / +0.053
========= ============================== ============ ============ ===================

Setup is the slow corner's worst flip-flop end, hold the fast corner's, in ns, on the flow's
extraction without derates, so they read a little better than sign-off's.

Separation
----------

R9 keeps each copy in its region through every stage (specification, section Triplication).
The separation check on the final DEF of S18 measures, edge to edge, between the cells that
one copy alone holds::

    group           copy 0  copy 1  copy 2  least um  closest cells
    0 CONTROL          411     389     397     52.92  0:load_slew17857 (source) and 1:load_slew13604 (source)
    1 TIMEOUT          411     389     397     52.92  0:load_slew17857 (source) and 1:load_slew13604 (source)
    2 ECC_INJECT       411     389     397     52.92  0:load_slew17857 (source) and 1:load_slew13604 (source)
    3 framer           274     224     241     50.40  0:rebuffer16248 (source) and 1:load_slew17738 (source)
    4 BIST             425     405     416     52.92  0:u_core.u_bist_controller.g_copy[0].u_copy.u_voter._238_ (instance) and 1:load_slew13752 (source)
    SEPARATION PASS

The closest pairs are reset and scan-enable leaves that the grouping put at the edges of
neighbouring regions, which stand 52.92 um apart in columns and 50.40 um in the framer's row.
On release 2.1's layout R8 the copies of every group lie side by side, 0.00 um apart (for
example the ``control_copy[0]`` registers of copies 0 and 1). The stages' logs count the
cells that one copy alone holds outside its instance and that join its region: 112 before
detailed placement, 58 after the tree, 45 after its repair, 12 after global route and none
in the ECO.

.. image:: ../doc/images/ijroc_spares.png
   :width: 540

The picture is R9 with the nine copy regions in cyan and the 36 spare clusters in yellow.

Fault injection
---------------

``make fault-injection`` runs ten cases, two a voter group, each forcing one cell of one
copy's next-state logic (the driver of a copy register's D pin) to the wrong value for one
core cycle. The ``_write`` (``_send``, ``_run``) cases do it at an SPI write of the register,
while a frame is sent or during a self-test; the ``_upset`` cases flip another copy's
register first and force at the edge that corrects it. A second chip without the fault runs
beside it. In S18, on the final netlist of R9, all ten pass::

    pass  control_write: own cell u_core.u_config_registers.g_copy[0].u_copy._195_ of copy 0, bit 1; repaired after 1 edge, VOTE_STATUS 0001
    pass  framer_send: own cell u_core.u_output_framer.g_sequence[0].u_copy._163_ of copy 0, bit 10; repaired after 1 edge, VOTE_STATUS 0008
    pass  bist_upset: own cell u_core.u_bist_controller.g_copy[2].u_copy._301_ of copy 2, bit 10; repaired after 1 edge, VOTE_STATUS 0010
    FAULT PASS

They pass on the RTL and on the synthesized netlist too (about 20 s of simulation on a
netlist, 2 s on the RTL). ``make triplication-release-2.1`` synthesizes release 2.1's RTL
from ``4f0abd6`` and forces a cell that the three copies of the bit share; all ten cases
fail, as they must::

    FAIL  control_write: shared cell u_core.u_config_registers._4081_ of copy 0, bit 1; 8114 errors, voted value wrong at 2024 edges, outputs differ in 16 samples; first: 3 copies took the wrong value at the forced edge
    FAIL  framer_send: shared cell u_core.u_output_framer._1927_ of copy 0, bit 10; 339 errors, voted value wrong at 42 edges, outputs differ in 170 samples; first: 3 copies took the wrong value at the forced edge
    FAIL  bist_run: shared cell u_core.u_bist_controller._392_ of copy 1, bit 10; 5853 errors, voted value wrong at 1463 edges, outputs differ in 0 samples; first: 3 copies took the wrong value at the forced edge
    FAULT FAIL

The same injection at a shared cell of release 2.1's final netlist failed all ten cases as
well. The bench was also seen failing on an RTL whose configuration gate ignores the
disagreement (six configuration cases). What it does not reach: on the RTL it flips the copy
register after the edge, since the copy modules have no next-state net to force, so it does
not exercise the RTL's next-state logic; it forces one bit and one cell a group; cells
deeper in the cone may be masked at the forced edge; it runs without timing, so an upset late
in the cycle (repaired one edge later, R24) is not modelled; faults on the clock and reset
paths, in copy 0's voter where it drives the design, and in the ``VOTE_STATUS`` register are
not injected; and it runs in the four-state simulator only.

Timing
------

Slacks of the worst flip-flop or port end in ns, from sign-off's tables of S16 (release 2.1,
R8) and S18 (release 2.2, R9). Six lockup latch ends borrow time and read 0 in setup, and
are left out.

===== ======= ====================== ====================== ======================
Mode  Corner  Check                  Release 2.1 (R8)       Release 2.2 (R9)
===== ======= ====================== ====================== ======================
func  slow    setup                  +0.526 (SRAM read)     +0.568 (SRAM read)
func  slow    hold                   +0.181                 +0.129
func  fast    setup                  +3.222                 +3.409
func  fast    hold                   +0.033 (SRAM data in)  +0.024 (SRAM data in)
shift slow    setup                  +3.118 (an output)     +3.397 (an output)
shift slow    hold                   +0.288                 +0.291
shift fast    setup                  +7.710                 +7.872
shift fast    hold                   +0.091                 +0.091
===== ======= ====================== ====================== ======================

The copies' own paths have room: the worst setup end in a copy is +2.29 ns (a BIST copy's
gate enable) at the slow corner, and the worst hold end +0.14 ns (a configuration copy's
scan input) at the fast corner. The smallest hold margin of the chip, +0.024 ns into lane
0's SRAM data input, is met, but it is the smallest of any release: the ECO repairs hold to
50 ps on the flow's own extraction, which reads these ends some 20 to 30 ps better than
sign-off's.

Clock tree
----------

Insertion delay and skew from the own clock check with sign-off's extracted parasitics in
S18, slow and fast corners, in ns (insertion / skew).

=============== ============== ============== ============== ==============
Clock           2.1 slow       2.2 slow       2.1 fast       2.2 fast
=============== ============== ============== ============== ==============
core_clk        2.68 / 0.32    2.62 / 0.26    1.20 / 0.17    1.15 / 0.11
link_clk        - / 0.27       - / 0.28       - / 0.11       - / 0.16
spi_sclk        - / 0.04       - / 0.05       - / 0.02       - / 0.02
shift_clk0      3.23 / 0.32    3.12 / 0.25    1.37 / 0.14    1.33 / 0.09
shift_clk1      3.29 / 0.24    3.28 / 0.26    1.41 / 0.13    1.41 / 0.10
shift_clk2      3.20 / 0.32    3.17 / 0.23    1.39 / 0.14    1.39 / 0.13
shift_clk3      3.23 / 0.22    3.23 / 0.24    1.39 / 0.13    1.39 / 0.11
=============== ============== ============== ============== ==============

Shift group 3 spreads 0.236 ns at the slow corner, inside the other groups' 0.225 to
0.257 ns. Sinks behind gates and ungated sinks are held to the limit together (core_clk
0.224 ns slow), and the 108 spare flip-flops are no sinks.

Power
-----

Core power at the functional workload by class, from sign-off's per-instance table
(``scripts/power_table.py``), in mW.

============================================ ============= =============
Class                                        2.1 (S16)     2.2 (S18)
============================================ ============= =============
clock buffers, inverters and delay cells     9.26          9.64
clock muxes                                  0.04          0.04
clock gates                                  0.80          0.80
register clock pins                          13.84         13.84
register data                                0.39          0.35
combinational logic                          2.11          2.20
SRAMs                                        0.49          0.49
core                                         26.93         27.36
pads (outside the core)                      17.72         17.72
============================================ ============= =============

The core gains 0.43 mW and stays far under the goal of 39.8 mW. The triplicated units cost
what they did in release 2.1 (configuration 0.21 mW, BIST controller 0.14, output framer
1.22, with their shares of the tree left out), since the copies' gates stay shut while the
copies agree and the framer's state changes a few times a frame. The tree of R9 takes
0.37 mW more (9.12 against 8.75 mW without the gates and muxes). We have not told apart how
much of that the copy regions cause and how much is the builder's own variation between
layouts (R8 against R7 differed by 0.27 mW). The logic's 0.09 mW is the bank controllers'
(0.06 to 0.17 mW), whose cells synthesis built anew with the changed text. Whole-chip power
is 45.08 mW with the pads.

IR drop
-------

Static drop of each rail from the own IR check in S18, on the routed netlist's activity of
each mode's worst workload, against 2% of the supply at 1.25 times the workload:

===== ============= ============= =============== ===============
Mode  Power (core)  VDD           VSS             At 1.25 times
===== ============= ============= =============== ===============
func  27.34 mW      0.24%         0.21%           0.31%, 0.26%
shift 41.29 mW      0.31%         0.28%           0.39%, 0.35%
===== ============= ============= =============== ===============

Release 2.1 (S16) read 0.23% and 0.20% in func and 0.29% and 0.27% in shift.

Cells, area and spares
----------------------

The outline stays: a die of 2,870 um (8.237 mm2 against 8.26) and a core of 2,109.6 by
2,105.5 um. Sign-off counts 47,680 synthesized cells and a cell area of 1.112 mm2 (release
2.1: 44,779 and 1.091 mm2). The core's utilization is 54.29% with the spares and 54.01%
without (own check; release 2.1 53.83% and 53.55%), inside the 53 +/- 3% target.

The spare stage places the same 36 clusters of 17 spares and two tie cells, 612 spares with
108 flip-flops. Up to five of the eight extra clusters now go onto the SRAMs' control pins,
and in R9 five did: one in each bank pair's channel and one between the frame tables. Every logic cell of the netlist lies within
416 um of a cluster (release 2.1: 425 um), 99.9% within 340 um, and every repair buffer
within 462 um (release 2.1: 645 um). The configuration bit of the spare plan takes one
cluster a copy (``doc/spare_cells.rst``, section Configuration bit):

==== ======= ================= ========================
Copy Cluster To its copy (um)  To the other copies (um)
==== ======= ================= ========================
0    17      144.4             218.8
1    25      0.0               86.9
2    18      111.5             188.0
==== ======= ================= ========================

Cluster 25 started inside configuration copy 1's region and joined it. Copy 0's share lies
144 um from the copy, so its flip-flop would take a free core_clk leaf near the cluster, as
the specification allows.

Mutants
-------

The new RTL draws a new set of 30 mutants. The locked bench and the extra benches of release
2.1 caught 27. Two better tests catch two of the three survivors, each seen failing on its
mutant built by hand and passing on the design:

========= ============================================================ ====================================
Mutant    Change                                                       Test
========= ============================================================ ====================================
21        copy 0's ``entry_done`` term ``lane_present[...]`` stuck at   ``ijroc_status_tb``: ``VOTE_STATUS``
          0 (``framer_sequence_copy.v``)                                reads 0 after a frame on every lane
5         bit 1 of ``decided_count + 1`` inverted in the encoding      ``ijroc_order_tb``: a region waits
          selector                                                     behind the trailer before it
26        ``link_running_last`` inverted in ``clock_reset.v``          none
========= ============================================================ ====================================

S18 caught 29 of 30 (96.7%, bar 85%) and 17 of 20 in control logic (85%, bar 70%). The order
bench runs the core clock at 17 ns with the design's assertions off, because the rule it
tests only decides at a core clock slower than the design's (section Verification of the
specification); at the design clock the trailer queue is empty before a region is selected.
Mutant 26 stretches the lanes' link reset pulse through the whole reset, starting one cycle
late; during that time the FIFO's core side is held in reset from the pad and stays empty, so
every output stays the same. Every run of the main and extra benches with the mutated chip
beside the design compared about 2.1 million output samples without a difference, and with
free reset lengths and clock ratios the two designs differ, so no equivalence proof can end
EQUIVALENT. It stays a listed survivor. At a ``--release`` run only the locked main bench
counts: 80% of all and 85% of control.

Earlier releases
----------------

From a clean clone of ``6b3d928``, ``make release-2.1`` exported ``4f0abd6`` and rebuilt its
final DEF byte for byte (sha256 ``299ac519...``) in 800 s with the GDS; ``make release-2.0``
rebuilt ``3126d7ed...`` in 602 s, ``make release-1.0`` ``463b7f5c...`` in 265 s and
``make release-1.1`` ``86b19cf9...`` in a further 92 s.

Runs
----

S17 was the first whole sign-off of release 2.2, in a clean clone of ``fe8871d``. Its
crossing check failed 8 of 10: the list of crossings still named the lane enables' source as
``g_copy[*].control_copy``, release 2.1's register, so the new
``g_copy[*].u_copy.control`` crossing went unlisted. It was stopped after its timing checks,
which had passed, and the list was mended in ``0bb5940``.

S18 is the release run: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
``0bb5940``, then ``make views VIEWS_SPEF_FROM=build/signoff/ijroc/parasitics``, 56 minutes.
It rebuilt R9 with the final DEF sha256 ``8c9a7877...`` that the working tree built, and GDS
sha256 ``de356b4b...``. It ended in SIGNOFF OPEN with 27 checks passing and only the routing
check's ``tool:`` row open; the lock check has nothing to compare in a clean clone, and passes
in the working tree (3 of 3). The own steps passed: equivalence with release 1.1's RTL
(EQUIVALENT), the scan check (10,029 flip-flops in 16 chains, 108 spare flip-flops outside),
the shift simulation of all 16 chains in both simulators, and all 12 own checks, among them
the independence, separation and fault-injection checks.

The landing checks (``.ci/run`` with an empty HOME) passed 10 of 10 in clean clones of
``fe8871d`` (1,057 s) and ``287c1db`` (890 s), the triplication piece among them (26 s).

What was not run: the kit's DRC with its extra and recommended rules on R9's GDS (about
three and a half hours; sign-off's DRC with density passed), and the fault injection in the
two-state simulator.
