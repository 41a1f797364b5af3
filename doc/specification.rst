IJsselmeer-ROC specification
============================

IJsselmeer-ROC is the readout chip at one end of a half-stave. It takes fired 16x16-pixel
regions from four monolithic sensors over 8-bit, 50 MHz links, encodes each region in the
shortest of three forms, adds an 8-bit SEC-DED check to each 56-bit word, stores the words
by frame in eight 512x64 SRAMs and sends complete frames over a 16-bit, 50 MHz output link.
The chip is built in IHP SG13G2 as one flat level, ``ijroc``, with its 84-pad ring, a core
clock of 135 MHz (release 3.0; release 2.3 is the 115 MHz grade) and about 50,000 standard
cells. We keep it flat because a design of this
size places and routes quickly, and one clock tree is the simplest way to hold a single
insertion-delay cap and skew limit over the whole die. The four lanes are kept apart by
placement regions.

What is seen at the pads and in the registers (bit formats, register map, output frame) is
defined in the *IJsselmeer-ROC interface*. This document explains how the chip does it and
derives the sizes and margins.

Data path
---------

Each sensor link feeds its own lane, and lane k owns banks 2k and 2k+1.

================== =========== =============================================================
Unit               Clock       Function
================== =========== =============================================================
link receiver      link_clk    registers the sensor pins, finds records, writes bytes into a
                               16-entry, 10-bit asynchronous FIFO with Gray pointers
region assembler   core_clk    two 264-bit buffers (address and bitmap), one filling while
                               the other is read out
hit readout        core_clk    extracts N hit addresses a cycle with priority encoders, and
                               one row run a cycle
encoding selector  core_clk    compares the three lengths, commits the choice, forms the
                               header, queues trailers in link order
word packer        core_clk    appends fields to a 56-bit word, adds the check byte
bank controller    core_clk    one per lane in the channel between its two SRAMs, writes
                               words, reads them for the framer, registers the read data
frame table        core_clk    two 256x32 SRAMs with each frame's start pointer, word count
                               and region counts
output framer      core_clk    sends frames in order, corrects words on read, cuts them into
                               16-bit beats
output link        link_clk    8-entry asynchronous beat FIFO, registered ``out_data`` and
                               ``out_valid``
SPI and registers  spi_sclk,   mode 0 SPI, triplicated configuration registers, status
                   core_clk    counters
BIST controller    core_clk    March C- on the ten SRAMs, one group at a time
clock and reset    all         reset synchronizers, clock gates, shift clock muxes, shift
                               phase generator
================== =========== =============================================================

Region path
~~~~~~~~~~~

The receiver writes each byte of a record into its FIFO with two bits that mark the record
boundaries. The core reads the FIFO 2.3 times faster than the link fills it, and the
assembler always has a free buffer, so the FIFO only holds the few bytes in flight through
the pointer synchronizers.

The assembler counts the hits and the runs of each pixel row while the row's second byte is
written. A run starts at each hit pixel whose lower-numbered neighbour is empty, so the run
count of a row is the popcount of ``row & ~(row << 1)``. The three lengths are 16 + 8h,
16 + 12r and 272 bits, and the selection rules reduce to comparisons of h against 32, r
against 21 and 2h against 3r. A region costs at most 272 bits.

The commit budget is 6 core cycles from the FIFO read of the last bitmap byte, and we plan
4 of them:

===== ==================================================
Cycle Step
===== ==================================================
1     write the last byte, count its row's hits and runs
2     add the row counts into the region totals
3     compare the three lengths, form the header
4     commit the encoding, decide admission
===== ==================================================

The two spare cycles are kept for timing repair. An assertion in the lane checks the limit
of 6 cycles in all simulations.

After the commit the readout extracts only the chosen form. The 256-bit search is split into
a find-first within each row and a find-first across rows, registered between the two,
because a 256-input priority encoder does not fit in one 8.7 ns cycle. With N = 1 an address
list of 32 hits takes 32 cycles, a run list of 21 runs takes 21 cycles and the raw form takes
8 fields of 32 bits. With the header and the pipeline, the worst region (32 isolated hits) is
packed about 42 core cycles after its last byte left the FIFO. At the full input rate a new
region arrives every 33 link cycles, which is 660 ns or 75.9 core cycles, so the second
buffer is always free before the next region starts.

N is the sizing parameter of the hit readout (1 to 3), planned at 2. The first full synthesis
gave 40,361 cells at N = 1, 40,635 at N = 2 and 41,071 at N = 3, with 9,263 registers in
each, so we chose N = 1 as the value nearest the planned 31,000. That is still 30% over the
plan. The count is recorded at every synthesis, and the sign-off ceiling of 62,000 cells
holds.

Packer loop
~~~~~~~~~~~

The packer takes one field of up to 32 bits a cycle. Its only recurrence is the 6-bit bit
offset, which becomes ``offset + length``, or ``offset + length - 56`` when that reaches 56.
Both sums are formed in parallel from the registered offset and a registered field length,
and a 2-to-1 mux selects one, so the loop is about 10 gate levels against the 20 to 25 that
fit in a core cycle. The barrel shift that places the field is driven from the registered
offset and lies outside the loop. A word is emitted when the offset wraps. Since a field is
at most 32 bits, at most two words come out in consecutive cycles (offset 52 plus 32 wraps
to 28, and 28 plus 32 wraps to 4), and consecutive words go to different banks. So a bank
never sees writes in two consecutive cycles.

Field lengths are multiples of 4 bits, so a partial word holds at most 52 bits. A frame
trailer flushes the partial word with zeros, so each frame starts on a word boundary.

Buffer and output
~~~~~~~~~~~~~~~~~

The bank controller writes a lane's words alternately into its two banks by the word address
LSB. A write and a framer read can meet on one bank in one cycle. The write wins, and the
framer retries in the next cycle, when the packer cannot write that bank again.

A 56-bit word takes 3.5 beats of 20 ns on the output link, 70 ns or 8.05 core cycles, so the
framer reads about one word every 8 core cycles. Words are corrected on the way out, cut into
beats in the framer, and cross to the link domain through the beat FIFO.

Besides the word that the serializer is cutting into beats, the framer keeps up to two words
read from the banks, waiting or still in flight. While the output link is the limit both are
held, so the bank reads run ahead of the link. Counted from the frame header on ``out_data``,
the bank reads of a lane's words stay at least three words ahead of the lane's words that
have left, from its fourth word on.

Rates and capacity
------------------

A dense region of 272 bits every 660 ns is 0.412 bit/ns a lane, or 1.65 bit/ns for four
lanes. The output link carries 16 bits every 20 ns, 0.80 bit/ns, less 11 beats of headers and
trailer per frame. So the output link can carry four dense lanes at only about half the full
region rate.

Sustained rate
~~~~~~~~~~~~~~

Shared by four lanes, the output link gives each lane 0.20 bit/ns. A dense region then needs
272 / 0.20 = 1,360 ns, which is 68 link cycles, but those carry the region's 272 bits alone and
keep the link busy in every cycle. Each frame also takes 11 beats of headers, trailer and error
counts, up to 4 beats of padding in each lane's last word, and a gap of about 9 link cycles
before the next frame's header at 135 MHz, 36 link cycles in all. With R dense regions a lane
a frame, four lanes can therefore be sustained at one region a lane every 68 + 36 / R link
cycles or more, for example 69.2 in frames of 30 regions a lane and 104 in frames of one. A
longer dense run at the full rate fills the banks and then drops about half its regions, each
one whole and counted.

Single frame
~~~~~~~~~~~~

A frame is sent only after every enabled lane has closed it, so all of a frame's words must
fit in the lane's buffer at once. A lane holds 1,024 words of 56 bits, 57,344 bits. Admission
keeps 6 words free, so regions are taken while at most 1,018 words are used. After 209 dense
regions the lane has used 56,848 bits (1,016 words), the 210th region is admitted and fills
1,020 words, and the 211th is dropped. One frame thus holds at most 210 dense regions a lane,
less the words of earlier frames that are still unsent. At the full rate a frame of 210
dense regions lasts 139 us. The ``full_buffer`` run sends 350 dense regions in one frame on
one lane, and its first drop comes at region 211, with 140 regions dropped.

Bursts of short frames
~~~~~~~~~~~~~~~~~~~~~~

With short frames the output link drains earlier frames while later ones arrive, and a dense
burst at the full rate lasts longer before its first drop. The table gives the least number of
regions that a lane takes before its first drop at 135 MHz, with all four lanes sending dense
regions back to back, a trailer after each frame and one idle link cycle after the trailer.
The figures count the latency of the framer and the synchronizers.

====================== ================================ ========================
Regions a lane a frame Regions a lane before first drop Limit reached
====================== ================================ ========================
1                      102                              64-frame window
4                      361                              buffer
8                      378                              buffer
16                     370                              buffer
210 or more            210                              buffer, within one frame
====================== ================================ ========================

The workload run measures the region rate on a dense burst that stays below these figures.

Trailer rate
~~~~~~~~~~~~

The link can bring a trailer every 2 link cycles (40 ns, or 4.6 core cycles) for as long as
it likes, and a region record can follow the last of them at once. The lane takes every such
stream without holding up its FIFO.

Trailers, and the drops of regions cut by a framing error or a link reset, go from the
assembler into a 16-entry queue in the selector. Each entry keeps a 2-bit count of the
regions filled before it. A trailer leaves the queue once each of those regions has been
read out or dropped, so its flush follows the region's last field into the packer, and a
region is decided only when no entry ahead of it is left. The packer keeps its input order,
so a trailer does not wait for the packer to drain. Trailers leave at most one every 4 core
cycles, the rate that the bank controller's close queue takes (see Table load). That is
faster than the link can bring them, so a backlog only shrinks.

The backlog is largest behind the region with the longest readout. At N = 1 that is 32 hits
spread over all 16 rows, read out in 35 cycles after its commit. The trailers that arrive
during those cycles and the 4 cycles of the commit, about 9, wait in the queue, and the lane
unit bench sees at most 9 entries. The queue holds 16 and the assembler stops reading the
FIFO only while 14 are used, so for every stream that the link format allows the FIFO holds
just the bytes in flight through its synchronizers (2 entries at most in the unit bench).

A region record that follows trailers takes 75.9 core cycles to arrive, and the queue is
empty long before its totals are ready, so its commit still comes 4 cycles after its last
byte. Still, a region is decided no sooner than 7 cycles after the last trailer leaves the
queue. The bank controller's admit reflects a trailer two cycles after ``trailer_valid``,
and its frame counts restart in the cycle after ``trailer_valid``, so an earlier decision
would be counted against the wrong frame. For the same reason the drop of a cut region
comes 6 cycles after the trailer ahead of it. The lane unit bench also has a stress run
with a 17 ns core clock, in which regions do wait for trailers (commits up to 15 cycles
late), and checks the order of words and trailers and the drops counted in each frame.

Frame buffer
------------

Each lane keeps a circular buffer of 1,024 words with a write pointer, the start pointer of
its open frame and a release pointer. Closed frames are described in the frame table at index
``{frame[5:0], lane[1:0]}``, and the framer keeps S, the next frame to send. The entry formats
and the rules as seen at the pads are given in the *IJsselmeer-ROC interface*, section Frame
buffer. The reasons and the internal side are given here.

Admission
~~~~~~~~~

A region is committed only if at least 6 words are free and its frame G is writable. The
worst region of 272 bits after a partial word of 52 bits completes 5 words and leaves 44
bits, which the trailer must flush into a sixth word. With 6 free words a trailer always finds
room, so a lane can always close its frame (D1 in the table of decisions below). A frame can
then fill the buffer to exactly 1,024 words, so the pointers carry an eleventh bit that tells a
full buffer from an empty one (D2). A dropped region is counted and marks the frame
truncated, or lost if G was not writable.

Window
~~~~~~

The table has 64 entries a lane, so a lane can hold at most 64 unsent frames. The window is
measured from S rather than by counting frames, so that frame S + 64, which has the same
index as S, is refused while S is unsent. The window alone is not enough, because a
mismatched trailer can move E by up to 255 and so round past S. Each lane therefore keeps N,
the newest frame for which it wrote an entry, with a flag that the release of N clears, and
writes only frames later than N in send order. This keeps the entries in buffer order, so
releasing S frees exactly the words of S (D3). The window closes on S as soon as the framer
decides to start it, because an entry of S written after the framer's snapshot would never be
sent or released (D4). Each entry also stores frame bits 7:6, which the framer checks on
read.

Trailer mismatch
~~~~~~~~~~~~~~~~

Each lane expects a frame number E. A trailer with T = E closes frame E, writes its two table
words and sets E to T + 1. A trailer with another number means that trailers were lost, so
the hits of the open frame may belong to several frames. The lane then moves its write
pointer back to the open frame's start, marks itself missing in frames E to T, sets E to
T + 1 and counts the mismatch. The missing frames get no table entry, since the framer learns
from the flag described under Timeout that the lane has closed them. A framing error alone
does not change E.

