Release 1.1 power by class, unit and register group
=====================================================

Release 2.0 must bring the core power at the functional workload from 53.1 mW to 39.8 mW
by clock gating, which is 13.3 mW less. This record shows where release 1.1 spends it and
how often each register group loads, as the basis for choosing the gates.

Source
------

The power is sign-off's per-instance table of release 1.1 (configuration ``ijroc_eco``) on
the layout that ``1cb30e7`` builds (final DEF sha256 ``86b19cf9ee4704f7...``). Sign-off
computes it at the typical corner (1.20 V, 25 C) with the layout's extracted parasitics and
the activity of the workload run (``+test=workload``) on the routed netlist, over the dense
burst from 1,217.6 to 133,477.6 ns. That window holds 15,209 core clock cycles and 6,613 link
clock cycles. The report gives 70.85 mW, of which 17.72 mW is in the pads, so the core draws
53.14 mW.

Classes
-------

=========================================== ======= ======== ========
Class                                       Cells   mW       Core %
=========================================== ======= ======== ========
clock buffers, inverters and delay cells    2,407   15.90    29.9
clock muxes                                 9       0.04     0.1
clock gates                                 136     0.24     0.5
register clock pins                         10,037  34.01    64.0
register data                               10,037  0.37     0.7
combinational logic                         42,908  2.09     3.9
cells without outputs                       156,294 0.00     0.0
SRAMs                                       10      0.49     0.9
core                                        211,801 53.14    100.0
pads (not in the core)                      84      17.72
=========================================== ======= ======== ========

A clock cell is any standard cell other than a register that drives a net which the DEF marks
``USE CLOCK``. The 136 gates are the assembler's row and address gates. Registers are the
cells with a flip-flop or latch in the Liberty (10,031 flip-flops and 6 lockup latches). We
book a register's internal power to its clock pin and its switching power, which is the
charge of its output net, to its data. The internal power also holds the energy of D and Q
transitions, so the clock pin figure is an upper bound where data moves. The gated assembler
rows show that remainder at about 0.5 uW a flip-flop, against 4.9 uW for an ungated one on
the core clock. Register leakage (under 0.01 mW in all) goes with the clock pin. Cells
without outputs are fill, antenna, corner and bond pad cells, and the pads are the
``sg13g2_IOPad`` cells. The classes agree with the report's clock, sequential, combinational,
macro and pad figures to 0.0001 mW. The DEF also marks the 12 shift-clock trunk buffers and
2 inverters of the shift phases as clock cells, which sign-off leaves out in functional mode.
They draw 13 nW of leakage.

So the clock takes 94% of the core: 34.0 mW at the register clock pins and 15.9 mW in the
tree, while data, logic and SRAMs take 2.95 mW.

Units
-----

=================================== ====== ======= ======= ====== ====== ====== ======
Unit                                Clock  Reg     Reg     Logic  SRAM   Total  With
                                    cells  clock   data                         shares
=================================== ====== ======= ======= ====== ====== ====== ======
lane receiver (4 lanes)             0.00   0.42    0.03    0.01   0.00   0.46   0.71
lane FIFO                           0.00   1.97    0.08    0.20   0.00   2.25   3.38
lane assembler                      0.29   2.94    0.06    0.18   0.00   3.46   4.89
lane readout                        0.00   4.00    0.01    0.06   0.00   4.06   5.85
lane selector                       0.00   4.66    0.00    0.02   0.00   4.68   6.62
lane packer                         0.00   4.44    0.10    0.20   0.00   4.73   6.97
bank controllers (4)                0.00   7.49    0.03    0.06   0.49   8.07   12.12
frame table                         0.00   2.24    0.00    0.00   0.00   2.24   3.28
output framer                       0.00   2.02    0.04    0.14   0.00   2.20   3.26
output link                         0.00   0.80    0.02    0.05   0.00   0.86   1.33
config registers                    0.00   2.34    0.00    0.00   0.00   2.35   3.32
SPI                                 0.00   0.04    0.00    0.00   0.00   0.04   0.05
BIST controller                     0.00   0.57    0.00    0.00   0.00   0.57   0.82
clock and reset                     0.04   0.06    0.00    0.00   0.00   0.10   0.29
other                               0.00   0.04    0.00    0.05   0.00   0.09   0.21
clock tree                          15.85  0.00    0.00    0.00   0.00   15.85  0.00
no unit in the name                 0.00   0.00    0.00    1.13   0.00   1.13   0.03
core                                                                     53.14  53.14
=================================== ====== ======= ======= ====== ====== ====== ======

