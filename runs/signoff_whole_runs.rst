Whole sign-off runs
===================

S2 is the first whole run of the sign-off command, on the R2 layout (``b161daa``), with
eight tool jobs; it took 36 minutes. 26 checks passed and four failed::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_output_framer._3129_/C
            2.728 ns (at most 2.507), u_core.u_output_framer._3126_/Y 2.719 ns (at most 2.507)
    FAIL  routing      5 of 6 items passed
            fail top_layer: 67 nets above Metal5: bist_done on TopMetal2 at 2082.000 105.000 um, ...
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    FAIL  levels       0 of 6 items passed
            fail sg13g2_Corner: no run of its own has judged this GDS
    PASS  drc          3 of 3 items passed
    PASS  lvs          24 of 24 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=70.797 setup_slack_ns=0 hold_slack_ns=0.030391 synth_cells=43866
             cell_area_um2=1.0644e+06 die_area_um2=8.41e+06 wire_length_um=3.6613e+06

The slew fault is one framer net: an ``a22oi_1`` drove 0.21 pF over 385 um, and the kit has
no larger a22oi. The ECO stage (``41eacb5``) now repairs slew, capacitance and fanout as well
as hold, and one ``buf_4`` brought the net to 0.20 ns. That layout is R3.

The other three are not faults of the layout. The routing check counts the 67 ports, which
sit on the bond pads' TopMetal2, as nets above Metal5; the project's own check reads every
routed signal segment and finds none above Metal5. The levels check asks the kit's I/O
corner and filler cells, which the configuration names only to give sign-off their LEF and
GDS, for runs of their own. The mutant survivors and their reasons are in the pending list.
All three stand in ``signoff/pending``.

Setup slack reads 0 because paths through the scan lockup latches borrow time; the worst
flip-flop path has +0.048 ns at the slow corner. Functional IR drop at the workload's
70.8 mW is 0.44% on VDD and 0.37% on VSS against 1.6%. DRC ran without the kit's extra rules,
as a release of this size does, and counted no marker outside the kit's cells; 956 markers
where a bond pad meets its I/O cell are the kit's, noted and not counted. The whole run's
figures are in ``runs/signoff.csv``.

The gate simulation runs all twelve bench runs on the synthesized and the final netlist from
random and all-ones starts, so the March C- self-test passes on the final netlist.

S3 is the whole run on R3 (``41eacb5``), with eight tool jobs, in 42 minutes. Every check
passed but the three that stand in the pending list::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          24 of 24 items passed
    OPEN  mutants      1 of 2 items
    OPEN  routing      5 of 6 items
    OPEN  levels       0 of 6 items
    SIGNOFF OPEN ijroc (not signed off): 27 passed; open: mutants, routing, levels;
      not applicable: frozen, rebuilt, faults, record

``runs/signoff.csv`` holds S3's figures, written by its ``--record``.

RTL freeze is declared at ``b161daa``, the RTL of S2 and S3. The runs since then changed
only the flow, the checks and the records.

S4 is the whole run on R4, the 53% outline (``a984757``, with the bench of ``14dc212``), with
eight tool jobs, in 39 minutes. Every check passed but one::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 3, 13, 24, 30 (all); survivor 103 (control)
    PASS  drc          3 of 3 items passed
    PASS  lvs          21 of 21 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 67 nets above Metal5: bist_done on TopMetal2 at 2065.000 105.000 um, ...
    N/A   levels       no macro is a hardened block with a gds and no netlist; nothing fails
                       under the pending row ijroc:levels:sg13g2_* in signoff 1.6d: remove the
                       row if its fault is mended
    SIGNOFF OPEN ijroc (not signed off): 28 passed; open: routing; not applicable: frozen,
      rebuilt, levels, faults, record

The installed command no longer asks the kit's I/O cells for runs of their own, so the
levels row left the pending list. The die area goal passes at 8.2369 mm2 (at most 8.26),
mutants at 86.7% (26 of 30), hold at +0.037 ns in func and +0.092 ns in shift, and functional
IR at 0.42% VDD and 0.38% VSS of the workload's 70.8 mW. The density deck reads Activ at
35.85% against its 35% minimum.

S5 is the release run, ``make signoff`` from a clean checkout of ``5b850fa`` on the layout R5
that it built, in 56 minutes with the views. Its figures equal S4's in every recorded figure
(``runs/signoff.csv``), and its final DEF equals R4's byte for byte. It ends in SIGNOFF OPEN
with 27 checks passing and the routing row open; the lock check had nothing to compare in a
clone outside the project's workspace. ``release_1_0.rst`` has the report lines, the worst
paths by mode and the IR drop by mode.