For the send rule and the timeout, a mismatched trailer whose range E to T includes S counts
as closing only the frames from S to T (the flag of section Timeout). A repeated trailer
(T = E - 1) from a lane that had closed S therefore counts only for frames that the lane had
closed already, usually S alone, and its later frames wait for its own trailers or time out
as usual. Only when E was S does it count for a whole turn of 256 frames, which then go out
without waiting for that lane. D3 keeps this safe. Treating ``(T - E) mod 256 >= 128`` as a
stale trailer would avoid that case and is open.

Timeout
~~~~~~~

Frame S goes out once every enabled lane has closed it. A timer runs while any enabled lane
has closed S or a later frame, or holds unsent entries, and when it expires S is sent with
each lane that has not closed it marked missing, even if that is all four. This keeps the
output moving when all the trailers of a frame were lost, for example around a link reset.
Each bank controller keeps a flag for S, set when a trailer closes a range E to T that
contains S and kept at release only if E is not S + 1, so frame numbers that wrap at 256
cannot confuse the test. The unsent entries must arm the timer too, because a lane whose E has
wrapped round to S looks as if it had closed nothing, and the output would stop with its
frames in the buffer (D5). A record that arrives for a frame already sent lies outside the
window and is dropped and counted.

Release and resend
~~~~~~~~~~~~~~~~~~

The words of frame S are freed, by moving each lane's release pointer past them, only after
the last beat of S has left ``out_data``. The output link flips a toggle once that beat has
been on the pins for its cycle, and the framer takes the synchronized toggle as its last-beat
notice. It then clears the valid bits of the four table entries of S, and only after that
does it advance S, so the slot of S + 64 never holds a stale entry of S when the window opens
it (D9). Because nothing of S is freed earlier, a link reset in the middle of S simply makes
the framer start S again from its header.

A link reset clears the notice on both sides, and the framer takes a notice only while it
waits for one, so an old notice cannot release a frame whose resend is under way (D6). While
the beat FIFO's write side is in reset it accepts no beat and the framer stalls. The framer
restarts from the header when it sees the synchronized reset, which the minimum reset length
of 200 ns (27 core cycles at 135 MHz) lets it do before the FIFO takes beats again (D7). A link reset
that comes within 4 link cycles after the last beat of S can clear the notice before it
arrives, so S is sent a second time and counted once. The receiving end takes a repeated
frame number as a repeat.

The SRAMs keep their contents through a reset. So that a table entry written before a core
reset is never taken for a frame after it, the frame table keeps a present bit for each of
the 256 entries in flops. The bit is set when a lane writes the entry at a matching trailer,
and cleared at release and by ``core_rst_n``. The framer reads an entry only when its present
bit is set, and checks the stored frame bits. Otherwise it reports the lane missing without
reading the data.

Table load
~~~~~~~~~~

A lane sends at most one trailer every 4 core cycles. Each lane queues its close in a queue of
two, the lanes take turns ahead of the framer's reads, and the two words of an entry go to the
two SRAMs in the same cycle. Four simultaneous closes are therefore written within 4 cycles,
by the time any lane can queue its next close, and the queue of two covers the cycle in which
the two meet. The framer starts S only after every close queue has
been empty for 3 cycles, and it reads the entries of S from the cycle after it has raised its
busy flag, so a close of S that passed the window check before the start is always in its
snapshot (D8).

Error correction
~~~~~~~~~~~~~~~~

Each stored word carries the 8-bit Hsiao check, and each table word a 6-bit one. Both are
decoded in the cycle after the read register, so decoding does not share a cycle with the SRAM
access. The ``ECC_INJECT`` register reaches only lane words, so the table code is tested on
its own. When a table word cannot be corrected, its word count cannot be trusted either, so
the framer sends that lane as missing and releases none of its words. The lane's buffer then
stays smaller by that frame until the next core reset, which we accept for an event that
needs two upsets in one word.

Memories and read timing
------------------------

=============================== ===== ================ ===============================
Macro                           Count Size (um)        Use
=============================== ===== ================ ===============================
RM_IHPSG13_1P_512x64_c2_bm_bist 8     784.48 x 191.34  lane banks, two a lane
RM_IHPSG13_1P_256x32_c2_bm_bist 2     416.64 x 118.78  frame table (pointers, counts)
=============================== ===== ================ ===============================

The wrappers tie A_DLY high and the bit masks to ones. Read data is registered at the macro
pins with no logic in front. The SRAM timing figures below come from the kit's Liberty models
of the macros and are estimates until the layout's extracted timing replaces them.

Every SRAM read takes two core cycles (section Release 3.0 speed grade), so A_DOUT has two
periods to reach its read register. The read margin of a lane bank at the slow corner
(1.08 V, 125 C), with a clock slew of about 0.19 ns at A_CLK and about 0.01 pF on each A_DOUT
pin, is:

================================================== ======
Item                                               ns
================================================== ======
two core_clk periods at 135 MHz                    14.814
setup uncertainty                                  -0.261
A_CLK to A_DOUT, 6.56 ns with 5% late derate       -6.89
setup of the scan flop at the pins                 -0.44
slack before wire and skew                          7.22
================================================== ======

At the worst point of the Liberty table (0.60 ns clock slew, 0.064 pF) the access grows to
6.73 ns, 7.06 ns with derate, which still leaves 7 ns. The frame-table macro needs 5.39 ns
derated, which leaves 8.7 ns on the same terms. A single cycle would leave -0.18 ns for the
banks even without wire, which is why release 2.3 (8.695 ns, with 1.11 ns of margin) read in
one cycle and release 3.0 cannot.

The macro inputs need more hold than a standard cell. At 0.1 ns slews the address and data
pins need about 0.85 to 1.0 ns of hold at the slow corner and 0.34 to 0.37 ns at the fast
corner, more than a flop's clock-to-output. Hold repair therefore adds delay cells on the
roughly 700 functional and as many BIST input pins, and the cell budget of 0.8 mm2 includes
them.

While ``test_mode`` is high the enables of all ten SRAMs are held low, so scan shifting does not
access a memory.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The eight lane banks cover 8 x 784.48 x 191.34 = 1.201 mm2 and the two table SRAMs
2 x 416.64 x 118.78 = 0.099 mm2, 1.300 mm2 in all. The standard cells take about 0.8 mm2
after scan insertion, clock tree and repair. At 53% utilization (cells and macros over the
core area) the core is (0.8 + 1.300) / 0.53 = 3.96 mm2, a square of 1,990 um.

The pad ring and core ring take 380 um on each side. That is 140 um from the die edge to the
pad row, 180 um of pads and 60 um for the core ring and its clearance. The die is therefore
1,990 + 2 x 380 = 2,750 um square, with seal ring and fill.

The first full pass measured more than that estimate. With scan, the standard cells took
1.010 mm2 at placement, 58.8% of the 2,750 um die's core, so that pass grew the die to
2,900 um. At RTL freeze the outline was fixed from the frozen design instead: its cells and
SRAMs take 2.364 mm2 in the routed chip, which at 53% is a core of about 2,112 um and a die
of at most 8.26 mm2. The die is 2,870 um square (8.237 mm2), and its core of 2,109.6 x
2,105.5 um on the site and row grid holds the routed chip at 53.2% (run R4). Each edge holds
21 pads of 80 um, 1,680 um, in the 2,230 um between the corner cells, with fillers between
them.

Placement
~~~~~~~~~

.. code-block:: text

         north pads: sensor2, sensor3
     +--------------------------------------------------+
     | lane 2              lane 3      | bank 7  N      |
     |                                 | channel 3      |
     |                                 | bank 6  FS     |
     | lane 1                          | bank 5  N      |
     |            table 1 (N)          | channel 2      |   east pads:
     |            framer   + root      | bank 4  FS     |   out_valid,
     |            table 0 (FS)         | bank 3  N      |   out_data
     | lane 0                          | channel 1      |
     |                                 | bank 2  FS     |
     |                                 | bank 1  N      |
     | SPI, configuration, BIST        | channel 0      |
     |                                 | bank 0  FS     |
     +--------------------------------------------------+
         south pads: clocks at the west end, resets, SPI, test

The lane banks stand in one column along the east side of the core. The macros have all
their pins on one long edge, on Metal2. Bank 2k+1 is placed N with its pins facing down, and
bank 2k is flipped (FS) below it, so the two face an 85 um channel that holds lane k's bank
controller, read registers and BIST slice. The pairs are 20 um apart, and these gaps carry
the output link to the east pads. The column is 8 x 191.34 + 4 x 85 + 3 x 20 = 1,931 um
tall, which leaves about 87 um at each end of the 2,105 um core.

The two table SRAMs face each other across the framer, west of the column at mid-height,
with 120 um between them for the framer. A strip of 130 um separates them from the column.
Every wire from the framer to the southern channels passes the lower table through it, and
at 80 um it held most of the global router's overflow (run R4).
Lanes 0 and 1 sit along the west edge under their pads and lanes 2 and 3 along the north
edge, each in a soft placement region on the straight path from its pads to its channel. The
SPI block and its clock mux sit beside the south pads.

Signals use Metal1 to Metal5. The macros block Metal1 to Metal4, so only Metal5 crosses them.
A pair's channel faces 696 macro pins. The BIST controller sends only operations, addresses
and the data background to each channel, and the slice there drives the BIST ports and
compares the read data, so about 20 BIST wires enter a channel instead of about 140.

Clocks and modes
----------------

========================= ======================== ====== ==================================
Clock                     Source                   Period Sinks
========================= ======================== ====== ==================================
core_clk                  pad, southwest corner    7.407  lanes, bank controllers, frame
                                                          table, framer, registers, BIST
link_clk                  pad, southwest corner    20     receivers, output link
spi_sclk                  pad, south edge          100    SPI shift register and toggles
test_clk                  pad, southwest corner    12.5   shift phase generator
shift_clk0 to shift_clk3  generated from test_clk  50     scan flops of groups 0 to 3,
                                                          rising at 0, 12.5, 25 and 37.5 ns
========================= ======================== ====== ==================================

Periods are in ns. core_clk, link_clk and spi_sclk are asynchronous to each other. The modes
are ``func`` and ``shift``. In shift, ``test_mode`` and ``scan_en`` are high, the reset
synchronizers are bypassed to the reset pads, and each clock gate is opened by its test
enable. In func, test_clk may run but the phase generator is held clear.

Crossings
~~~~~~~~~

Each crossing goes through the synchronizer wrapper, either directly or as the pointer
crossing of a Gray-coded FIFO.

================ ================ ============================================================
Crossing         Direction        Method
================ ================ ============================================================
lane FIFOs (4)   link to core     16 entries of 10 bits, Gray pointers, the write pointer
                                  through four flip-flops
beat FIFO        core to link     8 entries, Gray pointers, and a toggle back to the core when
                                  the last beat of a frame has left
SPI write        spi_sclk to core toggle with held address and data
SPI read         both ways        request toggle after the address byte and held read data,
                                  the dummy byte giving the core 800 ns (92 core cycles)
lane enables     core to link     two-flop synchronizer, quasi-static
``bist_start``   pad to core      two-flop synchronizer, rising edge detected
``spi_cs_n``     pad to core      two-flop synchronizer, lets the SPI frame registers out of
                                  the clear that a core reset starts
resets           pad to domains   released through a two-flop synchronizer, asserted
                                  asynchronously, but ``link_rst_n`` on the FIFOs' core side
                                  through its synchronizer, as a synchronous clear
================ ================ ============================================================

The write toggle and its held registers are reset by ``core_rst_n``, and the core side
follows the synchronized toggle while it is in reset. So a reset never creates or replays a
write. ``spi_miso`` is launched on the rising edge of ``spi_sclk``, which gives it a whole
period.

Clock tree
~~~~~~~~~~

The clock root is at the centre of the core. core_clk, link_clk and the four shift phases run
from the southwest corner to the root on a placed trunk. The core_clk and link_clk group
muxes sit at the root, and the trees are built below them. Our estimate of the insertion
delay at the slow corner, in ns, is:

================================ ======== ======== ============
Segment                          core_clk link_clk shift clocks
================================ ======== ======== ============
input pad                        0.3      0.3      0.3
phase generator beside the pad                     0.5
trunk to the root                0.5      0.5      0.5
group mux                        0.2      0.2      0.2
tree to the farthest sink        1.2      1.2      1.2
clock gate                       0.2      0.2      0.2
total                            2.4      2.4      2.9
================================ ======== ======== ============

The limit of 3.5 ns from the core_clk and test_clk pads, in both modes, leaves 1.1 ns and
0.6 ns for the trunk's buffering and detours. Skew must stay within 0.6 ns inside a domain or
a shift group. The tree is built to a 0.3 ns target, so that derate on the unshared branches
(about 0.15 ns) and routing fit in the rest. The link_clk tree must also bring the sensor
input registers on the west and north edges and the output registers on the east edge within
0.4 ns of their mean arrival, which sign-off requires of port registers.

