Release 2.3
===========

Release 2.3 counts the frame table's ECC errors beside the lane words' errors, behind a new
triplicated configuration bit, ``CONTROL`` bit 4 (interface, section Table error counts). It
is a metal-only change on release 2.2's final layout R9: spare cells take the new logic, and
only Metal1 to Metal4 and Via1 to Via3 change. The plan is in the specification, section
Release 2.3 change, and its review in the design review, rows R48 to R59. The layout is R10.
S20 built it and ran the whole sign-off on it (S19, the first, stopped on two faults of the
make targets, below); S21, the same run after the testbench was rebuilt for its build time
(section Build time of the bench), is the release run. S21 gave S20's DEF, S20's GDS but for
its timestamps, the same check results and the same figures, so the figures below name
either.

Function and RTL
----------------

The RTL holds the function as a full mask set would build it. Bit 4 sits in each
``config_copy`` with the rest of ``CONTROL``, in its voter group, and copy 0's vote drives the
read-back and the table events. The frame table gives the framer the outcome of the entry it
is decoding (``decode_corrected``, ``decode_uncorrectable``), and the framer ORs each into its
ECC event register of the same kind while bit 4 is set. Those registers feed the event pulses
and the counters as before, so the counters, their gates and the frame trailer's per-frame
counts are unchanged. The synthesized netlist (47,911 cells, 10,038 registers: the three
copies of bit 4 are the only new registers) is the reference of the change.

An earlier RTL of this release put the table events into the event pulses' inputs, with a new
register for the corrected outcome beside ``read_error``. The first trial of the change showed
that the event pulses' input nets run on Metal5, which the change may not touch, so the RTL
moved the events to the framer's registers (commit ``f2a62e9``) and needs no new event
register.

The change
----------

The nets that the change reads were found by function in release 2.2's final netlist
(``scripts/find_nets.py``, which simulates the netlist on 4,096 patterns and compares each net
with the signature of a wanted function)::

    pointer word uncorrectable         \u_core.u_frame_table._0025_
    pointer word corrected             \u_core.u_frame_table._0026_
    count word uncorrectable           \u_core.u_frame_table._0223_
    count word corrected               \u_core.u_frame_table._0224_
    CONTROL write select               ...g_copy[0].u_copy._094_ ...g_copy[1].u_copy._094_ ...g_copy[2].u_copy._094_
    CONTROL read select                \u_core.u_config_registers._0412_

The corrected flags existed although release 2.2 left the decoders' ``corrected`` outputs
open, because the uncorrectable flag is formed from them. The copies' voter NAND and its
inputs, ``command_data[4]``, ``read_stage_3`` and the ECC registers' inputs were found by
tracing. The plan (``scripts/metal_change_plan.py``) checks each named net's driver cell and
each rewired cell's type before it connects anything; sign-off's equivalence check is the
proof that they are the right nets.

Spares used, by cluster and function (43 of 612; the roles are in the build's roles file and
in the spare list, ``doc/spare_cells.rst``):

======= ========= =========================================================================
Cluster Spares    Function
======= ========= =========================================================================
17      12        copy 0 of bit 4: register, vote (XOR, mux2), flag (XNOR, 2 inverters, NOR,
                  NAND), next state (inverter, NOR, a21o); and the buffer of copy 0's vote
25      11        copy 1 of bit 4, the same, with the second NAND in place of an inverter that
                  lies under another net's Metal2
18      11        copy 2 of bit 4, the same
24      8         table entry outcome (NOR, o21ai, 2 inverters), "decoded while bit 4 is set"
                  (NAND, inverter), the two a21o into the ECC registers' inputs
26      1         read-back a21o into ``read_data[4]``
======= ========= =========================================================================

Trials
~~~~~~

Each trial ran the plan, the routing session and the splice on release 2.2's DEF (about ten
seconds), then sign-off's frozen, routing, timing and clock checks (about five minutes):

===== ======================================================= ===================================
Run   Plan                                                    Result
===== ======================================================= ===================================
C1    first plan: events into the event pulses' inputs, a     frozen fails: 6 changed nets had
      register for the corrected outcome, the flag ORed onto  Via4 and Metal5 (two clock leaves,
      the copy's flag net, nearest leaves                     two scan links, the copy 2 flag,
                                                              ``ecc_corrected``); routing: a short
                                                              at cluster 25's third inverter
C2    RTL events at the ECC registers, flag at the voter      clocks fail: 268 ps of slew at the
      NAND's input, nets with held-layer wires refused,       typical corner on copy 2's register,
      copy 2 on a group 3 leaf 331 um away                    on a drive-1 leaf
C3    copies on group 2 leaves within 160 um                  clocks fail: 158 ps at copy 1's
                                                              register (a drive-1 leaf, 119 um)