S6 is a partial run after release 1.0, on the bench that adds a reset in each cycle of a lane
enable's transfer (``--only lock,design,bench,coverage,mutants``). All five checks pass:
bench 18 of 18 items, lines 98.9% and branches 97.9% covered, mutants 86.7% (26 of 30) and
control 95%. The same bench passed sign-off's gate simulation, 24 of 24 items, on the
synthesized and the final netlist of R5.

S7 is the whole run of release 1.1, ``make eco-signoff SIGNOFF_FLAGS=--record`` in a clean
clone of ``5dc946e`` with eight tool jobs, on the ECO layout built there from the rebuilt
release layout. The sign-off command ran on ``signoff/ijroc_eco.toml`` in 48 minutes and ended
in SIGNOFF OPEN ijroc_eco with 28 checks passing and only the routing row open, the same
fault of the command as for release 1.0; lock, rebuilt, levels, faults and record were not
applicable. ``release_1_1.rst`` has the report lines, the frozen check and the goals.

S8 repeats S7 on a newly set up machine: ``make eco-signoff NUM_CORES=8`` in a clean clone of
``9e57750``. Both final DEFs rebuilt byte for byte, the sign-off command took 34 minutes and
its checks came out as in S7, 28 passing and routing open. Its record check failed, since the
clone's ``runs/signoff.csv`` lacked the ``ijroc_eco`` rows that S7 had written and that were
committed after it; each of its 19 figures equals S7's. The own checks passed 8 of 8, and the
shift simulation all 16 chains in both simulators (``release_1_1.rst``).

Release 2.0
-----------

S9 was the first whole run of release 2.0 (``4fa7f7b``), stopped after 18 minutes when the
SPI request gate was taken off; every check it had run so far passed.

S10 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ``669f4df`` on the layout R7
that it built. The sign-off command took 46 minutes with eight tool jobs and ended in SIGNOFF
FAIL: 26 checks passed, routing and mutants were open under their pending rows, and DRC
failed on Metal2 and Metal3 density in two windows of the lanes. S11 streamed R7 with a new
fill and ran DRC and LVS, and S12 repeated the whole run on ``3b4c15c`` with the same DEF; both
found the new fill over the filler's maximum width and off the drawing grid
(``release_2_0.rst``). Their other figures equal S10's.

S13 is the release run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
``2469a5b``, followed by ``make views``. It took 56 minutes with the views, rebuilt R7 with the
same DEF, and ended in SIGNOFF FAIL with 26 checks passing::

    OPEN  routing      5 of 6 items passed (top_layer: 67 nets above Metal5, the bond pads)
    OPEN  mutants      1 of 2 items passed (83.333 %, 25 of 30, control 85%)
    FAIL  drc          3 of 4 items passed
            fail rule/metal1_filler_Offgrid: 252 of '3.1 metal1_filler_Offgrid ...'
    PASS  lvs          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        6 of 6 items passed
    PASS  goals        4 of 4 items passed
    figures: power_mw=44.941 core_power_mw=27.224 hold_slack_ns=0.055627
             utilisation_pct=53.63 synth_cells=44779 placed_cells=56691 ir_drop_pct=0.2465

S14 ran sign-off's DRC and LVS on the GDS that ``9d3ec69`` streams from the same DEF, whose
fill puts every tile on the drawing grid: DRC passed 3 of 3 and LVS 21 of 21. Its figures are S13's in
``runs/signoff.csv``.

