IJsselmeer-ROC interface
========================

This document says what is seen at the pads and in the registers of ``ijroc``. It is
written so that a testbench can be built from it alone. Timing figures and the reasons
behind the numbers are in the specification.

The chip comes in two speed grades. Release 2.3 runs ``core_clk`` at 115 MHz (8.695 ns) and
release 3.0 at 135 MHz (7.407 ns). Release 3.0 runs at any core clock from 115 MHz to 135 MHz,
with every figure in core cycles unchanged. A figure that depends on the core clock is given
in core cycles, with its time in each release. Release 3.0 also mends three faults that
release 2.3 keeps. In release 2.3 a link reset can, rarely, stop a lane until a core reset
(the rule of section Sensor link then fails), the rest of an SPI frame that ``core_rst_n``
cuts can still read or write (section SPI), and an ``ECC_INJECT`` write that takes effect at
the edge of a use of the armed injection, or one edge later, never acts (section Registers).

Pads
----

Every signal goes through an IHP I/O cell. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Each edge is listed from its southwest end, so the west and east
edges run from south to north and the north and south edges from west to east. A bus
written as ``[7:0]`` takes its pads in the order bit 0, bit 1 and so on, bit 0 nearest the
start of the edge.

.. list-table:: Signal pads
   :header-rows: 1

   * - Pad
     - Dir
     - Clock
     - Description
   * - ``sensorK_frame`` (K = 0..3)
     - in
     - ``link_clk``
     - frame strobe of sensor link K, high for every byte of a record
   * - ``sensorK_data[7:0]``
     - in
     - ``link_clk``
     - byte of sensor link K; in shift mode bits 3:0 are scan inputs
   * - ``out_valid``
     - out
     - ``link_clk``
     - high for each valid output beat
   * - ``out_data[15:0]``
     - out
     - ``link_clk``
     - output beat; in test mode bit c is scan chain c's output
   * - ``core_clk``
     - in
     -
     - core clock, 115 MHz in release 2.3 and 135 MHz in release 3.0
   * - ``link_clk``
     - in
     -
     - 50 MHz clock of the sensor links and the output link
   * - ``test_clk``
     - in
     -
     - 80 MHz test clock, used only while ``test_mode`` is high
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``link_rst_n``
     - in
     - async
     - link reset, active low
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI slave, mode 0
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI read data, launched on the rising edge of ``spi_sclk``
   * - ``test_mode``
     - in
     - static
     - selects the shift clocks, bypasses reset synchronizers, opens clock gates, turns
       ``out_data`` into scan outputs
   * - ``scan_en``
     - in
     - static
     - scan shift enable
   * - ``bist_start``
     - in
     - async
     - a rising edge starts the memory self-test
   * - ``bist_done``, ``bist_fail``
     - out
     - ``core_clk``
     - self-test finished, and failed

In functional mode ``test_mode`` and ``scan_en`` are low. Scan chain c (0..15) shifts in
from ``sensor(c/4)_data[c%4]`` and out on ``out_data[c]``.

Pad order
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads, from the southwest corner
   * - west (south to north)
     - sensor0_frame, sensor0_data[7:0], sensor1_frame, sensor1_data[7:0], VDD, VSS, VDD
   * - north (west to east)
     - sensor2_frame, sensor2_data[7:0], sensor3_frame, sensor3_data[7:0], VSS, VDD, VSS
   * - east (south to north)
     - out_valid, out_data[15:0], VDD, VSS, IOVDD, IOVSS
   * - south (west to east)
     - core_clk, link_clk, test_clk, VSS, VDD, core_rst_n, link_rst_n, spi_sclk, spi_cs_n,
       spi_mosi, spi_miso, IOVDD, IOVSS, test_mode, scan_en, bist_start, bist_done,
       bist_fail, VDD, VSS, IOVDD

Sensor link
-----------

Each sensor link carries one byte per ``link_clk`` cycle, sampled on the rising edge.
A record is a run of consecutive bytes with ``sensorK_frame`` high.

* A region record is 33 bytes. Byte 0 is the region address. Bytes 1 to 32 are the
  bitmap, two bytes per pixel row, row 0 first. Of row r, the first byte holds columns
  0 to 7 and the second columns 8 to 15, with bit i of a byte being the lowest column
  plus i.
