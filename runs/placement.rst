First placements on the designed floorplan
==========================================

P1 placed the full chip on the 2,750 um die with the pad ring in the interface's order, the
eight banks in facing pairs along the east core edge and the lanes in their regions.
Utilization came to 53.3%. Setup at the slow corner missed by 1.74 ns (TNS -27.5 ns), every
failing path ending in the framer's ECC error counters::

    u_core.g_lane[1].u_bank_controller.read_data[4] -> u_core.u_output_framer.frame_corrected[0]

The framer decoded the SEC-DED word and counted its errors in the same cycle as the SRAM read
register. The framer now registers the syndrome first and counts a cycle later. P2 on that RTL
met setup with +0.44 ns; the worst paths were the bank controller's ``admit`` (7.73 of
8.17 ns) and the SRAM read registers (+0.47 ns), both within the plan's margin.

A global-route trial on P2 put 28 gcell edges over the derated capacity, all with free
tracks, all at the west mouths of the bank channels. Hold before the tree was -0.64 ns into
the frame-table SRAM inputs, which the tree and hold repair later cleared.

Two floorplan faults were fixed on the way. The core's corner must lie on the site and row
grid (0.48 by 3.78 um) or the tracks miss the cells, and the grid build failed with Metal5
straps over the rows in three variants (PDN-0179, or Metal1 rails left without vias), so
Metal5 now carries supply only over the SRAMs. That departs from the plan and stays open.
