Scan insertion
==============

SC1 swapped every flop but the Johnson counter for its scan twin at the floorplan and
stitched 16 chains after global placement, on ``01e08d6``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without scan
     - With scan
   * - Registers
     - 10,031
     - 10,029 scan, 2 plain
   * - Repair buffers
     - 6,282
     - 8,429 (the scan_en tree is about 1,650)
   * - Cell area (mm2)
     - 0.847
     - 1.010
   * - Utilization on the 2,750 um die
     - 54.6%
     - 58.8%
   * - Setup WNS, func
     - +0.47
     - +0.39

Chains are 627 or 626 flops. The surplus of each group crosses only to a neighbour, one
chain per boundary, through six lockup latches. The chain check traces every chain in the
DEF, and the shift simulation passes alternating data, a walking one and the exact length
on every chain.

Two findings changed the design. The SRAM enables toggled on nine of the ten memories
during shifting, writing the arrays every other shift, so the wrappers now hold them low in
test mode (``4bc4f7d``). And scan took utilization to 58.8% against the 53% target, so the
die grew to 2,900 um for R1.