* A record of exactly one byte is a frame trailer, and the byte is the frame number.
* When the strobe stays high after the 33rd byte of a region record, the next byte
  starts a new record. A region record followed at once by a trailer is therefore 34
  bytes with the strobe high, then at least one cycle low.
* A record of any other length is a framing error. The record is dropped, the lane's
  framing error counter is incremented, and the receiver ignores bytes until the strobe
  has been low for one cycle.
* After ``link_rst_n`` or ``core_rst_n`` is released, the receiver likewise ignores
  bytes until the strobe has been low for one cycle, so it never starts inside a record.
  The receiver runs from the fifth ``link_clk`` rising edge after the reset pad rises. A
  record that starts at or before that edge is either taken whole or ignored whole.
  Ignored bytes are not counted anywhere.
* A region record cut by ``link_rst_n`` is dropped. It is counted in ``DROPPED_k`` if the
  ``link_clk`` edge that sampled its first byte came 5 or more cycles before the reset pad
  fell, and it vanishes without a count if that edge came less than 4 cycles before. In
  between, the record may be counted or vanish, depending on where in the cycle the pad
  falls and on the phase of ``core_clk``. In the same way, a region record whose last byte
  was sampled 5 or more cycles before the reset pad fell is kept whole, one whose last byte
  was sampled less than 4 cycles before is cut, and one in between may be either. A trailer
  sampled less than 5 cycles before the reset pad fell may be lost, and its frame is then
  not closed.

A lane whose enable bit is clear ignores its link. A region record cut by disabling its
lane is dropped when the next record arrives, and after the lane is enabled again the
receiver waits for the strobe to be low for one cycle. A cut region that is counted, by a
link reset or by disabling its lane, counts in ``DROPPED_k`` and marks its frame as a dropped
region does.

Each lane takes every stream that this format allows, in any mix: region records back to
back, trailers one low cycle apart for as long as the link sends them, and a region record
right after any number of trailers. No spacing beyond the format is needed.

Region encodings
----------------

The chip encodes every accepted region in one of three forms. Each starts with a 16-bit
header.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - kind: 0 address list, 1 run list, 2 raw bitmap
   * - 13:6
     - region address
   * - 5:0
     - hit count for an address list, run count for a run list, 0 for the raw form

.. list-table:: Payload
   :header-rows: 1

   * - Kind
     - Field per item
     - Length in bits
   * - address list
     - 8 bits per hit: row[3:0], column[3:0]
     - 16 + 8 h
   * - run list
     - 12 bits per run: row[3:0], first column[3:0], length minus one[3:0]
     - 16 + 12 r
   * - raw bitmap
     - the 32 bitmap bytes in arrival order
     - 272

Hits are listed in pixel order, row 0 first and, within a row, the lowest column first.
A run is a maximal set of adjacent hit pixels in one row, and runs are listed in the same
order. The chip picks the shortest form. On a tie the address list wins over the run
list, and the run list over the raw bitmap. So the address list is chosen when h <= 32
and 2h <= 3r, the run list when r <= 21 and 3r < 2h, and the raw bitmap otherwise. A
region with no hit is an address list with a count of 0.

Word packing
------------

Each lane packs its encoded regions into 56-bit data words. Fields are appended most
significant bit first, starting at bit 55 of a word. A field that does not fit continues
at bit 55 of the next word. A frame trailer flushes a partly filled word with zero bits,
so every frame starts on a word boundary.

Each data word gets 8 check bits of a Hsiao SEC-DED code before it is stored. The
64-bit codeword is ``{check[7:0], data[55:0]}``. Data bit i belongs to check bit j when
bit j of column i is set, where column i is the i-th 8-bit value of weight three in
ascending order (column 0 is 0x07, column 1 is 0x0B, column 55 is 0xE0). Check bit j is
the XOR of the data bits that belong to it. On read, the syndrome is the recomputed
check XOR the stored check.

.. list-table:: Syndrome
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - zero
     - no error
   * - equal to column i
     - data bit i is inverted, and the error is counted as corrected
   * - weight one
     - a check bit is wrong, the data is used as stored, counted as corrected
   * - any other value
     - uncorrectable; the data is sent as stored and counted

