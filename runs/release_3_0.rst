Release 3.0
===========

Release 3.0 is release 2.3's chip at a core clock of 135 MHz (7.407 ns) at the slow corner,
built as a full mask set from the RTL on the same die, pad ring, pad order and grid, with the
floorplan, copy regions and 612 spare cells of release 2.2. Release 2.3 stays the 115 MHz
grade. The plan is in the specification, section Release 3.0 speed grade, and its review in
the design review, rows R60 to R68. The trials are T9 to T11, the first layout was R11, S22
was the first whole sign-off on it in the working tree and S23 its release run. Three faults
found after S23 are mended in layout R12 (section Fixes after the release run), whose release
run is S25. The link reset fix was not complete in R12; layout R13 makes the FIFOs' clear
synchronous (section Synchronous FIFO clear), and its release run is S26.

What limits the period
----------------------

Release 2.3's release run S21 at 8.695 ns gives each path class its slack with extracted
wires and propagated clocks. Every class below 1.29 ns fails at 7.407 ns on the same layout:

=============================================== =========== ================================
Class (worst end of S21, slow corner)           S21 slack   At 7.407 ns, same layout
=============================================== =========== ================================
bank SRAM read, A_DOUT to ``dout_1``            +0.568      -0.72
bank SRAM input, ``issued`` to A_MEN            +0.880      -0.41
lane close to frame table code                  +0.848      -0.44
lane admission, ``expected`` to ``admit``       +0.963      -0.33
table SRAM read, A_DOUT to ``count_dout``       +1.058      -0.23
framer sequence to ``lane_missing``             +1.165      -0.12
table SRAM read, A_DOUT to ``pointer_dout``     +1.214      -0.07
every other class                               above 1.3   met
=============================================== =========== ================================

The bank read cannot be fixed by logic: the macro's A_CLK to A_DOUT is 6.74 to 6.89 ns
derated, 7.59 ns with the read register's setup and the uncertainty, before any wire. Hence
the two-cycle reads of the plan. The table read is 5.39 ns derated but release 2.3's layout
spent 1.55 ns on its wire and clock, so it takes two cycles as well.

Plan and review
---------------

The plan (specification, section Release 3.0 speed grade) was written and committed before the
RTL, with the clock budget by path class from S21 and T9. One reviewer who had no part in it
read it against the function, release 2.3's RTL, the kit's SRAM model and Liberty views and the
interface, after the placement trials T9 and T10 and the first layout T11 of the draft RTL and
before that RTL was committed. The nine findings are rows R60 to R68 of the design review. The
serious one, R60, came from a cycle model of the close arbitration that the reviewer wrote: with
one registered request flag a lane, a lane that drains trailers every four cycles loses a close
(1,000 of 40,000 random runs), which the second-entry flag fixes. R61 (the self-test's port
switch), R62 (the read's edges, one gate per macro, write-through) and R67 (the admission's
selection) changed the RTL or its assertions; R64 changed the interface; R65 had already been
done (the constraints' period); R66 and R68 corrected figures and dropped a target.

Trials
------

Each trial is synthesis and placement at 7.407 ns with scan flip-flops, clock gates, the
derates and the uncertainty in, timed at the slow corner with placement parasitics and ideal
clocks (``make place timing-place``), then listed by class with the project's path list.
T11 is the first full layout, timed by sign-off's timing group.

T9, release 2.3's RTL (synthesis 48,018 cells, 10,038 registers, worst slack -0.91 ns): placed
func setup -1.43 ns, TNS -430 ns.

=============================================== ======== =====================================
Class (endpoints)                               Slack    Fix that it led to
=============================================== ======== =====================================
frame table valid flags from the lanes' close   -1.428   request flags registered at the table
queues (256)
bank read registers from A_DOUT (512)           -0.754   two-cycle reads
frame table codes from the close queues (56)    -0.730   request flags registered; words
                                                         encoded before the grant
admission, ``expected`` to ``admit`` (3)        -0.656   rule evaluated for each trailer
                                                         outcome in parallel
table index from the close queues (6)           +0.047   as the codes
framer counters from the sequence copies (11)   +0.093   none
table read registers from A_DOUT (64)           +0.895   two-cycle reads (see above)
bank A_MEN from the sequence copies (5)         +0.907   framer reads queued in the bank
=============================================== ======== =====================================

T10a, the two-cycle reads, the read queue, the write register and the registered request
flags, without the constraints' exception yet (49,184 cells, 10,471 registers): the read
registers at -0.75 ns as expected without it, the table codes from ``turn`` at -0.354 ns and
from the flags at -0.142 ns, ``admit`` at -0.047 ns. With the exception and each lane's words
encoded before the grant (T10b), the valid flags fell to -3.09 ns: the indexed arbitration was
mapped into a chain of weak cells with 1.26 ns slews across the table's 256 flags. T10c made
the grant one-hot, with the words, index and flags selected by its bits, and put the admission
rule in its own module: no placed path misses (worst +0.274 ns, a lane readout's
``field_data``; synthesis +0.047 ns). T10d, with the review's fixes (second-entry flags, the
self-test hold), is the same (49,848 cells, 10,480 registers, placed setup met, synthesis
+0.047 ns).