Units go by instance path below ``u_core``, and the lane units are summed over the four
lanes. Each lane (``g_lane[k].u_lane``) draws 4.90 to 4.94 mW of its own. "Other" holds the
lane glue, the lane enable synchronizers, the logic directly in ``u_core``, the pad wrappers'
core cells and the scan lockups and output muxes. The clock tree builder names its buffers
after the net they drive, with dots and brackets turned into underscores
(``clkbuf_leaf_0_u_core__1545_``, ``clkbuf_3_0__f_u_core__1546_``). A buffer named after a net
of ``u_core`` itself belongs to the clock tree row, together with the trunk and delay cells
(``core_clk_trunk_*``, ``link_clk_delay_*``). The 867 buffers named after an assembler net
(``clkbuf_*_u_core_g_lane_k__u_lane_u_assembler__*``) sit below the assembler's gates and are
booked there. "No unit in the name" is the repair buffers (``load_slew*``, ``fanout*``,
``rebuffer*``, ``max_cap*``, ``hold*``).

The last column adds shares of those two rows. A clock tree cell is shared among the units of
the registers, SRAMs and unit clock cells below it, in proportion to their number, and a
repair buffer goes to the unit that drives its input. The shares are an estimate, because a
leaf buffer's power follows its wire and pin load rather than the count of its loads.

Register groups
---------------

The load fractions come from the release 1.1 RTL (``rtl/`` of ``554ca99``) with its own bench,
run in Verilator with seed 1. The workload run passed and printed the same window as sign-off
(``burst_start_ns`` 1217.6, ``burst_end_ns`` 133477.6). A second run recorded every signal of
the chip over that window into a VCD of 38.8 MB. A group is a register name of the layout's
flip-flops with the lane, bit and element indices folded, and its power is the flip-flops'
own, without their share of the clock tree.

A register or array element loads in a cycle when its clock edge reaches it (after any clock
gate) and the condition of its assignment in the RTL holds on the VCD's values just before the
edge. An element of an array loads only when the write index selects it. The condition is
read from the always block and evaluated from the VCD, whether it is a named signal (in the
table) or an expression. "Every cycle" means that no condition guards the assignment. Load
and change fractions are means over the group's registers and elements, counted in cycles of
the group's own clock (per link cycle for the lane FIFO memory). Every condition could be
evaluated, so no group falls back to its changes as a lower bound. The six scan lockup latches
have no RTL and are missing from the VCD (0.02 mW).

