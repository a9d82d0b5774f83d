Design review
=============

The plan was reviewed before design work by readers who had no part in it. They worked concrete cases through it and recomputed its budgets. A second review of the plan added the cases S1 to S5. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Runs of the testbench are named by their ``+test`` argument (see Verification).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - All traffic on one queue. One ``desc_ready`` stall leaves one descriptor in the bank, and from then on every cycle needs a read and a write of one single-port macro, so the queue runs at half rate.
     - serious
     - A two-entry write buffer per bank. The output read goes first, and the oldest buffered descriptor bypasses an empty bank.
     - ``stalls``
   * - O2
     - One-beat objects of 16 fixed32, 24 or 64 bool fields take 2, 3 or 8 lane groups. With one span per object the first descriptor comes after 14 to 19 cycles.
     - serious
     - The first span also closes at the end of the root's first row, or at 64 bytes.
     - ``latency``
   * - O3
     - Four lanes give 48 bytes a cycle and five give 60, below one 64-byte beat a cycle from scalar fields.
     - serious
     - ``NUM_LANES`` stays at 8 unless the cell count forces it lower. Below 6 lanes the beat rate must come from inline byte fields.
     - first synthesis record in runs/
   * - O4
     - Objects A, B and C with a 40-byte inline string each. The struct reads of B and C are outstanding when A's struct arrives, A's string read queues behind them, and with no room for their beats ``m_axi_rready`` falls for ever.
     - serious
     - A read is issued only when its beats have a reserved place, with a small struct prefetch buffer.
     - ``nested``, ``strings``
   * - O5
     - Three-beat objects from beat 126 give a span of beats 126, 127 and 0, which a start and a length cannot describe.
     - minor
     - Spans are also cut at the end of beat 127.
     - ``strings``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - At power-on the port valids hold random values until the reset pipeline arrives, so ``ring_out_valid`` can send a random flit. A gated valid flop gets no edge during reset.
     - serious
     - The synchronized reset closes every handshake output through a gate after its flop, and reset opens the clock gates of flops that have a reset.
     - ``reset_core``, ``reset_ring``, four-state run
   * - L2
     - With both FIFO pointers at 5, a ring reset clears only the write pointer and the core sees 11 stale entries. Writes sent while the core is in reset are taken and lost.
     - serious
     - Each reset is synchronized into the other domain, the FIFO pointers stay in reset until both domains are out, and writes are refused while the core is in reset or the FIFO is full.
     - ``reset_both``
   * - L3
     - After a short core reset with eight reads outstanding, the fabric returns old bursts as the next object's data, and beats held for the DMA are overwritten.
     - serious
     - ``core_rst_n`` is the ARESETn of both AXI4 ports and the descriptor stream.
     - ``reset_core``
   * - L4
     - The threshold changes with a 100-byte field in flight, so two units judge it differently. A request between two half-row writes sees a torn row.
     - serious
     - The threshold is sampled per request and the decision made once, in the sizing unit. Rows are written whole after every object in flight has finished.
     - ``ring``
   * - L5
     - A byte read returns SLVERR after two spans were released, and no error is reported. A DMA that drops the object leaks beats. A DMA that reads a beat twice gets another queue's bytes.
     - serious
     - An error descriptor ends the object and outstanding beats are dropped by count. The DMA reads every beat once, and a read of a beat that is not held returns SLVERR.
     - ``errors``
   * - L6
     - A 32-bit running length can wrap past 4 GiB. A zero-length byte field would issue an empty read.
     - minor
     - A length overflow ends the object in a limit error. A zero-length field issues no read.
     - ``errors``, ``strings``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Four staging macros facing one channel send about 2,066 nets through it (54 um), and a south row of all twelve large macros needs about 310 um of a 291 um core.
     - serious
     - One write bus shared by the staging banks and a read mux below them, so a cut carries about 1,040 nets (27 um). The descriptor banks form a two-row block at the east end.
     - first global route record in runs/
   * - B2
     - Every macro input needs 50 ps of hold plus 8 ps of uncertainty, and a scan flop gives 35 to 42 ps at FF, so 2,476 pins need 2 to 5 delay buffers each.
     - serious
     - The SRAM clock pins are taken from the register tree about 40 ps ahead of their write registers. About 5,000 cells of tree, hold and timing repair are planned on top of synthesis.
     - clock tree and hold record in runs/
   * - B3
     - The reference decision sat in two units, and slack was reserved only in one, while the page-crossing test needs a full stage.
     - serious
     - The threshold decision stays in the sizing unit and the later change touches only the builder, which registers each reference one cycle before the bank write. That stage keeps 300 ps of setup slack and the write select 150 ps.
     - placed timing record in runs/
   * - B4
     - Shifting eight 12-byte lane outputs to any of 64 offsets takes about 12,000 muxes, so the aligner needs about 18,000 cells against 8,000 planned.
     - minor
     - The size budget gives the aligner 16,000 cells and the lanes 12,000.
     - first synthesis record in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A 1,000-byte inline field has written five beats of its open span when the next R beat returns an error. No descriptor covers those beats, only a read clears a held bit, and within one lap of the ring the aligner stalls for good.
     - serious
     - The error descriptor carries the beats already written since the previous closing point, with its error status, and the DMA reads and drops them.
     - ``errors``
   * - S2
     - A refused and retried low half lets the holding register pair row 4 high with row 5 low, so two rows are written wrongly and every write still reports taken.
     - serious
     - The ring node takes a high half only after its own row's low half, and refuses every other write until the pair is complete. Either reset drops a waiting low half, and the row goes to the core as one write.
     - ``ring``, ``reset_both``
   * - S3
     - An asynchronously asserted reset gate changes ``req_ready`` or ``ring_out_valid`` at any point of the peer's clock period, so the scheduler's or the next node's flops can go metastable.
     - serious
     - Reset assertion is synchronized as well as release. The ports close on a clock edge, and the logic resets one cycle after they have closed. The minimum reset length counts these cycles.
     - ``reset_core``, ``reset_ring``
   * - S4
     - A message spread over rows 4 and 5 is replaced while requests continue. A request accepted between the two row writes walks new row 4 and old row 5.
     - serious
     - ``SCHEMA_BEGIN`` and ``SCHEMA_END`` bracket an update. The intake is held from the first until the second, and every row between is written after the objects in flight have finished.
     - ``ring``
   * - S5
     - Four 10-byte strings in the first row of a one-beat object keep the first span open through four dependent reads, so the first descriptor comes after 16 cycles.
     - serious
     - The first span also closes just after the tag and length of the first inline byte field or message field, so the first descriptor needs no dependent read.
     - ``latency``