Frame table entries use a Hsiao code with 24 data bits and 6 check bits. The columns are
the 6-bit values of weight three in ascending order (20 values), then the first four
values of weight five in ascending order. The stored 32-bit word is
``{2'b00, check[5:0], data[23:0]}``.

Frame buffer
------------

Lane k stores its words in banks 2k and 2k+1 as a circular buffer of 1,024 words. Word
address w is row w[9:1] of bank 2k + w[0]. Frames are stored one after another. The frame
table keeps, for frame F and lane k, at index ``{F[5:0], k[1:0]}``:

.. list-table:: Frame table words (data bits before the check)
   :header-rows: 1

   * - Table
     - Bits 23:0
   * - pointer table
     - valid[23], frame[7:6] at [22:21], word count[20:10], start pointer[9:0]
   * - count table
     - lost[19], truncated[18], dropped regions[17:9] (saturating), regions[8:0] (saturating at
       511)

S is the next frame the output link will send, and the send order of frame G is
``(G - S) mod 256``. Frame G is writable for lane k when all of these hold:

* G lies in the window, ``(G - S) mod 256 < 64``.
* G is not S while S is being sent. S is being sent from the moment every enabled lane
  has closed it or its timeout has expired, until it is released.
* If lane k has written table entries of frames not yet sent, G comes later in send order
  than the newest of them, N, that is ``(G - S) mod 256 > (N - S) mod 256``.

The lanes keep these rules:

* A lane admits a region of its open frame G only while at least 6 words are free and G
  is writable. Otherwise the region is dropped and counted in ``DROPPED_k``, and the frame
  is marked truncated if G is writable, or lost if it is not. ``DROPPED_k`` also counts
  each framing error, as a dropped region of the open frame.
* A trailer always finds room for its flush word, since the 6-word rule leaves it.
* A trailer whose number T equals the lane's expected frame E closes that frame. If the
  frame is writable, its table entries are written. If it is not, the frame is closed as
  lost: its words are discarded, no entry is written, and the frame goes out with the lane
  missing. Either way the expected frame becomes T + 1.
* A trailer whose number T differs from E discards the words of the open frame, and closes
  frames E to T for this lane as missing, whatever the distance from E to T. Missing frames
  write no table entry, so closing many at once takes no extra time. The expected frame
  becomes T + 1. For the send rule and the timeout the lane counts as having closed the
  frames from S to T, if E to T includes S. So a repeated trailer (T = E - 1) closes a whole
  turn only when E was S, and otherwise the lane's later frames wait for its own trailers or
  time out as usual.
* A frame marked lost goes out with status 2 and no data, even when its trailer finds it
  writable.
* After ``core_rst_n`` the expected frame is 0, S is 0 and no frame table entry is valid
  (the valid flags are held in registers, because the SRAM keeps its contents through a
  reset).
* One frame is in flight at a time. The words of S are freed only after the last beat of
  S has left ``out_data``. The framer then clears the valid bits of S's table entries, and
  only after that does S become S + 1, which moves the window and lets S + 1 start.
* A single-bit error in a frame table word is corrected. An uncorrectable entry makes that
  lane missing in its frame, and the lane keeps the frame's words until the next
  ``core_rst_n``, because their count cannot be trusted. While ``CONTROL`` bit 4 is set,
  each entry that the framer reads is counted by its outcome (section Table error counts).
  With the bit clear, as after reset, table errors are counted nowhere, as in release 2.2.

Frames are known by their 8-bit number alone. Empty frames can be closed faster than the
output link sends them, and a lane that runs a whole turn of 256 frames ahead of S may
have a frame sent under the earlier turn of its number.

Output link
-----------

The output link sends frames in frame-number order as beats of 16 bits, one per
``link_clk`` cycle while ``out_valid`` is high. ``out_valid`` may drop inside a frame.
Frame S is sent once every enabled lane has closed it, by its trailer or as missing
through a mismatched trailer. The timeout of S starts once S has become the next frame (at
the release of S - 1, or after ``core_rst_n``) and some enabled lane has closed S or a
later frame, or has written a table entry of a frame not yet sent. It expires after
``TIMEOUT`` x 16 core cycles (at the reset value 570 us in release 2.3 and 485 us in
release 3.0), compared with the register's current value, so lowering
``TIMEOUT`` while it runs may end it at once. S is then sent with the lanes that have not
closed it marked missing, even if that is every lane. With no lane enabled, no frame is
sent.

A trailer of S that reaches the chip while the timeout of S expires may still close S
with its data, or find S being sent and be closed as lost. Both outcomes are correct, and
neither affects the lane's later frames. Records that arrive later for a frame already sent
lie outside the window, so they are dropped and counted.

.. list-table:: Output frame
   :header-rows: 1

   * - Beat
     - Content
   * - frame header
     - 0xFA in bits 15:8, frame number in bits 7:0
   * - lane header, lanes 0 to 3 in order
     - lane[15:14], status[13:12], 0 in bit 11, word count[10:0]; then a second beat of
       dropped regions[15:9] (saturating at 127) and regions[8:0] (saturating at 511)
   * - lane data
     - the lane's corrected 56-bit data words as a bit stream, most significant bit first,
       16 bits a beat; an odd word count pads the last beat's low 8 bits with zeros
   * - frame trailer
     - 0xFE in bits 15:8, frame number in bits 7:0, then one beat of corrected[15:8] and
       uncorrectable[7:0] errors in this frame (saturating)

Lane status is 0 complete, 1 truncated (regions dropped), 2 missing or lost (no data),
3 disabled. A lane's status follows its enable bit as the framer reaches that lane's header.
A lane with status 2 or 3 has a word count of 0. Its second header beat holds
the counts of the lane's table entry if the lane wrote one (a frame closed with the lost
mark, or a lane disabled after it closed the frame), and 0 if it wrote none. After an
uncorrectable table entry the second beat is undefined. Lane data follows its lane header,
so the order of beats is header, lane 0 header, lane 0 data, lane 1 header, and so on.