In release 2.0 three quarters of the registers sit behind a clock gate. The kit's only gate
with a test enable (``sg13g2_slgcp_1``) takes 0.29 to 0.47 ns from its clock to its output at
the slow corner, against the 0.2 ns of the estimate, and a gate with more than eight flops
adds a buffer level below it. The measured insertion delays are in the README's table of
targets; the shift clocks keep about 0.2 ns to the limit.

Clock gating
~~~~~~~~~~~~

Release 2.0 gates the clocks of every register group that loads in a small share of the
cycles. At the functional workload release 1.1 drew 53.1 mW in the core, and 94% of it was
clock: 34.0 mW at the register clock pins and 15.9 mW in the tree, while only the region
buffer rows were gated (``runs/power_release_1_1.rst``). The workload's activity shows that
most registers load rarely. The selector's queue loads in no cycle of the dense burst, the
status counters in 0.3% and the frame table's valid flags in 0.2%, the lane FIFO entries in
6% of the link cycles, and the packer's registers in 6 to 12%.

Every gate is the clock gate wrapper on the kit's latch-based integrated clock gate, and
``test_mode`` opens it through its test enable, so every scan flop shifts and captures.
The registers keep their own load conditions, and a gate's enable is that condition or a
simple superset of it. A register therefore takes the same sequence of values as in release
1.1 in every mode, including test mode and behind a gate that fails open, and the
synthesized netlist is proved equal to the release 1.1 RTL with the test pins low
(``make equivalence-release-1.1``). The region buffer rows and addresses are the exception.
They have been gated since release 1.1 with no condition of their own, so in test mode they
load at every shift clock edge, as they did in release 1.1, and a region waiting in a buffer
does not survive a visit to test mode.
A gate in front of flops with a reset also opens while the reset is asserted. A reset that is
low from the start of a simulation has no falling edge, so the flop models clear only on a
clock edge, and a closed gate would keep their random start.

The gates follow the data path:

====================================== ====== ========== ====== ====================== =================
Group                                  Flops  Load       Gates  Granularity            Saving (mW)
====================================== ====== ========== ====== ====================== =================
selector queue (four lanes)            704    0%         64     one entry of 11 bits   3.31
lane FIFO memories                     640    6% (link)  64     one entry of 10 bits   0.96
beat FIFO memory                       136    5%         8      one entry of 17 bits   0.47
FIFO head registers                    57     43 to 87%  5      the head word          0.07
assembler byte, count, sum, totals     344    0 to 21%   24     a stage                1.02
assembler row and address buffers      2,240  0.7%       136    a row or an address    0 (gated in 1.1)
readout fetch, raw and row stages      460    0 to 12%   12     a stage                2.16
packer offset, partial, merged, word   760    6 to 12%   20     a register             2.67
selector decision registers            184    1%         12     a stage                0.78
bank frame and count records           188    under 1%   12     a record               0.81
bank close queue                       392    under 1%   8      an entry               1.92
frame table valid flags                256    0.2%       32     eight frames of a lane 1.18
frame table access and return          123    2 to 3%    3      a register group       0.55
framer entry, word, return, counters   306    1 to 100%  7      a register group       1.04
serializer buffer                      64     49%        1      the buffer             0.09
status counters                        304    0.3%       19     one counter            1.42
configuration copies                   108    0%         3      one copy               0.53
self-test controller state             87     0%         3      one copy               0.43
held SPI command and read data         40     0%         2      a register group       0.19
total                                  7,393             435                           19.59
====================================== ====== ========== ====== ====================== =================

Loads are the shares of core cycles (link cycles where marked) in which the group's load
condition holds during the workload's dense burst. In all, 435 gates hold 7,393 of the
10,037 flops. The 108 spare flip-flops of release 2.1 (section Spare cells) are held in
reset with their clock tied low, and are not counted here. The saving is the fall in the
group's own power, its flops and gates, from
release 1.1 (run S8, whose figures equal S7's) to release 2.0 (run S10), at the same
workload and window. The groups save 19.6 mW together and the clock tree 6.4 mW, since the
leaf buffers below a closed gate stop too, so the core falls by 25.9 mW to 27.2 mW, twice
the 13.3 mW that the target asks. A gate costs about as much as half an ungated flop's
clock pin, so a gate takes at least about eight flops. The one exception is the packer's 6-bit offset, which holds through every idle cycle.

Each copy of the triplicated configuration and self-test state has its own gate, and its
enable is built in its own copy from its own voter, so one upset or one faulty gate reaches
one copy only. The copies reload from their voter to repair an upset. A copy's gate therefore
opens on a write (or the end of an error injection, or a self-test start) and whenever its
voter sees the copies disagree. An upset is then repaired at the next edge, or one edge
later when it comes so late in the cycle (about the last 1.5 ns at the slow corner) that
the disagreement cannot reach the gate's latch in time.

No gate stands on a synchronizer, on the Gray and binary pointers of the FIFOs, on the bank
controllers' write and release pointers, on the port registers of the sensor links, the
output link and the SPI pins, or in the clock and reset block with its phase generator. The
framer's frame start and word count, which form the bank read address, load once a frame and
once a word, and they are gated with the framer's other registers.

Some registers load in every cycle and have no load condition to gate with: the bank
controllers' SRAM read registers and write stage (3.1 mW in release 1.1), the packer's shift
stage and the readout's field registers, which move only while a region passes but are
written every cycle. A condition would have to be made up for them, which changes their
sequence of values, so release 2.0 leaves them. The readout's next-row search
(``next_row``, ``next_pick``, 0.95 mW) loads whenever no row is pending, which is every idle
cycle, so a gate on its own condition would stay open. A narrower enable that adds
``rows_left != 0`` keeps its sequence and would save about 0.9 mW, which release 2.0 does
not need. A disabled lane
needs no gate of its own: its receiver drops the link input, so none of its registers loads
and its gates stay closed.

The tree builder balances each gate's branch against the ungated sinks of its clock, and
placement puts the gates beside their flops, since a gate's output net reaches only them.
A gate drives at most eight loads, so a gate with more flops gets a small tree of its own.
Below a closed gate that whole branch stops, which is where the tree's own share falls.
The own clock check traces every gate's sinks, requires each to carry the clock of its mode,
and holds gated and ungated sinks to the skew limit together.

Scan
----

The scan flops form four shift groups. Group g holds lane g's logic with its bank controller,
about 1,920 scan flops in the first synthesis, plus a share of the common logic chosen to
balance the groups within 5% of flops. Group 0 takes the configuration registers (485 flops),
group 1 the frame table (470), group 2 the framer (440), and group 3 the output link, the
BIST controller, the SPI slave and the reset synchronizers (442), which puts every group
within 2% of the mean. Each group has one clock mux per functional clock domain it contains.
A two-flop Johnson counter on test_clk makes the four phases. It leaves its clear state on
the first rising edge of test_clk after ``test_mode`` rises. So shift_clk0 rises on that edge,
shift_clk g on edge g + 1, and each again four edges later. The counter, the lockup latches,
the latch inside each clock gate cell and the spare flip-flops (section Spare cells), held in
reset, are the only storage outside the chains.

There are 16 chains, four a group, balanced within one flop. Chain c belongs to group c / 4,
shifts in from ``sensor(c/4)_data[c%4]`` and out on ``out_data[c]``. The shift period is
50 ns (20 MHz).

A chain stays within its group where the balance allows. Each crossing between groups has a
lockup latch, and only two kinds of crossing are allowed:

============================== ========================== ==============
Crossing                       Latch open while           Cell
============================== ========================== ==============
forward, group g to g + 1      the sender's clock is low  sg13g2_dllrq_1
backward, to any earlier group the sender's clock is high sg13g2_dlhrq_1
============================== ========================== ==============

Each phase is high for 25 ns. A forward latch opens 25 ns after the sender's edge and so
holds the old bit through the receiver's edge, which comes 12.5 ns after the sender's. Across
two quarters the latch would open just as the receiver captures, and across three quarters
before it, and the bit would be lost. That is why a forward crossing may skip no group. A
backward crossing captures one or more quarters before the sender changes, which gives at
least 12.5 ns of hold margin. Within a group, hold closes at the fast corner under the 0.6 ns
skew limit like any functional path.

Resets
------

``core_rst_n`` clears every domain whole, so it is asserted asynchronously everywhere and
released through a two-flop synchronizer in each domain. ``link_rst_n`` clears the link
domain whole and is asserted there asynchronously in the same way. On the core side of the
FIFOs it is taken through a two-flop synchronizer on core_clk instead, for assertion and
release alike. The region assemblers and the framer read those FIFOs and keep their state over
a link reset, so a clear straight from the pad could reach their registers at any point in a
cycle. The head register of a lane FIFO feeds a dozen assembler flops by paths of different
length, and a clear that lands between their setup times leaves a region counted as filled
whose totals never come, which stops the lane until a core reset.

The synchronizer's output is a synchronous clear, not a reset: no register takes it on its
clear pin, and test mode does not bypass it to the pad. It falls just after the second
core_clk edge after the pad falls (the third when the pad meets the first edge's setup
window). From that cycle on the lane FIFOs show empty to the region assemblers, and the output
link gives the framer neither ready nor a frame-left pulse; at the next edge the FIFOs'
pointers and head flags take their reset values, and they hold them until the clear rises
again. Every path from the synchronizer into the FIFOs and their readers is an ordinary timed
path inside core_clk, so the timer and its repair see them all. A clear asserted on a
register's clear pin would reach the readers only through that register's clear-to-output arc,
which static timing leaves out. The clear timing check (section Verification) times every
clear that a clock edge can assert into the registers that it does not clear, on the final
layout with those arcs on; the only such clear left is the SPI frame registers', which
``spi_cs_n`` asserts, timed against ``spi_sclk`` from the port's input delay.

The pointer synchronizers on the cleared side and the frame-left synchronizer are reset by
``core_rst_n`` alone and follow the link side through a link reset, whose 200 ns are far
longer than they take. The link side's pointers and frame-left toggle clear only after the pad
has passed the link reset tree and a register's clear, so the core's synchronizers take their
new values no earlier than the pad, and by then the core side shows empty and holds its
clear. To keep the records that a link reset cuts what they were with a clear straight from
the pad, each lane FIFO passes its write pointer through four flip-flops rather than two. A
byte reaches the assembler two core cycles later, and it is read before the reset exactly when
it would have been read before an immediate clear.

``spi_cs_n`` high clears the SPI bit counter and shift register. They are also cleared from a
core reset until the core has seen ``spi_cs_n`` high after it, through a two-flop synchronizer
and a flag on core_clk. The rest of a frame that the reset cut, which may follow the release
at once, therefore does nothing, and the SPI toggle keeps its reset value over the release
whatever ``spi_sclk`` does.

A reset of one domain alone does the following:

================== ==========================================================================
Reset              Effect
================== ==========================================================================
``core_rst_n``     Clears the lanes' core logic, the bank controllers, the frame table's flops
                   and present bits, the framer, the configuration (to its defaults), the
                   counters, the vote flags, the BIST controller, and the SPI toggles with
                   their held registers. Also clears the receivers and the link side of every
                   FIFO. Buffered frames are lost, E and S return to 0, and an output frame in
                   progress is cut and not sent again.
``link_rst_n``     Clears the receivers, the output link and the core side of every FIFO. The
                   lanes drop a region in progress, which is counted once its first byte has
                   reached the assembler, and the framer starts the frame it was sending
                   again. Configuration, counters, buffered frames, the frame
                   table and each lane's E are kept. Trailers lost during the reset show up
                   later as trailer mismatches or timeouts.
``spi_cs_n`` high  Clears the SPI bit counter and shift register. A core reset clears them too, and
                   they stay clear until ``spi_cs_n`` has been high after it.
================== ==========================================================================

The lanes see a link reset as a pulse of one core cycle, in the cycle after the synchronized
clear of the FIFOs' core side falls. The pulse cuts the region being filled. The lane FIFOs'
core side stays clear until the synchronizer releases it, so nothing more reaches the
assemblers until the reset ends.

No port accepts a transfer while the logic behind it is in reset. The receivers ignore the
sensor links during either reset, ``out_valid`` is low during either reset, and an SPI frame
that ``core_rst_n`` cuts or that starts while it is low has no effect (a read sends 0 from the
reset on). core_clk and link_clk must run while a reset is held and for 3 cycles after it.
spi_sclk need not run.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 200 ns. We size it so that a request and its answer
can each cross between the two domains while the reset is held, which covers all the handshakes
the resets must clear (the FIFO pointers, the SPI toggles and the lane enables). The longest
chain is:

==== ================================================================================
ns   Step
==== ================================================================================
2    pad and reset tree
60   a two-flop synchronizer in the link domain takes the new level, which can arrive
     just after an edge (three link_clk edges)
22   the core side takes the cleared link-side state through its synchronizer (three
     core_clk edges at 135 MHz, 26 ns at 115 MHz)
60   the link side takes the core's answer through its synchronizer (three link_clk
     edges)
144  total (148 at 115 MHz)
==== ================================================================================

