IJsselmeer-ROC integration notes
================================

IJsselmeer-ROC is delivered as a whole chip, ``ijroc``, with its 84-pad ring, seal ring and
fill on a square die of 2,870 um. The pads are wire-bonded, the chip runs from a 1.2 V core
supply and the I/O ring's own supply, and it has no analog pins. These notes collect what the
board designer, the integrator and the test engineer need from it. What the chip does at its
pins is defined in the *IJsselmeer-ROC interface*, and the reasons behind the numbers are in
the *IJsselmeer-ROC specification*.

Die and pads
------------

The core is 2,109.6 um by 2,105.5 um, with its lower left corner at (380.16, 381.78) um. Each
edge holds 21 pads between two corner cells, and the gaps are closed with the kit's I/O filler
cells. The pad cells stand 140 um in from the die edge and are 180 um deep. Outside each pad
cell sits a 70 x 70 um bond pad (``bondpad_70x70``) on TopMetal2, centred 105 um from the die
edge, with the seal ring beyond it.

The pad order is the one the interface gives in its section Pads, and the pad ring script
places it in that order. Counting from the southwest corner, the west and east edges run south
to north and the north and south edges west to east. Bit 0 of every bus comes first. The
generated *Pad order* table gives every pad with its cell and the centre of its bond pad as
the final layout places it, at a pitch of 105 um in run R5. ``make pad-order`` writes it from
the final DEF, and ``make pad-order-check`` compares it with the interface.

.. list-table:: Signal pads
   :header-rows: 1

   * - Pads
     - Dir
     - Edge
     - Cell
     - Clock
     - In shift mode
   * - ``sensor0_frame``, ``sensor0_data[7:0]``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - link_clk
     - bits 3:0 feed chains 0 to 3, the rest are held low
   * - ``sensor1_frame``, ``sensor1_data[7:0]``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - link_clk
     - bits 3:0 feed chains 4 to 7, the rest are held low
   * - ``sensor2_frame``, ``sensor2_data[7:0]``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - link_clk
     - bits 3:0 feed chains 8 to 11, the rest are held low
   * - ``sensor3_frame``, ``sensor3_data[7:0]``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - link_clk
     - bits 3:0 feed chains 12 to 15, the rest are held low
   * - ``out_valid``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - link_clk
     - toggles with group 3, not compared
   * - ``out_data[15:0]``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - link_clk
     - bit c is the output of chain c
   * - ``core_clk``, ``link_clk``, ``test_clk``
     - in
     - south, west end
     - ``sg13g2_IOPadIn``
     -
     - only ``test_clk`` is used
   * - ``core_rst_n``, ``link_rst_n``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - async
     - held high
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - spi_sclk
     - ``spi_cs_n`` held low
   * - ``spi_miso``
     - out
     - south
     - ``sg13g2_IOPadOut16mA``
     - spi_sclk
     - toggles with group 3, not compared
   * - ``test_mode``, ``scan_en``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - static
     - high
   * - ``bist_start``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - async
     - held low
   * - ``bist_done``, ``bist_fail``
     - out
     - south
     - ``sg13g2_IOPadOut16mA``
     - core_clk
     - toggle with group 3, not compared

The output pads are timed into 8 pF, which the 16 mA cell drives in about 4 ns at the slow
corner. Inputs are timed as driven by an x8 buffer of the cell library.

Supplies and bonding
--------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pad cell
     - Pads
     - West
     - North
     - East
     - South
     - Feeds
   * - VDD, 1.2 V
     - ``sg13g2_IOPadVdd``
     - 6
     - 2
     - 1
     - 1
     - 2
     - core ring, grid, cells and SRAMs
   * - VSS
     - ``sg13g2_IOPadVss``
     - 6
     - 1
     - 2
     - 1
     - 2
     - core ring, grid, cells and SRAMs
   * - IOVDD, 3.3 V
     - ``sg13g2_IOPadIOVdd``
     - 3
     -
     -
     - 1
     - 2
     - pad ring
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 2
     -
     -
     - 1
     - 1
     - pad ring

The voltages are the nominal ones of the kit's typical corner. Timing is checked at 1.08 V
and 125 C (slow) and at 1.32 V and -40 C (fast), with the I/O supply at 3.0 V and 3.6 V.

Every supply pad must be bonded, because the static IR analysis feeds the core from all six
VDD and six VSS pads. The core ring runs on TopMetal1 and TopMetal2 with lines
10 um wide and 5 um apart, 9 um outside the core, and each VDD and VSS pad joins it directly.
Inside the ring, TopMetal1 and TopMetal2 straps 4 um wide at a 75.6 um pitch feed the Metal1
rails, and Metal5 straps cross the SRAMs' supply pins. The pad ring takes its own supplies by
abutment from the IOVDD and IOVSS pads.