T11, T10c's RTL through the whole flow, timed by sign-off's timing group on its extraction:
every slack item passed, worst func setup +0.535 ns (``pointer_dout`` to the framer's
``ecc_uncorrectable``, the table decode), then the table codes from the flags +0.692 ns, a
table gate enable +0.738 ns, a lane readout +0.938 ns, the framer sequence to
``lane_release`` +1.081 ns. Func hold +0.046 ns at an SRAM data pin. The ECO's own extraction
read that pin the same after the fix below (T11b), and repaired it: func hold +0.059 ns.

The release 2.3 RTL's flow report also gives a worst setup of about -6.4 ns after the tree.
That is the flow's own mode, which leaves ``test_mode`` free, timing a lane's scan output
through the output mux into ``out_data`` against the link clock's 8 ns output budget within
the 7.407 ns crossing bound. No sign-off mode has that path (release 2.2's flow report shows
the same at -5.25 ns).

SRAM hold
---------

Release 2.3's thin func hold (+0.024 ns) was at an SRAM data pin. The hold ECO repairs to
50 ps by its own extraction, and sign-off read those pins 12 to 25 ps worse. Comparing the
ECO's extraction of release 2.2's final layout with sign-off's of release 2.3 net by net
(the same wires but for 98 nets) showed two causes:

============================= ====================== ======================
Figure, ECO over sign-off     median of 59,229 nets  after the fix
============================= ====================== ======================
total capacitance of a net    1.069                  sign-off's factor per
                                                     corner
total resistance of a net     0.170                  0.996
============================= ====================== ======================

The database gives every via 2 ohm where the kit's technology LEF gives 20 (Via1 to Via4),
4 and 2.2, and sign-off reads the nominal extraction rules at 1.12 times their capacitance at
the slow corner and 0.88 times at the fast one, where the ECO read nominal at every corner.
The ECO now sets the kit's via resistances before it extracts and reads each corner at its
own capacitance. On T11 its figure at the worst SRAM data pin became sign-off's (0.0465 ns
against 0.046).

Layout R11
----------

R11 is ``make gds final-def`` of the release 3.0 RTL at eight threads (the RTL of ``1c746cb``
with the constraints of ``b33ccc9`` and the ECO of ``47d4bb8``; later commits change tests,
records and an assertion, and synthesis of ``6dbefdc`` gives the same netlist byte for byte).
Synthesis gives 49,848 cells and 10,480 registers (sign-off counts 49,821), 1,937 cells and
442 registers more than release 2.3's netlist (47,911 and 10,038): the bank controllers' write
registers, read queues and read pipelines take most of the registers, and the frame table's
per-lane encoders and one-hot selection much of the logic. The floorplan, the copy
regions and the spare clusters are release 2.2's; no path class needed a move. Global routing
ends with 1,319 tracks over on 798 edges, every one with free tracks left, and detailed
routing with no violation. The ECO put five delay cells before SRAM pins and SPI inputs that
its new extraction showed under 50 ps.

Timing of S23 with sign-off's extraction (worst end of each mode and corner, in ns; setup
leaves out the six lockup latches, which borrow time, and includes the output ports):

====== ================= ================= ================= ===================
Mode   Setup, slow       Hold, slow        Hold, typical     Hold, fast
====== ================= ================= ================= ===================
func   +0.962            +0.249            +0.125            +0.055
shift  +3.367            +0.291            +0.163            +0.091
====== ================= ================= ================= ===================

Setup at the typical and fast corners is +2.170 and +2.649 ns in func, +6.245 and +7.688 ns
in shift. The worst func setup ends are a reset release into the framer's entry gate enable
(+0.962 ns) and the table decode from ``count_dout`` to the framer's ECC registers (+0.969 ns).
The SRAM reads, now two cycles, keep about 7 ns. The worst func hold is an SRAM data input of
lane 2 (+0.055 ns), the aim of +0.05 ns met at the cause.

Clock tree, from the own clock check on sign-off's extraction, in ns, with the ten SRAMs'
clock pins counted as sinks of core_clk (9,468 clock pins) and of their shift groups:

=============== ============================ ============================
Clock           slow: insertion / skew       fast: insertion / skew
=============== ============================ ============================
core_clk        2.70 / 0.359 (0.359 without) 1.17 / 0.146 (0.146 without)
link_clk        2.46 / 0.154                 1.13 / 0.094
spi_sclk        1.86 / 0.035                 0.78 / 0.020
shift_clk0      3.11 / 0.215                 1.34 / 0.077
shift_clk1      3.34 / 0.324                 1.41 / 0.124
shift_clk2      3.13 / 0.243                 1.37 / 0.141
shift_clk3      3.23 / 0.223                 1.41 / 0.112
=============== ============================ ============================

The SRAM clock pins fall inside the registers' spread in every domain, so the skew is the same
with and without them. core_clk's skew grew from 0.30 ns (release 2.3) to 0.36 ns, inside the
0.6 ns limit. The tree has 17 more gates to balance (452 against 435): one for each bank
macro's read registers and one for the table's, and those of the bank controllers' write
registers and read queues; in func the latest gate is the table's read-register gate.
Sign-off's clocks check passes (25 of 25).