The remaining 56 ns (2.8 link cycles) are margin. The testbench applies both resets at
200 ns.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Counting link_clk edges from the first one after a reset pad rises, a receiver is running
from the fifth edge at the latest. A record that starts after the fifth edge and follows a
cycle with the strobe low is accepted. A record that starts at or before the fifth edge is
either accepted whole or ignored whole, without a count, and not taken up in its middle.
The first SPI frame may start 1 us after ``core_rst_n`` rises.

Power
-----

The grid has Metal1 followpins, Metal5 straps across the SRAMs' Metal4 supply pins, and
straps on TopMetal1 and TopMetal2. The core ring is on TopMetal1 and TopMetal2 and joins the
six VDD and six VSS pads. TopMetal2 lines wider than 5 um keep 5 um apart
wherever they run side by side for more than 50 um, in straps and ring alike.

The plan also put Metal5 straps over the rows. In this kit Metal5 runs horizontally, like
the Metal1 rails, so a Metal5 strap can only lie along a rail and never crosses one. With
Metal5 straps at a 37.8 um pitch between the rails and TopMetal1, the grid generator leaves
every band of rails between two straps unconnected and stops::

    [WARNING PDN-0178] Remaining channel (380.1600, 933.4400) - (2489.7600, 960.3400) on
    Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The rails therefore join the vertical TopMetal1 straps directly, through a via stack at each
crossing, and Metal5 carries supply only over the SRAMs, where it crosses their Metal4 pins.
A full Metal5 layer would also take a fifth of the only layer that crosses the macros. The
measured drop of this grid is in the README's table of targets.

The functional worst case is four lanes of dense regions at the full rate with the output
link busy, which we estimate at 30 to 45 mW. Of this the SRAMs take about 3.5 mW (2.4 mW of
writes at about 80 pJ each and 1.0 mW of reads at about 69 pJ). That share rests on the
typical Liberty's access energies and is an estimate. The limit is a static drop of 2% at
1.25 times the workload's power. Static drop is linear in current, so this equals 1.6% at the
workload's own power, 19 mV of 1.2 V. The chip is one level, so the whole budget goes to its
grid. At 45 mW the core draws 37.5 mA, about 6 mA a pad.

In shift mode the activity comes from the shift simulation with alternating data into all
chains, scaled by 1.25 and held to 2%. The SRAMs are idle in shift.

Timing budgets
--------------

======================= =======================================================================
Item                    Budget
======================= =======================================================================
setup uncertainty       3% of each period: 0.261 ns on core_clk, 0.6 ns on link_clk, 3 ns on
                        spi_sclk, 0.375 ns on test_clk, 1.5 ns on the shift clocks
hold uncertainty        50 ps
derate                  5% early and late on cells and nets
logic depth             about 20 to 25 gate levels between core_clk flops at the slow corner
sensor inputs           11 ns maximum and 2 ns minimum input delay against the link_clk pin,
                        with about 8 ns of setup room, so hold is closed with delay cells on
                        the 36 input nets
output link             valid 12 ns after link_clk, so 8 ns maximum and 0 minimum output delay
                        into 8 pF, where the 16 mA pad takes about 4 ns of the 11.4 ns left
SPI                     40 ns input and output delay against the spi_sclk pin, with delay
                        cells closing hold on ``spi_mosi`` and ``spi_cs_n``
SRAM read               two cycles, A_DOUT registered at the pins, 7.22 ns before wire and skew
                        (512x64) and 8.7 ns (256x32)
insertion delay         at most 3.5 ns from the core_clk and test_clk pads, both modes
skew                    at most 0.6 ns within a domain or shift group, both modes, and link
                        port registers within 0.4 ns of their mean
commit latency          6 core cycles from the last FIFO read, planned at 4
======================= =======================================================================

Setup closes at the slow corner. Hold closes at the slow and fast corners in both modes. Each
timing exception in the constraints carries its reason.

Triplication
------------

The configuration registers (``CONTROL``, ``TIMEOUT``, ``ECC_INJECT``) and the state machines
of the framer and the BIST controller are held in three copies. Each copy has its own voter
and reloads from it, so an upset of one copy is corrected at the next edge at which that
copy's clock is enabled. We want the independence property of *Impeccable Circuits III*,
Section III-B, to hold in the final netlist: no cell is shared between the copies, so one
fault reaches one copy only. Section III-F of that paper extends it to the control signals
that a state machine derives from its state, which must be derived in each copy as well, and
Sections III-C and III-D put a voter at the input of each copy.

Each voter group sets a sticky bit in ``VOTE_STATUS`` when its copies disagree:

=== ================ ==== ========================= ===============================================
Bit Voter group      Bits Copy instance             Copy register
=== ================ ==== ========================= ===============================================
0   ``CONTROL``      5    ``config_copy``           ``u_config_registers.g_copy[k].u_copy.control``
1   ``TIMEOUT``      16   ``config_copy``           ``...u_copy.timeout``
2   ``ECC_INJECT``   16   ``config_copy``           ``...u_copy.ecc_inject``
3   framer state     14   ``framer_sequence_copy``  ``u_output_framer.g_sequence[k].u_copy.sequencer``
4   BIST state       29   ``bist_state_copy``       ``u_bist_controller.g_copy[k].u_copy.state``
=== ================ ==== ========================= ===============================================

In all, 80 bits are held three times (79 before release 2.3 added ``CONTROL`` bit 4). Counters and the data path are not triplicated, and the
stored words are protected by their ECC.

What a copy owns
~~~~~~~~~~~~~~~~

Each copy is one instance of a module of its own, and everything that decides its next value
lies inside that instance:

* its register;
* its voter, the bitwise majority of the three registers, and the voter's disagreement flag;
* its next-state logic: for the configuration, the address decode of ``CONTROL``,
  ``TIMEOUT`` and ``ECC_INJECT``, the write-data select and the clearing of the ``ECC_INJECT``
  arm bit; for the BIST state, the whole March C- sequencer step; for the framer, the
  sequencer step;
* its clock gate and the gate's enable logic (configuration and BIST state; the framer's copies
  are clocked in every cycle);
* the control signals derived from its state that its next state reads. This is the framer's
  ``entry_done`` condition, which reads the current lane. In releases 2.0 and 2.1 it was formed
  once from copy 0's voter, so a fault in that voter reached all three copies. Each copy now
  forms it from its own voter.

The framer's beat-taken condition was the serializer's ready flag, which also depends on
copy 0's state, since a data word is loaded under another rule than a single beat. The copies
read the condition only in the single-beat states, where the flag equals the serializer's empty
flag (no byte left). They now read the empty flag, which the serializer's registers alone
decide (design review R39).

Copy 0's voter also drives the rest of the design (``lane_enable``, ``timeout``,
``ecc_inject``, the framer's state, lane and frame, and the BIST bus). That logic is not
triplicated, so a fault there acts like a fault of the data path. It reaches the copies only
through registers of the data path, which are shared sources below.

What the copies share
~~~~~~~~~~~~~~~~~~~~~

The copies read sources that are not triplicated:

============== ==================================================================================
Group          Shared sources
============== ==================================================================================
configuration  the SPI write strobe, command address and data (registers of the SPI command),
               ``ecc_inject_done`` (four bank-controller registers ORed), reset, clock, test mode
framer state   the start, freeze, serializer-empty, data, link and restart conditions, each
               formed from registers of the framer, the serializer and the output link, and
               through the start condition ``lane_enable`` and ``timeout`` (copy 0's voters of
               ``CONTROL`` and ``TIMEOUT``); reset, clock
BIST state     the synchronized ``bist_start`` level, the registered slice fail flags, reset,
               clock, test mode
============== ==================================================================================

A fault in one of these is a fault of a single source, which triplication never covered.
Besides the sources themselves, the cones of two copies of a bit may share only these cells:

1. cells of the clock path (tree buffers and inverters, the clock muxes, the clock pad);
2. a buffer or inverter, or a chain of them, that one register alone drives. Where that
   register is a copy, its fault equals an upset of that copy, which the voters repair, and
   the cell belongs to that copy. Where it is a source register, such as the reset
   synchronizer, it is part of that source;
3. logic whose whole fan-in, back to registers and ports, holds no register of the voter
   group. It computes a shared source, such as the write strobe or the OR of the inject flags.

Any other shared cell is a fault of the netlist. The check requires exactly three copies of
each of the 80 bits and fails on any other count.

The reset tree is such a source. A transient on a reset buffer that reaches the copies of a
group resets them together to their reset values, as a reset does, and the voters see no
disagreement, so ``VOTE_STATUS`` does not show it (design review R47). The reset values are
the safe defaults (all lanes enabled, the default timeout, no injection), and a read-back of
the configuration shows the change. The tree is built by the layout's repair and is not split
by copy. The independence check
(``make check-independence``, scripts/check_independence.py) traces the fan-in cones of the
three copies of every bit, from the register's data, scan and reset pins and from its clock pin
back through the clock path to its own gate's enable, and fails on any shared cell outside
these classes. It runs in CI on the synthesized netlist and in sign-off on the final one.

Synthesis and layout
~~~~~~~~~~~~~~~~~~~~

Synthesis merges logic that computes the same function, and in releases 2.0 and 2.1 it did
so across the copies: the three copies of each configuration and BIST-state bit (65 bits) took
their next state from one cone and the three configuration gates one enable (design review
R26). Since release 2.2 the three copy modules are kept with the ports of the text, so no
logic passes their borders and the three instances are built apart (the synthesis settings are
in tools/). Placement, repair and resizing then change cell sizes and add buffers, but merge
no logic. The independence check on the final netlist holds them to that.

Separation
~~~~~~~~~~

The chip sits in a heavy-ion beam, and one ion can upset several neighbouring cells. The charge
of a track at near-normal incidence is collected within a few micrometres of it, which already
spans neighbouring cells in the same or the next row. We therefore keep the cells of two
copies at least 40 um apart, edge to edge, more than ten rows of 3.78 um. This counts the copy
registers and every cell that only one copy's cone holds, including a buffer driven by one
copy's register. A track at grazing incidence can cross more than that; the distance makes a
double hit of two copies rare, not impossible.

The layout holds it by placement regions. Before global placement, flow/copy_regions.tcl finds
the cells of each copy instance by name and gives each copy a region of its own, sized for
the copy at half fill. The three configuration regions stand in a column west of the frame
tables, the three self-test regions in the strip between the tables and the bank column, and
the three framer regions in a row under the lower table, with 50 um between the regions of a
unit (40 um and a row of margin on each side for the legalizer). Every stage that adds or
moves cells then runs flow/copy_buffers.tcl: before detailed placement, after the clock tree
and its repair, after global route and in the ECO. It finds the cells that one copy alone
holds by their connections (buffers of its registers, leaves of the reset, scan-enable and
clock trees), puts each that lies within 50 um of another copy into its copy's region, and the
legalizer moves it there. The tree and the repair behind it run with the regions lifted, the
copies' own cells locked in place, since the legalizer would otherwise keep their buffers out
of the regions far from their loads. The separation check (``make check-separation``,
scripts/check_separation.py) finds each copy's cells by its cone, not by name, and measures
the least distance between cells of two copies in the final DEF. The three configuration
groups share a copy instance and count as one unit there, so a reset buffer that two copies
hold in different groups belongs to neither.

Disagreement flags
~~~~~~~~~~~~~~~~~~

Each copy's voter flags a disagreement of its own inputs, (c0 != c1) | (c1 != c2) over the
group's bits, and that flag opens the copy's gate, so an upset copy reloads at the next edge.
For each group, one status register ORs the three copies' flags and sets its sticky bit in
``VOTE_STATUS`` a cycle later. This register is not triplicated: a fault in it gives a false flag
or misses one, but leaves the configuration and the state machines right.

Cost
~~~~

