Release 1.1: the frame status registers as an ECO on R5
=======================================================

Release 1.1 adds ``SEND_STATUS`` and ``EXPECTED_k`` to the register file as a change to the
routed database of release 1.0 (layout R5). The runs below took the ECO from a first
netlist patch to a layout that meets timing, and S7 signed it off from a clean checkout.

Release layout rebuilt (R6)
---------------------------

``make gds final-def`` from a clean clone of ``c10ea35``, with eight threads, rebuilt the
release layout in 529 s. Its final DEF equals R5's byte for byte
(sha256 ``463b7f5cc02f4315...``), so the release RTL, constraints and flow scripts still
give the released database. S7 rebuilt it a second time, with the same DEF.

The netlist patch (E1 to E3)
----------------------------

Synthesis of the patched copy changes the netlist far beyond the register file. Compared
cone by cone, with buffers and drive strengths left out, 2,558 register inputs had another
structure, most of them in the bank controllers, the frame table and the output FIFO, where
the change touches nothing. Compared by function, over 65,536 random values at the cones'
boundary, exactly 9 differ in the whole netlist: bits 0 to 8 of ``read_data``. The 70 bus
inputs of the SRAMs are left to the equivalence check, which proves them. ``eco/netlist_patch.py``
takes only the registers that the RTL change can reach, the 16 bits of ``read_data``, and
keeps those whose function differs. Bits 9 to 15 read the same values as before and keep
their old cones.

========================================= ============ =========== ===========================
Run                                       Cells added  Removed     Note
========================================= ============ =========== ===========================
E1 new cones whole where the layout lacks  160 + 42    146         42 fanout buffers added by
   their nets                                                      the release's repair, for
                                                                   21 nets over 8 loads
E2 old nets taken only within the fanout   219 + 8     147         only leaf registers over
   limit, by the layout's own fanout                               the limit (E of lanes 0, 2
                                                                   and 3)
E3 the read decode written as one range    314 + 14    178         two new cells moved over
   (``command_address[6:2]``)                                      100 um, incremental
                                                                   overflow 53
========================================= ============ =========== ===========================

E3 came from the first form of the RTL patch, in which the four ``EXPECTED_k`` addresses
were decoded as a range and indexed by the low address bits. Synthesis built a different
multiplexer from it that shares fewer nets with the release netlist, so the ECO grew by half.
The patch now has one case item for each address, which gives the E2 cones again. Both forms
read the same values.

Sign-off of E2 (``--only frozen,equiv,rtl``) passed equivalence with the new netlist
(10,031 registers) and with the RTL, and the frozen check once the removed cells were listed.

Timing of the new cones (E4, E5)
--------------------------------

E4 ran sign-off's timing, layout and logic groups on the E2 layout. Everything passed but
slack, which missed by 1.91 ns at the slow corner on three read-data inputs::

    fail setup/func/slow_1p08V_125C: -1.9078 ns, u_core.u_config_registers.command_address[4]
         $_DFFE_PN0P_/Q to u_core.u_config_registers.read_data[1]$_DFFE_PN0P_/D;
         3 of 21580 endpoints miss, by 4.171 ns in all

         4  150.8247    0.9561    0.7421    4.3668 ^ eco_function_21/Y (sg13g2_nand2_1)
         1  104.1667    1.0080    1.1085    7.1624 v eco_function_87/Y (sg13g2_nand2b_1)
         1  123.8605    2.4386    2.0467    9.2091 ^ eco_function_88/Y (sg13g2_a221oi_1)

The copied gates kept the smallest sizes that synthesis had given them, and several drove
100 to 150 fF of wire with slews up to 2.4 ns. The cause was their placement. Each new cell
had been put at the mean place of the placed cells that it shares a net with, in passes, so
a cell placed in the first pass sat on the far register that it reads and the next cell had
to reach back across the die. Two changes followed:

* The mean place is now taken 20 times over every neighbour, new cells included, which draws
  each cone together between its ends.
* The stage runs a setup repair with every start cell locked and dont_touch, so that only the
  new cells are sized and buffered, with 0.3 ns of margin for the placement estimate. A
  first try with the electrical repair ahead of it added 118 buffers in 108 nets against
  crosstalk that no limit asks for, so the stage runs the setup repair alone.

In E5 the worst new input read -0.188 ns at placement and +0.773 ns after the repair, at the
placement estimate, and sign-off (``--only slack,electrical,clocks,frozen,equiv,goals``)
passed every slack item. The new paths are the tightest of the chip now::

    0.299762 u_core.u_config_registers.read_data[3]$_DFFE_PN0P_/D
    0.941445 u_core.u_config_registers.read_data[1]$_DFFE_PN0P_/D
    1.192793 u_core.u_config_registers.read_data[5]$_DFFE_PN0P_/D

Two ECO runs of the same inputs gave the same final DEF (sha256 ``86b19cf9ee4704f7...``).