A link reset holds ``out_valid`` low and clears the output link. A frame cut by it is sent
again whole from its header after the reset, and the beats sent before the reset are not
completed. The chip learns that a frame has left from a notice that the reset also clears,
so a link reset that falls within four ``link_clk`` cycles after the last beat of a frame
may send that frame a second time, whole. ``FRAMES_SENT`` and ``LOST_k`` count a frame
once, however often it is sent.

SPI
---

The SPI port is a mode 0 slave. ``spi_mosi`` is sampled on the rising edge of
``spi_sclk``. ``spi_miso`` changes on the rising edge, one edge later than a standard
mode 0 slave, so the host samples read bit b on rising edge 33 - b of the frame (edges
counted from 1). A read frame therefore has 33 rising edges and a write frame 24, and
further edges before ``spi_cs_n`` rises are ignored. The bit counter and shift register
are cleared while ``spi_cs_n`` is high, and from a core reset until ``spi_cs_n`` has been high
after it.

.. list-table:: SPI frames
   :header-rows: 1

   * - Frame
     - Bytes on spi_mosi
     - Bytes on spi_miso
   * - write
     - {0, address[6:0]}, data[15:8], data[7:0]
     - don't care
   * - read
     - {1, address[6:0]}, dummy, dummy, dummy
     - don't care, don't care, data[15:8] from edge 17, data[7:0]

A write takes effect in the core within eight core cycles after the 24th rising edge (70 ns
in release 2.3, 59 ns in release 3.0), and each write frame writes its register exactly
once. A frame that ``core_rst_n`` cuts has no effect: a write writes nothing, and a read
sends 0 from the reset on (all 16 bits when the reset comes before edge 17). So does a frame
that starts while ``core_rst_n`` is low. Writes to read-only addresses and to unused addresses are ignored, and reads
of unused addresses return 0. There must be at least 1 us from ``spi_cs_n`` rising, or the
release of ``core_rst_n``, to the next ``spi_cs_n`` falling.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4A52
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x000F
     - bits 3:0 lane enable, bit 4 count frame table errors (release 2.3). Bits 15:5 read
       0, and a write to them has no effect.
   * - 0x02
     - ``TIMEOUT``
     - RW
     - 0x1000
     - frame timeout in units of 16 core cycles (0 counts as 1)
   * - 0x03
     - ``ECC_INJECT``
     - RW
     - 0x0000
     - bit 15 arm, bits 14:13 lane, bit 12 double error, bits 11:6 second bit, bits 5:0
       first bit of the 64-bit codeword. Those bits are inverted in the first word the
       lane writes after the write takes effect, then bit 15 clears and bits 14:0 keep
       their value. If both bit numbers are equal, that bit alone is inverted.
   * - 0x04
     - ``VOTE_STATUS``
     - RW1C
     - 0
     - one sticky bit per voter group that has seen the three copies disagree: bit 0
       ``CONTROL``, bit 1 ``TIMEOUT``, bit 2 ``ECC_INJECT``, bit 3 the framer's sequence state,
       bit 4 the self-test controller's state. Bits 15:5 read 0.
   * - 0x05
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 done, bit 1 fail, bits 6:2 failing memory group. Bits 15:7 read 0.
   * - 0x06
     - ``SEND_STATUS``
     - RO
     - 0
     - bits 7:0 S, the next frame the output link will send, and bit 8 set while S is being
       sent (release 1.1)
   * - 0x08 + k
     - ``EXPECTED_k``
     - RO
     - 0
     - bits 7:0 the expected frame E of lane k (release 1.1)
   * - 0x10 + k
     - ``REGIONS_k``
     - RC
     - 0
     - regions admitted by lane k, including those of a frame later discarded
   * - 0x14 + k
     - ``DROPPED_k``
     - RC
     - 0
     - regions dropped by lane k, framing errors included
   * - 0x18 + k
     - ``FRAMING_k``
     - RC
     - 0
     - framing errors of lane k
   * - 0x1C + k
     - ``LOST_k``
     - RC
     - 0
     - frames sent with lane k at status 2
   * - 0x20
     - ``ECC_CORRECTED``
     - RC
     - 0
     - words corrected on read, and frame table entries corrected on read while
       ``CONTROL`` bit 4 is set
   * - 0x21
     - ``ECC_UNCORRECTABLE``
     - RC
     - 0
     - words with an uncorrectable error, and frame table entries with one while
       ``CONTROL`` bit 4 is set
   * - 0x22
     - ``FRAMES_SENT``
     - RC
     - 0
     - frames sent