Three voters, three disagreement flags and three next-state cones in place of one shared cone
cost 2,901 cells and 0.026 mm2 of cell area in the synthesized netlist (47,707 cells against
release 2.1's 44,806), about 37 cells a triplicated bit, 6.5% of the cells and 2.4% of the
cell area. Most of it is the self-test sequencer step and the configuration decode and voters,
now built three times. These cells switch only when a copy is written, corrected or, in the
framer and the self-test, advanced, so their power is small. The release 2.2 record gives the
final cells, utilization and power against release 2.1 (design review R41).

Tests of the property
~~~~~~~~~~~~~~~~~~~~~

The fault-injection bench (``make fault-injection``) forces a wrong value for one cycle on a
cell of one copy's next-state cone, at an edge where that copy's gate is open: at an SPI write
of the register, or at the edge that corrects an upset of another copy (for the framer, while
a frame is sent; for the BIST state, during a self-test). It checks that at each edge at most
one copy differs from a second instance without the fault, that the copy is repaired at its
next open edge, that the group's ``VOTE_STATUS`` bit sets and that every output stays right.
Copy 0's voter also drives the design, so a fault there can change an output without breaking
independence; the outputs are compared for faults in the next-state logic, not in that voter
(design review R43). It runs on the RTL and on the final netlist. On release 2.1's netlist,
the same injection on a shared cell makes all three copies take the wrong value.

Memory self-test
----------------

A rising edge on ``bist_start``, synchronized into the core domain, runs March C- (10
operations a word, with a background of zeros and its complement) on five groups in turn:
the four bank pairs, then the two table SRAMs. Both SRAMs of a group run the same operation.
The controller sends operations, addresses and the data background to the BIST slices. Each
slice drives its pair's BIST ports, compares the registered read data and keeps a sticky fail
bit. An idle cycle surrounds each change of A_BIST_EN, as the macro's datasheet asks. Running
one group at a time keeps the supply current near that of normal operation.

A read is followed by a cycle with no access (section Release 3.0 speed grade), so an address
takes 15 cycles and the march 4 x 7,680 + 3,840 = 34,560 cycles. Each group adds 11 cycles (two
to enter, eight to drain and one to leave), and the clear cycle, the start detection, the
two-flop synchronizer of ``bist_start`` and the done register add five more, so ``bist_done``
rises 34,620 cycles after ``bist_start``, less up to one cycle for the asynchronous edge. That
is about 0.26 ms at 135 MHz (0.30 ms at 115 MHz). Release 2.3 takes 10 cycles an address and
23,100 in all. The test runs
in func mode with functional traffic stopped, and leaves the memory contents undefined. It
must pass on the final netlist. That run uses the macros' behavioural models, so it checks the
controller, the slices and their wiring rather than the memory cells.

Spare cells
-----------

A change that keeps every base layer and alters only metal and via masks can use only cells
that the base already holds. The layout therefore carries spare cells, added by the flow
after global placement (flow/spare_cells.tcl), so that detailed placement, the clock tree,
repair, routing and fill all see them. They sit in 36 clusters of 17 spares and a pair of
tie cells, 612 spares in all, about 1% of release 2.0's 56,682 standard cells. Every cluster
holds the same mix:

=================== ============================== ===== ==================================
Cell                Function                       Count Inputs tied
=================== ============================== ===== ==================================
sg13g2_sdfrbpq_1    scan flip-flop, reset low      3     all low: held in reset, clock low
sg13g2_mux2_1       2:1 multiplexer                1     low
sg13g2_xor2_1       XOR                            1     low
sg13g2_xnor2_1      XNOR                           1     high
sg13g2_a21o_1       AND-OR, A1 A2 + B1             2     high
sg13g2_o21ai_1      OR-AND-invert, !((A1 + A2) B1) 1     high
sg13g2_nand2_1      NAND                           2     high
sg13g2_nor2_1       NOR                            2     high
sg13g2_inv_1        inverter                       3     high
sg13g2_buf_4        buffer                         1     high
sg13g2_tielo/tiehi  tie cells                      1+1   (drive the 20 and 23 tied inputs)
=================== ============================== ===== ==================================

The gates are the smallest drive, since a fix joins nets that lie close together and the
smallest cells leak least. The buffer has drive 4, so that one spare can carry a net over the
few hundred um to a cluster. The library has no non-inverting OR-AND, so that one comes as
o21ai with an inverter. The flip-flops are the design's own register, a scan flip-flop with
asynchronous reset, so that a new register can be stitched into a scan chain by metal and its
logic stays testable. Release 2.1 put three into each cluster because the configuration bit below was then built
in one cluster. Since release 2.2 each copy builds its share in its own cluster and takes one
of them, and two are left for other registers.

We weighed the mix against two fixes. Each fits in one cluster:

* A status counter that also counts a new event. Each counter counts a registered event
  pulse, and its clock gate opens on that pulse (section Clock gating). A spare flip-flop
  registers the new event near its source, the buffer carries it over, and a NOR with an
  inverter ORs it into the pulse register's D, so the gate and the counter follow unchanged.
  That is 4 spares. An event that coincides with the old one counts once.
* A configuration bit behind SPI with its read-back, bit 4 of ``CONTROL``. Each copy builds
  its share from a cluster of its own, so the copies of the new bit stay as far apart as the
  copies themselves (section Triplication). The spare list names the three clusters, chosen
  together for the least largest distance, with their distances (design review R42). A spare
  flip-flop holds the bit, on the copy's gated clock where a leaf of that gate is within
  reach, else on a free core_clk leaf near its cluster, which serves as well because the
  copy reloads from its own voter. The mux2 picks ``command_data[4]`` on the copy's own ``CONTROL`` write
  select, and the copy's own majority (o21ai, an inverter and an a21o) otherwise. The
  disagreement, (c0 ^ c1) | (c1 ^ c2), is an XOR, an XNOR, an inverter and a NAND, and a NOR
  with an inverter ORs it into the copy's ``CONTROL`` disagreement net, which opens the copy's
  gate and feeds ``VOTE_STATUS`` bit 0. That is 11 spares of one cluster, one of them a
  flip-flop, whose scan input stays free. The read-back is an a21o in front of bit 4 of the
  read data, selected by the ``CONTROL`` address, where that bit now reads 0. It takes a
  twelfth spare from copy 0's cluster. In all 34 spares from three clusters.

A cluster builds the counter fix or one copy's share of the configuration bit.

Release 2.3 made the second fix and the counter fix on the real layout (section Release 2.3
change), and the plan above held only in part. The copy 2 flag net and the event pulses'
inputs run on Metal5, which a metal change below Metal5 cannot reroute, so the disagreement
enters at the voter NAND's input and the table events at the framer's ECC registers, with no
new flip-flop. No group 3 leaf lies in reach of the configuration clusters, so the registers
take other groups' leaves and six flip-flops change chains to keep the chains balanced. One
spare inverter lies under another net's Metal2 and stands in as a NAND. The change used 43
spares, against the 34 planned.

Twenty-eight clusters are shared out over the units in proportion to their cells, by largest
remainder (in release 2.2 four to each lane, one to each bank controller, two to the frame
table and three each to output and control), with centres found by k-means over each unit's
cells. Of eight more, up to five go onto the SRAMs' single control pins (the enables), pins
within 150 um forming a group. The repair after the clock tree moves the inverters that
drive those pins beside them, into the channels between the SRAMs of a pair, where
placement left no logic and no cluster. The rest go where the logic lies farthest from the
clusters before them. The stage first
legalizes the placement, since global placement leaves some cells on blockages and macros,
and chooses the centres from legal places. A logic centre is moved onto its nearest cell, so
no such cluster starts on an SRAM, its 5 um keep-out or a blockage. A centre on an SRAM pin
starts on the keep-out, and detailed placement moves its spares onto the nearest free rows
of the channel. A cluster that starts inside a placement region joins that region's group,
so detailed placement keeps it there. In release 2.1's final layout R8 every logic cell of
the netlist lay within 425 um of a cluster's centre along the axes (the limit we hold it to
is 450 um), and the buffers that repair adds along the long nets to the pads within 645 um.
The release 2.2 record gives its figures. The list
of spares in the hand-off views (``doc/spare_cells.rst``) gives each cell's place and
cluster.

Each cluster's inputs are tied by its own pair of tie cells. The tie nets are constant, so
the fanout limit of 8, which bounds switching nets, does not bind them, and sign-off's
electrical check passes them. Their load, 20 or 23 inputs on at most 45 um of wire, is far
under the tie cells' capacitance limit of 0.3 pF. Outputs stay open, so no spare drives
anything that an output reads. Gates, tie cells and their nets are dont_touch, so repair
keeps them. The flip-flops are left free, because a dont_touch flip-flop stops the tree
builder. Their clock pin is tied low and no clock reaches it, so they are no sinks of the
tree, and they stay outside the scan chains. The own scan check and clock check hold every
spare whose output is open to those ties.

A metal-only change connects a spare flip-flop's CLK to a clock net of its domain near the
cluster: a leaf of the ungated core_clk tree that drives fewer than 8 loads, or the gated net
of the group it joins. RESET_B goes the same way to a buffer of the domain's reset tree, or
to the cluster's tie-high for a register with no reset. The spare list names, for each
cluster, the nearest such clock leaf and reset buffer, with the load that the spare adds:
its pin and about 0.15 fF per um of wire. In layout R8 the clock leaves lie 11 to 314 um
away and 35 of 36 add under 30 fF (the farthest is a drive-16 buffer, which takes 50 fF
easily), and the reset buffers lie 4 to 581 um away. A leaf of drive 1 or 2 slows by about 4 ps per fF at the slow corner, so a
distant or weak leaf can move its other sinks by 0.1 to 0.2 ns and break the 150 ps
clock-pin slew at the typical corner. The change then takes a nearer or stronger leaf, or
puts the cluster's buffer in as a new leaf on a free branch. The skew is judged on the
changed layout as on any layout: sign-off's timing check at both corners with extracted
parasitics, and the own clock check, which counts a used spare as a sink of its clock and
holds it within 0.6 ns of the clock's other sinks.

The spares add 0.0125 mm2 of cells, which raises the core's utilization from 53.6% to
53.9%, and about 0.15 uW of leakage at the typical corner. The tie nets are routed on
Metal2 and Metal3, and 17 clusters lie in the two 800 um windows whose Metal2 density the
channel fill holds just over its 25% minimum, so sign-off's density check judges the final
GDS. In the trial layout T4 timing met in both modes at both corners, with hold at +0.064 ns
in func and +0.092 ns in shift at the fast corner, and the router left no violation. The
final figures are in the run record of release 2.1.

Release 2.3 change
------------------

Release 2.3 adds ``CONTROL`` bit 4, which lets the ECC counters count frame table errors
(interface, section Table error counts). It is built as a metal-only change on release 2.2's
final layout: the spare cells take the new logic, every base layer, the outline and the pins
stay, and only wires and vias on Metal1 to Metal4 change. The RTL holds the function as a full
mask set would build it. Its synthesized netlist is the reference that the changed layout
must equal.

Logic
~~~~~

Each copy of the configuration builds its share of bit 4 in its own cluster: the register,
its vote of the three registers, its part of the disagreement flag and its next state.

===================== =========================================================================
Part                  Spares of the copy's cluster
===================== =========================================================================
vote                  XOR (copies 0 and 1 differ) selecting, in a mux2, copy 0 when they agree
                      and copy 2 when they differ, which is the majority
disagreement          XNOR (copies 1 and 2 agree), and an inverter, a NOR, a NAND and an
                      inverter that AND the agreement of bit 4 into the second input of the
                      copy's ``CONTROL`` voter NAND, whose output is the copy's flag
next state            inverter and NOR (the vote while no write), and an a21o that takes
                      ``command_data[4]`` on the copy's own ``CONTROL`` write select
register              scan flip-flop with reset, reset value 0
===================== =========================================================================

The flag keeps its net, so it still opens the copy's gate and feeds ``VOTE_STATUS`` bit 0.
Copy 0's vote drives the design through the buffer of copy 0's cluster. It reaches an a21o
beside the read data register (cluster 26) that puts bit 4 into a ``CONTROL`` read, and the
table events in cluster 24, beside the table decoders:

* a NOR of the two words' uncorrectable flags, an o21ai and an inverter give the entry's
  outcome (corrected when a word was and neither is uncorrectable), and an inverter the
  uncorrectable outcome;
* a NAND and an inverter form "entry decoded while bit 4 is set" from a buffered copy of
  ``read_stage_3`` and the vote;
* two a21o OR each outcome into the D input of the framer's ECC event register of its kind.
  Those registers already feed the event pulses and the counters, so a table error and a word
  error in one cycle count once, and the counters' gates follow unchanged. No new event
  register is needed.

The nets that the change reads are found by function in release 2.2's final netlist: each
word decoder's corrected and uncorrectable flags, each copy's ``CONTROL`` write select, the
copy voter's NAND inputs, the ``CONTROL`` read select and ``command_data[4]``.
scripts/metal_change_plan.py names them and holds the whole plan. In all 43 spares are used:
12 of cluster 17 (copy 0, with the buffer), 11 each of clusters 25 and 18, 8 of cluster 24
and 1 of cluster 26. In cluster 25 an inverter lies under a Metal2 wire of another net that
covers its pins, so the second NAND with its inputs joined stands in for it.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

The three registers join the scan chains by metal. Before the change chains 13 to 15 (group
3) held 626 flip-flops and the others 627, so three new flip-flops can leave every chain at
627 if group 3's chains gain one each. No cluster of the configuration lies near a group 3
leaf: the nearest free one was 331 um from cluster 18, and a trial on it slowed that clock
edge to 268 ps against the 150 ps limit. The registers therefore take leaves of groups 0 and
2, and flip-flops move by metal along the chains' existing crossings, where a chain of one
group already runs through a stretch of the group before it between its lockup latches:

=========== =============================================== =========== =================
Register    Clock                                           Shift group Chain
=========== =============================================== =========== =================
copy 0, c17 free leaf ``clknet_leaf_137`` of group 2, 76 um 2           11
copy 1, c25 copy 1's gated clock, leaf 5, 28 um             0           6 (group 0 part)
copy 2, c18 free leaf ``clknet_leaf_86`` of group 2, 155 um 2           15 (group 2 part)
=========== =============================================== =========== =================