Found in implementation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The first synthesis has 27,135 flops. Fifteen core chains of 1,000 flops hold 15,000, and the struct pool alone needs 16 beats (8,300 flops) for the four-beat workload to keep one beat a cycle at a fabric latency of 8 cycles.
     - serious
     - The plan's chain length is corrected from the register count: 15 balanced core chains of at most 1,789 flops and the ring chain of 738, 17.9 us a pattern at 100 MHz (Plan, Clocks, resets and modes). The floorplan check holds the chains to that balance.
     - floorplan check, scan shift, run 08
   * - I2
     - The synthesized count is 88,281 cells against about 50,000. Four lanes save only 11,000 cells and lose the inline beat rate.
     - minor
     - ``NUM_LANES`` stays at 8, and the plan's size is corrected to the measured count by unit, about 90,000 cells after synthesis (Plan, Size).
     - run 01, Plan, Size
   * - I3
     - Fed only at the chip's points 50 um apart, the plan's mesh of 1.6 um M8 and M9 straps on a 20 um pitch drops 4.3% on VDD and 5.4% on VSS, because M9 has 0.4 ohm a square.
     - serious
     - Straps of 1.8 um for each rail every 10 um, and feed rows centred on the block. The drop is 2.5% on VDD and 1.8% on VSS.
     - ir check, run 06
   * - I4
     - With the dense mesh, the builder's bank write select keeps 92 ps of setup slack against the 150 ps that the page-boundary change needs. Its worst path is 16 cells deep, from the read pointer through the bank room select and the queue count to the aligner's ready registers, with under 50 ps in wires.
     - serious
     - Setup repair holds the paths from the builder's two stages to their reserves plus 40 ps by a maximum delay that only the repair sessions see (Plan, Timing).
     - builder slack report, run 08

Page-boundary revision
----------------------