.. list-table::
   :header-rows: 1
   :widths: 44 6 7 7 8 8 20

   * - Group (below ``u_core``)
     - Clock
     - Flops
     - mW
     - Load
     - Changes
     - Load condition
   * - ``g_lane[*].u_lane.u_selector.queue_entry[*][*]``
     - core
     - 704
     - 3.42
     - 0.0000
     - 0.0000
     - ``queue_push``, by write index
   * - ``u_config_registers.g_counter[*].count[*]``
     - core
     - 304
     - 1.46
     - 0.0028
     - 0.0028
     - expression
   * - ``u_frame_table.entry_valid[*]``
     - core
     - 256
     - 1.24
     - 0.0020
     - 0.0020
     - expression
   * - ``g_lane[*].u_lane.u_fifo.memory[*][*]``
     - link
     - 640
     - 1.19
     - 0.0624
     - 0.0622
     - ``write_take``, by write index
   * - ``g_lane[*].u_lane.u_assembler.buffers[*].rows[*].row[*]``
     - core
     - 2,176
     - 1.09
     - 0.0066
     - 0.0066
     - clock gate
   * - ``g_lane[*].u_bank_controller.dout_1[*]``
     - core
     - 256
     - 1.09
     - 1.0000
     - 0.0134
     - every cycle
   * - ``g_lane[*].u_lane.u_packer.word_data[*]``
     - core
     - 256
     - 1.06
     - 0.0638
     - 0.0638
     - ``merged_valid``
   * - ``g_lane[*].u_bank_controller.stage_data[*]``
     - core
     - 256
     - 1.03
     - 1.0000
     - 0.0638
     - every cycle
   * - ``g_lane[*].u_bank_controller.dout_0[*]``
     - core
     - 256
     - 1.02
     - 1.0000
     - 0.0134
     - every cycle
   * - ``g_lane[*].u_lane.u_packer.partial[*]``
     - core
     - 224
     - 1.01
     - 0.1182
     - 0.1182
     - expression
   * - ``g_lane[*].u_bank_controller.queue_entry_0[*]``
     - core
     - 196
     - 0.97
     - 0.0009
     - 0.0009
     - expression
   * - ``g_lane[*].u_bank_controller.queue_entry_1[*]``
     - core
     - 196
     - 0.97
     - 0.0000
     - 0.0000
     - expression
   * - ``g_lane[*].u_lane.u_packer.merged_word[*]``
     - core
     - 224
     - 0.92
     - 0.0638
     - 0.0638
     - expression
   * - ``g_lane[*].u_lane.u_readout.next_pick[*]``
     - core
     - 128
     - 0.63
     - 1.0000
     - 0.0000
     - expression
   * - ``g_lane[*].u_lane.u_packer.shift_field[*]``
     - core
     - 128
     - 0.58
     - 1.0000
     - 0.1377
     - every cycle
   * - ``g_lane[*].u_lane.u_readout.field_data[*]``
     - core
     - 128
     - 0.56
     - 1.0000
     - 0.1115
     - every cycle
   * - ``u_output_link.u_fifo.memory[*][*]``
     - core
     - 136
     - 0.55
     - 0.0471
     - 0.0471
     - ``write_take``, by write index
   * - ``u_bist_controller.g_copy[*].state[*]``
     - core
     - 87
     - 0.43
     - 1.0000
     - 0.0000
     - every cycle
   * - ``u_output_framer.u_serializer.buffer[*]``
     - core
     - 64
     - 0.36
     - 0.4867
     - 0.4846
     - expression
   * - ``g_lane[*].u_lane.u_readout.raw_pick[*]``
     - core
     - 64
     - 0.32
     - 0.1178
     - 0.1112
     - expression
   * - ``g_lane[*].u_lane.u_readout.next_row[*]``
     - core
     - 64
     - 0.32
     - 1.0000
     - 0.0000
     - expression
   * - ``g_lane[*].u_lane.u_readout.rows_left[*]``
     - core
     - 64
     - 0.32
     - 0.0131
     - 0.0000
     - expression
   * - ``g_lane[*].u_lane.u_readout.row_primary[*]``
     - core
     - 64
     - 0.32
     - 0.0000
     - 0.0000
     - expression
   * - ``g_lane[*].u_lane.u_readout.fetch_primary[*]``
     - core
     - 64
     - 0.32
     - 0.0000
     - 0.0000
     - ``fetch_load``
   * - ``g_lane[*].u_lane.u_readout.fetch_secondary[*]``
     - core
     - 64
     - 0.32
     - 0.0000
     - 0.0000
     - ``fetch_load``
   * - ``g_lane[*].u_lane.u_readout.row_secondary[*]``
     - core
     - 64
     - 0.32
     - 0.0000
     - 0.0000
     - expression
   * - ``g_lane[*].u_lane.u_assembler.count_row[*]``
     - core
     - 64
     - 0.29
     - 0.2102
     - 0.2102
     - ``row_write``
   * - ``g_lane[*].u_lane.u_selector.commit_header[*]``
     - core
     - 64
     - 0.28
     - 0.0131
     - 0.0130
     - ``decide``
   * - ``g_lane[*].u_lane.u_selector.selected_header[*]``
     - core
     - 64
     - 0.28
     - 0.0131
     - 0.0130
     - ``totals_valid``
   * - ``u_output_framer.returned_word[*]``
     - core
     - 64
     - 0.28
     - 0.1072
     - 0.1072
     - ``returned_any``
   * - ``g_lane[*].u_lane.u_fifo.head_data[*]``
     - core
     - 40
     - 0.25
     - 0.4341
     - 0.4325
     - ``refill``
   * - ``u_output_framer.word_fifo_0[*]``
     - core
     - 56
     - 0.24
     - 0.1080
     - 0.1071
     - expression
   * - ``u_config_registers.g_copy[*].ecc_inject_copy[*]``
     - core
     - 48
     - 0.24
     - 1.0000
     - 0.0000
     - expression
   * - ``u_config_registers.g_copy[*].timeout_copy[*]``
     - core
     - 48
     - 0.24
     - 1.0000
     - 0.0000
     - expression
   * - ``u_output_framer.word_fifo_1[*]``
     - core
     - 56
     - 0.24
     - 0.1043
     - 0.1043
     - expression
   * - ``u_output_framer.lane_release[*][*]``
     - core
     - 44
     - 0.20
     - 0.0002
     - 0.0001
     - expression, by write index
   * - ``u_output_framer.g_sequence[*].sequence_copy[*]``
     - core
     - 42
     - 0.19
     - 1.0000
     - 0.0052
     - every cycle
   * - ``g_lane[*].u_bank_controller.release_pointer[*]``
     - core
     - 44
     - 0.18
     - 1.0000
     - 0.0002
     - every cycle
   * - ``g_lane[*].u_bank_controller.release_target[*]``
     - core
     - 44
     - 0.18
     - 1.0000
     - 0.0003
     - every cycle
   * - ``g_lane[*].u_bank_controller.frame_start[*]``
     - core
     - 44
     - 0.18
     - 1.0000
     - 0.0005
     - every cycle
   * - rest (237 groups)
     -
     - 2,252
     - 9.30
     - 0.5614
     - 0.1686
     - means weighted by flops