In release 3.0 at 135 MHz (sign-off run S23 on layout R11) the functional workload draws
45.2 mW, 27.4 mW of it in the core, about as much as release 2.3 at 115 MHz, since the SRAM
read registers now load only on reads; releases 1.0 and 1.1 drew 70.8 mW and 53.1 mW before
three quarters of the registers went behind clock gates in release 2.0. The static drop at
that power is 0.23% on VDD and 0.20% on VSS. At 1.25 times each mode's power the project's IR
check reads 0.28% and 0.25% in func and 0.39% and 0.35% in shift (43.1 mW of core power),
against 2%. The shift workload's
power is not lowered by the gates, since test mode opens all of them. The SRAMs' share of the power
rests on the kit's abstract models and is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Period (ns)
     - Mode
     - Sinks
   * - ``core_clk``
     - south, first from the west
     - 135 MHz (release 2.3: 115 MHz)
     - 7.407 (8.695)
     - func
     - lanes, bank controllers, frame table, framer, registers, BIST
   * - ``link_clk``
     - south, second
     - 50 MHz
     - 20
     - func
     - link receivers, output link
   * - ``spi_sclk``
     - south, eighth
     - 10 MHz
     - 100
     - func
     - SPI shift register and its toggles
   * - ``test_clk``
     - south, third
     - 80 MHz
     - 12.5
     - shift
     - shift phase generator
   * - ``shift_clk0`` to ``shift_clk3``
     - generated from ``test_clk``
     - 20 MHz
     - 50
     - shift
     - scan flops of groups 0 to 3

The three functional clocks are asynchronous to each other, and every crossing between them
goes through a synchronizer or a FIFO with Gray pointers. ``test_clk`` may run in functional
mode, where the phase generator is held clear. ``core_clk`` and ``link_clk`` must run while a
reset is held and for 3 cycles after it. ``spi_sclk`` need not run outside SPI frames.

The sensor links are system-synchronous to ``link_clk``. Sensor data may change between 2 ns
and 11 ns after a rising edge at the ``link_clk`` pad. ``out_data`` and ``out_valid`` are valid
from 12 ns after a rising edge until the next one, into 8 pF. The SPI inputs and ``spi_miso``
get 40 ns each way against the ``spi_sclk`` pad. ``spi_miso`` changes on the rising edge of
``spi_sclk``, one edge later than a standard mode 0 slave, as the interface's section SPI
describes.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted
     - Released
     - Minimum low
     - Clears
   * - ``core_rst_n``
     - asynchronously
     - through a two-flop synchronizer in each domain it clears
     - 200 ns
     - the whole core, the configuration, counters, BIST status and the link side of every
       FIFO
   * - ``link_rst_n``
     - asynchronously, but on the FIFOs' core side from the second or third ``core_clk`` edge
       after the pad falls (release 3.0)
     - through a two-flop synchronizer in each domain it clears
     - 200 ns
     - the receivers, the output link and the core side of every FIFO
   * - ``spi_cs_n`` high
     - asynchronously
     - with ``spi_cs_n`` low
     -
     - the SPI bit counter and shift register, which ``core_rst_n`` also holds clear until
       ``spi_cs_n`` has been high after it (release 3.0)

Both resets may be held and released together or one at a time. The 200 ns cover a request
and its answer crossing between the core and link domains while the reset is held. After a
release the receivers are running from the fifth rising edge of ``link_clk``, and the first
SPI frame may start 1 us after ``core_rst_n`` rises. A link reset keeps the configuration and
the buffered frames, and the frame it cuts on the output link is sent again from its header.
The specification's section Resets gives the full effects.

In test mode the reset synchronizers are bypassed, and both reset pads act directly on the
flops. They must stay high while the shift clocks run.

Registers
---------

The registers are reached over the SPI port, a mode 0 slave with 7-bit addresses and 16-bit
data. The interface's sections SPI and Registers give the frame formats, the register map with
reset values, and the outcome where requests meet on one register. A read of ``ID`` is the
usual first check on a new board. ``CONTROL`` enables the lanes, ``TIMEOUT`` sets how long a
frame waits for a silent lane, and ``BIST_STATUS`` repeats the self-test result.

Memory self-test
----------------