The plan of the page-boundary revision was reviewed in the same way, by a reader who had only the statement of work and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the pop on ``k = n``, one cycle holds the head select, the 33-bit sum ``S``, ``n = (S - 1) >> 12``, the comparison and the pointer update, about 22 gate levels, on the select's 150 ps. The last length puts the same chain on the reference stage. At ``A[11:0]`` = 0xFFF and ``L`` = 2^32 - 1 the carry runs through every bit.
     - serious
     - Piece 0 is decided by a 13-bit test without the add. ``n`` and the last length are computed during piece 0 and registered, and a registered flag marks the last piece, so only the page add stays on the reference stage.
     - revision's layout run, builder slack report
   * - E2
     - The estimate of 330 cells holds only for ripple adders, whose 52-bit carry misses the reference stage. Adders mapped for speed bring the change to about 600 cells, over the 400 cells added or moved.
     - serious
     - The count is taken from a trial synthesis of the changed builder before the change is made on the layout, and the pipelined plan (E1) keeps only the page add on a timed path.
     - trial synthesis, ECO stage report
   * - E3
     - All new flops on one clock leaf roughly double its load and move its skew on the bank write path.
     - minor
     - The new flops are spread over the free-running leaves nearest them, at most four a leaf and never past the tree's largest leaf, each within 4 um of a flop of its leaf. On the first layout that spread them without the last rule, three clock pins reached 73.1 ps of slew against 60 ps (run 10).
     - ECO stage report, insertion check, sign-off clock check (run 11)
   * - E4
     - The head hold of ``n + 1`` cycles is a best case. A bank that is read during the split takes a write only in cycles without a read, so a split can take ``2(n + 1)`` cycles, and a workload of crossing references lowers the inline beat rate as well as the reference rate.
     - minor
     - The plan and Interface state ``n + 1`` to ``2(n + 1)`` cycles and the effect on every rate, and the revision's rate run measures it.
     - revision's rate run
   * - E5
     - A zero-length reference gives ``S = 0``, so ``n = (S - 1) >> 12`` underflows to 0x1FFFFF and the table reads as a split of 2^21 pieces.
     - minor
     - The table and the logic are keyed on a crossing flag that needs a valid reference of non-zero length.
     - revision's bench, zero-length case
   * - E6
     - Found in the trial synthesis: with the page add behind the head select, the read pointer drives the page add, so the write select's paths lose about 300 ps, and the change adds about 420 cells and 23 flops by itself.
     - serious
     - The boundary test and the first and last lengths are computed before the entry, and the later pieces' page comes from a 21-bit counter and a flip of the high bits, so the select loses 12.8 ps in synthesis. Open on the count: the change adds 553 cells and 101 flops, over the 400 cells added or moved.
     - trial synthesis of the builder, revision's bench

   * - E7
     - Found on the routed base (run 10): the head select's buffer tree brings the bank write data about 820 ps after the clock at SS, so with the boundary test, the first length and the carry of the high page bits behind it the revision missed setup by 1,302 ps at placement. Storing the test and lengths with each entry instead took 101 flops, and the patch 1,925 cells (run 09).
     - serious
     - The split reads the head's offset and length from the entries' registers through its own select, so every field of the bank write passes one gate after the base's data. The position of the lowest zero in page bits 51:21 is registered, and the carry flips the high bits by a decode of registers. Open on the count: 747 cells added against 400 after three layouts (run 11). A version that flips the high bits by an AND of the held head's page bits saved 64 cells of logic and flops and needed 249 more repair buffers (run 13).
     - runs 10 and 11, ECO stage report and sign-off

1.1 GHz speed grade
-------------------