S15 is the release run of release 2.0: ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of ``11bfb4a``, whose flow is that of ``9d3ec69``, followed by ``make views``. It took
57 minutes with the views and rebuilt R7 with the same final DEF (sha256 ``3126d7ed...``). The
GDS it streamed has sha256 ``14b09ab4...``. It ended in SIGNOFF OPEN, with 27 checks passing
and only the two pending rows open::

    OPEN  routing      5 of 6 items passed (top_layer: 67 nets above Metal5, the bond pads)
    OPEN  mutants      1 of 2 items passed (83.333 %, 25 of 30, control 85%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        4 of 4 items passed
    figures: power_mw=44.941 core_power_mw=27.224 hold_slack_ns=0.055627
             utilisation_pct=53.63 synth_cells=44779 placed_cells=56691 ir_drop_pct=0.2465

Every figure equals S13's, so the record check wrote the same rows. The own steps passed:
the synthesized netlist against the release 1.1 RTL (EQUIVALENT), the scan check, the shift
simulation of all 16 chains in both simulators, and the 8 own checks.

``make release-2.0`` from a clean clone of ``e53b595`` rebuilt the same final DEF, sha256
``3126d7ed...``, in 14.5 minutes with the GDS. Its GDS differs from S15's only in the
timestamps of the library and cell headers: every other GDS record is equal.

Release 2.1
-----------

S16 is the release run of release 2.1: ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of ``4f0abd6``, followed by ``make views VIEWS_SPEF_FROM=build/signoff/ijroc/parasitics``.
It took 63 minutes with the views and built layout R8, whose final DEF (sha256
``299ac519...``) is the one the working tree built from ``7f8f863``; its GDS has sha256
``7e290948...``. It ended in SIGNOFF OPEN, with 28 checks passing and only the routing
check's ``tool:`` row open::

    OPEN  routing      5 of 6 items passed (top_layer: 67 nets above Metal5, the bond pads)
    PASS  mutants      2 of 2 items passed (93.333 %, 28 of 30, control 85%)
    PASS  coverage     3 of 3 items passed (lines 98.837 %, branches 97.581 %)
    PASS  drc          3 of 3 items passed (591 rules, density)
    PASS  lvs          21 of 21 items passed (210820 instances, 57985 nets, 71 ports)
    PASS  gatesim      24 of 24 items passed
    PASS  goals        4 of 4 items passed (core_power_mw 26.928, at most 39.8)
    figures: power_mw=44.644 core_power_mw=26.928 hold_slack_ns=0.033007
             utilisation_pct=53.83 synth_cells=44779 placed_cells=57297 ir_drop_pct=0.2254

The own steps passed: the synthesized netlist against the release 1.1 RTL (EQUIVALENT), the
scan check (10,029 flip-flops in 16 chains, 108 unused spare flip-flops outside them), the
shift simulation of all 16 chains in both simulators, and the 9 own checks, the spare check
among them. The views include the spare list, equal to ``doc/spare_cells.rst`` but for its
source line. ``runs/signoff.csv`` takes S16's figures.

S17 was the first whole run of release 2.2, ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of ``fe8871d``. Its crossing check failed, 8 of 10::

    FAIL  crossings    8 of 10 items passed
            fail unlisted/func: 12 crossings with no [[crossing]] entry: u_core.u_config_registers.g_copy[2].u_copy.control[3] (core_clk) to u_core.g_lane[3].u_enable_sync.stage[0] (link_clk)
            fail static/u_core.u_config_registers.g_copy[*].control_copy: ... matches no crossing

The crossing list still named release 2.1's register for the lane enables. The run was
stopped after its timing checks had passed, and ``0bb5940`` names the new register; the
crossing check then passed 10 of 10 on the same layout.

S18 is the release run of release 2.2: ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of ``0bb5940``, followed by ``make views VIEWS_SPEF_FROM=build/signoff/ijroc/parasitics``,
56 minutes in all. It built layout R9, whose final DEF (sha256 ``8c9a7877...``) is the one
the working tree built; its GDS has sha256 ``de356b4b...``. It ended in SIGNOFF OPEN, with 27
checks passing and only the routing check's ``tool:`` row open; the lock check had nothing to
compare in the clean clone (it passes in the working tree)::

    OPEN  routing      5 of 6 items passed (top_layer: 67 nets above Metal5, the bond pads)
    PASS  mutants      2 of 2 items passed (96.7 %, 29 of 30, control 85%)
    PASS  coverage     3 of 3 items passed (lines 98.836 %, branches 97.581 %)
    PASS  crossings    10 of 10 items passed
    PASS  drc          3 of 3 items passed (density)
    PASS  lvs          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        4 of 4 items passed (core_power_mw 27.36, at most 39.8)
    figures: power_mw=45.083 core_power_mw=27.36 hold_slack_ns=0.023712 utilisation_pct=54.29
             synth_cells=47680 placed_cells=59227 ir_drop_pct=0.2444

The own steps passed: the synthesized netlist against the release 1.1 RTL (EQUIVALENT), the
scan check (10,029 flip-flops in 16 chains, 108 unused spare flip-flops outside them), the
shift simulation of all 16 chains in both simulators, and the 12 own checks, with the new
independence, separation and fault-injection checks among them. The views include the spare
list, equal to ``doc/spare_cells.rst`` but for its source line. ``runs/signoff.csv`` takes
S18's figures.


S19 was the first release run of release 2.3: ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of ``29d383f``, then ``make views``, 55 minutes. It built layout R10, whose final
DEF (sha256 ``04be669c...``) is the one the working tree built. Sign-off passed 25 checks,
among them frozen, rtl, drc (density), lvs, slack, clocks, power and mutants, and failed three
for want of a file: gatesim, size and equiv read the synthesized netlist, which ``make
signoff`` no longer built once the layout stopped following from it. The own IR check looked
for the flow's chain report, which the change replaces, and the own cell check for the same
netlist; the other ten own checks, the scan check and the shift simulation passed. ``e98a6ad``
builds the netlist in ``make signoff`` and hands the change's chain report to the IR check.
The same clone then ran ``make masks-release-2.2`` and ``make bench-release-2.2`` on R10.

S20 is the release run of release 2.3: ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of ``e98a6ad``, followed by ``make views``, 84 minutes in all (release 2.2's DEF rebuilt
from its commit, the change, the stream, sign-off and the own steps). It built layout R10 with
the same final DEF as S19 and the working tree (sha256 ``04be669c...``); its GDS has sha256
``4ac3533e...``. It ended in SIGNOFF OPEN, with 28 checks passing and only the routing check's
``tool:`` row open; the lock check had nothing to compare in the clean clone (it passes in the
working tree)::

    PASS  frozen       9 of 9 items passed (0 cells added, removed, resized or moved, 98 nets)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed (96.7 %, 90.0 % by the main bench alone; control 90 %)
    PASS  coverage     3 of 3 items passed (lines 98.7 %, branches 97.6 % by the main bench)
    PASS  clocks       25 of 25 items passed
    PASS  drc          3 of 3 items passed (density)
    PASS  lvs          21 of 21 items passed
    PASS  goals        4 of 4 items passed (core_power_mw 27.39, at most 39.8)
    OPEN  routing      5 of 6 items passed (top_layer: 67 nets above Metal5, the bond pads)
    figures: power_mw=45.109 core_power_mw=27.385 hold_slack_ns=0.023711 synth_cells=47884
             wire_length_um=3.8581e+06

The own steps passed: the scan check on the change's chains (10,032 flip-flops in 16 chains of
627, 105 unused spare flip-flops outside them), the shift simulation of all 16 chains in both
simulators, and the 12 own checks. The views include the spare list, equal to
``doc/spare_cells.rst`` but for its source line. ``runs/signoff.csv`` takes S20's figures.