The layout around the change
----------------------------

.. image:: ../doc/images/ijroc_eco_area.png
   :width: 300

The picture is drawn by ``make eco-picture`` from the final DEFs of R5 and the ECO, here from
the S8 build, whose DEFs equal those of S7.

Added cells are red, removed ones amber and the frame table SRAMs blue. The old read
multiplexer sat beside the read-data registers, south of the frame table, and the new cells
gather there too, with a few along the way to the lanes' ``expected`` registers. The
incremental global route of the touched nets left an overflow of 22 edges, which the router
cleared by rerouting nets around them, and detailed routing converged to no violation in
five passes. One cell was moved 51 um by the legalizer, for want of a free site nearer.

Bounds of the frozen check
--------------------------

The bounds in ``signoff/ijroc_eco.toml`` follow from the size of the change, not from the
run. The new netlist's cones of the nine changed inputs hold 457 gates reading 345 boundary
registers, and the release netlist's cones of the same inputs 419 gates reading 277.

============== ===================================================== ======== =======
Figure         Derivation                                            Bound    E5
============== ===================================================== ======== =======
cells_added    457 new gates taken whole, and a tenth for buffers    500      255
cells_removed  419 old gates, and a tenth for the release's buffers  460      147
nets_rerouted  457 + 345 + 9 new and 419 + 277 old nets, and a tenth 1,650    842
cells_moved    no start cell moves                                   0        0
cells_resized  no start cell changes size                            0        0
============== ===================================================== ======== =======

Whole sign-off (S7)
-------------------