The plan of the speed grade ``cowes_ser_1100`` was reviewed in the same way, by a reader who had only the statement of work, the grade's limits and the grade's section of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The repair after routing asks for 10 ps without saying whether the 8 ps of hold uncertainty is inside it. Inside, the worst ends keep 2 ps and sign-off, 3.2 ps lower, sees -1.2 ps. On top, every end that the earlier repairs left between 0 and 10 ps needs cells after detailed routing, in a design whose global route already overflows by 86 tracks, each buffer splits a routed net, and setup is not timed again.
     - serious
     - The plan states that the margin is slack on top of the uncertainty. The repair after routing takes only the ends left under 10 ps on the routed wires: 737 ends at FF in run 15 (65 input ports, 672 shift paths), for 773 cells. The nets on the new cells' pins, the split nets among them, 1,546 in all, are routed again, with no router violation. Setup is timed after the repair by the flow (+17.7 ps at SS) and by sign-off (+21.1 ps).
     - run 15, sign-off
   * - G2
     - The causes given for the base's hold loss do not add up: 2.9 ps lost to the reference register and 1.5 ps given back by the extraction leave 1.4 ps, not 1.9. Sourcing the SDC again removes the first cause, so the 3.2 ps by which sign-off reads less than such a session is not explained. Sign-off picks a reference register for each corner, the flow one for both.
     - minor
     - The third term, 0.5 ps, is the choice between registers that lie within 0.05 ps of the mean. The extraction moves the capture clock as well as the data, so its effect ranges from -3.2 to +1.4 ps over the 50 worst ends. The single pick for both corners moves the reference by 0.1 to 0.3 ps. The plan gives all three, and the grade's sign-off reads +6.4 ps at FF where the flow reads +10.1 ps.
     - runs 14 and 15
   * - G3
     - The base keeps +0.8 ps of hold at FF at sign-off. Any loss in the chip's flat timing larger than that makes the base miss there, and its layout is frozen.
     - serious
     - The base's layout stays frozen with release 1.0. The integration notes give its hold at FF and ask for flat timing of the chip, and the README lists the thin margin. The grade keeps +6.4 ps at sign-off.
     - Integration, README
   * - G4
     - The port budget table leaves out the 5% late derate. On the data path alone it takes the inside share to 456, 409 and 313 ps for ``m_axi_*``, ``s_axi_*`` and ``desc_*``, and ``req_*``, and the unshared part of the clock path takes more.
     - minor
     - The table gives the share with the data path derated, and the text says that a path into a clock gate's enable keeps less.
     - sign-off, port paths (run 15)
   * - G5
     - The static drop is said to stay under 3% from a 10% rise of current alone. Cell growth and the SLVT cells' leakage are left out, and 2.48% times 1.10 times 1.024 already gives 2.79%.
     - serious
     - The drop is measured by sign-off at the grade's own workload power, with the bench run at 909 ps.
     - sign-off, ir (run 15)
   * - G6
     - The useful-skew argument uses the base's insertion delay, 339.1 ps, although the grade's is 316.5 ps, and the drop of 22.6 ps under the same tree settings is not explained. The router and DMA engine are balanced to the block's insertion delay, so a grade that is 22.6 ps earlier shifts every port path at the chip by that much.
     - minor
     - The grade's tree is built on its own placement: 1,740 buffers with 1,470 leaves against 1,709 with 1,427, and a latency of 299.6 to 326.9 ps at the tree stage against 317.5 to 346.9 ps. The plan uses the grade's figure, and the integration notes give the grade's own mean arrivals for the neighbours' balance.
     - run 14, Integration
   * - G7
     - The plan puts the grade's extra hold ends down to faster cells, but the counts are taken after the setup repair, with the same scan flops, and register ends fell from 27 to 11.
     - minor
     - The plan gives the counts only, and puts the difference down to the grade's own placement and tree.
     - run 14
   * - G8
     - Run 14 is cited for the base's timing again, the grade's layout and the hold sessions. The RTL fallback for the clock gate enables does not say what it costs in latency and in equivalence with the frozen RTL.
     - minor
     - Run 14's record keeps the three apart. The plan states that the fallback takes the first descriptor to 13 cycles, needs a skid entry on the descriptor stream and makes the grade's RTL its own, proven against that RTL.
     - run 14

Compact derivative
------------------

