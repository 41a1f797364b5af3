First full synthesis and the hits-per-cycle parameter
=====================================================

Run on commit ``724b0d6`` (RTL as committed, synthesis script of ``acf9bc8``), flat, slow
corner, four threads. The cell counts include the 84 pad cells and the ten SRAMs.

.. list-table::
   :header-rows: 1

   * - Hits per cycle
     - Cells
     - Registers
     - Estimated worst slack (ns)
   * - 1
     - 40,361
     - 9,263
     - +0.67
   * - 2
     - 40,635
     - 9,263
     - +0.08
   * - 3
     - 41,071
     - 9,263
     - +0.56

The parameter moves the count by only about 120 cells a lane, because the lane is mostly
registers (the two 264-bit region buffers alone hold 528 flops). One hit a cycle comes
nearest the planned 31,000 cells, and it still reads out a 32-hit region in about 35 core
cycles against 75.9 between regions at the full rate, so it was set in ``a420849``. The
chip stays 30% above the plan. The locked ceiling of 62,000 cells holds.

The count then rose with the trailer queue of ``0ee1f4c`` (about 900 cells a lane,
see ``lane_trailer_queue.rst``) and with scan.
