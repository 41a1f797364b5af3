R4: the 53% outline, the shift clock tree and the core ring
===========================================================

R4 is the frozen RTL (``b161daa``) laid out on the outline that the specification fixes at
RTL freeze, a die of at most 8.26 mm2. The flow from ``94c03da`` to ``a984757`` changed the
die, the strip beside the frame tables, the core ring, the clock tree of the shift groups
and the ECO's hold margin, one at a time, each judged at global route or on the routed
chip with sign-off's slack and electrical checks.

Outline
-------

The die went from 2,900 to 2,870 um (8.237 mm2), and the core to 2,109.6 x 2,105.5 um, where
the cells and SRAMs fill 53.2%. The floorplan kept its structure: the bank column flush with
the east edge, the frame tables across the framer, the lanes by their pads.

On the smaller core with the old 80 um strip between the frame tables and the bank column,
global routing ended with 169 edges over the derated capacity, 93 of them on Metal2 in one
patch at the southeast corner of the lower table::

    [INFO GRT-9010] 169 gcell edges exceed the adjusted capacity by 254 tracks; all have free tracks.
    ('Vertical', 1600, 1200) 93        (edges by 100 um tile, x and y)

The nets there are the framer's and the bank controllers' (385 and 273 of the tile's net
counts), on their way down to lane 1's channel mouth, which the lower table closes to the
west. So the strip itself was too narrow for the wires from the framer to the south
channels. With 130 um the same run ended with 55 edges, none over by more than one track,
and the finished R4 with 35.

Core ring
---------

The own TopMetal2 check failed on R3 and on the first R4 run at the same two places::

    FAIL  4.950 um between wide TopMetal2 lines over 60.7 um at (300.00, 380.04)
    FAIL  4.950 um between wide TopMetal2 lines over 60.7 um at (2509.26, 380.04)

These are the 13 um joints from the core ring to the first pad of the west and east rows.
That pad sits at the height of the ring's south side, and the grid generator moved its VDD
joint up to 4.95 um from its VSS joint. Joining the pads on TopMetal1 alone changed nothing,
since the joints keep the ring's horizontal layer. With the ring 9 um off the core instead of
4.5 the two joints stand 8.3 um apart, and the check passes on the final GDS. A trial with
Metal5 straps over the rows stopped with PDN-0179, as the specification explains.

Shift clock tree
----------------

The own clock check read 4.48 to 4.89 ns of insertion delay for the shift clocks on R3. A
traced path from the test_clk pad, at the slow corner, puts the earliest register of group 0
at 3.040 ns::

     0.152  ^ test_clk (in)                          0.395 ^ test_clk_root/X
     0.707  ^ phase_0/Q     1.437 ^ g_group[0].u_core_clk_mux/A1     1.638 mux/X
     3.040  ^ u_config_registers.g_copy[2].control_copy[3]/CLK

``report_clock_latency`` gave a source latency of 1.437 ns for the generated clock and a
network latency of 3.040 ns, which already starts at the pad, and the script added the two.
It now reads the arrival at every register clock pin, and a case that slows the test_clk pad
by 3.5 ns shows the pad counted once.

The skew was real. A shift group takes registers from its core_clk, link_clk and (group 3)
spi_sclk subtrees, which the tree builder balances apart, and the link_clk subtrees ended
about 0.4 ns early. A delay cell behind each link_clk mux brought groups 0 to 2 level; on the
first routed R4, group 3 then read 0.889 ns, its SPI registers 0.85 ns early, and a longer
delay cell behind the SPI mux closed that.

ECO margin
----------

With the ECO repairing to 30 ps by its own extraction, sign-off read +0.011 ns of hold at the
fast corner on A_DIN[34] of lane 2's banks. The ECO now repairs to 50 ps, which took six
delay cells, and sign-off reads +0.037 ns.

Results
-------

Figures at the slow corner for setup and insertion delay, at the fast corner for hold. R3
figures are S3's and the own checks' on R3, R4 figures are from sign-off's slack and
electrical checks and the own checks on the final R4 (``a984757``).

============================== ================= ========================
Figure                         R3                R4
============================== ================= ========================
die                            2,900 um          2,870 um, 8.237 mm2
utilization                    51.7%             53.2%
global-route edges over        225               35
router violations              0                 0
setup, flip-flop paths         met               met
hold, func                     +0.030 ns         +0.037 ns
hold, shift                    (not recorded)    +0.092 ns
core_clk insertion, skew       2.69, 0.38 ns     2.52, 0.24 ns
shift insertion, slow          4.48 to 4.89 (*)  2.99 to 3.16 ns
shift skew, slow               up to 0.72 ns     0.27 to 0.39 ns
shift skew, fast               up to 0.28 ns     0.10 to 0.15 ns
TopMetal2 closest wide pair    4.95 um           passes (8.3 um)
IR at 1.25 times, func         (not measured)    0.52% VDD, 0.47% VSS
IR at 1.25 times, shift        (not measured)    0.35% VDD, 0.32% VSS
standard cells                 55,257            55,398
============================== ================= ========================

(*) the script's double count; the traced figures are 3.04 to 3.33 ns.

Nothing failed on R4 in these checks. The whole sign-off run on R4 is in
``signoff_whole_runs.rst``.