S21 is the release run of release 2.3 after the testbench was rebuilt for its build time
(commit ``8f16230``): ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ``8f16230``,
followed by ``make views``, 56 minutes in all. It built the same final DEF as S20 (sha256
``04be669c...``) and a GDS (sha256 ``d1eeb287...``) equal to S20's record for record but for
the timestamps of its library and structure headers. It ended in SIGNOFF OPEN with the same 28
checks passing, each with the same item count as in S20, and only the routing check's
``tool:`` row open. Its figures equal S20's (``runs/signoff.csv`` is unchanged by its
``--record``): core power 27.39 mW, hold +0.024 ns, lines 98.8% and branches 97.9% with the
extra benches. The mutant check caught and left the same mutants as in S20; only the test
named as the first to catch some of them differs (``mixed`` for ``encoding``), since the runs
finish in a different order. The bench check ended 249 s, coverage 569 s and mutants 1,246 s
after the start of sign-off, against 1,539, 1,529 and 3,210 s in S20. The own
steps passed as in S20: the scan check (16 chains of 627), the shift simulation of all 16
chains in both simulators and the 12 own checks; the spare list equals
``doc/spare_cells.rst`` but for its source line.

S22 is the first whole run of release 3.0, ``make signoff`` in the working tree on layout R11
(commit ``50eac7d`` for the layout, 53 minutes). 26 checks passed, and three did not:
``record`` failed on the figures that the speed grade moves (period 7.407 against 8.695 ns,
cell area, exceptions, the self-test's time), ``routing`` is the pending tool row, and
``coverage`` stopped on a frame table assertion in the memory bench's test-mode episode, where
the table's request flags and the lanes' close queues run on shift phases a quarter period
apart. The assertion now leaves test mode out (``6dbefdc``; synthesis gives the same netlist
byte for byte), and coverage then passed alone. The own steps all passed: the scan check (16
chains of 654 and 655), the shift simulation of all 16 chains in both simulators and the 12 own
checks.

S23 is the release run of release 3.0: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
of ``cf773a6``, followed by ``make views``, 63 minutes in all. It built R11's final DEF again
(sha256 ``de12a049...``, the same as S22's) and streamed its GDS (sha256 ``8a9804b2...``). It
ended in SIGNOFF OPEN with 27 checks passing and only the routing check's ``tool:`` row open;
lock, frozen, rebuilt, levels, faults and record had nothing to judge (``--record`` wrote the
new figures to ``runs/signoff.csv``). Figures: period 7.407 ns, core power 27.44 mW, hold
+0.055 ns, 49,821 synthesized cells, lines 98.7% and branches 97.9% by the main bench alone,
mutants 29 of 30 with the extra benches and 25 of 30 by the main bench alone, control 18 of 20.
The bench check ended 372 s, coverage 654 s and mutants 1,555 s after the start of sign-off.
The own steps passed as in S22, and the spare list of the views equals ``doc/spare_cells.rst``
but for its source line.

S24 is the first whole run after the three fixes of release 3.0, ``make signoff`` in the
working tree on layout T12 (the RTL of ``54c947f``, 46 minutes for the sign-off command). 28
checks passed, the lock among them; ``record`` failed on the figures that the fixes move (core
power 28.10 against 27.44 mW, 15 exceptions against 14 and 14,873 excepted ends against 14,570,
the new 47.4 ns bound of ``spi_cs_n`` in the sum of maximum delays) and ``routing`` is the
pending tool row. The crossings check took the new rows (12 of 12). Its mutant check drew the
changed RTL: 24 of 30 by the main bench alone, 27 of 30 with the extra benches, control 18 of
20. The own steps passed up to the utilization check; T12's DEF held 62,714 standard cells,
over the ceiling of 62,000, and the rest of the own steps were stopped for the fix in the
flow's constraints (``c371a1f``).

S25 is the release run of release 3.0 on layout R12: ``make signoff SIGNOFF_FLAGS=--record`` in
a clean clone of ``c371a1f``, followed by ``make views``, 79 minutes in all. It built the final
DEF (sha256 ``6755f866...``) and its GDS (sha256 ``63ceadbd...``). It ended in SIGNOFF OPEN with
27 checks passing and only the routing check's ``tool:`` row open; lock, frozen, rebuilt,
levels, faults and record had nothing to judge (``--record`` wrote the new figures to
``runs/signoff.csv``). Figures: period 7.407 ns, core power 28.17 mW, hold +0.059 ns, 49,817
synthesized cells, lines 98.7% and branches 97.9% by the main bench alone, mutants 27 of 30
with the extra benches and 24 of 30 by the main bench alone, control 18 of 20. The bench check
ended 300 s, coverage 1,358 s and mutants 2,499 s after the start of sign-off. Of the own steps
the scan check (16 chains of 657 and 658), the shift simulation of all 16 chains in both
simulators and 12 of the 13 own checks passed; the spare check failed, one logic cell 451 um
from its nearest cluster against 450 um, so ``make signoff`` and ``make views`` ended with exit 2
after writing every view.

S26 is the release run of release 3.0 on layout R13: ``make signoff SIGNOFF_FLAGS=--record`` in
a clean clone of ``efa1c81``, followed by ``make views``, 78 minutes in all. It built the final
DEF (sha256 ``16d413da...``, the same as the working tree's trial T13c) and its GDS (sha256
``60e34368...``). It ended in SIGNOFF OPEN with 28 checks passing and only the routing check's
``tool:`` row open; frozen, rebuilt, levels, faults and record had nothing to judge
(``--record`` wrote the new figures to ``runs/signoff.csv``). Figures: period 7.407 ns, core
power 27.84 mW, hold +0.052 ns, 49,909 synthesized cells (sign-off's count), 61,892 placed,
lines 98.9% and branches 98.2%, mutants 27 of 30 with the extra benches and 24 of 30 by the
main bench alone, control 18 of 20. The bench check ended 679 s, coverage 782 s and mutants
2,310 s after the start of sign-off. Of the own steps the scan check (16 chains of 657 and
658), the shift simulation of all 16 chains in both simulators and all 14 own checks passed,
the new clear timing check among them.