R10   copy 1 on its copy's gated clock, six scan moves         all pass; the release layout
===== ======================================================= ===================================

C1 also proved equivalent with its RTL (sign-off's equiv and rtl), so the later changes were
of the layout's reach and not of the function. The review (R48 to R59) read the plan after C1
and before R10.

Frozen check and masks
----------------------

Sign-off's frozen check compares R10's final DEF with release 2.2's, which ``make
release-2.2`` rebuilt from ``0bb5940`` byte for byte (``8c9a7877...``): the same cells in the
same places with the fill, the same outline and pins, and no change on Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2::

    PASS  frozen       9 of 9 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=98

The 98 nets are 43 new ones and 55 whose pins changed: 21 nets of scan links, three clock
leaves, three reset and three scan-enable nets, eight tie nets of the used clusters and 17
nets that the new logic reads or that fed a rewired pin. The splice also checks that every other net's entry, and the
cells, pins and special nets, came through unaltered (59,174 nets).

``make masks-release-2.2`` compares the final streams of both releases layer by layer, fill
included (in a clean clone of ``29d383f``, after S19; every other of the 57 pairs is equal)::

    layer/datatype  verdict  area of the XOR
    8/0    differs           8.949 um2
    8/22   differs          55.460 um2
    10/0    differs         374.307 um2
    10/22   differs         751.788 um2
    19/0    differs           6.802 um2
    29/0    differs          18.388 um2
    30/0    differs        1265.304 um2
    30/22   differs        1656.699 um2
    49/0    differs           8.050 um2
    50/0    differs         684.973 um2
    50/22   differs        1331.006 um2
    11 of 57 layer/datatype pairs differ, 0 outside the allowed layers

Seven masks change: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4, with their fill
(datatype 22). Every base layer, Via4, Metal5 and the top metals, with their fill, are equal.

Timing
------

Timing of the release run, with sign-off's extraction of R10 at each corner (worst end of each
mode and corner, in ns; setup leaves out the six lockup latches, which borrow time):

====== ================= ================= ================= ===================
Mode   Setup, slow       Hold, slow        Hold, typical     Hold, fast
====== ================= ================= ================= ===================
func   +0.568            +0.129            +0.076            +0.024
shift  +3.396            +0.291            +0.163            +0.091
====== ================= ================= ================= ===================

Every figure equals release 2.2's: the worst ends are the same SRAM read and data-input
paths and the shift phase generator, which the change does not touch. Setup at the typical
and fast corners has more room in both modes (func +3.06 and +3.41 ns). The new and rewired
ends, at the slow corner for setup and the fast one for hold:

============================================= ============= ============
End                                           Setup (slow)  Hold (fast)
============================================= ============= ============
``ecc_corrected`` D (a table entry's outcome)  +2.052        +0.379
``ecc_uncorrectable`` D                        +2.144        +0.385
``read_data[4]`` D (read-back)                 +2.313        +0.563
copy 0's gate enable (its flag)                +2.668        +0.575
bit 4 registers D, copies 0 to 2              more than 2.7 +0.46 to +0.53
bit 4 registers SCD                           more than 2.7 +0.14 to +0.18
============================================= ============= ============

The long new wires (R52) cost no margin that matters: the worst new setup end keeps 2.05 ns,
and sign-off's electrical check holds every slew, capacitance and fanout.

Clock tree
----------

Insertion delay and skew from the own clock check on sign-off's extraction, with the three
bit 4 registers counted as sinks of their clocks (core_clk has 9,016 register clock pins), in
ns (insertion / skew):

=============== ============== ============== ============== ==============
Clock           2.2 slow       2.3 slow       2.2 fast       2.3 fast
=============== ============== ============== ============== ==============
core_clk        2.62 / 0.26    2.66 / 0.30    1.15 / 0.11    1.16 / 0.12
link_clk        - / 0.28       - / 0.28       - / 0.16       - / 0.16
spi_sclk        - / 0.05       - / 0.05       - / 0.02       - / 0.02
shift_clk0      3.12 / 0.25    3.12 / 0.25    1.33 / 0.09    1.33 / 0.09
shift_clk1      3.28 / 0.26    3.29 / 0.27    1.41 / 0.10    1.42 / 0.10
shift_clk2      3.17 / 0.23    3.21 / 0.26    1.39 / 0.13    1.39 / 0.13
shift_clk3      3.23 / 0.24    3.24 / 0.24    1.39 / 0.11    1.39 / 0.11
=============== ============== ============== ============== ==============

The limits are 3.5 ns and 0.6 ns. core_clk and shift group 2 grow by about 0.04 ns at the slow
corner: the two group 2 leaves that took a register (137 and 86) now drive 7 sinks each over
wires about twice as long, which delays their other sinks, and copy 1's gated leaf takes a
seventh sink. Sign-off's clocks check passes (25 of 25), the worst clock-pin slew at a new
register being 67 ps against 150. Sinks behind gates and ungated ones stay within 0.26 ns of
each other.

IR drop
-------

Static drop of each rail from the own IR check, on the routed netlist's activity of each
mode's workload: func 0.24% on VDD and 0.21% on VSS at the workload's power (0.31% and 0.26%
at 1.25 times), shift 0.31% and 0.28% (0.39% and 0.35%), against 2%. Sign-off's IR check
reads 0.245% (2.93 mV). All equal release 2.2's to the hundredth.

Power
-----

Core power at the functional workload by class (``scripts/power_table.py``), in mW:

============================================ ============= =============
Class                                        2.2 (S18)     2.3
============================================ ============= =============
clock buffers, inverters and delay cells     9.64          9.66
clock muxes                                  0.04          0.04
clock gates                                  0.80          0.80
register clock pins                          13.84         13.85
register data                                0.35          0.35
combinational logic                          2.20          2.20
SRAMs                                        0.49          0.49
core                                         27.36         27.39
pads (outside the core)                      17.72         17.72
============================================ ============= =============

The change adds 0.03 mW: the two registers on ungated leaves, their longer leaf wires and the
new gates, which the workload leaves nearly idle (bit 4 is clear in the workload run).
``core_power_mw`` is 27.39 against the goal of 39.8, and the chip with its pads takes
45.11 mW.

Tests
-----

Sign-off's function checks in the release run:

* bench: 12 runs, 18 of 18 items, 30.9 s together in Verilator in S20 (29.3 s in release
  2.2), 33.9 s in S21. The
  frame table memories take the project's model, through which the bench places upsets in
  stored words. Most runs count table errors with bit 4 set, and every run reads
  ``VOTE_STATUS`` at its end.
* coverage: lines 98.7% and branches 97.6% by the main bench alone, which is what binds at a
  release.
* mutants (the same mutants caught and surviving in S20 and S21, the first catching run
  differing only in order): 29 of 30 (96.7%) with the extra benches, 27 of 30 (90%) by the main
  bench alone, which a ``--release`` run counts (bar 85%); control 18 of 20 (90%) either way.
  The new draw on the 2.3 RTL replaced mutants 6 and 22 as proved equivalent. The main bench now
  catches mutants 4 (copy 0's bit 4 stuck), 16 (bit 19 of the table code), 21 (a framer copy's
  entry condition), 29 (the self-test's start) and 95 (a table valid-bit clear), which only the
  extra benches or nothing caught before. Mutant 3 (the framer's read-ahead) shows only at the
  SRAM pins and stays with the memory bench; mutant 5 needs a 17 ns core clock and stays with
  the order bench. Mutant 26 (the link reset pulse's register) survives, as in release 2.2: the
  longer pulse falls inside the link reset, which clears the FIFO anyway, and no proof can close
  it with free reset lengths. The control draw's survivors, 105 (the framer's entry register
  condition, which reloads the same held data) and 106 (the assembler's error-tag condition,
  which differs only with 14 trailers queued, more than any legal stream makes), have no test.
* gate simulation 24 of 24 runs on the synthesized and the final netlist, from three random
  starts and all ones, the self-test included; equiv and rtl prove the final netlist equal to
  the 2.3 synthesized netlist and RTL (in func mode, scan held off); size 2 of 2.

The table tests, each seen failing on a bad input (release 2.2's RTL reads 000f for 001f; the
kit's SRAM model places no upset; an RTL that counts with bit 4 clear reads one more):

* a corrected and an uncorrectable entry in each table memory (data and check bits of each
  word, both words corrected, a corrected word beside an uncorrectable one), counted with bit 4
  set and not with it clear, with the lane missing and ``LOST_k`` counted when uncorrectable;
* a link reset after the lane header has left, after which the resend counts the entry again;
* a word error and a table error at their nearest approach: they cannot meet in one cycle
  (R48), and the framer's assertion shows the case unreached in every run;
* saturation: a check-bit error in every count table word over 16,400 empty frames takes
  ``ECC_CORRECTED`` past 65,535, and a clearing write restarts it. The run takes 37 s in
  Verilator (164 s in the simulator), so it runs alone with ``tests/run_bench.sh 1
  table_saturation``; it passed on ``29d383f``'s RTL;
* bit 4 read back after writes of 0xFFF5, 0x0010, 0xFFEF, 0x001F, 0x0015 and 0xFFFF, cleared by
  a core reset, and unchanged by a write during reset;
* an upset of one copy of bit 4, repaired at the next edge and flagged in ``VOTE_STATUS`` bit 0:
  the fault-injection bench (below), since the main bench may not reach into the chip.

Release 2.2's bench, taken from ``0bb5940`` and run unchanged by ``make bench-release-2.2``,
passes all 12 runs on the 2.3 RTL (Verilator) and on the final netlist (the four-state
simulator, 180 s): 12 of 12 on each, in the clean clone of S19 after its sign-off. It masks the bits of ``CONTROL`` that release 2.2 did
not name, so its write of 0xFFF5 does not see bit 4 read back.

The own steps of the release run: the scan check (10,032 flip-flops in 16 chains of 627, 105
unused spare flip-flops outside them) and the shift simulation of all 16 chains in both
simulators on the changed netlist; the 12 own checks, among them the independence check (240
copy registers, 80 bits, the bit 4 shares from their own spares), the separation check
(52.92 um between configuration copies, 50.40 um between framer copies, against 40), the
own spare check (569 free spares tied and open, 43 used ones wired) and the fault-injection
bench, now 12 cases with a write and an upset of bit 4, on the RTL, the synthesized netlist
and the final netlist, where the forced cells of bit 4 are spares (``spare_c25_a21o_1_0`` and
``spare_c18_a21o_1_0``). ``tests/own_checks/run_change_bad.sh`` shows them failing on seven
bad copies of the change: the final netlist read without the spare roles, copy 1's next state
reading copy 0's net (independence, and the fault bench at the shared cell: two copies take
the wrong value), copy 1's register moved beside copy 0's (separation, 2.00 um), a used spare
with an input still tied, and a used flip-flop clocked from a data net (spare check). The
unit benches pass, the SPI bench with bit 4's read-back.

Build time of the bench
-----------------------

CI passed 10 of 10 in a clean clone of ``b165ef3`` but took 48.5 minutes against its
20-minute aim: the sign-off piece took 37 minutes (7.5 with release 2.2's bench). Sign-off
builds the testbench in Verilator for its bench, coverage and mutant checks, and Verilator
copies every task into its caller. With one process calling every test, the release 2.3
bench built to one C++ function of 504,582 lines in a file of 40 MB: each SPI access carried
the whole frame with its loops unrolled, and each use of the model's region functions their
two 16-step loops unrolled. Verilator took 143 s and its C++ compiler about 13 minutes over
that file.

Commit ``8f16230`` changes how the bench is built, not what it does: one process drives every
SPI frame, which the register tasks hand it, and a frame asked for while another is on the
pins fails the run; each test, and each episode run ahead of a test, is a process of its own
that the starting process waits for; and the model's loops carry Verilator's comment that
keeps them rolled. With sign-off's Verilator command, the build now takes 2 min 5 s in all
(8 compile jobs), against about 16 minutes. The logs of all 12 sign-off runs are equal to
S20's line for line, but for the lines with the wall time, so the stimulus, the checks and
their timing are the same. ``tests/run_bench.sh`` with both simulators passes 27 of 27 (the
model, the 12 runs in each simulator and the two random-start runs), and the saturation run
passes (80.5 s in Verilator, with the release run S21 busy beside it). A bad copy of the
bench that starts a second SPI write 300 ns into a first fails with "SPI frame asked for while
another frame is on the pins".

Tried and dropped: keeping the model's functions out of their callers (Verilator's
``no_inline_task``) took the C++ to 23 MB, but Verilator 5.046 then built the stimulus class's
``dense()``, a ``do``-``while`` loop whose condition calls such a function, so that it returned
an empty bitmap, and four runs failed on their planned stimulus. Keeping the SPI tasks apart
the same way was refused by Verilator, since they drive the bench's pins.

CI in a clean clone of ``8f16230`` with an empty HOME: 10 passed, 0 failed, 17 min 19 s; the
sign-off piece took 456 s (bench 201 s, coverage 198 s, mutants 455 s).

Layout
------

.. image:: ../doc/images/ijroc_layout.png
   :width: 480

R10 with the 36 spare clusters: the five with used spares in magenta, with a dot on each used
spare, the others in yellow, and the nine copy regions in cyan.

Open
----

* ``routing:top_layer`` stays a ``tool:`` row, as in every release.
* Mutant 26 survives with no test and no proof; the control draw's survivors 105 and 106
  have no test; mutants 3 and 5 are caught only by the extra benches.
* The same-cycle rule of the ECC registers cannot be reached at the pins (R48).
* The bit 4 registers of copies 0 and 2 take a transient at any edge (R49); the fault bench
  injects at writes and repairs only.
* No toggle measure of the change's gates (R59).
* The kit's extra DRC rules were not run on R10's GDS.
* S19, the first release run, failed sign-off's equiv, gatesim and size checks and the own IR
  and cell checks, because ``make signoff`` no longer built the synthesized netlist and the IR
  check looked for the flow's chain report; ``e98a6ad`` mended both and S20 is the release
  run.
