Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and saw only
the requirements and the plan. They worked concrete cases through it and reported the faults
they could show. Rows R1 to R14 are their findings. Rows R15 to R19 are the five findings of
a second review of the plan, and their fixes are part of the *IJsselmeer-ROC interface*. Runs
are named by the top-level testbench's ``+test`` argument, unit benches by their module name
and the project's own checks by their make target. Later changes to the architecture are
reviewed the same way and added here. Rows R20 to R25 are the findings of a review of the
clock gating plan of release 2.0, before its first whole sign-off run. Rows R26 to R38 are the
findings of a review of the spare-cell plan of release 2.1, read against the release's
request and the trial layout T4 before the final layout was built. Rows R39 to R47 are the
findings of a review of the triplication plan of release 2.2, read against the release's
request, release 2.1's RTL and layout, and the first synthesized netlist of the new RTL,
before that RTL was committed. Rows R48 to R59 are the findings of a review of the plan of
release 2.3's metal-only change, read against the release's request, release 2.2's final layout
and the first trial build of the change. The review followed that trial rather than preceding
every build, and its fixes went into the layout that the release run signs off. Rows R60 to
R68 are the findings of a review of the plan of release 3.0, the 135 MHz speed grade, read
against the plan, release 2.3's RTL, the kit's SRAM model and Liberty views and the interface.
It came after the first placement trials of the draft RTL and a first full layout of it (T9 to
T11), and before that RTL was committed. Rows R69 to R71 are faults of release 3.0 found after
its release run, which release 2.3 has too. Their fixes went into release 3.0's layout R12.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Shift phases rise 12.5 ns apart and stay high 25 ns. A lockup latch open while the
       sender's clock is low opens at 25 ns, so a crossing from group 0 to group 3 (capture at
       37.5 ns) takes the new bit and loses one. Crossings 0 to 2 and 1 to 3 race on one
       edge. Static timing passes them.
     - serious
     - Forward crossings only to the next group, through a latch open while the sender's
       clock is low. Backward crossings to any earlier group, through a latch open while the
       sender's clock is high. Skips are not allowed.
     - scan shift simulation of the final netlist (``make scan-sim``, walking one through
       every chain, the chains that cross groups included, exact lengths), and the chain
       check in CI (``make scan-check``), seen to fail on a stitched 0 to 3 crossing
       (``make scan-check-test``)
   * - R2
     - Releasing ``link_rst_n`` at byte 13 of back-to-back regions starts a record there. It
       is accepted 33 bytes later with a bitmap byte as address, and the rest of the frame
       stays shifted.
     - serious
     - After a reset or framing error the receiver discards bytes until the strobe has been
       low for a cycle. Trailer numbers are checked.
     - ``link_offsets`` (release at each byte offset 1 to 32), ``reset_cases`` (a record
       starting on each of link edges 1 to 7 after each reset, taken whole or not at all),
       ``framing``
   * - R3
     - With 52 bits waiting and 5 free words, a raw region writes 5 words and leaves a
       partial word. The trailer's flush has no room, so it overwrites unsent data, or no
       lane closes the frame and the output stops.
     - serious
     - A region is admitted only with 6 free words, so a trailer always finds room.
     - ``full_buffer`` and ``buffer_assembly_tb`` (5 free words at offsets 24 and 52, raw
       region, trailer), the Murphi buffer model with the partial word, and an assertion
       that the write pointer never passes the release pointer
   * - R4
     - The output link (0.80 bit/ns) carries about half of four dense lanes (1.65 bit/ns).
       A long dense run fills the banks, then drops about half its regions, and
       ``region_cycles`` reads about 68. The power window mixes busy and dropping phases.
     - serious
     - The specification states the capacity. ``region_cycles`` is measured on back-to-back
       runs inside frames on a burst that fits, and the power window covers that burst.
     - ``workload`` (``FIGURE region_cycles`` = 33) and ``full_buffer`` (350 dense regions
       in one frame on one lane, first drop at region 211, 140 dropped and counted)
   * - R5
     - Frames of two dense regions a lane use 10 words each. After 64 unsent frames only
       640 words are used, and frame F + 64 overwrites the table entry of unsent frame F.
     - serious
     - At most 64 unsent frames a lane, with records outside that limit dropped and the frame
       counted lost. Each entry stores its frame bits, checked on read. The limit is now a
       window (R16).
     - ``full_buffer`` (65 frames on one lane while another holds the first) and
       ``buffer_assembly_tb`` (64 unsent frames, then a 65th), both checking every frame's
       data, and ``trailer_storm`` (trailers of S + 64 swept across the release of S)
   * - R6
     - After a link reset a frame is resent, but its sent words were already freed and
       overwritten by a later frame, which goes out with valid check bits.
     - serious
     - A frame's words are freed only after its last beat has left ``out_data``.
     - ``resend`` (link reset in mid-frame once the buffer has filled and is reused),
       ``reset_cases`` (each reset in each link cycle around the last beat of a frame) and
       ``buffer_assembly_tb``
   * - R7
     - A core reset clears the core-side edge detector of the SPI write toggle, which then
       takes the old toggle for a new write and restores the value from before the reset.
       Clearing the toggle with ``spi_cs_n`` makes a second write per frame.
     - serious
     - Toggle and held registers are reset by ``core_rst_n``. The core side follows the
       synchronized toggle while in reset. ``spi_cs_n`` clears only the bit counter and
       shift register.
     - ``spi`` (write, core reset, read the default, then a write during a reset),
       ``reset_cases`` (a core reset in each of 10 core cycles of a write's crossing, then
       the default and exactly one write) and ``ctrl_spi_tb``, which counts one core write
       strobe per SPI write
   * - R8
     - ``spi_miso`` launched on the falling edge through the central clock mux has 7.0 ns
       for about 7.4 ns of pad, trunk, mux, tree, clock-to-output and 8 pF pad at the slow
       corner.
     - serious
     - SPI block and its clock mux beside the south pads, ``spi_miso`` launched on the
       rising edge.
     - sign-off timing in func mode at the slow corner, with the 40 ns budget on
       ``spi_miso``
   * - R9
     - A 70 um bank channel faces 696 SRAM pins, and about 294 signals must leave it, 142 of
       them BIST ports driven from the central controller, against about 224 usable tracks.
     - serious
     - A BIST slice in each channel drives its pair's BIST ports and compares locally.
       Channels widened to 85 um, gaps between pairs narrowed to 20 um.
     - global-route trial on placement P2 (28 gcell edges over the derated capacity, all with
       free tracks, at the channel mouths), and the floorplan check, which holds every
       channel at 85 um and every gap at 20 um
   * - R10
     - The cell ceiling of 62,000 in the limits lets 93,000 cells pass against a plan of
       about 31,000, and there are no goals on insertion delay, skew or utilization.
     - serious (as raised)
     - No change. The planned size is an estimate that synthesis settings alone move by
       half. The ceiling catches gross errors, and the count is steered by the hits-per-cycle
       parameter. Insertion delay, skew and utilization are measured by the project's
       scripts, because the sign-off figures count the bounding box and only one level's
       registers.
     - cell count in the run table at each synthesis, and ``own-cells``, ``own-clock`` and
       ``own-utilization`` in ``make signoff``
   * - R11
     - The selector thresholds were stated two ways. At 32 isolated hits the tie rule picks
       the address list but the other wording picks raw, and likewise at 21 runs.
     - minor
     - Stated once as address list at 32 hits or fewer, run list at 21 runs or fewer, ties to
       the address list, then the run list.
     - ``encoding`` (31, 32, 33 hits and 20, 21, 22 runs)
   * - R12
     - The die of 2,770 um assumed an unstated core-ring allowance of 70 um.
     - minor
     - 380 um a side (140 + 180 + 60), die near 2,750 um, outline fixed from the first full
       pass.
     - sign-off's die area goal (8.26 mm2 at most), and the floorplan check (utilization
       within 5 points of 53%)
   * - R13
     - The output pads' Liberty capacitance limit (about 2.1 pF) is below the 8 pF board
       load, so the electrical check fails.
     - minor
     - The pad output pins are listed in the sign-off configuration with the reason. The
       pad's timing tables reach 10 pF.
     - sign-off electrical check
   * - R14
     - March C- on all ten SRAMs at once draws about 70 to 80 mW, and the datasheet asks for
       an idle cycle around each change of A_BIST_EN.
     - minor
     - One bank pair or the frame table at a time, with an idle cycle around A_BIST_EN
       changes.
     - ``ctrl_bist_tb`` (one group at a time, an idle cycle around each A_BIST_EN change),
       ``bist``, and sign-off's gate simulation of ``bist`` on the final netlist
   * - R15
     - After a link reset all four trailers of a frame are lost. No lane closes the frame,
       the timeout only started once some lane had closed it, and the output hangs.
     - serious
     - The timeout starts when any enabled lane has closed the frame or a later one. The
       frame then goes out with each absent lane marked missing, even all four.
     - ``missing`` (the trailers of frame 4 lost on every lane, the frame sent with all four
       missing) and ``buffer_assembly_tb`` (timeout with every lane missing, and unsent
       entries arming the timeout while no lane has closed S)
   * - R16
     - The limit of 64 counted unsent frames, so frame 65 could overwrite the table entry of
       unsent frame 1, which has the same index.
     - serious
     - Admission by a window, ``(G - S) mod 256 < 64``, with S the next frame to send.
     - ``full_buffer`` (65th frame outside the window), ``trailer_storm`` (trailers of
       S + 64 lost before the header of S and closed after that of S + 1),
       ``buffer_assembly_tb`` and the Murphi buffer model
   * - R17
     - When a trailer is lost, the hits after it land in the wrong frame.
     - serious
     - A trailer mismatch discards the open frame's words, marks the lane missing from the
       expected to the received frame, and expects the received number plus one.
     - ``framing`` (lost and repeated trailers) and ``missing``
   * - R18
     - Frame pointers and counts had no error correction, so one upset in a table word sends
       the wrong words or a wrong count.
     - serious
     - SEC-DED with 6 check bits on both table words, corrected on read.
     - ``buffer_secded_tb`` (every single and double error of the table code), and ``ecc``
       for the lane code, since ``ECC_INJECT`` reaches only lane words
   * - R19
     - The stated capacity of 400 dense regions a lane was about twice what one frame holds.
     - minor
     - The specification gives 210 dense regions a lane for one frame and, separately, the
       burst figure for short frames with its frame size.
     - ``full_buffer`` (first drop at region 211), and ``workload`` (200 dense regions a lane
       in frames of 25, none dropped). The burst figures for short frames are derived and not
       measured by any run.
   * - R20
     - The region buffer rows and addresses, gated since release 1.1, have no load condition
       of their own. With ``test_mode`` high every shift clock edge loads all rows with the
       last counted row, so a region waiting in a buffer is lost, silently, since its words
       get valid check bits.
     - minor
     - No RTL change, since release 2.0 keeps release 1.1's function. The specification and
       the integration notes state it, and the lanes must be drained before test mode.
     - ``spi`` with its test-mode episode (``+test_mode_first``), which enters test mode with
       idle lanes, and ``make equivalence-release-1.1``, which proves the function with the
       test pins low
   * - R21
     - The SPI request registers sample ``spi_mosi`` straight from the pin behind a clock
       gate, against the rule that port registers keep an ungated clock.
     - minor
     - The gate was removed (``9e289ad``). The framer's read address registers are gated and
       the specification now says so.
     - sign-off's clocks check (port registers within their skew) and ``spi``
   * - R22
     - The savings table could not be traced to a run, and three loads were wrong: the
       serializer loads in 49% of cycles, the beat FIFO is written on the core clock, and the
       framer's timer loads in nearly every busy cycle. The workload sends raw bitmaps only,
       so the readout's gates stay shut; a dense address-list region would open them and
       add about 1 to 1.5 mW.
     - minor
     - The table is corrected and each figure names its run in the run record. The workload
       stays release 1.1's, as the power target sets, and the address-list case is listed
       as a weakness with its estimate.
     - sign-off's power check on the workload run, ``runs/release_2_0.rst``
   * - R23
     - The plan's 0.2 ns for the gate level is low: the kit's gate takes 0.29 to 0.47 ns at
       the slow corner, so the shift clocks keep about 0.2 ns of the 3.5 ns limit, not 0.6.
     - minor
     - Gates are placed at the middle of their registers before the tree is built, and the
       measured insertion is in the README.
     - ``make own-clock`` on the final layout, and its bad case with one gate's branch left
       1 ns late
   * - R24
     - An upset of a triplicated copy late in the cycle is repaired one edge later than in
       release 1.1, since the disagreement must reach the copy's gate before the edge.
     - minor
     - Accepted and stated in the specification (section Triplication).
     - ``ctrl_spi_tb`` and ``ctrl_bist_tb`` (upsets of single copies), ``make unit``
   * - R25
     - A mutant that widens a gate's enable changes nothing by construction, and one that
       narrows the enable of one triplicated copy is hidden by the voter.
     - minor
     - Widened enables are proved equivalent by the mutant check and replaced. A copy's
       narrowed enable shows in ``VOTE_STATUS``, which the extra bench reads after a
       self-test.
     - ``tests/extra/ijroc_status_tb.sv`` (catches the self-test state gate's mutant)
   * - R26
     - In the synthesized netlist the three copies of each of the 65 configuration and
       BIST-state bits take their next state from one shared cell (``control_copy[0]`` of
       all three copies from one a22oi), and the three configuration copy gates share one
       enable. A transient in that cone at an open edge reaches all three copies, against
       the independence the specification claims. The plan's configuration-bit example
       built on per-copy voters that do not exist.
     - serious
     - None in release 2.1, whose functional netlist must stay release 2.0's. Release 2.2
       keeps each copy's voter, next-state logic, gate and enable in a kept module of its
       own and places the copies 40 um apart (specification, section Triplication; review
       rows R39 to R47).
     - ``make check-independence`` (fails on all 79 bits of release 2.1's netlists, passes
       on release 2.2's), ``make fault-injection``, ``make triplication-release-2.1``
   * - R27
     - The own clock and scan checks failed any spare flip-flop that is not tied low, so a
       spare used by a metal-only change would fail them by name.
     - minor
     - The checks judge a spare by its connection: one whose output is open must have its
       clock, scan enable and scan input tied low; a used one counts as a register, a
       clock sink and a chain member like any other.
     - ``make own-checks-test`` (a spare with an open output clocked from a functional net
       fails), ``make scan-check-test``
   * - R28
     - Section Scan still said that only the counter, the lockup latches and the gate
       latches are outside the chains, and the configuration fix used the spare
       flip-flops' scan multiplexer, so they could never join a chain.
     - minor
     - Section Scan names the spare flip-flops. The fix now takes its write select from
       the mux2, so the flip-flops' scan inputs stay free.
     - specification, section Spare cells
   * - R29
     - Two trial clusters did not land where the plan said: one started on an SRAM, where
       global placement had left logic, and one started in lane 2's region with no group
       and was pushed 357 um out of it. The reach grew from 351 to 617 um mostly through
       such moves, not through the tree and repair, and lane 3's bank channel had no
       cluster.
     - minor
     - The stage legalizes the placement before it chooses centres, and a cluster joins
       the region it starts in. In T5 no cluster moved more than 25 um in detailed
       placement and the reach is 425 um.
     - ``make own-spares`` (keep-out and reach on the final DEF), run T5
   * - R30
     - The configuration bit needed three clusters, but only the distance to the nearest
       was stated.
     - minor
     - The bit now fits in one cluster, so the nearest cluster's distance is the one that
       counts.
     - specification, section Spare cells
   * - R31
     - The plan said a spare adds a few fF to a clock leaf, but a distant leaf of drive 1
       gets about 45 fF, about 0.19 ns at the slow corner, and breaks the 150 ps clock-pin
       slew at the typical corner.
     - minor
     - The spare list gives each cluster's leaf with its cell, distance and added load,
       and the specification says when a change must take a nearer or stronger leaf.
     - ``make spare-list``, sign-off's timing and the own clock check on any changed layout
   * - R32
     - No free reset load was listed, and the bank-channel clusters had none within
       280 um.
     - minor
     - The spare list names each cluster's nearest reset buffer with room for a load, and
       a register with no reset may take the cluster's tie-high.
     - ``make spare-list``
   * - R33
     - The plan said the clusters add front-end layers and Metal1 only, but the tie nets
       are routed on Metal2 and Metal3, and 17 clusters lie in the two windows whose Metal2
       density is 0.8% over the minimum.
     - minor
     - Corrected. Density is judged by sign-off's DRC on the final GDS.
     - sign-off's drc (density) on release 2.1's GDS
   * - R34
     - The plan left the timing and routing cost around the clusters to the run record,
       although the trial T4 existed.
     - minor
     - The plan quotes T4's timing and routing, and the run record gives the final ones.
     - run T4, the whole sign-off of release 2.1
   * - R35
     - A cluster cannot build both fixes, since together they need three a21o.
     - minor
     - The plan says a cluster builds either fix, and the counter fix uses a NOR and an
       inverter.
     - specification, section Spare cells
   * - R36
     - The share of clusters was not proportional: the core's own logic (820 cells) got two
       clusters like control (3,068), through a floor of one per unit.
     - minor
     - The floor is gone; clusters go by largest remainder only.
     - the stage's log in each run
   * - R37
     - The plan gave one copy a flip-flop per cluster as the reason for three flip-flops,
       yet put the copies in different clusters.
     - minor
     - The bit's three copies now come from one cluster, which is the reason given.
     - specification, section Spare cells
   * - R38
     - The spare list counted 19 cells a cluster, ties included, and the plan 17.
     - minor
     - Both now say 17 spares and 2 tie cells.
     - ``doc/spare_cells.rst``
   * - R39
     - The framer's beat-taken condition was the serializer's ``in_ready``, which selects on
       ``in_is_word``, decoded from copy 0's voted state, and all three copies read it. In
       LANE_HEAD_0 with one byte left after an odd-length lane, a one-cycle flip of copy 0's
       voted state (LANE_HEAD_0 to DATA) gives ``in_ready`` 1, copies 1 and 2 step on to
       LANE_HEAD_1, and the lane's first header beat is never sent. The first synthesized
       netlist of the new RTL had 28 cells in the cones of all three copies of bits 8 to 13.
     - serious
     - The copies read the serializer's empty flag, which its registers alone decide. It
       equals ``in_ready`` in the single-beat states, the only ones where the copies read it.
     - ``make check-independence`` on the synthesized and final netlists (no shared framer
       cell after the fix)
   * - R40
     - In the synthesized netlist, 208 buffers and inverters that one copy register alone
       drives lie outside the copy instances, such as the buffer that carries copy 0's
       ``timeout[0]`` to copy 2's voter. A placement step that finds copies by instance name
       leaves them free, so one can land beside copy 1, and one ion on it and on copy 1's
       register gives copy 2's voter two wrong inputs. Buffers that repair adds on those
       nets are free as well.
     - moderate
     - Such a cell belongs to the copy whose register drives it. The placement step collects
       these cells by their connections into that copy's region and keeps the nets from the
       copy registers to the voters from repair. The separation check finds each copy's
       cells by cone, not by name.
     - ``make check-separation`` on the final DEF, and its bad case
   * - R41
     - The plan put the cost at about 8 cells a bit, some 600 cells, and gave no area. The
       first synthesized netlist of the new RTL had 2,893 cells and 0.026 mm2 more than
       release 2.1's. Each self-test copy holds the whole March C- step.
     - moderate
     - Section Triplication gives the measured cells and area, and the release record the
       final cells, utilization and power against release 2.1.
     - ``own-utilization``, sign-off's power check, the release 2.2 record
   * - R42
     - In release 2.1's layout the three configuration copies sit within 3 um of each other,
       and their nearest spare clusters are 143, 167 and 406 um away. "The cluster nearest
       to it" names one cluster for two or three copies, while a cluster holds one share,
       and a share 400 um from its copy's gate adds about 60 fF to a gate leaf.
     - moderate
     - The spare list names three different clusters, chosen together, with their distances.
       A share far from its copy's gate is clocked from a free core_clk leaf near its
       cluster, since the copy reloads from its own voter.
     - ``make spare-list`` on the final layout
   * - R43
     - The fault-injection bench required every output to stay right, but copy 0's voter
       drives the design: a one-cycle flip of its voted state in HEADER drops the
       serializer's valid and loses the header beat, although the copies stay independent.
     - moderate
     - The bench checks that at each edge at most one copy differs from a fault-free
       instance and that the copies agree again at the next open edge. Outputs are compared
       for faults in the next-state logic, not in copy 0's voter.
     - ``make fault-injection`` on the RTL and the final netlist
   * - R44
     - The plan named no bad input for the two checks. Release 2.1's netlist names its
       copies otherwise, so a check that looks for the new instances finds no copy there,
       and could pass.
     - minor
     - Both checks require exactly three copies of each of the 79 bits, take release 2.1's
       names as well, and are seen to fail on release 2.1's netlists and layout.
     - the checks' bad cases (``make own-checks-test``)
   * - R45
     - Section Triplication cited *Impeccable Circuits III*, Section III-C, for control
       signals derived in each copy; that section covers the correction and detection
       point, and control signals are in Section III-F.
     - minor
     - The specification cites Section III-F for the control signals and Sections III-C and
       III-D for the voter at each copy's input.
     - specification, section Triplication
   * - R46
     - The framer's start condition reads ``lane_enable``, copy 0's ``CONTROL`` voter, without
       a register. A one-cycle flip of its bit 3 while lane 3 has not closed frame S starts
       all three framer copies early. The plan listed only framer, serializer and link
       registers as the framer's sources.
     - minor
     - ``lane_enable`` and ``timeout`` are listed as framer sources. A fault of copy 0's
       configuration voter counts as a fault of that source, which class 3 allows.
     - ``make check-independence`` (reports the class of each shared cell)
   * - R47
     - One inverter of the reset tree drives the reset pins of all 108 configuration copy
       registers, the counters and the held command. A transient on it resets the
       configuration to its defaults at any time and clears ``VOTE_STATUS``, while a fault
       of the reset source itself would reset the whole core.
     - minor
     - None in this release: the reset tree is built by the layout's repair and is not split
       by copy. Section Triplication states the effect: the copies reset together to safe
       defaults, no disagreement is flagged, and a read-back of the configuration shows it.
     - specification, section Triplication (a listed limit)
   * - R48
     - A table entry is decoded only while the framer fetches it and a word is pushed only
       while it sends lane data, so the two error sources of one counter never meet in one
       cycle. The interface promised an outcome, and the request a test, for a case that
       cannot occur at the pins.
     - moderate
     - The interface and the specification say the case cannot occur, and that the OR at
       the ECC event register would count it once. An assertion in the framer fails if a
       table entry is ever decoded in the cycle of a word push.
     - the assertion in every run of the testbench and of the mutant draw; sign-off's equiv
       for the OR in the changed netlist
   * - R49
     - The registers of copies 0 and 2 run on ungated leaves, so a transient in their bit 4
       logic is taken at any edge, where the RTL's gated register takes it only at an open
       edge. The plan's code also chose the clocks by a fixed table that the specification's
       rule did not describe.
     - moderate
     - The specification states the rule that the code follows (a free leaf of the group
       that balances the chains, the copy's gate where no leaf without Metal5 is in reach)
       and the difference under a fault, which is still one copy, repaired at the next edge
       and flagged. Copy 2's gated leaf, 159 um away, would put it in group 0, which the
       chains' balance cannot take without more moves, so it was not used.
     - sign-off's equiv and rtl; the fault-injection bench on the final netlist at a write
       and at a repair (an injection at an idle edge is not in the bench, a listed limit)
   * - R50
     - The masks below Via4 and above Metal4 were said to be unchanged from the DEF alone,
       while the GDS's fill is drawn again.
     - moderate
     - ``make masks-release-2.2`` rebuilds release 2.2's stream and compares both releases'
       final streams layer by layer, fill included, and fails if a layer outside Metal1 to
       Metal4 and Via1 to Via3 differs.
     - ``make masks-release-2.2`` in the release run
   * - R51
     - The change was built and checked before the review.
     - moderate
     - The review is recorded as following the first trial build; its fixes went into the
       final plan, and the release run signs off the layout with them.
     - the release run of release 2.3
   * - R52
     - The bit 4 registers (about 810 to 850 um of wire, 7 loads), ``command_data[4]``
       (85 to 992 um) and the copies' voter and write select nets now run hundreds of um
       from drive-1 cells.
     - moderate
     - Slew, capacitance and slack are held by sign-off at both corners; the release record
       gives the slack of the new ends. No buffer was added while the limits hold.
     - sign-off's slack and electrical checks in the release run
   * - R53
     - The interface said that a link reset recounts a frame's stored errors; only entries
       read before the reset (and one in flight) count again.
     - minor
     - The interface states the rule by completed reads of an entry.
     - interface, section Table error counts
   * - R54
     - The plan gave rules for the reset buffer, scan enable and scan neighbours but not the
       choices, and did not name the flip-flops that move.
     - minor
     - The plan prints its choices with the loads after, and the specification lists them.
     - the plan's log in the build; specification, section Release 2.3 change
   * - R55
     - The clock leaf rule weighs distance only, and the rerouted leaves move their other
       sinks.
     - minor
     - The 160 um reach came from the trials (268 ps and 158 ps of clock slew on farther or
       weaker leaves). The clock checks judge the result with the new sinks.
     - sign-off's clocks check and the own clock check in the release run
   * - R56
     - The splice accepts the router's faults among held wires by net name, and a spare pin
       covered by another net's Metal2 was found by sign-off's routing check, not by the
       plan.
     - minor
     - The splice also checks that the patched DEF kept the start's cells, pins, special
       nets and every unchanged net. The covered pin stays a listed exception in the plan,
       and sign-off's routing check is the final word.
     - sign-off's routing check in the release run
   * - R57
     - The plan finds release 2.2's nets by the names that synthesis gave them.
     - minor
     - The plan checks each named net's driver cell and each rewired cell's type before it
       connects anything, and is seen to fail on a wrong decoder net.
     - sign-off's equiv and rtl; the plan's own check
   * - R58
     - The spare plan of release 2.1 was not updated with what the change found.
     - minor
     - Section Spare cells says what release 2.3 found (Metal5 nets, no group 3 leaf in
       reach, a covered pin, 43 spares used against 34).
     - specification, section Spare cells
   * - R59
     - No test shows that every new gate of the change toggles, so its stuck-at coverage is
       unknown.
     - minor
     - None in this release; listed as open.
     - none (a listed limit)
   * - R60
     - With one registered request flag per lane, the frame table skipped the lane granted in
       the cycle before even when it still held a second entry. A lane draining trailers every
       four cycles, with three lanes at the link rate and table reads in the idle slots, got a
       grant only every five to six cycles, and its third close overflowed the two-entry queue
       (1,000 of 40,000 runs of a cycle model lost a close).
     - serious
     - The table also registers each lane's second-entry flag, and a lane granted in the cycle
       before stays eligible when it held two entries. The model then loses no close.
     - the frame table unit bench's four-lane close case and its random run; the bank
       controllers' close queue assertion in every run
   * - R61
     - The plan said a queued framer read waits for the self-test, but not which signal frees
       it. Freed by the controller's select, it is sampled at the edge where A_BIST_EN falls and
       the macro drops it; freed by A_BIST_EN, it is sampled at the edge after the change. Table
       reads in the table's group were not covered.
     - moderate
     - Reads are held from the cycle in which the select rises until A_BIST_EN has been low at
       two edges, in the bank controllers and the frame table, whose access register is also
       kept off the pins then. An assertion checks the edge after each change.
     - the self-test case with reads queued on every lane; the assertions in every run
   * - R62
     - The plan's edges gave the read one period, not two; the rule of no access in between
       named no edge; a read-register gate shared by a lane's two banks would load one bank's
       half-settled A_DOUT when reads alternate; the assertions would fire in test mode; a
       write with A_REN high writes through to A_DOUT.
     - moderate
     - The specification names the edges e(t+1), e(t+2) and e(t+3); one gate per bank macro
       (the table's two macros are read together); the assertions leave test mode out; an
       assertion checks that A_REN is low on every write. The exception names the macro cells,
       whose only outputs are the 576 A_DOUT pins.
     - the two-cycle read unit benches; the assertions in every run; sign-off's exceptions
       check
   * - R63
     - The framer sequence class had +1.165 ns in release 2.3, below the 1.29 ns that the
       shorter period takes, and the plan only watched it on an ideal-clock trial.
     - moderate
     - The framer's reads no longer wait for a grant, which takes the banks' grant off its
       counters' cone. The first routed trial at 7.407 ns with propagated clocks is the check.
     - sign-off's slack check in T11 and in the release run
   * - R64
     - The interface gives status timing in ns that was derived at 115 MHz, and the locked
       testbench codes those windows. At 7.407 ns a status read may be taken earlier, so it
       can see a value that the bench's window does not allow.
     - moderate
     - The interface gives each figure for both grades. The locked bench stays as it is;
       where its windows no longer hold at 135 MHz the record lists it.
     - interface, section Frame status; frame_status and status_sweeps runs at 7.407 ns
   * - R65
     - The locked limits and the constraints give core_clk 8.695 ns, so sign-off would time
       the 3.0 build at 115 MHz.
     - moderate
     - The constraints take the period from one variable, 7.407 ns, with the crossing and
       reset bounds; the sign-off configuration carries the speed grade as its own
       ``[[timing.clock]]`` and design.json gives the same period to the bench.
     - sign-off's sdc and slack checks (period_ns = 7.407)
   * - R66
     - Figures: the 512x64 access is 6.74 to 6.89 ns derated, not 6.84; the table read wire
       cost 1.55 ns, not 1.0; the base sections still gave single-cycle margins at 8.695 ns;
       the framer takes two words every five cycles, not one every three.
     - minor
     - Corrected in the plan and in sections Memories and read timing, Clocks and modes,
       Timing budgets and Memory self-test.
     - specification
   * - R67
     - The plan said the parallel admission selects with the trailer compare. A trailer that
       matches an unwritable expected frame would then take the closing case.
     - minor
     - The result is selected by the trailer's outcome (match and writable), as release 2.3
       decided it.
     - ``make equivalence-admission``, which also fails on a copy with two outcomes swapped
   * - R68
     - ``make equivalence-release-1.1`` proves the synthesized netlist equal to release 1.1,
       which release 2.3's function and release 3.0's sequences no longer are.
     - minor
     - The target is dropped from the main line; release 2.0's commit keeps it for that
       release.
     - none needed
   * - R69
     - A link reset cleared the FIFOs' core side straight from the pad, while the region
       assemblers and the framer that read them keep their state. A clear between the setup
       times of the assembler flops that take a region's last byte counted the region as
       filled without its totals, and the lane stopped until a core reset. No crossing row
       covered reset assertion.
     - serious
     - The core side takes ``link_rst_n`` through a two-flop synchronizer and clears at a
       core_clk edge; the lane FIFOs' write pointer passes four flip-flops, which keeps the
       records that a link reset cuts. The crossing configuration has rows for reset
       assertion.
     - ``make own-reset-domains`` (fails on the RTL of release 3.0's first layout),
       ``ctrl_clock_reset_tb``, ``resets``, ``reset_cases``
   * - R70
     - The SPI bit counter and shift registers were cleared only by ``spi_cs_n``, so a frame
       that ``core_rst_n`` cut went on after the release: reads returned data and writes
       wrote.
     - moderate
     - A flag on core_clk, cleared by the reset and set once ``spi_cs_n`` has been high,
       holds those registers clear.
     - ``ijroc_spi_reset_tb``, ``ctrl_clock_reset_tb``, ``make own-reset-domains``
   * - R71
     - An ``ECC_INJECT`` write taking effect at the edge of a use of the armed injection was
       disarmed by that use's clear, and one taking effect an edge later stayed armed while
       the lane took it as used, so the lane's injections were dead until bit 15 was written
       low.
     - minor
     - A flag in the first cycle of a written value drops the old use's clear and arms the
       lanes again.
     - ``ijroc_ecc_inject_tb``
   * - R72
     - R69's synchronized clear still drove the clear pins of the FIFOs' core-side
       registers, and the region assemblers and the framer saw it only through those
       registers' clear-to-output arcs, which static timing leaves out; only recovery at
       the clear pins was timed. In layout R12 the clear reached lane 3's assembler up to
       a nanosecond after its setup time, so R69's split could still happen.
     - serious
     - The synchronizer's output is a synchronous clear on no register's clear pin: the
       FIFOs show empty or full from the cycle in which it falls and clear at the next
       edge, all by timed paths. The pointer and frame-left synchronizers of the cleared
       sides are reset by ``core_rst_n`` alone.
     - ``make own-clear-timing`` (fails on layout R12), ``make own-reset-domains``,
       ``resets``, ``reset_cases``, ``link_offsets``, ``make proof-link-reset-pulse``