Then one flip-flop of group 1 moves from chain 6 into the group 1 part of chain 11, two of group
2 from chain 11 into the group 2 part of chain 15, two of group 3 from chain 15 to chain 14 and
one from chain 14 to chain 13. Each move takes the flip-flop and the place that add the least
scan wire, and no new lockup latch is needed. All 16 chains end at 627.

A copy reloads its own vote in every cycle in which its gate is open, and the gate opens on a
write of ``CONTROL`` and whenever the copy's voter sees a disagreement. With the gate shut the
copies agree, so the vote equals the register, and a register on an ungated leaf takes the
same value in every cycle as one behind the gate. Sign-off's equivalence check proves that
against the RTL, in which bit 4 sits behind the copy's gate. The rule is therefore a free leaf
of the group whose chains the register balances, and the copy's gated clock where no such
leaf without Metal5 is in reach. Under a fault the two differ: the registers of copies 0 and
2 load in every cycle, so a transient in their vote or next-state logic is taken at any edge,
not only at an open one. It is still a fault of one copy, repaired at the next edge and
flagged in ``VOTE_STATUS`` bit 0 (design review R49). Each register takes its copy's reset
buffer (the buffer of that copy's ``CONTROL`` bit 0) and the scan enable of the nearest
flip-flop whose enable net has room. Every net that gains a load stays within the fanout limit
of 8, and a clock leaf more than 160 um away is refused. The plan prints its choices:

============= ============ =========== ======================================================
Register      Reset buffer Scan enable Scan neighbours
============= ============ =========== ======================================================
copy 0, c17   net14411     net17534    framer copy 1 ``sequencer[7]``, then framer copy 0
                                       ``sequencer[5]`` (chain 11)
copy 1, c25   net13768     net12762    lane 0 bank controller ``queue_entry_0[22]``, then
                                       ``queue_entry_0[23]`` (chain 6)
copy 2, c18   net14398     net12952    lane 2 bank controller ``queue_entry_1[9]``, then
                                       ``queue_entry_1[20]`` (chain 15)
============= ============ =========== ======================================================

The six flip-flops that move are the frame table's ``read_pointer_word[16]`` (chain 6 to 11),
the serializer's ``buffer[59]`` and lane 2's bank controller ``queue_entry_1[22]`` (chain 11
to 15), lane 3's bank controller
``queue_entry_1[9]`` and ``queue_entry_0[11]`` (chain 15 to 14) and lane 3's assembler
``last_byte_read`` (chain 14 to 13).

Layers and routing
~~~~~~~~~~~~~~~~~~

A net whose pins change is routed again whole. Release 2.2 routed some nets on Metal5, and the
grid's straps run there, so the plan refuses any net with a wire on Via4 or above. That is
why the bit 4 disagreement enters at the voter NAND's input and the table events at the ECC
registers' inputs: the copy 2 flag net and the event pulse inputs run on Metal5. Clock leaves
and scan places with such wires are passed over.

flow/metal_change.tcl reads release 2.2's final DEF, makes the connections, removes the wires
of the changed nets, and turns every other net's wires into special wires of that net, so the
router keeps its distance from them and cannot move them. It routes the changed nets on
Metal1 to Metal4. scripts/splice_def.py then takes only the changed nets' entries from that
session into the connected start DEF, so no other wire can differ, and it stops if the
router's report names a changed net. The held wires come back as they were: the session widens
an odd-sized shape by one grid step for the router, which sees it only there, and the faults
that the router reports among the held wires come from that drawing.

============================= ============================================================
Masks                         Release 2.3
============================= ============================================================
base layers, up to Cont       unchanged
Metal1, Via1 to Via3, Metal2  changed
to Metal4
Via4, Metal5, TopVia1,        unchanged, checked by sign-off's frozen check
TopMetal1, TopVia2, TopMetal2
============================= ============================================================

The metal fill of the GDS is drawn again from the changed layout by the same scripts.
Sign-off's frozen check compares the final DEF with release 2.2's, which ``make release-2.2``
rebuilds from its commit: the cells and their places, the outline, the pins and the wires and
vias of the held layers. The release 2.3 record gives the cells added, removed, resized and
moved (none), and the 98 nets routed again (43 new, 55 changed). ``make masks-release-2.2``
compares the final GDS of both releases layer by layer, fill included, and fails if a layer
outside Metal1 to Metal4 and Via1 to Via3 differs (design review R50).

Release 3.0 speed grade
-----------------------

Release 3.0 is release 2.3's chip at a core clock of 135 MHz (7.407 ns) at the slow corner,
1.08 V and 125 C. Function, registers, pad order, die, pad ring, grid, the link, SPI and test
clocks and their port budgets all stay. It is a full mask set built from the RTL by the whole
flow, so ``CONTROL`` bit 4 is made by synthesis inside each configuration copy like the other
bits, on its copy's gated clock. Release 2.3 stays the 115 MHz grade and is built from its own
commit (``make release-2.3``). The faster clock shortens the time that a lane spends on a
region, while the link rates stay.

Clock budget
~~~~~~~~~~~~

The budget of one core cycle is 7.407 ns less 0.261 ns of setup uncertainty (3% of the 115 MHz
period, which the specification keeps and which is more than 3% of 7.407 ns), with the 5% late
derate on every cell and wire. The table gives each path class's slack in release 2.3 at
8.695 ns in its release run (S21, extracted, propagated clocks), at 7.407 ns on release 2.3's
RTL after placement (trial T9, placement parasitics, ideal clocks), and what release 3.0 does
about it. A class whose S21 slack is below 1.29 ns fails at 7.407 ns with the same layout.

=============================== ========= ======== =============================================
Path class                      S21 slack T9 slack Release 3.0
=============================== ========= ======== =============================================
bank SRAM read (A_CLK to the    +0.568    -0.754   reads take two cycles
read register)
table SRAM read                 +1.058    +0.895   reads take two cycles
bank SRAM inputs (the framer's  +0.880    +0.907   requests queue in the bank controller, so
word request to A_MEN)                             every SRAM input comes from a local register
lane close to the frame table   +0.848    -1.428   the table arbitrates from registered request
(close queue to valid flags and                    flags
table codes)
lane admission (``expected`` to +0.963    -0.656   window rule evaluated for each candidate in
``admit``)                                         parallel
table read and ECC decode       >+1.3     +1.459   none
framer sequence state to the    +1.165    +0.093   none; the framer's read no longer waits for a
framer's counters                                  grant, which takes the bank's grant off its
                                                   counters' cone
lanes' readout and selector     >+1.3     +1.145   none
clock-gate enables              >+1.3     >+2.5    none
crossings' synchronizers        >+1.3     >+2.5    bound follows the period (7.407 ns)
=============================== ========= ======== =============================================

The bank read is the reason for the change. The 512x64 macro's A_CLK to A_DOUT is 6.42 to
6.56 ns at the slow corner in the kit's Liberty view, 6.74 to 6.89 ns with the 5% derate. With
the scan flip-flop's setup of 0.44 ns and the uncertainty that is 7.59 ns before any wire, more
than the period. Clocking the SRAMs early would need about 0.4 ns of the 0.6 ns skew limit,
which counts the SRAM clock pins as ``core_clk`` sinks, and with release 2.3's spread of 0.30
ns among the registers that leaves nothing. The 256x32 macro needs 5.39 ns derated, which
leaves 1.3 ns for wire and skew, but release 2.3 spent 1.55 ns on the wire from A_DOUT and the
clock of its read register (its slack of 1.058 ns against 2.60 ns without them), which would
leave -0.23 ns at 7.407 ns. So the table's reads take two cycles as well, and the table and the
banks share one read scheme and one proof.

Two-cycle reads
~~~~~~~~~~~~~~~

Every SRAM read, functional or self-test, follows the same edges. The read is on the macro's
pins in its access cycle t and is sampled at the edge that ends it, e(t+1), the launch edge.
In cycle t+1, the wait cycle, no enable of either port is on that macro's pins, so nothing is
sampled at e(t+2). The read register at the pins loads A_DOUT at e(t+3), two periods (14.8 ns)
after the launch edge. A new access may be on the pins in cycle t+2 and be sampled at e(t+3),
which the hold check at the launch edge covers. The kit's model shows why A_DOUT holds through
the wait cycle: A_DOUT is a register that changes only at a clock edge with A_MEN and A_REN
high, and a write with A_REN high writes through to it, so the wrappers keep A_REN low on
writes. The read registers have one clock gate per macro, which opens only for the capturing
edge, so a register never loads a half-settled A_DOUT, also when reads alternate between a
lane's two banks. The table's two macros are read together and share one gate.

The constraints give the paths from the ten macros two cycles for setup and keep the hold
check at the launching edge (``set_multicycle_path -setup 2`` and ``-hold 1`` from the macro
cells). A macro's only outputs are its A_DOUT pins, and each drives one read register and
nothing else, so the exception covers exactly the 576 read paths. The Liberty views have
A_DOUT arcs from A_CLK alone, and the wrappers put A_CLK and A_BIST_CLK on one net, so
self-test reads are timed the same way. The multicycle path holds because of three rules.
A read register loads only at e(t+3) of a read launched at e(t+1), which its clock gate
ensures. No enable of either port is sampled at e(t+2), and A_REN is low on every write,
which assertions in the bank controllers and the frame table check in every simulation. The
self-test's port switch does not fall between launch and capture (see below). In test mode
every clock gate is open and the read registers load at every shift edge, but the SRAM
enables are held low, so A_DOUT does not move and the assertions leave test mode out.

A bank controller now keeps two write registers. The lane's word enters the stage register as
before, and the write register behind it writes the SRAM one cycle later, so the controller
knows both the write at the next edge and the one after it from its own registers. A read of
bank b may start only when neither write register holds a word for bank b and bank b is not in
its wait cycle. The framer no longer waits for a grant. Its requests enter a two-entry queue
in the bank controller, which starts the head read as soon as the rule allows, and returns the
word three cycles after the read starts. The framer keeps at most two words between its
requests and the serializer, as before, so the queue cannot overflow, which an assertion also
checks.

The frame table grants a lane's close or the framer's table read as before, but a table read
blocks every access in the cycle after its access cycle, and the table returns the decoded
entry one cycle later than before.

A_BIST_EN switches a macro between its two ports, and no access may be sampled at the edge
where it changes or at the edge after. The bank controllers hold read starts, and the frame
table holds read grants and keeps its access register off the pins, from the cycle in which
the self-test controller's select for that group rises (a cycle ahead of A_BIST_EN) until
A_BIST_EN has been low at two edges. Assertions check that no functional read is sampled at
the edge after a change. The interface asks for traffic to stop during the self-test, so a
close or a table read that meets a test in progress is lost, as before.

The self-test inserts a wait cycle after each read. A march element that reads and writes one
address now takes three cycles there: read, wait, write. The slices compare one cycle later.

=================================== =========== =========== ===================================
Item                                Release 2.3 Release 3.0 Notes
=================================== =========== =========== ===================================
framer word, request to return      3 cycles    5 cycles    up to six more while its lane
                                                            writes a burst to that bank
frame table entry, grant to entry   4 cycles    5 cycles    one table read a lane a frame
table write, grant to SRAM edge     2 cycles    2 cycles    unchanged
lane close, queued to granted       0 cycles    1 cycle     request flags registered at the
                                                            table; at most 5 with three lanes
                                                            and a table read ahead
self-test, cycles per address       10          15          about 256 us for all ten SRAMs at
                                                            7.407 ns (release 2.3: 200 us)
=================================== =========== =========== ===================================

Bank bandwidth
~~~~~~~~~~~~~~

Each lane writes at most one word a cycle, and a region makes at most five words plus the
trailer's flush. At the full region rate of one region every 33 link cycles (660 ns, 89 core
cycles at 7.407 ns) that is at most 7% of the cycles. The output link carries 16 bits every
20 ns, so a 64-bit word with 56 data bits leaves every 70 ns, one word every 9.5 core cycles,
10.5% of the cycles, all from the lane whose frame is being sent. A read holds its bank for
two cycles and is held back only by writes to its bank in the next two cycles, so a read waits
only while its lane writes a burst of words, at most six cycles, and then starts. With two
reads in flight and five cycles from request to word, the framer can take two words every five
cycles, more than twice the link's rate, and the two words that wait in the framer cover a
delay of six cycles. Writes are never held back, so the lanes see no change: a region is still
accepted every 33 link cycles while the banks have room. The self-test runs one group at a
time, and a framer read that is pending while its bank's group is under self-test waits in the
queue until that group's self-test ends.

Other changes
~~~~~~~~~~~~~

The lane's close requests reach the frame table from across the die and, in release 2.3,
went through the arbitration into 256 valid flags and both table codes in one cycle. The
table now registers each lane's request flag (one entry or more) and second-entry flag (two
entries), and arbitrates from them. The flags are one cycle old, so a lane granted in the
cycle before stays eligible only if it then held two entries. Skipping it on its request flag
alone would lose a close, since a lane that drains a backlog of trailers every four cycles
would then get a grant only every five to six. The grant is one-hot, and the words, the index
and the valid flags are selected by its bits. Each lane's words are encoded before the grant
selects them. The close words come from registers that hold still while their request is
pending. A close takes one more cycle to be granted, and at most five with three other lanes
and a table read ahead of it. The framer already waits for empty close queues before it looks
at a frame.