Groups that load in under 1% of their cycles hold 4,705 flip-flops and 12.92 mW of register
power, and under 10% 6,310 flip-flops and 18.16 mW, before their share of the clock tree.
The trailer queues, event counters and frame table valid bits hardly load in the burst. The
workload's dense regions all leave as raw bitmaps, so the readout's address and run path is
idle, yet its ``next_pick`` and ``next_row`` load every cycle with values that never change.
The bank controllers' read and staging registers, the packer's shift stage and the readout's
field register also load every cycle and change in 1 to 14% of them. The triplicated copies
(configuration, BIST state, frame sequence) load every cycle by design, because each copy
takes the voted value back.

The 136 existing gates (128 row gates, 8 address gates) open in 0.66% of their clock edges.

Limits
------

The power figures rest on sign-off's activity from the routed netlist and the load fractions
on the RTL simulation of the same workload, which do not share a run. Register clock power is
the internal power of the flip-flops, and the unit shares are split by count, as described
above. Nothing in this record was measured at the slow or fast corner.

Commands
--------

``RELEASE`` is the build folder of a checkout of ``1cb30e7`` after its whole ECO sign-off.

::

    python3 scripts/power_table.py $RELEASE/signoff/ijroc_eco/power/instances.tsv \
        --def $RELEASE/eco/ijroc.def
    mkdir -p build/power/src
    git archive 554ca99 rtl tb model design.json | tar -x -C build/power/src
    python3 scripts/load_fraction.py record --rtl build/power/src/rtl --bench build/power/src \
        --build build/power/release_1_1 --vcd build/power/release_1_1/window.vcd
    python3 scripts/load_fraction.py registers build/power/release_1_1/window.vcd \
        --rtl build/power/src/rtl --limit 40 \
        --power $RELEASE/signoff/ijroc_eco/power/instances.tsv
    python3 scripts/load_fraction.py gates build/power/release_1_1/window.vcd

The power table checks its sums against ``report.json`` and exits 1 on a line that it cannot
read or a total that misses by more than 0.01 mW. The simulator build takes about 9 minutes
on 4 threads, and both runs take 2 s.