Counters are 16 bits and saturate. RC counters are cleared by a write of any value.
Bits that the table does not name read 0. In ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE`` each
read of a word counts, so the words of a frame sent again after a link reset, or sent twice,
count again. The frame trailer counts that sending alone.
When requests meet on one register in one core cycle, the outcome is fixed:

.. list-table::
   :header-rows: 1

   * - Requests in the same cycle
     - Outcome
   * - clearing write and a counter event
     - the counter reads 0 and the event is lost
   * - write-one-to-clear of ``VOTE_STATUS`` and a new disagreement
     - the flag stays set
   * - write of ``ECC_INJECT`` and the injection being used
     - the written value stands and is used by the lane's next word
   * - a lane's word write and the framer's read of the same bank
     - the write goes first, and the read is retried in the next cycle (release 2.3) or
       starts once no write to that bank is pending (release 3.0)
   * - a word error and a frame table error of the same kind (release 2.3)
     - cannot occur in one cycle (section Table error counts); the two would count once
   * - closing writes of several lanes to the frame table
     - taken one at a time with the lanes in turn, ahead of the framer's table read, which
       waits

The configuration registers (``CONTROL``, ``TIMEOUT``, ``ECC_INJECT``) are held in three
copies, each with its own voter.

Table error counts
~~~~~~~~~~~~~~~~~~

Release 2.3 counts the errors of the frame table beside those of the lane words, so that a
beam test sees the tables being hit. A table entry is the pair of words at one index, one in
the pointer table and one in the count table, and the framer reads both at once. While
``CONTROL`` bit 4 is set, each entry read adds one to a counter by its outcome:

.. list-table::
   :header-rows: 1

   * - Pointer word and count word
     - Counted in
   * - both without error
     - nothing
   * - one or both corrected, neither uncorrectable
     - ``ECC_CORRECTED``
   * - one or both uncorrectable
     - ``ECC_UNCORRECTABLE``

The bit is sampled in the core cycle in which the entry is decoded, the cycle before the
framer takes it. Each completed read of an entry counts once. The framer reads the entry of
each lane that wrote one just before that lane's header, once each time it sends the frame,
so a stored error is counted once per send, and no more once the frame is released and the
entry is written again for a later frame. When a link reset cuts a frame and it goes out
again, the entries read before the reset, and one whose read was under way, count again,
while those of lanes the framer had not reached count once. An error in an entry that the
framer never reads, such as that of a frame closed as missing, is not counted. The counters
keep their 16 bits, saturation and clear by write, and the write that clears a counter wins
over its events. An entry is decoded only while the framer fetches it and a word is counted
only while the framer sends lane data, so a table error and a word error never fall in the
same core cycle. Were they to, the two would add one. The frame trailer's per-frame counts
stay those of the lane words alone.

Frame status
~~~~~~~~~~~~

