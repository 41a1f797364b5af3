Release 1.0: the clean-checkout sign-off run S5
===============================================

S5 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``5b850fa``, followed by
``make views VIEWS_SPEF_FROM=build/signoff/ijroc/parasitics``, with eight threads, in 56
minutes. It synthesized and laid out the chip from nothing (layout R5), ran the whole
sign-off command, the project's own checks and the reports by mode, and wrote the views.
R5's final DEF is byte for byte the DEF of R4, which was built step by step in the working
tree, so the flow repeats exactly at its fixed thread count.

::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          21 of 21 items passed
    OPEN  routing      5 of 6 items passed
    SIGNOFF OPEN ijroc (not signed off): 27 passed; open: routing; not applicable: lock,
      frozen, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone outside the project's workspace; it passes
in the working tree (S4). The only open check is the routing item that the pending list
gives as a fault of the command. The own checks all pass::

    pass  verilator shift: 16 chains
    pass  four-state shift: 16 chains
    pass  own-reset, own-clock, own-utilization, own-ir, own-topmetal2, own-cells,
          own-signal-layers, own-pad-order
    8 passed, 0 failed

Worst paths by mode
-------------------

From ``build/reports/timing_by_mode.txt`` of S5 (``scripts/timing_excerpt.py``), with the 3%
setup uncertainty, 50 ps hold uncertainty and 5% derate of the constraints::

    Slacks in ns. Setup at the slow corner, hold at the fast corner.

    func, setup, slow_1p08V_125C
      (6 lockup latch ends borrow time and read 0.000, left out)
         0.500  u_core.g_lane[1].u_bank_controller.u_bank_0.u_macro/A_DOUT[58]
                -> u_core.g_lane[1].u_bank_controller.dout_0[58]$_DFF_P_/D (setup)
         0.591  u_core.g_lane[1].u_bank_controller.u_bank_1.u_macro/A_DOUT[42]
                -> u_core.g_lane[1].u_bank_controller.dout_1[42]$_DFF_P_/D (setup)
         0.613  u_core.g_lane[1].u_bank_controller.u_bank_0.u_macro/A_DOUT[49]
                -> u_core.g_lane[1].u_bank_controller.dout_0[49]$_DFF_P_/D (setup)

    func, hold, fast_1p32V_m40C
         0.037  u_core.g_lane[2].u_bank_controller.stage_data[41]$_DFF_PN0_/Q
                -> u_core.g_lane[2].u_bank_controller.u_bank_1.u_macro/A_DIN[41] (hold)
         0.037  u_core.g_lane[2].u_bank_controller.stage_data[41]$_DFF_PN0_/Q
                -> u_core.g_lane[2].u_bank_controller.u_bank_0.u_macro/A_DIN[41] (hold)
         0.051  u_core.g_lane[1].u_bank_controller.write_pointer[7]$_DFFE_PN0P_/Q
                -> u_core.g_lane[1].u_bank_controller.u_bank_1.u_macro/A_ADDR[6] (hold)

    shift, setup, slow_1p08V_125C
      (6 lockup latch ends borrow time and read 0.000, left out)
         3.441  u_core.g_lane[2].u_lane.u_fifo.memory[4][6]$_DFFE_PP_/Q
                -> out_data[11] (output setup)
         3.521  u_core.g_lane[3].u_lane.u_receiver.fifo_data[0]$_DFF_PN0_/Q
                -> out_data[15] (output setup)
         3.581  u_core.g_lane[3].u_lane.u_fifo.write_binary[1]$_DFFE_PN0P_/Q
                -> out_data[14] (output setup)

    shift, hold, fast_1p32V_m40C
         0.092  u_core.u_clock_reset.u_shift_phase_generator.phase_0$_DFF_PN0_/Q
                -> u_core.u_clock_reset.u_shift_phase_generator.phase_1$_DFF_PN0_/D (hold)
         0.093  u_core.g_lane[0].u_lane.u_assembler.buffers[1].rows[2].row[16]$_DFF_P_/Q
                -> u_core.g_lane[0].u_lane.u_assembler.buffer_busy[0]$_DFF_PN0_/SCD (hold)
         0.099  u_core.g_lane[1].u_lane.u_assembler.buffers[1].rows[2].row[10]$_DFF_P_/Q
                -> u_core.g_lane[1].u_lane.u_assembler.buffers[1].rows[5].row[10]$_DFF_P_/SCD (hold)

What limits each:

* func setup: the SRAM read. A_CLK to A_DOUT takes 6.84 ns at the slow corner with the
  derate, the wire to the read register 0.6 ns and the scan flop's setup 0.44 ns. This rests
  on the SRAM's Liberty view and is an estimate.
* func hold: the SRAMs' input hold, about 0.3 ns on A_DIN and A_ADDR, more than a flop's
  clock-to-output. The ECO's delay cells set these ends.
* shift setup: the output pad into 8 pF (4.16 ns) after the chain's last flop, against the
  tester's strobe 12.5 ns after the group's edge.
* shift hold: the phase generator's Johnson counter, one flop into the next beside the
  test_clk pad, and scan hops from a flop's output straight into the next scan input.

The six lockup latches borrow time by design and read 0.000 ns of setup, so they are left
out of the lists.

IR drop by mode
---------------

From ``build/ir/ir_func.rpt`` and ``ir_shift.rpt`` of S5, at the typical corner with the
grid fed at the six VDD and six VSS pads::

    ok    activity on 97.6% of 204480 pins from func.saif, at least 95%
    ok    func VDD: worst drop 4.99 mV (0.42%) at the workload's power, 6.24 mV (0.52%) at 1.25 times
    ok    func VSS: worst drop 4.56 mV (0.38%) at the workload's power, 5.70 mV (0.47%) at 1.25 times
    ok    activity on 97.6% of 204480 pins from shift.saif, at least 95%
    ok    shift VDD: worst drop 3.33 mV (0.28%) at the workload's power, 4.16 mV (0.35%) at 1.25 times
    ok    shift VSS: worst drop 3.06 mV (0.25%) at the workload's power, 3.82 mV (0.32%) at 1.25 times

The func workload drew 53.06 mW in the core (70.76 mW with the pad cells), the shift workload
39.74 mW (60.27 mW). Sign-off's own IR check read the same 0.42% and 0.38% at the workload's
power.

Views
-----

``make views`` wrote the GDS, the LEF abstract (71 pins, the 84 bond pads on TopMetal2), both
netlists, both modes' SDC, and a timing model and SPEF for each corner from sign-off's
parasitics. It took under two minutes. The timing models are func mode only.