The admission decision for the next cycle compared the trailer against ``expected``, chose
the next newest frame from the result and only then applied the window rule. It now applies
the rule to each of the three cases (no trailer, a trailer that closes, a trailer that
discards) in parallel from registers and selects the result with the trailer's outcome (a
trailer closes when it matches ``expected`` and that frame was writable). The function is
unchanged, which a formal comparison of the new admission logic with release 2.3's expression
shows (``make equivalence-admission``, which also fails on a copy with two outcomes swapped).

None of these changes moves a lane's commit. A region's encoding is still committed at most
6 core cycles after its last byte leaves the FIFO, planned at 4, and the lanes' logic is as in
release 2.3.

Floorplan, clock and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan, the copy regions and the 612 spare cells in 36 clusters of release 2.2 stay.
The read registers already sit at the macros' pins, and with two cycles the wire from A_DOUT
no longer counts. The clock tree keeps the SRAM clock pins among the ``core_clk`` sinks and
aims at the same skew. The SRAM input hold ends were left at +0.024 ns in release 2.3 because
the hold ECO's own extraction read them 12 to 25 ps better than sign-off does, so a repair to
50 ps by the ECO's figures left half of it. Two causes were found. The platform's technology
gives each via a tenth of the kit's resistance, and the ECO read all three corners at the
extraction rules' nominal capacitance, where sign-off takes 1.12 times it at the slow corner
and 0.88 times it at the fast one. The ECO now sets the kit's via resistances before it
extracts and reads each corner at its own capacitance, so its 50 ps margin is the one that
sign-off sees.

Tests of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench and model of release 2.3 run unchanged at 7.407 ns. The two-cycle reads have
benches of their own, each seen failing on broken RTL. ``buffer_bank_read_tb`` holds one bank
controller to a cycle model of the read rule, over back-to-back and alternating reads, reads in
lane bursts and a full and an empty buffer, with an SRAM model that shows a wrong word until
the second edge. ``buffer_close_arbiter_tb`` runs four lanes' close queues against the frame
table with table reads between them, R60's case at every alignment and random traffic.
``buffer_self_test_hold_tb`` aims reads at every group's select edge. ``ijroc_memory_cases_tb``
runs link resets over bank reads in flight and a self-test started in a frame's data, with
the pin rules watched at every SRAM, and a stuck bit in each self-test group on the RTL. The
assertions of the two-cycle read rule are armed in every simulation. ``make proofs`` holds the
proofs of two mutants that no legal stimulus shows (the link reset pulse and the framer's entry
register), and ``lane_queue_tb`` bounds the assembler's queue below the depth at which a third
would decide.

Verification
------------

The reference model maps the four input link streams to the output link stream and the
counters, following this document and the interface. The top-level testbench is written from
the two documents by someone other than the RTL's author. It checks each output beat against
the model and runs in Verilator as well as in the simulator.

============= ==================================================================================
Run           What it checks
============= ==================================================================================
workload      8 frames of 25 dense regions on every lane at the full rate with the output link
              busy, printing ``FIGURE region_cycles`` (link cycles from the first to the last
              region of a back-to-back run inside a frame, over the regions less one, on the
              worst lane, counting intact regions only), which must be 33, and giving the
              activity for power over that burst
mixed         20 frames of 0 to 6 regions of every density with gaps, one lane disabled in the
              second half
encoding      31, 32 and 33 hits, 20, 21 and 22 runs, ties, empty and full bitmaps, address
              extremes, and small regions that put field boundaries at every word offset
framing       short records, a strobe dropped inside a region, a trailer lost in a framing
              error, trailers back to back, and 32 empty frames closed 2 link cycles apart
full_buffer   5 free words at offsets 24 and 52 followed by a raw region and a trailer, 350 dense
              regions in one frame on one lane, and 65 frames on one lane while another holds
              the first, so that the 65th falls outside the window
missing       a silent lane sent missing after the timeout, late records for frames already
              sent, and a frame whose trailers are lost on every lane
ecc           single and double errors through ``ECC_INJECT`` on each lane, with the counters
              and the frame trailer; since release 2.3 also corrected and uncorrectable
              entries in each table memory (data and check bits, both words, a corrected word
              beside an uncorrectable one), each counted with ``CONTROL`` bit 4 set and not
              with it clear, a resend after a link reset, and word and table errors at their
              nearest approach
spi           all registers, every bit of read-only and unused addresses, counter clears, writes
              before and during a core reset, an armed injection across a core reset, and the
              read-back of ``CONTROL`` bit 4
bist          a full self-test with its flags and ``VOTE_STATUS`` after it, cleared by a core
              reset; frames that reuse the numbers of stale table entries after a turn of
              missing frames
resets        each reset alone and both together at 200 ns, in mid-traffic over 24 clock phases,
              and a record whose first byte comes on the first link edge after the release
link_offsets  ``link_rst_n`` released at each byte offset 1 to 32 of back-to-back regions
resend        a link reset in the middle of an output frame once a lane's buffer has filled to
              1,024 words and is being reused
test_mode     test mode with ``scan_en`` low: a record on each lane that only a sampling edge of
              its own shift clock makes two bytes long, ``spi_miso`` changing only on
              shift_clk3, register reads on the shift clocks, ``out_valid`` low, and a stored
              frame sent intact after an idle stretch in test mode. Sign-off runs it ahead of
              ``spi`` (``+test_mode_first``).
trailer_storm bursts of 56 empty frames closed on all lanes in step 2 link cycles apart, which
              keep the close queues busy for the whole burst, and bursts with a short region in
              some frames, each checked complete and in order with no stall of 50 us; then
              trailers of S + 64 swept in 4-cycle steps across the release of S (D9), lost when
              they reach the pads before the header of S and closed after the header of S + 1.
              Sign-off runs it ahead of ``framing`` (``+trailer_storm_first``).
reset_cases   a record starting on each of link edges 1 to 7 after each reset and both, taken
              from edge 6 on; a core reset in each of 10 core cycles of an SPI write's and an SPI
              read's crossing; a link reset during SPI reads; each reset around the last beat of
              a frame; each reset in each of 9 link cycles of a lane enable's crossing, with a
              record on the lane from edge 6; ``bist_start`` high when ``core_rst_n`` ends.
              Sign-off runs it ahead of ``resets`` (``+reset_cases_first``).
============= ==================================================================================

Since release 2.3 most runs count table errors with ``CONTROL`` bit 4 set, and every run
reads ``VOTE_STATUS`` at its end, which must be 0. The frame table memories take the project's
behavioural model of the kit's SRAM (model/table_sram_model.sv), through which the bench
places an upset in a stored word, since ``ECC_INJECT`` reaches only lane words. One more run,
``table_saturation``, drives ``ECC_CORRECTED`` past 65,535 with a check-bit error in every
count table word over 16,400 empty frames and clears it again. It takes 37 s in Verilator,
so it stays out of sign-off's run list and runs alone (``tests/run_bench.sh 1
table_saturation``).

The bench is written for the time that Verilator takes to build it, since sign-off builds it
for each of its bench, coverage, mutant, activity and gate-simulation checks. Verilator copies
each task into its caller, and with one process calling every test the release 2.3 bench
built to one C++ function of some 500,000 lines, about 16 minutes a build. So one process
drives every SPI frame, which the register tasks hand it (a frame asked for while another is
on the pins fails the run); each test, and each episode run ahead of a test, is a process of
its own that the starting process waits for; and the model's loops are not unrolled. A build
now takes about 2 minutes, and each sign-off run's log is unchanged line for line. A
process's call stands inside an ``if``: Verilator splits a process's top-level statements
into functions, and a split between a ``fork`` and the statement before it does not build.

The unit benches test the blocks alone. The lane bench (``lane_tb``) runs byte streams
against a behavioural encoder at N = 1, 2 and 3, and a slowed selector there must trip the
commit latency assertion. The buffer assembly bench (``buffer_assembly_tb``) drives the bank
controllers, frame table, framer and output link with words and trailers and holds the cases
of the protocol decisions. The table code is checked with every single and double error in
``buffer_secded_tb``, and the beat order and last-beat notice in ``buffer_serializer_tb``.
The SPI bench (``ctrl_spi_tb``) counts exactly one core write strobe for each SPI write.

Six more benches of the chip run in sign-off's mutant and coverage checks beside the
top-level testbench, though not in a release run's count (``tests/extra/run_extra.sh`` runs
them alone). The main bench now covers the status
bench. ``ijroc_status_tb`` reads ``BIST_STATUS`` and ``VOTE_STATUS`` after a
clean self-test, and ``VOTE_STATUS`` again after a frame with one region on every lane has
left the output link. In that frame the framer waits in its entry state for each lane's
table read, and its three copies must stay in step.

``ijroc_memory_tb`` watches the pins of the ten SRAMs. Every word written into a frame
table SRAM must be a codeword of the table code, and a frame of 525 words on each lane sets
bit 9 of the word count (data bit 19 of the pointer word). The lane bank reads must stay
three words ahead of the output link as section Buffer and output says. Frames are then
closed on every lane in test mode with ``scan_en`` low, and no SRAM may be enabled at a
clock edge while ``test_mode`` is high.

``ijroc_order_tb`` runs the core clock at 17 ns, as the lane stress run does, with the
design's assertions off, because regions then commit up to 15 cycles after their last byte.
Every lane sends a region of 32 hits with the trailer of frame 0 right behind it, the
trailers of eight empty frames, a record of two bytes, the trailer of frame 9 and then
region B. The selector drains its queue more slowly than the link fills it, so B is selected
while the trailer of frame 9 still waits behind the cut. That trailer leaves at the first
cycle in which B could be decided, and only the region-wait rule holds B back. The bench
decodes every output frame and checks the lane headers and data bits, so B must appear in
frame 10 and the cut only as a dropped region of frame 9. At the design clock the queue is
empty long before a region is selected (see Trailer rate), so the rule never decides alone
there.

``ijroc_spi_reset_tb`` cuts SPI frames with ``core_rst_n``: reads of ``ID``
and of ``TIMEOUT`` and writes of ``TIMEOUT``, with edges inside the reset or ``spi_sclk``
stopped across it, and frames that start in the reset, the rest of each coming 1.5 us after
the release. Every bit sampled after the reset must be 0, and a cut write must leave the
register at its reset value. Each case first runs the same frame without the reset.
``ijroc_ecc_inject_tb`` writes ``ECC_INJECT`` = 0x9A03 with its 24th edge swept in 1 ns steps
across lane 0's use of an armed 0x8038, with the clocks restarted at each point, and checks
the frame bit by bit, its trailer counts, the register and a later injection. Both fail on
the RTL of release 3.0's first layout (design review R70 and R71).

Assertions in the RTL hold the commit latency, that a lane's write pointer never passes its
release pointer, that no lane FIFO or close queue overflows, and that the framer gets a
last-beat notice only while it waits for one.

The project's own scripts cover what the sign-off command does not measure:

============================= ==============================================================
Script                        What it checks
============================= ==============================================================
scan shift simulation         a walking one through all 16 chains, across the group
                              crossings, with each chain's length checked
four-state reset check        no control output is unknown after reset
netlist self-test             the BIST run on the final netlist
clock tree measurement        insertion delay and skew per domain and shift group in both
                              modes, and clock slew at each tree pin where it is limited
floorplan and scan check (CI) utilization, keep-outs, pin sides, macro orientation, chains
                              and routing layers, rejecting a forward crossing that skips
                              a group
shift-mode IR                 static drop from the shift simulation's activity, scaled by
                              1.25, against 2%
TopMetal2 spacing             5 um between wide TopMetal2 lines that run side by side for
                              over 50 um
protocol models               the Murphi models of the frame buffer, run by ``make model``
                              outside CI
reset-domain check (CI)       in functional mode, every register that a reset asserts
                              asynchronously reaches, outside a synchronizer's input, only
                              registers that the same reset asserts; registers without a
                              reset are counted, not judged (``make own-reset-domains``)
clear timing check            on the layout at the slow corner in functional mode, with the
                              timer's clear-to-output arcs on: every register clear pin is
                              traced to its sources, and each clear that a clock edge can
                              assert (a source register other than a reset synchronizer
                              that edges only release, or a port with an input delay) is
                              timed through its clear pins into every register and port
                              that it does not clear; negative slack fails
                              (``make own-clear-timing``)
============================= ==============================================================

Reset cases
~~~~~~~~~~~

The requirements name the reset cases below. Runs are the testbench's, and a random start
means that the simulator starts every register and memory of ``ijroc`` from seeded random
two-state values (``tests/run_bench.sh`` with ``SIMULATE_RANDOM``).