The plan of the compact derivative ``cowes_ser_u60`` was reviewed in the same way, by a reader who had only the statement of work, the derivative's limits and the derivative's section of the plan. That section then proposed row straps on M3 and stacks of one row of cuts to M8.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - U1
     - The drop exceeds 3% by the plan's own figures. The base's grid dropped 2.47%, and single-cut stacks add about 9 mV (1.28%), so the sum is 3.75%, and the fallback of two rows of cuts still gives 3.11%. The same power in a core 15% smaller raises the mesh's share as well.
     - serious
     - Confirmed by sign-off: the single-cut grid dropped 5.90% on VDD and 8.02% on VSS at the length store. Grids with two or three rows of cuts, on M3 or on M5, kept VSS between 3.09% and 3.66%. The derivative keeps the base's grid (1.99% and 2.71%), and its global route overflow of 106 tracks is listed.
     - sign-off, ir (run 17)
   * - U2
     - The macro loads are taken out of the workload power instead of being added to it, which understates the cells' current by 25 mA.
     - serious
     - The 109.8 mW that sign-off reports already contains the 17.6 mW that the specification adds for the macros, so the cells draw the rest. The plan now says so. The drop is measured by sign-off with the macro loads added.
     - sign-off, power and ir (run 17)
   * - U3
     - The M3 straps take vertical tracks from the channels, so the rule of 38.5 nets a micron over-counts the tracks left. Applied to the tracks that remain, the channels must be 14.13, 27.36, 7.07 and 2.87 um wide.
     - minor
     - The derivative keeps the base's M5 straps, which take the same share of the channels as in the base. Each channel is also sized for 16 nets more than its pair has, because placement repair split 8 shared nets of a length store pair (run 17), so the channels are 14.26, 27.22, 7.34 and 3.24 um.
     - floorplan check (CI), run 17
   * - U4
     - A length store channel is narrower than the 5.4 um strap pitch, so for some offsets it holds no strap, and a rail segment placed there would have no supply.
     - minor
     - Every cell's supply pins are checked at the floorplan step and by sign-off's grid check, which passes on the routed derivative. The straps cross the macros on M5 in the kept grid, as in the base, so the rails on each side of a channel meet a strap within one pitch.
     - sign-off, grid (run 17)
   * - U5
     - The densest edge is the south edge (``s_axi_*`` at 0.205 um, one M5 track in 4.3), not the north edge, and the ``desc_*`` pitch is misstated.
     - minor
     - Corrected. The pitch is the span over the number of pins, and each pin lies on the nearest track.
     - check-final, pin order
   * - U6
     - The placement fill of about 45% contradicts the region table (18,042 of 45,076 um2, 40%).
     - minor
     - The plan now gives 40% of the free core, the placer's 44.8% of the area that it may use, and 46% in the busiest regions, which sets the density of 0.50.
     - run 17
   * - U7
     - The bank block's height is given as 184.248 um, while 84 + 84 + 16.2 gives 184.2 and the placed rows 184.224.
     - minor
     - Corrected to 184.224 um: the plan's 16.2 um gap is rounded up to whole M4 tracks (16.224 um).
     - floorplan check
   * - U8
     - The banks' pin edges and the gap between the bank rows get no placement measures, and the channel mouths take 12 of the gap's 16.2 um.
     - minor
     - The gap is kept mostly free of cells on purpose, because it carries the builder's write bus and the banks' read data between the two rows' channels (run 08). The plan says so. 7 of the 106 overflowing tracks lie over or beside the banks.
     - run 17

Hold margin ECO
---------------

The plan of the hold margin ECO (Plan, Hold margin ECO) was reviewed in the same way, by a reader who had only the statement of work and that section, with sign-off's timing of run 18 and the routed designs to work cases on.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The revision is made on the repaired base and only timed afterwards. The change moves ends that it does not own: in run 18, 229 ends lost more than 1 ps against the base (``g_slot[1].beat_q[480]`` from +20.4 to +15.9 ps, restitched to a new flop's ``QN``), and 147 of the revision's ends lie between 7 and 8 ps, an SRAM pin in the change's bank channel among them (``g_bank[5]`` ``wd_in[108]``, +7.0 ps).
     - serious
     - The revision gets the same rounds after the change's stage, with the same 7 ps target, and their cells count in ``eco_cells``.
     - ``make eco-layout``, run 19
   * - H2
     - The table counts the ends under 6 ps (57 and 56), but the stage takes those under 7 ps: 112 on the base, 109 on the revision. Its groups leave out read buffer 0, ``scan_in[5]``, the length stack's ``top_index_q`` and the ``long_q`` registers, and two shift paths between 6 and 7 ps in a descriptor bank and a staging slot.
     - minor
     - The plan gives the counts at 7 ps and every group with its place. Every taken end has at least 79 filler and decap cells within 3 um.
     - run 19
   * - H3
     - ``BUFx2_ASAP7_75t_R`` is five sites wide, not six, and takes 42 to 47 ps at SS at the request slot's slews (44 to 49 ps derated), not about 25 ps, and 14 to 21 ps at FF. It sharpens the ``D`` slew, which raises the hold time by about 2 ps.
     - minor
     - Corrected. Nothing fails: the worst SS setup slack among the 112 ends is +239.9 ps in ``func``, and +253 ps on the shift paths. The stage times setup at each repaired end before and after.
     - ``make hold-eco`` report, run 19
   * - H4
     - The 1.1 GHz grade reads +6.36 ps at FF, under the stage's own 7 ps.
     - minor
     - The grade meets the 6 ps margin at sign-off, and its release is kept byte for byte, so the stage is not run on it. The plan says so.
     - run 16
   * - H5
     - The plan speaks of one copy of the register library, but the design's clock gates are SLVT (``ICGx1_ASAP7_75t_SL``) and its registers RVT.
     - minor
     - The sessions read copies of all three register libraries of each corner. The plan says so.
     - ``make hold-eco``
   * - H6
     - TT is never timed again, where the base reads +5.4 ps and the revision +4.6 ps (``slot_q[68]`` from ``req_data[74]``).
     - minor
     - The specification asks for hold at SS and FF. The four TT ends under 7 ps are taken at FF, and sign-off's TT figure after the ECO is given in the run record.
     - sign-off, run 19