IR drop, from the own IR check on the routed netlist's activity of each mode's workload at
135 MHz: func 0.23% on VDD and 0.20% on VSS at the workload's power (0.28% and 0.25% at 1.25
times), shift 0.31% and 0.28% (0.39% and 0.35%), against 2%. Sign-off's IR check reads 0.226%
(2.71 mV).

Core power at the functional workload, by class, against release 2.3 (S21, 115 MHz), in mW:

================================= ============= =============
Class                             Release 2.3   Release 3.0
================================= ============= =============
clock buffers and inverters       9.66          10.05
clock gates                       0.80          0.95
register clock pins               13.85         13.37
register data                     0.35          0.36
logic                             2.20          2.20
SRAMs                             0.49          0.47
core                              27.39         27.44
================================= ============= =============

The clock runs 17% faster, but the 576 SRAM read registers, ungated since release 1.0, now
load only at a read's capturing edge, which takes about as much from the register clock pins
as the faster clock adds to them; the tree grows by 4% and the gates by the 17 new ones.
The workload's data rates are set by the links, so logic and data power stay. The goal is
39.8 mW.

Utilization is 55.45% (55.17% without the spare clusters), 61,627 placed standard cells within
the ceiling of 62,000, on the same 8.237 mm2 die.

``CONTROL`` bit 4 is now made by synthesis in each configuration copy, like the copy's other
bits, so release 2.3's ungated bit 4 registers (design review R49) are gone. Traced on R11's
final DEF, each copy's bit 4 register takes its clock from that copy's own gate::

    u_core.u_config_registers.g_copy[0].u_copy.control[4]  clock from g_copy[0].u_copy.u_gate.u_cell
    u_core.u_config_registers.g_copy[1].u_copy.control[4]  clock from g_copy[1].u_copy.u_gate.u_cell
    u_core.u_config_registers.g_copy[2].u_copy.control[4]  clock from g_copy[2].u_copy.u_gate.u_cell

The independence check (80 bits, three copies each) passes on the synthesized and the final
netlist, separation is 52.92 um (configuration, self-test) and 50.40 um (framer), and the fault
injection passes its 12 cases, bit 4 included, on the RTL and both netlists.

Tests
-----

The testbench and model of release 2.3 are locked for this release and pass unchanged at
7.407 ns: 12 of 12 runs in Verilator and in the four-state simulator, with the reset cases
from two random starts (``tests/run_bench.sh``, 27 of 27), and all 24 gate-simulation runs on
the synthesized and the final netlist in S23. The first bench runs of the new RTL, given in
the RTL commit's message as 7.407 ns, ran at 8.695 ns: the bench runner passed a fixed period,
which it now takes from design.json as sign-off does. Sign-off's runs always took design.json's.
The self-test passes on the final netlist at 7.407 ns and takes 256 us (34,620 cycles; release
2.3 200 us). The unit, fault-injection and extra benches now run at 7.407 ns too.

New tests of the two-cycle reads, each seen failing on a hand-broken copy of the RTL:

================================ ================================================ =========================================
Bench                            What it checks                                   Broken RTL that it caught
================================ ================================================ =========================================
``buffer_bank_read_tb`` (unit)   one bank controller against a cycle model of the read register loading one edge early, a
                                 read rule: back-to-back reads of one bank and     gate shared by both banks, a write in the
                                 of alternating banks, reads in lane bursts, the   wait cycle, a dropped queue entry, the
                                 buffer full and empty, each word and its          self-test hold removed or without its
                                 latency, read registers loading only two edges    delayed copy
                                 after their own bank's read
``buffer_close_arbiter_tb``      four lanes' close queues against the frame        the skip of the review's R60 (lane 0's
(unit)                           table with table reads between: the lost-close    close of frame 6 lost), a read grant not
                                 case of R60 at 16 alignments, 250 random trials,  blocking the next cycle, the table's read
                                 every entry read back 5 cycles after its grant    register loading early
``buffer_self_test_hold_tb``     six March runs with reads aimed at every group's  the bank or table hold removed, the table
(unit)                           select edge: no read starts or table grant        access register left on the pins
                                 under the hold, held reads start in the first
                                 allowed cycle
``ijroc_memory_cases_tb``        link resets over bank reads in flight (24), the   the framer's read count cleared at the
(extra)                          self-test started in a frame's data, a stuck bit  restart, the self-test hold removed, a
                                 in each self-test group, with the pin rules       slice that compares only its first SRAM
                                 watched at every SRAM
================================ ================================================ =========================================

A restart that does not wait for reads in flight passes the chip-level bench: with the 200 ns
minimum link reset, the framer waits for the link longer than any read takes, so the wait
cannot be seen at the pins. The design's assertions (a read in the wait cycle of its bank,
read enable on a write, a read right after the self-test's port switch, the read queue's
overflow, a grant with no close pending) are armed in every simulation and fired in the
broken copies.

``make equivalence-admission`` proves the new admission window, synthesized alone, equal to
release 2.3's expression, and finds a copy with the closing and discarding outcomes swapped
different. CI runs it.

Coverage by the main bench alone: lines 98.7%, branches 97.9%.

Mutants, the new draw on the 3.0 RTL in S23 (30 over all modules and 20 in control logic;
mutants 8, 23 and 91 were replaced as proved equivalent):