========================================== ==========================================================
Case                                       Covered by
========================================== ==========================================================
``core_rst_n`` alone, 200 ns               ``resets`` (8 pulses), ``reset_cases``, ``spi``, ``bist``
``link_rst_n`` alone, 200 ns               ``resets`` (8 pulses), ``link_offsets``, ``resend``,
                                           ``reset_cases``
both together, 200 ns                      ``resets`` (8 pulses), ``reset_cases``, and the start of
                                           every run
each in mid-traffic                        ``resets`` (regions cut and output frames in flight over
                                           24 clock phases), ``link_offsets``, ``resend``
first record after each reset ends         ``resets`` (first link edge), ``reset_cases`` (edges 1 to
                                           7, taken from edge 6)
SPI frame cut by ``core_rst_n``            ``ijroc_spi_reset_tb``, ``reset_cases`` (a read cut in its
                                           crossing)
reset assertion into registers it does     ``make own-reset-domains``, in CI, and on the layout
not clear                                  ``make own-clear-timing``
first SPI access after each reset ends     ``resets`` (a read 1 us after ``core_rst_n``, at once
                                           after ``link_rst_n``), ``reset_cases`` (read, write and
                                           read back)
``bist_start`` high when a core reset ends ``reset_cases``
output link after a link reset             ``resend``, ``resets`` (the frame sent again whole)
random start, both resets                  ``reset_cases`` from a random start; sign-off's gate
                                           simulation runs every run on the netlists from three
                                           random starts and from all ones
random start, ``core_rst_n`` alone         ``reset_cases`` with ``+core_reset_alone`` from a random
                                           start
random start, ``link_rst_n`` alone         no case: a link reset keeps the core's state, which is
                                           then arbitrary
each cycle of a lane FIFO transfer         ``resets`` (24 phases and 31 byte offsets),
                                           ``link_offsets`` (release at bytes 1 to 32)
each cycle of the beat FIFO and notice     ``reset_cases`` (each reset in each link cycle around the
                                           last beat), ``buffer_assembly_tb``
each cycle of the SPI write toggle         ``reset_cases`` (core reset 0 to 9 core cycles after edge
                                           24, then the default and one write)
each cycle of the SPI read toggle          ``reset_cases`` (core reset 0 to 9 core cycles after the
                                           command byte, reads 0), ``spi``
each cycle of a lane enable transfer       ``reset_cases`` (each reset 0 to 8 link cycles after
                                           edge 24 of a write that clears a lane's enable bit and
                                           of one that sets it, then ``CONTROL`` read back and a
                                           record from link edge 6 taken or ignored to match)
no control output unknown after reset      four-state reset check
========================================== ==========================================================

Protocol models
---------------

The write, release and read rules of the frame buffer are checked in two Murphi models.
``make model`` runs both, outside CI, and ``make model-all`` also reverts each decision below
in turn and requires every reverted model to fail, in about 4 minutes. The checker's C is
compiled with ``-O2 -mcx16`` and runs on 4 threads.

The messages model holds two lanes, both enabled, frame numbers mod 4 with a window of 2
(table slot F mod 2) and 4-word buffers whose pointers carry one wrap bit. A region writes 0
or 1 full words and may leave a partial word, so a lane admits it with 2 free words. The
output link is a FIFO of one token (a header, data word or trailer), the timeout any delay,
and a link reset is its assertion, the notice to the framer through a synchronizer, and its
release. Frame numbers are kept relative to S and addresses relative to each release pointer,
which removes rotated copies of a state. It checks ownership (words written only into free
slots, no unsent table entry overwritten, frames released in buffer order), data (the framer
reads only owned words of frame S), order (no beats of two frames mixed, no frame continued
after a link reset without its header, a frame repeated only after a link reset) and progress
(once input stops the output drains from every reachable state). A last-beat notice in any
state but draining is an error. With every decision in, it passes in 92 to 103 s with
4,981,540 states and 32,490,632 rules fired. An 8-word version, with 2-word regions and
admission at 3 free words, had not finished after five minutes and over 21.9 million states,
so the model runs at 4 words.

The pipeline model follows one lane's trailer and the framer through the frame table port
cycle by cycle: the window check on the registered S and busy flag, the table write with
priority over the framer, the framer's read with its data registered at the pins and decoded
a cycle later, and the clearing write at release. It checks that no unsent entry is
overwritten, that no entry of S is written after the framer has read its slot, that entries
lie in the window and that every closed entry is sent. It passes in under a second with 608
states.

The messages model leaves out more than two lanes, lane enables, region and drop counts,
lane status, SEC-DED, the core reset (only the start state is modelled), framing errors
(a dropped record is a region rule that does not fire), the cycle-level pipeline and bursts
beyond its sizes. The pipeline model leaves out the banks, so the write priority on a bank
and the framer's read retry are not model-checked, and it leaves out pointer registers, a
second lane and link resets.

=== ================================================================ ==============================
Id  Decision                                                         Covered by
=== ================================================================ ==============================
D1  A lane admits a region only with 6 free words.                   ``full_buffer``,
                                                                     ``buffer_assembly_tb``
D2  Buffer pointers carry a wrap bit (11 bits for 1,024 words), so a ``buffer_assembly_tb`` (buffer
    full buffer is not taken for an empty one.                       filled to the last word),
                                                                     ``resend``
D3  A lane writes frame G's entry only if G is in the window and     ``buffer_assembly_tb``
    later in send order than its newest unsent entry. Otherwise the  (trailer stepping back), no
    frame is lost and its words are discarded.                       top-level run
D4  The window closes on S when the framer starts S, and a late      ``buffer_assembly_tb`` (close
    trailer of S is lost.                                            racing the start), no
                                                                     top-level run
D5  The timeout runs while an enabled lane has closed S or holds an  ``buffer_assembly_tb``
    unsent entry.                                                    (unsent entries arm the
                                                                     timeout), no top-level run
D6  A link reset clears the last-beat notice, and the framer takes   ``buffer_assembly_tb`` (link
    a notice only while it waits for one.                            reset swept past the last
                                                                     beat), ``resets``
D7  The beat FIFO takes no beat in reset, and the framer restarts    ``buffer_assembly_tb`` (link
    from the header before the reset ends.                           reset at each cycle of a
                                                                     frame), ``resend``
D8  The framer reads the entries of S from the cycle after it raises ``buffer_assembly_tb`` (close
    its busy flag.                                                   racing the start, 32 delays)
D9  S advances only after the valid bits of the released frame are   ``trailer_storm`` (trailers
    cleared.                                                         of S + 64 swept across the
                                                                     release of S)
=== ================================================================ ==============================

At the pads the release of S cannot be timed to the cycle, so ``trailer_storm`` holds only the
two ends of its sweep, and either outcome in between. A clear that comes 100 core cycles after
the advance wipes an entry of S + 64 that must be closed, and the run fails on it.

Release 1.1
-----------

Release 1.1 adds the frame status registers ``SEND_STATUS`` and ``EXPECTED_k`` of the
interface, so that the readout system can find a lane that has fallen out of step without
resetting the chip. Nothing else of the chip's behaviour changes.

Frame status registers
~~~~~~~~~~~~~~~~~~~~~~

Both values already exist as registers in the core clock domain. S and the sending bit come
from the framer's voted sequence state (``send_frame`` and ``send_busy``, which the bank
controllers already read), and E from each bank controller's ``expected`` register. The
change brings them to the register file and widens its read multiplexer by five addresses,
so the only registers whose next state changes are the 16 bits of ``read_data``, and of
those only bits 8 to 0. No register, port or crossing is added. The read multiplexer is
loaded at the core clock edge that takes the read, so a read sees the register values from
before that edge, which gives the rule for a read in the cycle of a change.

The new paths start at the framer's sequence copies, the bank controllers' ``expected``
registers and the held command address, and end at ``read_data``. Once the ECO has sized
and buffered the new gates they meet the 8.7 ns period at the slow corner with 0.30 ns to
spare (``read_data[3]``), against 0.50 ns for the worst path of release 1.0.

The testbench of release 1.1 adds two episodes ahead of existing runs, so the bench keeps
its 12 runs:

=================== ===========================================================================
Episode             What it checks
=================== ===========================================================================
frame_status        a trailer mismatch on lane 3 (E from 3 to 8, frames 3 to 7 sent with the lane
                    missing), a frame timeout that moves S while the silent lane keeps its E,
                    reads across and right after link resets with the lanes out of step, a frame
                    cut by a link reset read as being sent, reads 1 us after core resets, and
                    writes to the new addresses ignored. Runs ahead of ``missing``
                    (``+frame_status_first``).
status_sweeps       reads stepped by 2.5 ns across the change of an ``EXPECTED_k``, the setting of
                    the sending bit and the release of S, each returning the old or the new value
                    and changing once. Runs ahead of ``ecc`` (``+status_sweep_first``).
=================== ===========================================================================

Every run also ends with exact reads of both registers, and the workload and the trailer
storm read them throughout their traffic, against the values that the model allows at the
time of the read. ``link_offsets`` adds records whose first byte comes 3 to 6 link cycles
before a link reset, with the pad falling early, in the middle of and late in the cycle,
which holds the boundary of the section Sensor link in the interface. The bench's failure
message now gives its time in ns.

The simulation assertions in the lanes, the bank controllers, the encoding selector, the
link receivers and the framer now wait for a clock edge that sees the reset low. From a
random start, or with every flop at 1, the synchronized reset can read high at the first
edges before the reset has acted, and the assertions then fired on state that nothing had
set. The hold-off is an initial block that synthesis leaves out, so the netlist does not
change.

ECO on the release 1.0 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was handed over, so release 1.1 is made as a change to its routed database and
not as a new implementation. The RTL, constraints and flow scripts of release 1.0 stay as
they are, and ``make gds final-def`` still rebuilds the release layout with its final DEF
byte for byte. The RTL and bench changes are patches in ``eco/``, which make applies to a
copy under ``build/eco``. The copy is synthesized with the release's script, and its
netlist is the reference for the ECO's equivalence check. These files and targets belong to
commit ``1cb30e7``, the last before release 2.0 folded release 1.1 into the main line, and
``make release-1.1`` runs them in an export of that commit.

The ECO stage (``eco/function_eco.tcl``) works on a copy of the release's final database:

#. ``eco/netlist_patch.py`` compares the two netlists register by register. Synthesis
   restructures logic all over the netlist after any change, so cones are first compared
   by structure and then by function, with 65,536 random values at their boundary
   registers, ports and macro outputs. Of the 16 read-data inputs, 9 have a new function.
#. The new netlist's cones of those 9 inputs are copied into the database. Where a net of
   a new cone has the same function as a net that the layout already has, the old net is
   used and its cone is not copied, as long as its fanout stays within the limit of 8.
   The 457 gates of the new cones come down to 219.
#. Gates of the old cones that drive nothing any more are removed, 147 of them.
#. Each new cell starts at the mean place of the cells that it shares nets with, and the
   detailed placer legalizes the new cells with every other cell locked, so no start cell
   moves. Filler cells give way and are placed again afterwards.
#. Only the nets of new and removed cells are routed, incrementally, with their old wires
   destroyed first. The router also reroutes neighbours where the new wires congest.
#. The release's hold and electrical repair (``flow/eco.tcl``) runs again on the result,
   and the GDS is streamed, sealed and filled as for the release.

The new cells gather around the register file's read-data registers, between the frame
table memories and the bank column, with a few strung out towards the lanes' ``expected``
registers that they read. The ECO has its own sign-off configuration, which keeps ports,
pins, pin order, outline, clock tree and placement from the release database, lists the
removed cells, and bounds the cells added and removed and the nets rerouted by the size of
the change.

Release 2.0
-----------

Release 2.0 cuts the core's power at the functional workload by clock gating, with the
function of release 1.1 unchanged (section Clock gating). The frame status patch of release
1.1 is part of the RTL, and its bench is the bench of release 2.0, unchanged. The layout is
built again from the gated netlist on release 1.0's floorplan, pad ring, SRAM places and
clock structure, with each clock gate placed at the middle of its registers before the tree
is built.

The die stays at 2,870 um. The gates add 435 cells of 30.8 um2 (0.013 mm2) and remove no
enable logic, since every register keeps its condition, so the cells and SRAMs fill the
same 4.442 mm2 core to 53.6% against 53.2% in release 1.0, within the outline that
53% utilization sets. The die area stays 8.237 mm2 against the locked 8.26 mm2.


Release 2.1
-----------

Release 2.1 readies release 2.0's layout for changes made by metal and via masks alone. Its
RTL, netlist, bench, floorplan, pad ring, SRAM places, clock structure and clock gates are
release 2.0's, and the flow adds 612 spare cells in 36 clusters after global placement
(section Spare cells). The spares and their tie cells add 0.0125 mm2, so the core is 53.8%
full with them and 53.6% without, on the same 2,870 um die. After the clock tree the flow
now levels shift group 3, whose SPI and output-link branches had reached their registers
early and late: two delay cells go in before the SPI tree and the output link's branch takes
a lighter delay cell, which brings the group's spread at the slow corner from 0.57 to
0.22 ns, within the other groups' 0.24 to 0.32 ns.