Inline data reads
-----------------

The plan's section on inline data reads (Plan, Streams between walker and emitter) and the revision's page-crossing counter were reviewed in the same way, by a reader who had only the statement of work, those sections and the interface's sections on descriptors, staging and the read master. The later change that holds both write-first rules to inline data in flight was reviewed again in the same way (D8 and D9).

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Queue 0 alone. ``desc_ready`` is held low until bank 0 holds 150 descriptors, then high. References fill the write buffer and the builder's entries while bank 0 is read every cycle, and an inline field's 16-beat read issued meanwhile arrives with the aligner stopped, so ``m_axi_rready`` falls for about 140 cycles.
     - serious
     - While inline data is due (Plan, Streams between walker and emitter), a bank offers no read from its macro while a write waits in its buffer.
     - ``bank_drain`` (Verification, Inline data read cases)
   * - D2
     - The DMA reads single-beat bursts of even beats, one a cycle, while the aligner writes an issued field's beats. The writes to the even bank wait, the three write slots fill within 4 cycles and the aligner stops.
     - serious
     - While inline data is due, a bank is closed to writes only while at most one write slot is in use after the cycle. Without inline data the read goes first, so a descriptor stall of k cycles costs k cycles (``stall-bench``, Verification, Descriptor stall run).
     - ``staging_parity`` (Verification, Inline data read cases)
   * - D3
     - In the revision, a crossing reference's group that enters the aligner after an inline field's group would hold the field's read, while the reference's span waits for the field's bytes.
     - none
     - The walker holds every group while a field is in flight, so no group enters between a field's group and its last data beat. The plan says so.
     - ``page_split``
   * - D4
     - The plan gave no bound on the groups inside the aligner. Five groups of 66 bytes in flight would complete 12 beats, not 9, and 12 crossing references would overflow a 3-bit counter.
     - minor
     - The aligner holds at most two unmerged groups, so the 9 beats and the count of at most six stand. The plan says so.
     - ``strings``, ``stalls``, ``page_split``
   * - D5
     - The plan's last paragraph read as two beats written in one cycle, which would make the one-cycle age of the free count worth 2 beats.
     - minor
     - The aligner writes at most one beat a cycle. The plan says so.
     - ``stalls``
   * - D6
     - 48 beats were said to close at most 49 spans, but a beat can end a span and its object at once.
     - minor
     - The beats in flight belong to one field and close at most 6 spans. The budget counts one a beat and still needs only 63 of the 80 entries kept.
     - ``strings``
   * - D7
     - A core reset closes ``m_axi_rready`` while beats of earlier reads may still be offered, and the age of the revision's counter at the master was not given.
     - minor
     - The fabric router port resets with ``core_rst_n`` and drops its outstanding transfers (Interface, Clocks and resets). The plan gives the counter's path of two cycles.
     - ``reset_core``, ``page_split``
   * - D8
     - With the staging buffer's and the banks' write-first rules held to inline data in flight, the flag reached the staging buffer two cycles after a field's read was loaded. A DMA reading even beats one a cycle keeps two even writes waiting and the aligner stopped, and a fabric that answers after 1 to 3 cycles offers the third beat while the aligner still writes the beat ahead of the field's data.
     - serious
     - The flag rises in the cycle after the walker hands over the field's group, and the read master loads the field's first read only once the aligner's registered flag is back, so both rules are in force from the cycle before the first AR transfer.
     - ``staging_parity``, ``stall-bench``. No run makes a fabric latency below 8 with the aligner stopped (Verification, Known weaknesses).
   * - D9
     - The interface gave a stall of k cycles a cost of k cycles without condition, but while an inline field is in flight each write that goes first keeps a descriptor back for a cycle.
     - minor
     - The interface gives the extra cycle for each such write, and k cycles where no inline field is in flight.
     - ``stall-bench``
