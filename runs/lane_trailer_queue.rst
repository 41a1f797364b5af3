Lane FIFO overflow behind closely spaced trailers
=================================================

The top-level bench's ``framing`` run failed on ``4e996a0``: with 32 empty frames closed by
trailers two link cycles apart, frame 16 came out with lane 0 missing. The lane held one
trailer at a time, and a second trailer read from the FIFO before the first had reached
the selector overwrote it. ``724b0d6`` made the assembler hold a trailer at the FIFO head
while the previous one was still on its way, and all twelve runs passed.

That fix moved the fault rather than removing it. In sign-off's coverage build
(simulator seed 1, no bench seed) the ``mixed`` run stopped at 3,833 ns::

    %Error: link_receiver.v:91: Assertion failed in ijroc_tb.dut.u_core.g_lane[0].u_lane.u_receiver: lane FIFO overflow

A trailer waited until the dense region before it had been read out and packed (up to 42
core cycles at one hit a cycle), and every byte behind it waited in the 16-entry FIFO.
Trailers every two link cycles also cost 5 core cycles each against 4.6 available.

Fix in ``0ee1f4c``: the selector queues up to 16 trailers and cut regions, each with the
number of regions ahead of it. A trailer leaves once those regions are out, at most one
every 4 core cycles, which the bank controller's two-deep close queue needs. A region is
decided only when nothing queued ahead of it is left.

.. list-table::
   :header-rows: 1

   * - Lane alone, slow corner
     - Cells
     - Registers
     - Estimated slack (ns)
   * - before (one trailer slot)
     - 5,705
     - 1,419
     - +2.59
   * - after (16-entry queue)
     - 6,602
     - 1,611
     - +0.93

After the fix the lane bench passes sustained trailers two link cycles apart, trailer
runs behind 32-hit and 21-run regions, and a stress run at a 17 ns core clock. The top
bench passes all twelve runs for bench seeds 1 to 6 and for simulator seeds 1 to 5 without
a bench seed. An eight-entry queue saved about 440 cells a lane but let trailers back up
into the FIFO (peak 7 of 16), so it was not taken.