=============================== ================ ================ =========================
Draw                            Main bench alone With extra       Release bar
=============================== ================ ================ =========================
all modules                     25 of 30 (83.3%) 29 of 30 (96.7%) 26 of 30, missed by one
control logic                   18 of 20 (90%)   18 of 20 (90%)   14 of 20, met
=============================== ================ ================ =========================

The main bench is release 2.3's, locked for this release, so the bar that a release counts
depends on what it can see. Four mutants need the extra benches. Mutant 6 (``head_bank``
stuck at 0 in a bank's read enable) makes every read of bank 1 read bank 0 as well; that
read returns nothing that anyone takes, and only the new chip-level bench's pin rule (no
read enable on a write) sees it. Mutant 21 (the self-test's write enable inverted) does every
march write as a write-through on the following read, which passes the march on good
memories; the same pin rule sees it in the self-test case. Mutant 4 (the framer's read-ahead)
and 7 (a selector rule that decides only at a 17 ns core clock) are caught by the memory and
order benches, as in release 2.3. Without the new chip-level bench, S22 left 6 and 21
surviving.

The three survivors have been open since release 2.2, and no legal stimulus tells them from
the design:

* 26 (the link reset pulse's register inverted) stretches the lanes' link reset pulse through
  the reset and ends it a cycle late. The lane FIFO's core side is held in reset from the pad
  meanwhile, so the FIFO reads are the same, and only a region being filled is cut one core
  cycle later, which moves its drop count by that cycle; the interface does not fix it.
  ``make proof-link-reset-pulse`` proves exactly that (the same FIFO reads, every cut of the
  mutant one cycle after the design's, nothing read between) with free resets of three core
  cycles or more, by PDR in 13 min 27 s, and fails as it must with one-cycle resets and on a
  pulse stuck at 0.
* 105 (the framer's entry registers loading every cycle) reloads the same held entry, because
  the frame table changes its read outputs only with ``read_valid`` (proved by k-induction on
  the table itself) and one table read is in flight at a time. The outputs differ only when a
  ``CONTROL`` write flips a lane's enable in the one cycle after that lane's entry returns,
  where the interface fixes neither outcome. ``make proof-framer-entry`` proves every output
  equal with the enables held in that cycle (PDR, 9 min 19 s) and fails as it must when the
  enable may change.
* 107 (106 in release 2.3's draw; the assembler's error-tag condition inverted) decides only
  with 14 entries queued. ``lane_queue_tb`` (unit) drives trailer storms of up to 60 behind
  the longest readout, short records and random legal mixes at 7.407 and 8.695 ns over three
  seeds and four link phases, and fails any cycle in which the queue holds the FIFO: the peak
  is 8 of 14 at 7.407 ns and 9 at 8.695 ns, and at a 17 ns core clock, outside the
  specification, it fails as it must (14 entries). That is a bench check with an argument, not
  a proof; a bounded proof over the whole lane was not attempted.

``make proofs`` runs both proofs (7 of 7 tasks as expected, 22 min 47 s, outside CI).
Sign-off still counts the three as survivors, since 26 and 105 are not strictly equivalent and
107 is not proved.

Earlier releases
----------------

``make release-2.3`` (new) exports ``c714b91`` and runs its own ``make gds final-def`` on
release 2.2's DEF, which this tree builds in its own export first, because an export holds
no repository to export release 2.2 itself. In a clean clone of ``b56318c``, one after
another with eight threads:

=========== ============================================ =========
Release     Final DEF sha256                             Time
=========== ============================================ =========
2.3         ``04be669c...``                              14 min 4 s
2.2         ``8c9a7877...``                              12 min 49 s
2.1         ``299ac519...``                              12 min 34 s
2.0         ``3126d7ed...``                              15 min 10 s
1.0 and 1.1 ``463b7f5c...`` and ``86b19cf9...``          6 min 27 s
=========== ============================================ =========

Each equals its recorded digest.

The working-tree run S22
------------------------

S22, ``make signoff`` in the working tree on R11 before the release run, passed every check but
three. ``record`` failed, as it must before the new figures are recorded (period 7.407 against
8.695 ns, and the cell area, exceptions and self-test time). ``routing`` is the pending tool row.
``coverage`` stopped on an assertion of the frame table in the memory bench's test-mode episode:
there the lanes' close queues and the table's request flags run on shift phases a quarter period
apart, so a flag can be older than one cycle and a grant can meet an empty queue. The assertion
now leaves test mode out (``6dbefdc``, synthesis unchanged byte for byte), and coverage then
passed (lines 98.7%, branches 97.9% by the main bench alone). CI's first clean run then stopped
at the mutant build of the new chip-level bench, whose stuck bits reach into the RTL's
hierarchy, which the synthesized models of mutant and gate runs do not keep; those parts now
build only in the unit runner (``cf773a6``).

The kit's extra DRC rules
-------------------------

``make extra-drc`` ran the kit's DRC with its extra and recommended rules on R11's final stream
as the working tree built it (equal to S23's stream by ``strmcmp``), started in the background
at 13:07 beside S22, with the main tables split four ways. ``make extra-drc-markers`` counts the
markers by rule and by the cell they lie in. The 36 main tables ran to the end in about 70
minutes and found exactly release 2.0's markers, all in the kit's cells or where they meet,
none in the standard cells, their wiring, the gates or the fill::

    metal1_pin_Offgrid  9,216   Metal1 pins off the grid inside the SRAMs (8,192 over the
                                512x64 macros, 1,024 over the 256x32)
    Pad.fR_M2 ... TM2     956   recommended exit length of metal where each bond pad meets its
                                I/O cell

The extra-rules deck (``sg13g2_maximal``, deep mode, on about one core and up to 13 GB) ended
at 16:37 after 12,542 s, and the whole run after 12,548 s. It added exactly the markers of
releases 1.1 and 2.0, all inside the kit's bond pad cells::

    Pad.kR                576   TopVia2 under the opening of the kit's bond pad cell (144 in
                                each of its four orientations)
    Pad.d1R                 4   I/O cell and filler Activ within 11.2 um of a pad opening, one
                                in each orientation of bondpad_70x70

In all 10,752 markers, every one in the kit's SRAM, I/O or bond pad cells or where a bond pad
meets its I/O cell, and none in the standard cells, their wiring, the gates or the fill. All
but the off-grid SRAM pins are recommended rules, and the pad ring is release 1.0's. The kit's
script ends with an error whenever it finds a marker, so ``make extra-drc`` ends with one here.

Fixes after the release run
---------------------------

Three faults of the RTL of R11, which release 2.3 has too, were mended in one change and laid
out once as a new run, R12 (design review R69 to R71). Each has a test that fails on the RTL
of ``a340e9a`` and passes on the mended one.

*A link reset could stop a lane until a core reset* (``1032d39``). The core side of every FIFO
was cleared straight from the link reset pad, and the lane FIFO's ``head_valid`` and
``head_data`` feed about a dozen region assembler registers by paths of different length,
while the assembler and the encoding selector are reset by ``core_rst_n`` alone. A clear that
lands between those registers' setup times in the cycle that takes a region's last bitmap byte
marks the buffer busy and counts the region as filled without its totals, so the selector
never reads it out or drops it, the lane's trailers queue behind it until ``queue_hold`` stops
the FIFO, and every later frame times out with the lane missing. The beat FIFO's core side fed
the framer in the same way. The core FIFO reset synchronizer now samples ``link_rst_n`` on its
data input and is cleared by ``core_rst_n`` alone, so a link reset clears the core side just
after the second core_clk edge after the pad falls, and the lanes' link reset pulse follows
from the same synchronizer a cycle later. The link side still clears from the pad, and its
pointers and toggle change only after the pad has passed the link reset tree and a register's
clear, so the core's synchronizers see them no earlier than the pad, and by then the core side
is in reset. The lane FIFOs' write pointer passes four flip-flops instead of two: a byte is
read before the reset if its first synchronizer edge plus four cycles is at or before the
clear's first synchronizer edge, which is exactly the old condition that its assembler read
came before the pad. So the records that a link reset keeps, cuts or counts are those of the
interface's windows at any core clock, and every lane byte reaches the assembler two core
cycles later (``EXPECTED_k`` takes T + 1 two cycles later, 155 to 465 ns after the trailer's
sampling edge at 135 MHz).

The test is the reset-domain check of the RTL (``make own-reset-domains``, about 20 s, in
CI's unit piece). Yosys elaborates ``ijroc_core`` with test_mode tied low and the synchronizer,
clock gate, clock mux, reset bypass and SRAM wrappers kept as modelled cells; each flip-flop
gets the set of inputs that assert it asynchronously, through the reset tree and the
clear-to-output arc of reset synchronizers, and every register reached from a flip-flop of
reset P, by data, enable or a clock gate's enable, must be asserted by P too, a
synchronizer's input excepted. Registers without a reset (4,299) and the SRAMs are counted and
not judged. On ``a340e9a`` it fails with 83 crossings: ``link_rst_n`` into 19 assembler
registers of each lane and into the framer's serializer and sequencer state, and ``core_rst_n``
into the SPI transmit shift register. On the mended RTL all three resets pass, with the four
SPI request registers allowed for ``spi_cs_n`` (``spi_sclk`` is idle while ``spi_cs_n``
changes). Its bad input, today's clock and reset block with the old FIFO clear put back, is
rejected in ``make own-checks-test``. The locked testbench's resets, reset cases, link offsets
and resend runs pass at 7.407 ns and, in Verilator, at 8.695 ns.

*SPI frames cut by core_rst_n still acted* (``d88b5d3``). The bit counter and shift registers
were cleared only while ``spi_cs_n`` was high, so a frame cut by the reset went on after the
release where it stood. ``clock_reset`` now takes ``spi_cs_n`` through a two-flop synchronizer
on core_clk and keeps a flag, cleared by the core reset and set once ``spi_cs_n`` has been
seen high, that clears those registers with ``spi_cs_n``. The test is ``ijroc_spi_reset_tb``
(extra bench): 18 cut frames (reads of ``ID`` and ``TIMEOUT`` and writes of ``TIMEOUT`` with
edges inside the reset or ``spi_sclk`` stopped across it, and frames started in the reset),
each after the same frame without the reset. All 18 fail on ``a340e9a`` in both simulators,
and all pass now (4 s in Verilator).

*An ECC_INJECT write that met the use of the armed injection never acted* (``54c947f``). The
copies cleared bit 15 of whatever value they held when the use's registered done arrived, and
the bank controller's used flag cleared only once bit 15 was low. The register file now raises
a flag in the first cycle of a written value, which drops the old use's clear and arms the
lanes again. The test is ``ijroc_ecc_inject_tb`` (extra bench), which sweeps the 24th edge of
the second write in 1 ns steps over 91 points across lane 0's first word, with the clocks
restarted at each point: on ``a340e9a`` 15 points fail (7 lose the write, 8 leave it armed and
dead), and all pass now (31 s in Verilator).

The fix that reads ``spi_cs_n`` in the core adds a bound from ``spi_cs_n`` into core_clk
(one core period after its 40 ns input delay) and crossing rows for its synchronizer and the
flag; the reset rows of the crossing configuration say how each reset is asserted. Synthesis
gives 49,844 cells and 10,522 registers (42 more: 40 pointer stages, the flag and its
synchronizer, the write flag, less the old link reset synchronizer).

The first layout of the mended RTL, T12, placed 62,714 standard cells against the ceiling of
62,000, 1,087 more than R11. R11, rebuilt from ``a340e9a`` byte for byte (sha256
``de12a049...``), and T12 match stage by stage up to the clock tree (60,921 and 61,052 cells);
the difference comes in the global-route stage, whose setup repair chased the 14 ends that
the flow's own mode shows at -6.3 ns, the scan chains' last flip-flops into ``out_data``
through its test-mode mux, a path that no sign-off mode has. T12's repair inserted 1,061
buffers there, R11's none. The flow's mode now leaves core_clk paths into the link outputs out
(``c371a1f``), and R12's global-route stage ends at 61,674 cells.

R12 is ``make gds final-def`` of ``c371a1f`` at eight threads: 61,682 standard cells, global
routing with 858 tracks over on 557 edges (R11: 1,319 on 798), every one with free tracks left,
detailed routing with no violation, and the ECO's four delay cells before two SPI request
inputs and SRAM inputs of lanes 2 and 3. Scan: 10,516 flip-flops in 16 chains of 657 and 658.
Final DEF sha256 ``6755f866...``.

S24, ``make signoff`` in the working tree on T12, passed 28 checks; ``record`` failed on the
figures that the fix moves (core power 28.10 against 27.44 mW, 15 exceptions against 14, the
new 47.4 ns bound in the sum of maximum delays) and ``routing`` is the pending tool row. Its
mutant check drew the new RTL again, and the own steps up to the utilization check passed; the
cell count, taken from T12's DEF, would have failed, and the rest of the own steps were stopped
for the fix.

S25 is the release run of R12: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
``c371a1f``, followed by ``make views``, 79 minutes in all. It built the final DEF (sha256
``6755f866...``) and its GDS (sha256 ``63ceadbd...``) and ended in SIGNOFF OPEN with 27 checks
passing and only the routing check's ``tool:`` row open; lock, frozen, rebuilt, levels, faults
and record had nothing to judge (``--record`` wrote the new figures to ``runs/signoff.csv``).
Timing, with the six lockup latches left out of setup as before (they borrow time and show
0 ns), in ns:

====== ================= ================= ================= ===================
Mode   Setup, slow       Hold, slow        Hold, typical     Hold, fast
====== ================= ================= ================= ===================
func   +0.649            +0.178            +0.116            +0.059
shift  +1.732            +0.291            +0.163            +0.091
====== ================= ================= ================= ===================

The worst func setup end is lane 2's expected frame into its bank controller's close
queue, the worst func hold an SRAM self-test address input of lane 3 (the aim of +0.05 ns met),
and the worst shift setup end is ``out_data[8]`` (S23: +0.962 and +3.367). Core power at the
workload is 28.17 mW (S23: 27.44), with 42 more registers, 40 of them pointer stages on the
ungated core clock. The
whole chip takes 45.89 mW. The own clock check gives core_clk 2.59 ns of insertion and
0.278 ns of skew at the slow corner with the SRAM clock pins counted, link_clk 0.217 ns,
spi_sclk 0.039 ns, and the shift clocks 3.10 to 3.22 ns and 0.242 to 0.293 ns. Static IR drop
is 0.29% and 0.27% in func and 0.39% and 0.36% in shift at 1.25 times the workload. Placed
cells 61,682, utilization 55.46%, scan 10,516 flip-flops in 16 chains of 657 and 658 with the
shift simulation 16 of 16 in both simulators, gate simulation 24 of 24, DRC 3 of 3, LVS 21 of
21, coverage 98.7% of lines and 97.9% of branches by the main bench alone, and mutants 27 of 30
with the extra benches and 24 of 30 by the main bench alone, control 18 of 20 (below). The
independence, separation (52.92 and 50.40 um), fault injection, reset, reset-domain, IR,
TopMetal2, cell count, signal layer and pad order checks passed.

The spare check failed: the shift phase generator's ``phase_0`` flip-flop lies 451 um from
its nearest cluster along the axes, 1 um over the 450 um that the spare plan holds every logic
cell to, while 99.9% of the logic lies within 318 um. The clusters are placed after global
placement from the logic's spread, so the reach moves with each layout (R11 and release 2.2:
within the limit). The change was not laid out again for it; it stays open. Because that check
ends in an error, ``make signoff`` and ``make views`` ended with exit 2, after every view had
been written.

The mutant check drew the changed RTL again (the draw is seeded by the RTL, so its mutants are
not the same as S23's). The main bench alone catches 24 of 30, where a release needs 26; it
misses 4, 6, 7, 21, 26 and 31, and the extra benches catch 6, 7 and 21:

* 4 (``outstanding[0]`` stuck at 1 in the framer's read-space sum) reads ahead only when the
  word FIFO is empty. The memory bench's read-ahead count still sees the three words that the
  specification asks for: the design gives 3 to 5 over core periods from 7.0 to 8.7 ns, the
  mutant 3 at 7.407 ns. ``buffer_assembly_tb`` now holds the framer to its two words, which
  the mutant leaves short for 13 cycles, and fails as it must; sign-off does not run unit
  benches, so it still counts 4 as a survivor.
* 26 (``link_running_last`` inverted) cuts a region one core cycle later, with the FIFOs'
  core side in reset meanwhile. ``make proof-link-reset-pulse`` proves it again on the
  new clock and reset block (529 s; the run before it, beside S24, was stopped after 53 min
  without an answer).
* 31 (the SPI read data synchronizer without its reset) is equivalent now: the frame
  registers are held clear from a core reset until ``spi_cs_n`` has been high, so no frame
  can load the synchronizer's value before it holds the core's answer to its own request.
  That is an argument, not a proof.

The control draw misses 105 and 108. ``make proof-framer-entry`` proves 105 as before
(812 s), and 108 (the assembler's error-tag condition inverted, 107 in S23's draw) decides
only with 14 entries queued, which ``lane_queue_tb`` keeps out of reach (peak 8 of 14 at
7.407 ns, 9 at 8.695 ns, and 14 at 17 ns, where it fails as it must).

A probe from random two-state starts of the locked testbench's reset cases passed from seeds 1
to 3 and failed from seed 4: the SPI frame registers' clear can be low from time 0 there, the
simulator clears them only at a clock edge, and the first write then starts from a random bit
count. The chip's clear is level-sensitive, so this is a property of the simulation; the same
start passes on R11's RTL, where the clear followed ``spi_cs_n`` alone. ``ctrl_chip_tb`` gives
one ``spi_sclk`` pulse with ``spi_cs_n`` high after its reset for that reason (``c347653``),
and the runs of ``tests/run_bench.sh`` and sign-off's gate simulations pass from their seeds.

Synchronous FIFO clear
----------------------

The repair of the link reset fault in R12 synchronized the clear of the FIFOs' core side, but
the synchronizer's output still drove the clear pins of the lane FIFOs' read side and the beat
FIFO's write side. The region assemblers and the framer saw it only through those registers'
clear-to-output arcs, which the timer leaves out unless asked, so these paths were timed
nowhere; only recovery at the clear pins was checked (design review R72).

The test is the clear timing check (``make own-clear-timing``, ``182b37e``): every clear and
preset pin of the layout is traced to its source registers and ports; a clear is asserted at a
clock edge unless its source is a chain that edges only release or a port without an input
delay, and each such clear is timed at the slow corner, with the clear-to-output arcs on,
through its clear pins into every register and port that it does not hold. On R12, rebuilt
from ``43145a2`` byte for byte (sha256 ``6755f866...``) and extracted with the platform's rules
at nominal RC, under the constraints' derates, it fails: the FIFO clear's synchronizer reaches
517 endpoints that it does not clear, 65 of them with negative slack, the worst -1.152 ns at lane
3's ``count_last`` (60 endpoints in lane 3, 5 in lane 2 down to -0.134 ns). With sign-off's slow
parasitics from an earlier sign-off run of the working tree the worst is -0.970 ns (26
endpoints). The other clears of R12 are the pads' (asynchronous), the core and link reset
synchronizers' (released at edges, asserted by their own clear) and the SPI frame clear, which
``spi_cs_n`` asserts at an ``spi_sclk`` edge, +9.52 ns. Its bad input, a 25-cell netlist, fails
at -0.541 ns in ``make own-checks-test``.

The mend (``efa1c81``): each FIFO side has a synchronous clear beside its asynchronous reset.
The read side shows empty from the cycle in which its clear falls and clears its pointers and
``head_valid`` at the next edge; the write side clears its pointers, and the output link holds
the framer (``beat_ready``, the restart flag's input and ``frame_left`` masked with the clear).
The pointer and frame-left synchronizers of the cleared sides follow the link side through the
reset and are reset by ``core_rst_n`` alone, as are the cleared sides themselves. The clear has
no test-mode bypass, since no flop takes it on a clear pin. The cycles at which the FIFOs stop,
clear and restart are those of R12, so the interface's windows and figures stay.

The trials were three. T13a cleared ``head_data`` too and showed the write side full while
cleared: 62,422 placed cells, 745 more than R12, of which 640 came from synthesis. T13b left
``head_data`` alone (nothing reads it while ``head_valid`` is low) and the write side's full
flag unmasked (the output link already holds the framer): 62,008. Synthesis still gave 413
cells more than R12, mostly in the region assemblers (204) and the lane FIFOs, whose logic was
mapped anew around the clear's path, which then ran through the test-mode bypass mux and, in
the flow's own mode, from the reset pads. Without the bypass synthesis gives 49,936 cells (R12
49,844) and T13c 61,892 placed cells, the same DEF as R13.

R13 is ``make gds final-def`` of ``efa1c81`` at eight threads: 61,892 standard cells, global
routing with 1,359 tracks over on 856 edges, every one with free tracks left, detailed routing
with no violation, and the ECO's two delay cells before one SRAM data input of lane 0 in both
its banks. Scan: 10,516 flip-flops in 16 chains of 657 and 658. Final DEF sha256
``16d413da...``. The clear timing check passes on it: the only clear that a clock edge asserts
is the SPI frame clear (+9.33 ns), and the FIFO clear's own paths are ordinary setup paths with
+1.92 ns at the slow corner (the beat serializer; lane 1's ``count_last`` +2.00 ns).

S26 is the release run of R13: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
``efa1c81``, then ``make views``, 78 minutes in all. Final DEF sha256 ``16d413da...``, GDS
sha256 ``60e34368...``. SIGNOFF OPEN with 28 checks passing and only the routing check's
``tool:`` row open. Timing in ns, the lockup latches left out of setup as before:

====== ================= ================= ================= ===================
Mode   Setup, slow       Hold, slow        Hold, typical     Hold, fast
====== ================= ================= ================= ===================
func   +0.946            +0.175            +0.119            +0.052
shift  +1.614            +0.270            +0.156            +0.090
====== ================= ================= ================= ===================

The worst func setup end is lane 2's ``admit`` in its bank controller, the worst func hold an
SRAM address input of lane 0, the worst shift setup ``out_data[3]``. Core power at the workload
is 27.84 mW (S25: 28.17), the whole chip 45.57 mW. The own clock check gives core_clk 2.65 ns of
insertion and 0.354 ns of skew at the slow corner with the SRAM clock pins counted, link_clk
0.187 ns, spi_sclk 0.050 ns, the shift clocks 3.14 to 3.31 ns and 0.245 to 0.323 ns. Static IR
drop is 0.29% and 0.26% in func and 0.40% and 0.36% in shift at 1.25 times the workload.
Utilization 55.43%, gate simulation 24 of 24, DRC 3 of 3, LVS 21 of 21, coverage 98.9% of
lines and 98.2% of branches, shift simulation 16 of 16 in both simulators. All 14 own checks
passed, the spare check among them (every logic cell within 418 um of a cluster, 99.9% within
327 um), and the separation stays 52.92 and 50.40 um.

The mutant check drew the changed RTL again. 27 of 30 are caught with the extra benches and 24
of 30 by the main bench alone, two short of the release bar; the main bench misses 4, 6, 7,
21, 27 and 31, and the extra benches catch 6, 7 and 21. 4 and 31 are the same changes as in
S25 (above). 27 inverts ``link_running_last``, S25's 26: ``make proof-link-reset-pulse`` proves
it again on the new FIFO (3,655 s, beside S26). The control draw misses 105 and 108, as in S25.

Before landing, the locked testbench passed 27 of 27 at 7.407 ns (Verilator, four-state and
random starts), the extra benches 16 of 16, ``make unit`` and ``make own-reset-domains``
passed, and ``make own-checks-test`` with R13's final DEF rejected every bad input (17 of 17,
the clear timing case among them, and 5 of 5).

Landing checks
--------------

After the synchronous FIFO clear, ``.ci/run`` with an empty home folder, in a clean clone of
``efa1c81`` on a machine otherwise idle, passed all 9 pieces in 1,728 s (28 min 48 s), over
the 20-minute aim; the clear timing check runs on layouts only and is not in CI.

After the fixes, ``make own-checks-test`` with R12's final DEF in S25's clone rejected every bad
input as it must (16 of 16, the reset-domain case among them, and 5 of 5 of the triplication
checks); with the placed DEF, its default, the clock gate case does not fail in the way it is
written for, since the placed design has no tree. Then ``.ci/run`` with an empty home folder, in a clean clone of
``d571231`` on an otherwise idle machine, passed all 9 pieces in 1,637 s (27 min 17 s),
over the 20-minute aim: sign-off's lock, design, bench, coverage and mutants took 839 s (518 s
before the fixes), the unit benches with the reset-domain check 580 s (325 s), the rest as
before. The two new extra benches run in the coverage and mutant checks, the ECC_INJECT bench
for 31 s a run. A run beside S25's own steps and the bad-input tests, in a clean clone of
``9137911``, had passed 9 of 9 in 1,488 s.

Before the fixes, ``.ci/run`` with an empty home folder, in a clean clone of ``3990cac``, passed all 9 pieces in
980 s with eight threads: sign-off's lock, design, bench, coverage and mutants (518 s), the
flow to placement with its checks (33 s), the triplication checks (33 s), equivalence of the
placed netlist with the RTL and of the admission window (7 s), the early sign-off (45 s), the
floorplan and scan checks, and the unit benches (325 s, the new ones included). The first
clean run, of ``6dbefdc``, stopped at the mutant build of the new chip-level bench (above).

Not done
--------

* The main bench alone catches 24 of the 30 mutants of R13's draw, two short of a release's
  26 (section Synchronous FIFO clear; R12's draw: 24, R11's: 25). The bench is locked for this
  release.
* CI takes 29 minutes against its 20-minute aim (section Landing checks).
* ``make bench-release-2.2`` was not run on release 3.0.