``SEND_STATUS`` and ``EXPECTED_k`` let the readout system see where each lane stands in
the frame sequence without a reset. A lane that has fallen out of step with the others
shows an ``EXPECTED_k`` behind or ahead of its neighbours, while S shows how far the output
link has got. Release 1.0 has neither register, and reads of 0x06 and 0x08 to 0x0B return 0
there.

S and E follow the rules of the section Frame buffer:

* After ``core_rst_n``, S and every E are 0 and the sending bit is clear.
* E of lane k becomes T + 1 when a trailer with number T reaches the lane's buffer, whether
  the trailer closes the frame, closes it as lost, or closes frames E to T as missing. A
  framing error, a dropped region, a frame timeout and ``link_rst_n`` leave E unchanged,
  and so does clearing the lane's enable bit.
* The sending bit is set from the moment that the chip starts to send S, once every
  enabled lane has closed S or its timeout has expired. It is cleared in the core cycle in
  which S is released and becomes S + 1, so a read never shows S + 1 with the bit still set
  for the frame before.
* ``link_rst_n`` keeps S, every E and the sending bit. A frame cut by it is sent again with
  the bit set throughout.

A read takes the whole register at one core clock edge, so S and its sending bit always
belong together. That edge is the fourth or fifth core clock edge after the 8th rising edge
of ``spi_sclk`` in the read frame, which puts it 25 to 45 ns after that edge in release 2.3
and 20 to 40 ns after it in release 3.0. Where S, the sending bit or E changes at that same
edge, the read returns the value from before the change.

The values change at these times:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
     - Release 2.3 (115 MHz)
     - Release 3.0 (135 MHz)
   * - the ``link_clk`` edge that samples a trailer byte on ``sensorK_data``
     - ``EXPECTED_k`` taking T + 1
     - 3 link and 11 to 13 core cycles, and up to 2 link and 55 core cycles when the last
       byte of a region record was sampled at most 14 link cycles before the trailer byte at
       135 MHz, or 17 at 115 MHz. Release 3.0 takes two core cycles more in each case.
     - 150 to 520 ns
     - 155 to 465 ns
   * - the ``link_clk`` edge of the last beat of frame S on ``out_data``
     - S becoming S + 1 and the sending bit clearing, at one core clock edge
     - 1 link and 3 to 5 core cycles
     - 40 to 70 ns
     - 40 to 60 ns
   * - the sending bit being set
     - the header of S on ``out_data``
     - at least 6 core and 3 link cycles
     - 100 to 250 ns
     - 100 to 250 ns

The header comes later than 250 ns only while other lanes' closes are queued.

Resets
------

``core_rst_n`` and ``link_rst_n`` are asserted asynchronously and released
synchronously in their own domains, except that the core side of the FIFOs takes
``link_rst_n`` through a synchronizer in release 3.0 and acts from the second or third core
clock edge after the pad falls. Each must be held low for at least 200 ns, in both releases.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - clears the whole core: lanes, buffers, frame table state, framer, configuration,
       counters, ``bist_done``, ``bist_fail`` and ``BIST_STATUS``, the SPI write toggle
       and its held registers. It also clears the link side of every FIFO. An output
       frame in progress is cut and not sent again.
   * - ``link_rst_n``
     - clears the receivers, the output link and the core side of every FIFO. Buffered
       frames, the frame table, counters and configuration are kept. The records and
       frames it cuts are treated as the sections Sensor link and Output link say.
   * - ``spi_cs_n`` high
     - clears the SPI bit counter and shift register, which ``core_rst_n`` also clears until
       ``spi_cs_n`` has been high after it. A frame that ``core_rst_n`` cuts has no effect: a
       write writes nothing, and a read sends 0 from the reset on (all 16 bits when the reset
       comes before edge 17).

Memory self-test
----------------

A rising edge on ``bist_start`` (or ``bist_start`` already high when ``core_rst_n``
is released) runs March C- on all ten memories through their BIST
ports, one bank pair or the frame table pair at a time. ``bist_done`` goes high when it
ends and ``bist_fail`` shows the result. From the rising edge of ``bist_start`` to
``bist_done`` the test takes 23,100 core cycles in release 2.3 (201 us) and 34,620 in
release 3.0 (256 us), to within one cycle. Functional traffic must be stopped during the
test, and the memory contents are lost. While ``test_mode`` is high the SRAMs are not
accessed.