S7 is ``make eco-signoff SIGNOFF_FLAGS=--record`` with eight threads in a clean clone. The
first call, at ``12d8408``, rebuilt the release layout (its final DEF again equal to R5's) and
the ECO layout, and its sign-off then found no reference model: ``eco-signoff`` did not yet
build the patched bench. With that fixed at ``5dc946e`` the same clone ran the target again.
It redid the ECO stages, since the netlist patch script had changed in between (it now
leaves the SRAMs' bus inputs to the equivalence check, and writes the same patch), and gave
the same final DEF as E5 (sha256 ``86b19cf9ee4704f7...``). The whole sign-off took 48
minutes::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed      (lines 98.9%, branches 97.9%)
    PASS  mutants      2 of 2 items passed      (26 of 30, control 19 of 20)
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed      (VDD 0.417%, VSS 0.381% at 70.85 mW)
    PASS  drc          3 of 3 items passed
    PASS  lvs          21 of 21 items passed
    PASS  goals        8 of 8 items passed
    OPEN  routing      5 of 6 items passed
    SIGNOFF OPEN ijroc_eco (not signed off): 28 passed; open: routing; not applicable: lock,
      rebuilt, levels, faults, record

As for release 1.0, the lock check has nothing to compare in a clone outside the project's
workspace, and it passes in the working tree. The frozen check and the goals::

    frozen ports 0 changes, pins 0, pin_order 0, outline 0, clock_tree 0, placement 0
    goals cells_added 255 (at most 500), cells_removed 147 (at most 460),
          nets_rerouted 842 (at most 1650), cells_moved 0 (at most 0), cells_resized 0 (at most 0)

The four surviving mutants are the ones of release 1.0 (3, 13, 24 and 30), and no mutant of
the draw falls in the new read multiplexer. The unchanged release 1.0 bench also passes gate
simulation on both netlists of release 1.1 (``make eco-release-bench``, 24 of 24, and again
24 of 24 in S8's clone).

S7's own checks did not complete: the machine stopped while the own IR check ran, after the
scan check, the shift simulation and the own reset, clock and utilization checks had passed.

Repeat on a new machine (S8)
----------------------------

S8 is ``make eco-signoff NUM_CORES=8`` in a clean clone of ``9e57750``, on a newly set up
machine. That commit differs from ``5dc946e`` only in how the own cell count is given the
patched netlist and in the ``eco-views`` target. Both layouts rebuilt byte for byte: the
release's final DEF again R5's (sha256 ``463b7f5cc02f4315...``) and the ECO's again E5's
(``86b19cf9ee4704f7...``), nine minutes for the two. The sign-off command took 34 minutes,
with the extra rules' DRC running beside it, and its checks came out as in S7: 28 passed and
only ``routing`` open, on the same 67 bond-pad ports, so the tool row stands after this
second try with the installed command. Its record check failed, because the clone's
``runs/signoff.csv`` did not yet hold the ``ijroc_eco`` rows that S7 had written; they are
committed with this record, and each of S8's 19 figures equals S7's row. The whole target
therefore exited 2.

The scan check traced 10,029 flip-flops in 16 chains, and the shift simulation passed all 16
chains in both simulators. The own checks, 8 of 8::

    own-reset      RTL and netlist: 0 of 3000 samples with an unknown control output
    own-clock      func slow: core_clk 2.531 ns insertion, skew 0.249 (link_clk 0.293,
                   spi_sclk 0.037); shift slow: shift clocks 2.992 to 3.165 ns, skew 0.270
                   to 0.392; all within 3.5 and 0.6 ns, as release 1.0
    own-utilization 53.23% (55,506 cells 1.0643 mm2, macros 1.2998 mm2, core 4.4417 mm2)
    own-ir         func VDD 0.42%, VSS 0.38% at 70.79 mW (0.52%, 0.48% at 1.25 times);
                   shift VDD 0.28%, VSS 0.26% at 60.35 mW (0.35%, 0.32% at 1.25 times)
    own-topmetal2  no line wider than 5 um within 5 um of another over 50 um
    own-cells      43,773 synthesized, 55,506 final, under the ceiling of 62,000
    own-signal-layers no signal or clock wire above Metal5 (927,349 segments)
    own-pad-order  84 bond pads in the interface's order, as doc/pad_order.rst

The worst ends by mode (``build/eco/reports/timing_by_mode.txt``): func setup +0.300 ns at
``read_data[3]``, then +0.500 ns on an SRAM read as in release 1.0; func hold +0.037 ns into
an SRAM's data input, as in release 1.0; shift setup +3.397 ns (an output) and shift hold
+0.092 ns.

The kit's extra rules
---------------------

``make eco-extra-drc`` ran the kit's DRC in full on the ECO's final GDS of S8 (the same DEF
as S7), extra rules and recommended rules included, with the main tables split four ways and
density left out, since sign-off's own DRC checks density on the same GDS. It started at
08:43 beside S8's sign-off and ended at 11:44, after 10,846 s. The main tables took about 50
minutes; the extra-rules deck (``sg13g2_maximal``, 292 rules, deep mode) took 10,840 s on
little more than one core and up to 22 GB. Every table and every rule of the deck ran to the
end. The run exits 1, since it found markers of four kinds, each in the kit's cells or where
they meet, none in the standard cells or their wiring and none at the ECO's change:

``metal1_pin_Offgrid``, 9,216 (main tables)
    Metal1 pin shapes off the grid inside the SRAMs. The same table run on the kit's SRAM
    GDS alone gives 1,024 markers for a 512x64 and 512 for a 256x32, and 8 x 1,024 + 2 x 512
    is 9,216. The cause is the kit's SRAM layout.
``Pad.fR_M2`` 509, ``Pad.fR_M3`` to ``Pad.fR_TM1`` 84 each, ``Pad.fR_TM2`` 111 (main tables)
    The recommended exit length of metal from a pad, at the joints where each bond pad meets
    its I/O cell. Sign-off's DRC reports the same 956 markers as inside its black boxes.
``Pad.kR``, 576 (extra rules)
    TopVia2 under a pad opening, which the kit recommends against. All 576 lie in the kit's
    bond pad cell (``bondpad_70x70`` and its via subcell), counted once for its 84 instances:
    the cell puts its TopVia2 array under its own opening.
``Pad.d1R``, 4 (extra rules)
    Activ nearer than the recommended 11.2 um to a pad opening, reported once in the bond
    pad cell's context for all 84 pads. The Activ is that of the I/O cell and the I/O filler
    cells that each bond pad abuts (``sg13g2_IOPad*``, ``sg13g2_Filler1000`` and
    ``sg13g2_Filler4000``).

All but the off-grid pins are recommended rules (the R suffix). The pad ring is release 1.0's,
unchanged by the ECO, so release 1.0 carries the same markers; they are recorded as findings
of the kit's pad and SRAM cells and of the ring's joints, not mended. No other rule of the
main tables or the extra deck reported a marker, the angle table included.

Landing checks
--------------

``.ci/run`` with an empty HOME in a clean clone of ``dc12e30`` passed all 8 pieces in 459 s
with eight threads, among them the ECO piece (lock, design and bench of
``signoff/ijroc_eco.toml`` on the patched copy) in 149 s. The same check passed again, 8 of 8, on
``9d2a9d5``, which records the extra rules' outcome.

What stays open
---------------

* ``routing:top_layer`` is the same fault of the command as for release 1.0, under its own
  pending row ``ijroc_eco:routing:top_layer``. It was tried again with the installed
  command on the release DEF and fails as before, on the 67 bond-pad ports.
* The unit benches are kept for the release 1.0 RTL. Run on a copy of the patched RTL (the
  scripts of ``tests/unit`` copied beside ``build/eco/src/rtl`` of S8, with both simulators),
  the controller benches passed 12 of 12, the lane benches passed, and of the buffer benches
  two of three passed: ``buffer_assembly_tb`` does not build, since it leaves the patched bank
  controller's new output ``expected_frame`` unconnected, which Verilator stops on. No target
  runs the unit benches on the patched copy.
* The setup repair leaves the new read-data paths with 0.30 ns at the slow corner, the
  smallest margin of any flip-flop path on the chip.
