Runs
====

One row per run that decided something. Timing is at the slow corner for setup and the fast
corner for hold, in ns. Overflow is global-route edges over the router's derated capacity;
every one of them still had free tracks, so no run had real overflow. DRC is the router's
own count after detailed routing. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - S1 first synthesis
     - ``724b0d6``
     - synthesis
     - +0.67 (estimate)
     - 0
     - -
     - -
     - -
     - 0.73
     - ``synthesis_hits_per_cycle.rst``
   * - P1 first placement
     - before ``724b0d6``
     - detailed placement
     - -1.74
     - -27.5
     - -0.64 (no tree)
     - -
     - -
     - 0.79
     - ``placement.rst``
   * - P2 placement, framer ECC pipelined
     - ``724b0d6``
     - detailed placement
     - +0.44
     - 0
     - -0.64 (no tree)
     - 28 edges
     - -
     - 0.79
     - ``placement.rst``
   * - B1 clock tree and routing, no scan, 2,750 um die
     - ``a420849`` with the back-end hooks of ``7d35dd8``
     - GDS
     - +0.727
     - 0
     - +0.038
     - 80 edges
     - 0
     - 0.85
     - ``backend_first_pass.rst``
   * - SC1 scan inserted and stitched
     - ``01e08d6``
     - detailed placement
     - +0.39
     - 0
     - -0.53 (no tree)
     - -
     - -
     - 1.01
     - ``scan.rst``
   * - R1 scan, 2,900 um die, full flow
     - ``7d35dd8``
     - GDS
     - met
     - 0
     - -0.0046 (2 ends)
     - 623 edges
     - 0
     - 1.06
     - ``routed_scan_chip.rst``
   * - R1 with the hold ECO
     - ``3e74c0e``
     - GDS
     - met
     - 0
     - +0.049
     - -
     - 0
     - 1.06
     - ``routed_scan_chip.rst``
   * - R2 reset bypass kept as a cell (sign-off S2)
     - ``b161daa``
     - GDS
     - met
     - 0
     - +0.030
     - 225 edges
     - 0
     - 1.06
     - ``reset_bypass.rst``
   * - R3 R2 with the slew and hold ECO
     - ``41eacb5``
     - GDS
     - met
     - 0
     - +0.030
     - 225 edges
     - 0
     - 1.06
     - ``signoff_whole_runs.rst``
   * - G1 2,870 um die, 80 um strip beside the frame tables
     - ``94c03da`` with an 80 um strip
     - global route
     - -
     - -
     - -
     - 169 edges
     - -
     - 1.05
     - ``outline_r4.rst``
   * - R4 53% outline, 130 um strip, ring 9 um off the core, shift branches balanced (sign-off S4)
     - ``a984757``
     - GDS
     - met
     - 0
     - +0.037
     - 35 edges
     - 0
     - 1.06
     - ``outline_r4.rst``, ``signoff_whole_runs.rst``
   * - R5 release 1.0, built from a clean checkout (sign-off S5)
     - ``5b850fa``
     - GDS and views
     - met
     - 0
     - +0.037
     - 35 edges
     - 0
     - 1.06
     - ``release_1_0.rst``
   * - R6 release 1.0 rebuilt from a clean checkout of ``c10ea35``
     - ``c10ea35``
     - GDS
     - met
     - 0
     - +0.037
     - 35 edges
     - 0
     - 1.06
     - ``release_1_1.rst``
   * - E1 release 1.1 ECO, new cones where the layout lacks their nets
     - before ``21066de``
     - ECO, routed
     - not timed
     - -
     - -
     - -
     - 0
     - 1.06
     - ``release_1_1.rst``
   * - E2 old nets taken within the fanout limit
     - before ``21066de``
     - ECO, routed
     - -1.91 (new cones)
     - -4.17
     - +0.037
     - 36 edges at incremental route
     - 0
     - 1.06
     - ``release_1_1.rst``
   * - E3 range decode in the RTL patch (not kept)
     - before ``21066de``
     - ECO, routed
     - not timed
     - -
     - -
     - 53 edges at incremental route
     - 0
     - 1.06
     - ``release_1_1.rst``
   * - E5 iterated placement and setup repair of the new cells
     - ``21066de``
     - ECO, GDS
     - met, new cones +0.300
     - 0
     - +0.037
     - 22 edges at incremental route
     - 0
     - 1.06
     - ``release_1_1.rst``
   * - P3 release 2.0 trial, the gated RTL through the whole flow, power checked
     - ``c55af0b`` with ``de6dd5d``
     - GDS
     - met
     - 0
     - +0.040
     - 102 edges
     - 0
     - 1.07
     - ``release_2_0.rst``
   * - G1 gates placed at the middle of their registers
     - ``3a443bf``
     - GDS
     - met
     - 0
     - +0.042
     - 144 edges
     - 0
     - 1.07
     - ``release_2_0.rst``
   * - S9 first whole run of release 2.0, stopped after 18 minutes for the SPI gate's removal
     - ``4fa7f7b``
     - GDS, sign-off in part
     - met
     - 0
     - -
     - -
     - -
     - -
     - ``release_2_0.rst``
   * - R7 release 2.0, built from clean checkouts (sign-off S10, S12, S13)
     - ``669f4df``, ``3b4c15c``, ``2469a5b``
     - GDS and views
     - met
     - 0
     - +0.056
     - 1,082 edges
     - 0
     - 1.08
     - ``release_2_0.rst``
   * - T3 spare cells, 48 clusters of 12 (sign-off's logic, timing and layout checks)
     - working tree before ``78f91ba``
     - final DEF
     - met
     - 0
     - +0.008
     - -
     - 0
     - 1.09
     - ``release_2_1.rst``
   * - T4 spare cells, 36 clusters of 17, one tie pair each (timing checks)
     - ``78f91ba``
     - final DEF
     - met
     - 0
     - +0.064
     - -
     - 0
     - 1.09
     - ``release_2_1.rst``
   * - T5 clusters chosen from legal places
     - ``4f6efed``
     - final DEF
     - -
     - -
     - -
     - -
     - 0
     - 1.09
     - ``release_2_1.rst``
   * - R8 release 2.1, with the shift group 3 step (trial sign-off, then S16 from a clean
       checkout)
     - ``7f8f863``, ``4f0abd6``
     - GDS and views
     - met
     - 0
     - +0.033
     - 1,036 edges
     - 0
     - 1.09
     - ``release_2_1.rst``
   * - T6 release 2.2, copy regions at placement only
     - working tree on ``875ab5f``
     - final DEF
     - met (flow extraction)
     - 0
     - +0.058 (flow)
     - 1,062 tracks
     - 0
     - 1.11
     - ``release_2_2.rst``
   * - T7 copy regions kept through every stage
     - working tree on ``875ab5f``
     - final DEF
     - met (flow extraction)
     - 0
     - +0.065 (flow)
     - 1,017 tracks
     - 0
     - 1.11
     - ``release_2_2.rst``
   * - T8 spare clusters on the SRAMs' control pins
     - working tree on ``875ab5f``
     - final DEF
     - met (flow extraction)
     - 0
     - +0.069 (flow)
     - -
     - 0
     - 1.11
     - ``release_2_2.rst``
   * - R9 release 2.2, grouping loop mended (S17 stopped on a stale crossing name, then S18
       from a clean checkout)
     - ``f4ebfd9``, ``0bb5940``
     - GDS and views
     - met
     - 0
     - +0.024
     - 1,130 tracks on 688 edges
     - 0
     - 1.11
     - ``release_2_2.rst``
   * - C1 release 2.3's metal-only change, first plan
     - working tree on ``d52e324``
     - changed DEF
     - met
     - 0
     - +0.024
     - -
     - 1 short (routing check)
     - 1.11
     - ``release_2_3.rst``
   * - C2 events at the ECC registers, held-layer rule, copy 2 on a group 3 leaf
     - ``232b7e8``
     - changed DEF
     - met
     - 0
     - +0.024
     - -
     - 0
     - 1.11
     - ``release_2_3.rst``
   * - C3 copies on group 2 leaves within 160 um
     - working tree on ``232b7e8``
     - changed DEF
     - met
     - 0
     - +0.024
     - -
     - 0
     - 1.11
     - ``release_2_3.rst``
   * - R10 release 2.3, copy 1 on its gated clock and six scan moves (S19 stopped on two
       faults of the make targets, then S20 from a clean checkout, and S21 with the
       testbench rebuilt for its build time: the same DEF)
     - ``29d383f``, ``e98a6ad``, ``8f16230``
     - GDS and views
     - met
     - 0
     - +0.024
     - -
     - 0
     - 1.11
     - ``release_2_3.rst``
   * - T9 release 2.3's RTL at 7.407 ns
     - working tree on ``c714b91``
     - detailed placement
     - -1.43 (placement, ideal clocks)
     - -430
     - -0.52 (no tree)
     - -
     - -
     - 1.07
     - ``release_3_0.rst``
   * - T10a to T10d two-cycle reads, read queue, registered close flags, then the exception,
       the one-hot grant and the review's fixes
     - working trees on ``6f3d75a``
     - detailed placement
     - -0.75, -3.09, met, met (placement, ideal clocks)
     - -176.6, -569.9, 0, 0
     - -0.49 to -0.51 (no tree)
     - -
     - -
     - 1.11 (T10d)
     - ``release_3_0.rst``
   * - T11 the first full layout at 7.407 ns (T10c's RTL), then its ECO with the corner
       capacitance and the kit's via resistance (T11b)
     - working tree on ``6f3d75a``
     - final DEF
     - +0.535 (sign-off's extraction)
     - 0
     - +0.046, then +0.059
     - -
     - 0
     - -
     - ``release_3_0.rst``
   * - R11 release 3.0 (S22 in the working tree, then the release run S23 from a clean
       checkout: the same DEF)
     - ``50eac7d``, ``cf773a6``
     - GDS and views
     - +0.962
     - 0
     - +0.055
     - 1,319 tracks on 798 edges
     - 0
     - 1.16
     - ``release_3_0.rst``
   * - T12 the first layout of the three fixes after S23 (S24 in the working tree); 62,714
       cells, over the ceiling, from the flow's repair of test-mode paths
     - ``54c947f``
     - GDS
     - +0.450 (a lockup latch borrows time at 0)
     - 0
     - +0.070
     - 1,105 tracks on 702 edges
     - 0
     - 1.17
     - ``release_3_0.rst``
   * - R12 release 3.0 with the three fixes (release run S25 in a clean checkout)
     - ``c371a1f``
     - GDS and views
     - +0.649
     - 0
     - +0.059
     - 858 tracks on 557 edges
     - 0
     - 1.16
     - ``release_3_0.rst``
   * - T13a to T13c the synchronous FIFO clear: T13a with the write side shown full and
       ``head_data`` cleared, 62,422 cells; T13b without both, 62,008 cells; T13c also without
       the clear's test-mode bypass, 61,892 cells (the ceiling is 62,000)
     - working trees on ``182b37e``
     - final DEF
     - T13c: +0.946 (sign-off's extraction)
     - 0
     - T13c: +0.052
     - T13c: 1,359 tracks on 856 edges
     - 0
     - 1.16
     - ``release_3_0.rst``
   * - R13 release 3.0 with the synchronous FIFO clear (release run S26 in a clean checkout;
       the same DEF as T13c)
     - ``efa1c81``
     - GDS and views
     - +0.946
     - 0
     - +0.052
     - 1,359 tracks on 856 edges
     - 0
     - 1.16
     - ``release_3_0.rst``
