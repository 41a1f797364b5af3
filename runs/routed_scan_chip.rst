Routed chip with scan, and the hold ECO
=======================================

R1 ran the whole flow with scan on the 2,900 um die, from synthesis to the GDS, in about
15 minutes on eight threads. Placement reached 50.6% utilization and -0.19 ns at the slow
corner before the tree, on the frame table's valid flags behind the lanes' close requests.
Routing ended with no router violation. Sign-off's timing checks passed all but one item::

    fail hold/func/fast_1p32V_m40C: -0.004631 ns (at least 0),
      u_core.g_lane[2].u_bank_controller.stage_data[57]$_DFF_PP0_/Q to
      u_core.g_lane[2].u_bank_controller.u_bank_1.u_macro/A_DIN[57];
      2 of 21291 endpoints miss, by 0.009173 ns in all

The flow's hold repair works on its own extraction, which read these two ends 12 ps kinder
than sign-off. The ECO stage added in ``3e74c0e`` reads the routed database with sign-off's
parasitics, puts one delay cell before the two data inputs it shares, reroutes the two nets
and fills again.

.. list-table::
   :header-rows: 1

   * - Hold slack (ns)
     - Slow
     - Typical
     - Fast
   * - func, before
     - +0.085
     - +0.026
     - -0.005
   * - func, after
     - +0.189
     - +0.107
     - +0.049
   * - shift
     - +0.287
     - +0.163
     - +0.091

The ECO took 10 s and moved no other cell; the router again found no violation.

The first whole sign-off run on R1 was stopped after its layout had been overwritten by a
placed DEF in the middle of the run, so its later checks are not taken. Before that it
passed lock, design, size, structure, placement, antenna, parasitics, electrical, corners,
grid, bench, exceptions, clocks, constrained, sdc, equiv and power, and failed crossings
(see ``reset_bypass.rst``), slack (above) and routing (the bond pads' ports on TopMetal2).