The chip tests its ten SRAMs with March C-, one bank pair or the frame-table pair at a time,
so the supply current stays near that of normal operation.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Timing
     - Use
   * - ``bist_start``
     - in
     - asynchronous, through a two-flop synchronizer into ``core_clk``. High for at least two
       core cycles, and low for at least two before it rises again
     - a rising edge starts the test, as does a high level when ``core_rst_n`` is released
   * - ``bist_done``
     - out
     - ``core_clk``, static once set
     - high when the test has ended
   * - ``bist_fail``
     - out
     - ``core_clk``, static once set
     - high if any memory failed, valid with ``bist_done``

The procedure is:

#. Run ``core_clk`` and release both resets with ``test_mode`` low. Stop the sensor traffic,
   because the test takes over the memories and leaves their contents undefined.
#. Raise ``bist_start``. Take it low again before the core reset of the last step, because a
   high level at the release of ``core_rst_n`` starts the test again.
#. Wait for ``bist_done``. The test takes 34,620 core cycles in release 3.0, about 0.26 ms
   at 135 MHz (the testbench's ``bist`` run measures 256 us), and 23,100 in release 2.3,
   0.2 ms at 115 MHz.
#. Read ``bist_fail``. ``BIST_STATUS`` gives the same result and the failing memory group.
#. Pulse ``core_rst_n`` before functional use. The reset clears ``bist_done``, ``bist_fail``
   and ``BIST_STATUS``.

The self-test runs in functional mode. While ``test_mode`` is high the SRAMs are not accessed
at all. The status pins are constrained as multicycle paths of four ``core_clk`` periods,
since the tester reads them long after they settle.

Test mode and scan
------------------

All 10,029 flip-flops outside the shift phase generator are scan flops, and the generator's
two flops, the lockup latches and the latch inside each clock gate cell are the only storage
outside the chains. The scan flops form
four shift groups. Group
g holds lane g and its bank controller, plus a share of the common logic that balances the
groups within 2% of their mean. Group 0 takes the configuration registers, group 1 the frame
table, group 2 the framer, and group 3 the output link, the BIST controller, the SPI slave and
the reset synchronizers.

The phase generator is a two-flop Johnson counter on ``test_clk``, held clear while
``test_mode`` is low. It makes four shift clocks of 50 ns, a quarter period apart, so that the
four groups never switch together. Numbering the rising edges of ``test_clk`` from 1 once
``test_mode`` is high, group g shifts on edges g + 1, g + 5, g + 9 and so on.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Rises at (ns of the 50 ns shift)
     - ``test_clk`` edges
     - Chains
     - Scan inputs
     - Scan outputs
   * - 0
     - ``shift_clk0``
     - 0
     - 1, 5, 9, ...
     - 0 to 3
     - ``sensor0_data[3:0]``
     - ``out_data[3:0]``
   * - 1
     - ``shift_clk1``
     - 12.5
     - 2, 6, 10, ...
     - 4 to 7
     - ``sensor1_data[3:0]``
     - ``out_data[7:4]``
   * - 2
     - ``shift_clk2``
     - 25
     - 3, 7, 11, ...
     - 8 to 11
     - ``sensor2_data[3:0]``
     - ``out_data[11:8]``
   * - 3
     - ``shift_clk3``
     - 37.5
     - 4, 8, 12, ...
     - 12 to 15
     - ``sensor3_data[3:0]``
     - ``out_data[15:12]``

Each shift clock is high for 25 ns. Each group has a clock mux for every functional clock it
holds, and in test mode the mux passes the group's shift clock. ``test_mode`` also opens every
clock gate, bypasses the reset synchronizers, holds the SRAM enables low and switches
``out_data`` to the chain outputs. The gated registers keep their own load conditions, so an
open gate changes nothing for them. The region buffer rows and addresses have none, so they
load at every shift clock edge, and a region waiting in a lane's buffer is lost in test mode.
Stop the sensor traffic and let the lanes drain before ``test_mode`` rises.

Chains
~~~~~~

There are 16 chains, four a group, balanced within one flop. Chain c shifts in from
``sensor(c/4)_data[c%4]`` and out on ``out_data[c]``. The chains are stitched by location after
global placement, so their lengths and crossings follow the layout. The table below is the
stitching report of layout R7, release 2.0's. Release 1.0's R5 had the same lengths and
crossings, on chains 7, 8 and 15.

===== ===== =================== ================ ====== ====================================
Chain Group Scan in             Scan out         Length Crossings
===== ===== =================== ================ ====== ====================================
0     0     ``sensor0_data[0]`` ``out_data[0]``  627    none
1     0     ``sensor0_data[1]`` ``out_data[1]``  627    none
2     0     ``sensor0_data[2]`` ``out_data[2]``  627    none
3     0     ``sensor0_data[3]`` ``out_data[3]``  627    none
4     1     ``sensor1_data[0]`` ``out_data[4]``  627    1 to 0, 0 to 1 (25 flops of group 0)
5     1     ``sensor1_data[1]`` ``out_data[5]``  627    none
6     1     ``sensor1_data[2]`` ``out_data[6]``  627    none
7     1     ``sensor1_data[3]`` ``out_data[7]``  627    none
8     2     ``sensor2_data[0]`` ``out_data[8]``  627    none
9     2     ``sensor2_data[1]`` ``out_data[9]``  627    none
10    2     ``sensor2_data[2]`` ``out_data[10]`` 627    none
11    2     ``sensor2_data[3]`` ``out_data[11]`` 627    2 to 1, 1 to 2 (35 flops of group 1)
12    3     ``sensor3_data[0]`` ``out_data[12]`` 627    none
13    3     ``sensor3_data[1]`` ``out_data[13]`` 626    none
14    3     ``sensor3_data[2]`` ``out_data[14]`` 626    none
15    3     ``sensor3_data[3]`` ``out_data[15]`` 626    3 to 2, 2 to 3 (15 flops of group 2)
===== ===== =================== ================ ====== ====================================

Each crossing has one lockup latch, six in all. A length counts flip-flops only, since a
lockup latch holds a bit within a shift and adds no shift. Filling the longest chain takes 627
shifts, 31.4 us at 20 MHz.

Where a group has more flops than its four chains take, the surplus runs through one chain of
a neighbouring group, entering and leaving through a lockup latch. Only two kinds of crossing
are allowed:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Latch open while
     - Cell
   * - forward, group g to g + 1
     - the sender's clock is low
     - ``sg13g2_dllrq_1``
   * - backward, to any earlier group
     - the sender's clock is high
     - ``sg13g2_dlhrq_1``

A forward latch opens 25 ns after the sender's edge and so holds the old bit through the
receiver's edge 12.5 ns after the sender's. A forward crossing that skipped a group would let
the new bit through at or before the receiver's edge, which is why the stitching refuses it
and the chain check in CI fails on it. A backward crossing has at least 12.5 ns of hold margin.
The latches are named ``scan_chain<c>_lockup<n>`` in the netlist.

Shift timing at the tester
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group's pins are timed against that group's shift clock. The tester changes a group's
scan inputs 12.5 ns after the group's rising edge and holds them for the rest of the 50 ns
shift. The scan outputs of a group are valid from 12.5 ns after its rising edge until its next
one. The other pins that shift mode times belong to group 3, with ``spi_mosi`` and
``spi_cs_n`` timed like scan inputs and ``out_valid``, ``spi_miso``, ``bist_done`` and
``bist_fail`` like scan outputs. ``core_rst_n``, ``link_rst_n`` and ``bist_start`` are
held, and their paths are bounded by 12.5 ns.

A shift test goes as follows:

#. With ``test_clk`` stopped, set ``test_mode`` and ``scan_en`` high, hold both resets high,
   ``spi_cs_n`` low, ``bist_start`` low, and every sensor pin not used for scan low.
   ``spi_cs_n`` must be low because it clears the SPI shift register, which lies in the
   chains. ``core_clk``, ``link_clk`` and ``spi_sclk`` are not used and may stay low.
#. Run ``test_clk`` at 80 MHz. The first rising edge after ``test_mode`` rose clocks group 0.
#. Drive and compare each group on its own phase as above.
#. To leave, stop ``test_clk``, take ``scan_en`` and ``test_mode`` low, and reset both domains
   with ``core_clk`` and ``link_clk`` running before functional use.

A group clock mux passes any level difference between its two inputs as an edge. Where the
chip's state must survive a visit to test mode, ``test_mode`` therefore rises only while
``core_clk`` and ``link_clk`` are high, and falls only while both are low and the phase
generator is back in its clear state, after a rising edge of ``shift_clk3``. The ``test_mode``
run of the testbench keeps a stored frame through test mode this way.

In test mode only shift is constrained. Capture with ``scan_en`` low is not timed, so the
chains serve the chain test rather than a set of capture patterns.

Constraints by mode
-------------------

The constraints hold both modes in one file, ``constraints/ijroc.sdc``, which takes its mode
from the sign-off run. The flow reads it in a third mode in which both clock families exist
and are physically exclusive, so that placement and repair see the shift paths beside the
functional ones. Every mode has 50 ps of hold uncertainty, a 5% early and late derate on
cells and nets, an x8 buffer driving every input and 8 pF on every output.

.. list-table::
   :header-rows: 1

   * - Item
     - func
     - shift
   * - clocks
     - ``core_clk``, ``link_clk``, ``spi_sclk``, ``test_clk``
     - ``test_clk``, and ``shift_clk0`` to ``shift_clk3`` generated at the group clock muxes
   * - setup uncertainty
     - 3% of each period
     - 0.375 ns on ``test_clk``, 1.5 ns on the shift clocks
   * - case analysis
     - ``test_mode`` and ``scan_en`` at 0
     - ``test_mode`` and ``scan_en`` at 1
   * - crossings
     - one core_clk period (7.407 ns) maximum delay between the functional clocks, no hold
       check
     - none
   * - sensor pins
     - 11 ns maximum and 2 ns minimum input delay on ``link_clk``
     - 12.5 ns on the group's shift clock
   * - ``out_data``, ``out_valid``
     - 8 ns maximum and 0 minimum output delay on ``link_clk``
     - 37.5 ns on the shift clock of the chain's group, ``out_valid`` on group 3
   * - SPI
     - 40 ns input and output delay on ``spi_sclk``
     - 12.5 ns in and 37.5 ns out on ``shift_clk3``
   * - ``core_rst_n``, ``link_rst_n``, ``bist_start``
     - 7.407 ns maximum delay, no hold check
     - 12.5 ns maximum delay, no hold check
   * - ``bist_done``, ``bist_fail``
     - 0 ns output delay on ``core_clk``, four cycles for setup
     - 37.5 ns on ``shift_clk3``

Every exception carries its reason in the file.

Hand-off views
--------------

``build/`` holds every result, and each rebuilds from the checkout with the installed tools.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make gds``
     - ``build/flow/ijroc.gds``, the routed chip with seal ring and fill
   * - ``make final-def``
     - ``build/flow/ijroc.def``, the DEF the GDS was streamed from
   * - ``make routed-netlist``
     - ``build/flow/ijroc_final.v``, the scan-inserted netlist of the final layout
   * - ``make views``
     - in ``build/flow/views``, the GDS, the LEF abstract with the bond pads, the netlist
       with and without supply pins, the SDC of each mode, and a Liberty model and SPEF for
       each of the slow, typical and fast corners
   * - ``make pad-order``
     - the *Pad order* table, from the final DEF
   * - ``make spare-list``
     - ``doc/spare_cells.rst``, the spare cells with their places, clusters and tie cells,
       and for each cluster its nearest free clock leaf and reset buffer; ``make views``
       writes the same list as ``build/flow/views/ijroc_spares.rst``
   * - ``make signoff``
     - the whole flow to GDS, then the sign-off command, whose reports land in
       ``build/signoff/ijroc``, and the project's own checks, which leave the static IR
       reports of both modes in ``build/ir``
   * - ``make mode-reports``
     - ``build/reports/timing_by_mode.txt``, the worst setup and hold ends of each mode from
       the sign-off run

The Liberty models are written in functional mode. Without further settings their SPEF comes
from the router's own extraction, with one nominal set of rules for all three corners.
``VIEWS_SPEF_FROM`` names a folder of sign-off's parasitics of the same DEF instead, which
gives each corner its own. The chain report of the layout is
``build/flow/reports/ihp-sg13g2/ijroc/base/scan_chains.txt``, and ``make scan-check`` traces
the chains in the DEF against it.

Spare cells
-----------

Since release 2.1 the core holds 612 spare cells in 36 clusters of 17, for fixes made by
metal and via masks alone (specification, section Spare cells). Their inputs are tied, their
outputs are open and their flip-flops are held in reset, so they change no function, timing
path or clock. In the netlist and the GDS they appear as ordinary kit cells named
``spare_cNN_CELL_K``, with their tie cells ``spare_cNN_tielow`` and ``spare_cNN_tiehigh``.
A metal-only change keeps every base layer, which sign-off's frozen check can hold against
the release's final DEF, and takes its cells from the cluster nearest the logic it changes.

Open items
----------

The chip is not signed off. The whole sign-off run S23 of release 3.0 ends open with one
check under the pending list, a fault of the sign-off command that the pad ring meets: it
counts the signal ports on the bond pads' TopMetal2 as routing above Metal5, and the
project's own check finds no routed signal or clock wire above Metal5. Every other check of
the command, and every check of the project, passes on R11. Release 2.3 (S21) and release 2.1
(S16) ended the same way. Releases 1.0 and 1.1 ended open
with the same row alone, and release 2.0 with it and the mutant bar.
