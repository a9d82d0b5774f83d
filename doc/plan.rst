Cowes-SER implementation plan
=============================

Cowes-SER is the zero-copy gather serializer of one transmit engine. It turns work requests into protocol-buffer wire format: it walks each request's object tree in host memory, sizes and encodes every field, writes the inline bytes into a staging buffer that the transmit DMA reads, and emits a gather list for the request's queue. Byte fields longer than a programmable threshold stay in host memory and appear in the gather list as references. What the block does at its ports is specified in Interface. This document gives how it is built: the units, the memories, the clocks and resets, the timing budgets, the floorplan and the power grid.

The block is one level, ``cowes_ser``, implemented flat in ASAP7 at 1.0 GHz with all 18 SRAM macros placed at that level. There are no hardened partitions, so flat timing across a hierarchy and a shared IR-drop budget between levels do not arise.

Units
-----

A request passes through the units below in order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Memories
   * - Reset control
     - ``cowes_reset_ctrl``
     - One per clock domain: synchronizes the reset on both edges, closes the ports, then resets the logic
     -
   * - Register ring node
     - ``cowes_ring``, ``cowes_ring_fifo``
     - Ring-clock node; threshold, schema and update writes cross to the core through a four-entry asynchronous FIFO
     -
   * - Request intake
     - ``cowes_request``
     - Accepts ``req_*``, queues up to four requests with the threshold sampled at acceptance, applies ring writes, drains before schema row writes
     -
   * - Schema table
     - ``cowes_schema``
     - 256 rows of 128 bits, eight 16-bit entries a row
     - two 256x64
   * - Walker
     - ``cowes_walker``, ``cowes_fetch``, ``cowes_sizer``, ``cowes_length_stack``
     - AXI4 read master with reserved return space and struct prefetch; extracts, sizes and converts fields; makes the inline-or-reference decision; runs the 16-level length stack for nested messages
     - four 256x32 (length store)
   * - Encoder lanes
     - ``cowes_lane``
     - ``NUM_LANES`` lanes, one field each per cycle: tag and varint, fixed or length prefix, at most 12 bytes
     -
   * - Byte aligner
     - ``cowes_aligner``
     - Packs the lanes' bytes and inline data into 64-byte beats and cuts spans at their closing points
     -
   * - Staging buffer
     - ``cowes_staging``
     - 128 beats of 64 bytes with a held bit each, written by the aligner and read by the DMA over ``s_axi_*``
     - four 64x256
   * - Descriptor builder
     - ``cowes_builder``
     - Forms each descriptor from a closed span and the reference after it, and selects the bank
     -
   * - Descriptor banks
     - ``cowes_desc_bank``
     - One FIFO of 256 descriptors per queue with a two-entry write buffer; round-robin output on ``desc_*``
     - eight 256x128

The walker is ``u_walker`` and the lanes, aligner, staging buffer, builder and banks sit in ``u_emitter`` (``cowes_emitter``). SRAMs, clock gates and synchronizers stand behind wrappers (``cowes_sram_*``, ``cowes_clock_gate``, ``cowes_sync``).

Streams between walker and emitter
----------------------------------

The walker hands the emitter two valid/ready streams. A group carries up to ``NUM_LANES`` fields, one per lane, already converted (zigzag, bool and uint32 applied), with each field's kind (varint, fixed64, fixed32 or length prefix), field number and value. After its fields, a group can close the object's first span, end with a reference, announce a number of inline data bytes, end the object, or end it in error. The data stream carries the announced inline bytes as fabric beats, with the first byte and count that belong to the field in each beat, or an error mark when the field's read failed.

.. list-table:: Group flags
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``grp_close``
     - A first-span closing point (end of the root's first row, or just after the first inline byte field's or message field's tag and length) follows the group's fields
   * - ``grp_ref``
     - The last field is a byte field's length prefix, and its reference follows
   * - ``grp_data_bytes``
     - That many inline bytes follow on the data stream
   * - ``grp_last``
     - The object ends after this group
   * - ``grp_status``
     - With ``grp_last`` on an empty group, the object ends in this error

The emitter adds the closing points that depend only on bytes (1,024 bytes, the end of beat 127, 64 bytes in the first span) and merges closing points that fall at one place.

Inline data reads
~~~~~~~~~~~~~~~~~

The fabric need not hold R beats for the block (Interface, AXI4 read master), so every beat of an issued read must be taken when it is offered. Struct beats have slots kept for them in the struct pool. A data beat goes through the two-entry R buffer to the aligner, and the aligner stops whenever the DMA leaves staging beats unread, holds ``desc_ready`` low until a bank fills, or holds ``s_axi_rready`` low in mid-burst. A data burst is therefore issued only when the places that its beats need are kept for them downstream, and a read that must wait for the DMA waits before its AR.

The walker starts a field's data reads only after the field's group has entered the aligner, and holds every later group until the field's last data beat has been taken. From then until the field's last beat, the aligner writes only bytes that it already holds and the field's data. It holds at most two groups that it has not merged (its intake and chunk registers, 96 bytes each at eight lanes), a partial beat and two complete beats, and the data in flight belongs to one field. A core reset ends every read with the fabric's, because the fabric router port resets with ``core_rst_n`` (Interface, Clocks and resets). The master issues a burst of up to 16 beats when all of the following hold:

.. list-table::
   :header-rows: 1

   * - Condition
     - Derivation
   * - The free beats ahead of the aligner's write beat number at least the data beats in flight plus 28
     - One whole burst is 16 beats. The aligner's intake, chunk, window and two pending beats can complete up to 9 beats, because they hold at most 383 bytes and each of two closing points can end a beat early. The count is one cycle old when the master reads it, and the aligner writes at most one beat a cycle, so 1 more beat covers the age and 2 are kept spare.
   * - At most 32 data beats are in flight before the burst, so never more than 48
     - Bounds the descriptors that the data can close, below.
   * - Every descriptor bank holds at most 176 of its 256 entries
     - The 48 beats of one field close a span at most at each 16-beat limit, at beat 127, at the first span's end and at the object's end, so 6 spans. Counted as one span a beat, with the aligner's contents (up to 9), the builder's queue (3) and the flag's age of two cycles, at most 63 entries of the 80 kept can be needed.

The aligner counts the free beats ahead of its write beat with a scan pointer that steps over up to two free beats a cycle. Only the aligner sets a held bit, so a beat that the scan has passed stays free until the aligner writes it, and the count never overstates the room. After a core reset the count rises from 0 to 128 in 64 cycles, which is less than the time to the first inline field.

Inline data counts as due from the cycle after the walker hands the emitter a group that announces inline bytes until the read master has passed the field's last data beat to the aligner (or dropped it after an error), and while the aligner still expects bytes of the field it holds. The aligner registers the flag, and the read master loads the field's first read only once the registered flag is back. The staging buffer and the descriptor banks therefore apply their rules from the cycle before the first AR transfer, and a field's first read leaves two cycles later than it would without the flag.

A DMA read and an aligner write can meet in one staging bank. The bank is closed to writes a cycle ahead only while the head read can expect room in the staging buffer's return registers, and the read issues only under that flag. A DMA that holds ``s_axi_rready`` low fills the return registers within two cycles, and the writes to both banks then go on. While inline data is due, the flag is also kept down whenever two of the three write slots are in use after the cycle. A DMA that reads one bank every cycle, for example single-beat bursts of even beats, then makes its read wait a cycle, so the aligner, which stops only when a third slot would be needed, never waits for it. Without inline data due the read goes first, the waiting writes drain in the other bank's cycles, and a descriptor stall of k cycles costs k cycles.

A descriptor bank's read goes first, so a DMA that drains one bank every cycle holds its writes back, and the builder behind them. While inline data is due, a bank therefore offers no read from its macro while a write waits in its buffer, and the writes go on at one a cycle. Without inline data due the read goes first, so the descriptor stream of Interface, Descriptor stream, is unchanged.

The aligner writes the first beat of a chunk in the same cycle as the span that a limit at the previous beat end left open, unless that beat closes a span of its own. It still writes one beat and sends one span a cycle. Otherwise the data stream would stop for a cycle at every 16-beat limit and at beat 127, and the two-entry R buffer would fill behind it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Organisation
   * - Schema table
     - ``fakeram_256x64``
     - 2
     - low and high halves of a 128-bit row, written together
   * - Length store
     - ``fakeram7_256x32``
     - 4
     - one slot each, used in turn by successive objects; written by the sizing walk, read by the encoding walk
   * - Staging buffer
     - ``fakeram7_64x256``
     - 4
     - two banks (even and odd beats) of two macros side by side
   * - Descriptor banks
     - ``fakeram_256x128``
     - 8
     - one per queue

The staging buffer counts a beat as held from the moment it enters a write slot, and a DMA read of a beat still in a slot waits one cycle while the slot writes it, so a descriptor can leave before its last beat reaches the macros.

Every macro is single-port, reads in one cycle with 218 ps clock-to-output in its only (typical) view, and needs 50 ps of setup and hold on every input. Sign-off derates the typical views by 10%, so a read costs 240 ps of the cycle. All signal pins of a macro are on one vertical edge on M4. The kit ships no model for ``fakeram7_64x256`` and a model of the other three that ORs writes into the stored word, so the testbench carries its own models of all four.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - everything but the ring node and the write side of the crossing FIFO
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node and the FIFO's registers

The clocks are asynchronous. The crossings are the FIFO's Gray pointers through two-flop synchronizers, the FIFO data read by the core through a mux that the synchronized pointer selects, and each reset synchronized into the other domain. They are bounded in the constraints by a maximum delay of one core period with the clock latencies ignored, with hold checks removed.

Each reset is synchronized on both edges by two flops, so the ports close on a clock edge of their own domain. The handshake outputs close at the third edge after the reset falls, and the logic resets one edge later. Logic resets synchronously because no ASAP7 scan flop has an asynchronous reset. The minimum reset length of 100 ns covers the two synchronizers of the other domain (20 ns at 100 MHz), the port closing and the reset pipeline, with margin for the asynchronous phase.

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the 100 MHz tester clock and ``scan_en`` is 1. There are 16 scan chains: chain 15 on ``ring_clk`` and chains 0 to 14 on ``core_clk``, balanced and stitched by location after the first global placement. Once the clock tree is built, each chain keeps its flops but takes them in order of falling clock arrival at FF, in steps of 5 ps, keeping the stitched order within a step, so that no flop feeds one whose clock comes more than a step later. Without the four flops of the two reset synchronizers, the 27,584 registers of the RTL of commit ``192f3a8`` give 27,580 scan flops (run 21). Chain 15 holds the 738 on ``ring_clk``: the ring node's 170, the FIFO's 552 entry bits and 6 write-pointer bits, the 8 synchronizer flops of the read pointer and the core reset, and 2 in the ring's reset control. The other 26,842 fill chains 0 to 14, so the longest chain holds 1,790 flops (26,842 / 15 = 1,789.5, rounded up), and every core chain holds 1,789 or 1,790. A pattern shifts for 1,790 cycles of 10 ns and captures in one more cycle with ``scan_en`` low, so it takes 17.9 us, because the unload of one pattern overlaps the load of the next. Scan flops are ``SDFHx1``, which has only QN, so chains invert. The reset synchronizers stay out of the chains. Clock gates are ``ICGx1`` with SE tied to ``scan_en``.

Timing budgets
--------------

The period is 1,000 ps with 30 ps of setup uncertainty and 5% OCV at SS (0.63 V, 100 C). Hold is signed off at SS and FF with 8 ps. Every port is registered at the edge, so a port path is one register and the wire to the pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay
     - Left inside, of 970 ps
   * - ``m_axi_*`` (fabric router, adjacent)
     - 400 ps
     - 570 ps
   * - ``s_axi_*``, ``desc_*`` (DMA engine)
     - 450 ps
     - 520 ps
   * - ``req_*`` (scheduler, across the die)
     - 550 ps
     - 420 ps
   * - ``ring_*`` (``ring_clk``)
     - 5 ns
     - 4.97 ns

Budgets count from the mean clock arrival at the block's registers, because the router and DMA engine are balanced to the same insertion delay, at most 350 ps. The paths expected to bind are the length stack's pop-and-add (a 32-bit add with the child's varint size and tag), the aligner's prefix sum and shift, the builder's reference stage and bank select (which the page-boundary change lengthens, so they keep 300 ps and 150 ps of setup slack), ready signals into 512-bit enables, and SRAM reads into logic.

The builder's two stages get their reserves from setup repair. During repair after the clock tree and after global routing, the paths from the reference stage's registers carry a maximum delay of the period less 340 ps, and those from the write select's registers (the read pointer, the entry valid bits and the entries' queue fields) the period less 190 ps. The 40 ps above each reserve covers the change of slack between global routing and the routed design. The limits are taken off before hold repair and before the constraints are written, so sign-off never sees them. The select's worst path is 16 cells deep (read pointer, head queue, bank room, queue count, the aligner's ready registers) with under 50 ps in wires, so its reserve is bought by sizing and threshold choice, not by placement.

Hold is repaired at both corners to a slack of 8 ps, and only at the ends that miss that margin, because the repair otherwise also pads ends that meet it. Before repair, the misses at FF fall into three classes. Input port paths miss by up to about 40 ps, because the budget's minimum of 0 ps counts from the mean clock arrival and the port register behind the port buffer needs its hold time and the uncertainty on top. Shift paths run from one flop's output straight to the next scan input, so most have only 5 to 10 ps of slack at FF, and they missed by up to 37 ps where neighbours in a chain sat on leaves of the tree with different arrivals. After the tree each chain is therefore ordered by clock arrival (Clocks, resets and modes), which leaves a few dozen misses. Register-to-register misses are few and short. The SRAM inputs are held by taking the SRAM clock pins from the tree ahead of their writers. Run 08 gives the counts and the cells of each class.

A request for an unnested one-beat object must give its first descriptor within 13 cycles, fabric latency excluded: three cycles to the struct read (request register, schema read, address register), three from the R beat to the group (port register, field extract, sizing) and six from the group to ``desc_valid`` (lane encode, two aligner stages, staging write, builder with bank bypass, output register). That leaves one cycle of margin.

Floorplan
---------

Utilization is the area of standard cells and macros over the core area, the figure that OpenROAD and sign-off report. The macros take 20,269 um2. The core is sized from the synthesized standard-cell area plus 30% for scan, clock tree, timing repair and hold repair (the first routed design grew it by 30%), at 52% and 3:2 with the long edges north and south; the die adds a 2 um margin. The run records give the figures of each synthesis.

Channel widths come from net counts. The vertical layers M3, M5 and M7 give about 64 tracks per um, of which about 60% are usable, so a channel needs one um for every 38 nets that cross a horizontal cut through it. A descriptor bank pair facing one channel sends 534 nets through it (two 128-bit write buses, two read buses and control), which needs about 14 um. The staging block shares one 512-bit write bus between its two banks and reads through a mux below them, so a cut through its channel carries about 1,040 nets and needs about 27 um.

The eight descriptor banks (16.72 by 84 um each) form a block at the east end, in two rows of two facing pairs with the builder in their channels. The rows stand 16.2 um apart, because the builder's write data and the banks' read data cross between the two channels there, and over a bank only M6 runs east to west. The four staging macros (33.25 by 46.8 um) sit at the south centre under the aligner, the even bank above the odd one with 10.8 um between them, and the low and high halves side by side. Both halves face east: the low halves face the channel between them, which holds their write slots and read mux, and the high halves face the aligner, which is placed east and north of the block. The gap between the banks carries the wires between the channel and the aligner, which would otherwise cross the high halves on M6. The schema and length-store macros sit in the north band beside the walker. Macros are R0 or MY only, because their M4 pins need horizontal access. Run 08 gives the global routes that decided these figures.

The global placer is kept out of a 3 um strip along every pin edge and out of the mouths of each channel, and it spreads the cells to a target density of 0.40, so that the wide buses of the sizing unit and the aligner find tracks between the grid's M5 straps.

Pins follow the data. The AXI4 master is on the north edge, with ``m_axi_rdata`` in bit order across it to match the field extract. The AXI4 slave and the descriptor stream are on the south edge, with ``s_axi_rdata`` under the staging read mux and ``desc_*`` beside the banks. Requests, ring, clocks, resets and scan are on the west edge.

Power and clock plan
--------------------

Standard-cell rails are on M1 and M2, straps on M5 every 5.4 um over the rows and over every macro to reach its M4 supply pins, and a mesh on M8 and M9 that only power uses (1.8 um straps of each rail every 10 um, because M9 is thin and the chip feeds it only at points). Signals route on M1 to M7. The via stacks from M5 to M8 are held to seven cuts in height, because a stack as tall as the M8 strap leaves an M6 pad wider than the 640 nm that M6 allows.

Each M5 strap over the rows takes a stack from M2 at every row, and the stack's pads take horizontal tracks from its column, which is where the last global route overflow lies. Wider strap pitches were tried against it (Run 08). At 10.8 um the overflow fell by a third but the drop on VDD rose from 2.47% to 3.14%, at the length store, and at 16.2 um with straps of the macros' own it reached 4.19%. With those straps, every 5.4 um over each macro and tied to M8, 10.8 um came back to 2.99%, too close to the limit to hold on another placement. The pitch therefore stays at 5.4 um.

The static drop limit is 3% of the supply on each rail, with 1.2 mW for each 256x128 macro and 0.8 mW for every other macro added to the workload's power. The drop is computed with feed points only where the chip grid reaches the block's M9 straps, 50 um apart on each rail as Integration states, with the VSS points offset by half a pitch from the VDD points. ``scripts/feed_points.py`` writes them from the final DEF into ``signoff/cowes_ser_feed.toml``, and ``make check-feed`` fails when that file no longer matches the straps.

The ``core_clk`` tree is fed from the west edge at mid-height. Its insertion delay to every sink, the SRAM clock pins included, is at most 350 ps at SS, TT and FF, which the final report measures at each corner. The SRAM clock pins are taken from the register tree about 40 ps ahead of the registers that write them, because a scan flop's clock-to-output at FF is 18 to 25 ps short of the 50 ps macro hold plus 8 ps of uncertainty. Clock buffers may be SLVT, but SLVT cells stay at or below 35% of all cells.

Size
----

``NUM_LANES`` is 8. The field rate follows the lane count, but the inline beat rate does not: a lane emits at most 12 bytes, so fewer than 6 lanes cannot fill a beat a cycle from scalar fields. Four lanes would save only about 11,000 cells (Run 01).

The block synthesizes to about 90,000 cells. The figures below are measured on the RTL of commit ``783b708`` with ``NUM_LANES`` = 8, synthesized at 1.0 GHz at the slow corner of RVT and LVT, with registers kept by name and polarity and only flops that have a scan twin. The flat netlist has 89,712 cells, 18 of them SRAM macros, and 27,566 registers. Registers are counted by their names in the flat netlist. Cells are counted in a second synthesis that keeps the module hierarchy, optimizes across it and keeps the encoder lanes whole, and a cell that it leaves between units is counted with the unit that it feeds. That run has 91,384 cells, 1.9% more than the flat netlist. The cell counts leave out the macros, which are named with their units. The fetch unit's struct pool, object table, walk stack and walk control are one module, so their cells are counted together.

.. list-table:: Cells and registers after synthesis, measured
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - Request intake
     - 1,159
     - 444
   * - Schema table (2 macros)
     - 504
     - 0
   * - Ring node and crossing FIFO
     - 1,225
     - 750
   * - Fetch unit, struct pool, object table, walk stack and walk control
     - 18,897
     - 12,518
   * - Fetch unit, read master
     - 4,923
     - 1,810
   * - Fetch unit, row FIFO
     - 1,475
     - 528
   * - Sizing unit and length stack (4 macros)
     - 18,319
     - 2,569
   * - Encoder lanes (8)
     - 2,622
     - 0
   * - Byte aligner
     - 23,277
     - 2,772
   * - Staging buffer and AXI slave (4 macros)
     - 9,979
     - 2,789
   * - Descriptor builder, banks and output (8 macros)
     - 8,791
     - 3,378
   * - Clock gates and reset logic
     - 213
     - 8
   * - All units, hierarchy kept
     - 91,384
     - 27,566
   * - Flat netlist
     - 89,694
     - 27,566

The fetch unit holds more than half of the registers.

.. list-table:: Registers of the fetch unit
   :header-rows: 1

   * - Part
     - Registers
   * - Struct pool (16 beats)
     - 8,320
   * - Object table (8 objects)
     - 1,840
   * - Read master
     - 1,810
   * - Walk stack (16 levels)
     - 1,248
   * - Walk control
     - 1,110
   * - Row FIFO
     - 528
   * - Fetch unit
     - 14,856

The struct pool holds each struct beat from the issue of its read until the walk retires it, so its depth follows from the fabric latency and the struct beat rate. The four-beat rate workload keeps about 0.8 struct beats a cycle in flight (Run 01), so over a fabric latency of 8 cycles 0.8 x 8 = 6.4 beats are outstanding, which is 8 beats in whole four-beat structs. The struct that the walk is reading keeps its 4 slots until it retires, and later objects leave 4 slots free so that the head object can always read a child or its parent again. The pool therefore needs 8 + 4 + 4 = 16 beats. With 12 beats the walker's own test fell to 894 beats per kcycle against the 1,000 required (Run 01). A beat is 512 bits and 8 threshold flags, one for each 64-bit word, set when the word's low half exceeds the threshold as the beat is written. The pool has 16 x 520 = 8,320 registers, 30% of the block's.

Layout adds about 22,000 cells, so a routed block holds about 112,000 cells besides the 18 macros, the tap cells and the fill. The estimate comes from the routed design of Run 07, which has 111,630 cells. Most of the addition is the buffers and inverters of timing and hold repair (21,070) and the tree's 1,474 clock buffers.

Page-boundary change
--------------------

A later functional change splits a reference that crosses a 4 KB page boundary into page-bounded descriptors. It touches only the builder's reference stage and bank write select. To fit within 400 cells on the frozen layout, the builder registers each reference's address and length one cycle before the bank write, and that stage keeps at least 300 ps of setup slack at SS and the write select 150 ps. Every layout stage from the clock tree on reports both slacks.

Eight clusters of 24 spare gates (4 ``INVx1``, 5 ``NAND2x1``, 5 ``NOR2x1``, 4 ``AO22x1``, 3 ``XOR2x1`` and 3 ``BUFx2``, inputs tied low) are placed with the scan chains after the first global placement. Four sit among the builder's cells, one for each quarter of them by height, and four in the channels between facing descriptor banks. They are kept from repair and sizing, so the change can use them without moving other cells.

Page-boundary revision
~~~~~~~~~~~~~~~~~~~~~~

The revision ``cowes_ser_eco`` makes the split at the builder's head entry, as the head is released into its bank. The entries, the aligner and the banks are unchanged, and the builder gains a counter of page-crossing references.

A head entry whose reference is valid, at address ``A`` with length ``L`` (``L`` > 0), crosses a boundary when ``L[31:13]`` is not zero or ``L[12:0]`` > ``4096 - A[11:0]``, a 13-bit test. A crossing reference becomes ``n + 1`` descriptors, with ``S = A[11:0] + L`` (33 bits) and ``n = (S - 1) >> 12``. A 21-bit piece counter ``k`` counts the descriptors already written for the head:

.. list-table::
   :header-rows: 1

   * - Piece
     - Address
     - Length
     - Span and last flag
   * - not crossing
     - ``A``
     - ``L``
     - the entry's span and last flag
   * - ``k = 0``
     - ``A``
     - ``4096 - A[11:0]``
     - the entry's span; no last flag
   * - ``0 < k < n``
     - ``{A[63:12] + k, 12'b0}``
     - 4096
     - empty span (beat and length 0); no last flag
   * - ``k = n``
     - ``{A[63:12] + k, 12'b0}``
     - ``S[11:0]``, or 4096 when ``S[11:0] = 0``
     - empty span; the entry's last flag

Every piece keeps the entry's queue and status. The head is released to its bank once per piece, each time only when the bank has room, and the entry is freed with the last piece, so a full bank stalls the split between pieces and never drops or reorders one. An entry without a reference, or with a zero-length one, is not crossing and passes as before. A reference that starts on a boundary has ``A[11:0] = 0``, and one that ends on a boundary has ``S[11:0] = 0``, so neither gets an empty piece.

A reference that crosses ``n`` boundaries holds the builder's head for at least ``n + 1`` cycles. When its bank is being read at the same time, the single-port macro takes a write only in cycles without a read, so the split can take up to ``2(n + 1)`` cycles. The other queues' descriptors wait behind the head, and once the builder's entries and the staging buffer fill, the aligner and the walker stall too, so the inline beat and field rates fall with the reference rate on a workload of crossing references. Interface gives the resulting rates.

While a split holds the builder, the aligner stops as soon as the builder's three entries are full, and an inline data read issued behind the split would leave its beats waiting in the R channel. The builder therefore counts the references that cross a page from the group that enters the aligner (``A[11:0] + L`` above 4096, a 33-bit compare in the emitter) to the last piece of their split, in a 3-bit counter, and the master issues no inline data read while the count is above zero or such a group enters. At most six such references are counted at once (the aligner's intake and chunk, its closing event and the builder's three entries). The counter and the group test reach the master through the emitter's flag register and the master's own, two cycles, and a field's data read can issue no earlier than two cycles after the last group ahead of it entered, because the walker holds every group while a field is in flight. Inline data then waits for the split before its AR. The mixed workloads of Interface carry no inline byte field, so their rates do not change.

A first version left the page add behind the head select, so the write select lost about 235 ps and the reference stage about 400 ps in synthesis. A second version computed the boundary test, the first and last lengths and a count target on the aligner's side and stored them with each entry (101 flops). It grew the builder by 553 cells, and on the routed base its patch took 1,925 cells (Run 09).

The change is now a module of its own, ``cowes_page_split``, between the head select and the bank write. On the routed base the head select's buffer tree brings the bank write data to the select's output about 820 ps after the clock edge at SS, and the bank write buffers' own trees take about 230 ps after it, so only one gate can follow it. The module therefore reads the head's offset ``A[11:0]``, length ``L[12:0]`` and the test ``L[31:13] != 0`` straight from the three entries' registers, through a select of its own on the read pointer's registers. The boundary test, the first piece's length ``4096 - A[11:0]``, the end offset ``S[11:0]`` and the count target (0, 1 or 2) come from there, ahead of the base's data. Each field of the bank write then passes through one gate whose other inputs are ready: a clear of the span and the offset after piece 0, the page from a register, the page bits 51:21 flipped by a decode of registers, and the length from a small select.

The state is 48 flops on the core clock: the split flag (reset with the core), the 21-bit page of the next piece, the carry out of page bit 20, the position of the lowest zero in page bits 51:21 (5 bits), and a 20-bit count loaded with ``L[31:12]`` that steps down to the target. Only the flag is reset, because the others are loaded before they are read. On the base layout the revision holds the head, its entry and the aligner's queue test while pieces remain, by one gate on the base's next read pointer, entry valid bits and queue test each. Each new flop joins the free-running leaf of the core clock whose nearest flop lies closest, at most four a leaf and never past the tree's largest leaf, and is placed within 4 um of that flop, so that the leaf's wires grow little. Most of the core clock's leaves lie behind clock gates, and only a few of its 74 free-running leaves lie near the builder, so the new flops sit up to 74 um from the logic that feeds them. They also join the nearest scan chains, which stay within one flop of each other.

Synthesized alone for area, the module and these gates take 530 cells (48 flops). With the port delays of the routed base, synthesis maps the adds for speed and the change takes 637 cells. Either is more than the 400 cells that the change may add or move, and the spare gates take only some 20 to 36 of them, because most of the change's cells are neither of the spare functions nor near a spare. The stage places the new logic with the global placer around the new flops, with the base locked, and takes a spare only within 10 um of a new cell's place, because spares farther off left long wires that cost more repair buffers than they saved. The target is therefore missed, and Run 11 gives the figures.


1.1 GHz speed grade
-------------------

The speed grade ``cowes_ser_1100`` is the base revision run with ``core_clk`` at 909 ps, the controller clock of the chip's DDR5-8800 part. It keeps the base's RTL (commit ``1276d35``), macros, die, core, pins, pin order, power grid and clock tree structure, and every other target of the base. The port budgets stay in picoseconds, because the neighbours' delays and the wires to them do not shrink with the clock, so each port path loses the full 91 ps of the shorter period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay
     - Left inside, of 879 ps
     - With the 5% late derate on the data path
   * - ``m_axi_*``
     - 400 ps
     - 479 ps
     - 456 ps
   * - ``s_axi_*``, ``desc_*``
     - 450 ps
     - 429 ps
     - 409 ps
   * - ``req_*``
     - 550 ps
     - 329 ps
     - 313 ps
   * - ``ring_*`` (``ring_clk``, unchanged)
     - 5 ns
     - 4.97 ns
     - 4.73 ns

The derates also take up to 5% of the clock path that the launching or capturing register does not share with the reference register, and a clock gate's clock pin arrives ahead of the registers that it feeds, so a path into a gate's enable keeps less than the last column.

The grade is built by the same scripts as the base with ``make LEVEL=cowes_ser_1100``. Its settings (``flow/cowes_ser_1100.mk``) name its own functional SDC and fix the die and core to the base's, because a floorplan sized from the grade's own netlist would move the macros, the pins and the grid. ``make check-same-floorplan`` holds the grade's final DEF to the base's die, pin shapes and macro places.

What the faster clock takes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``core_clk`` endpoint that keeps less than 91 ps in the base's sign-off at SS in ``func`` misses at 909 ps unless its path gets faster. Run 14 times the layout of release 1.0 again and sorts those endpoints by the unit that holds the endpoint.

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints under 91 ps
     - Worst slack at 1,000 ps
     - Worst path
   * - Aligner
     - 137
     - +52.1 ps
     - intake count to the chunk bytes (prefix sum and byte shift)
   * - Fetch unit and its read port
     - 33
     - +46.7 ps
     - an object's root register to the read port's address beat
   * - Staging buffer
     - 32
     - +78.9 ps
     - burst beat register to the write data of a staging macro
   * - Sizer
     - 20
     - +67.6 ps
     - the fetch unit's word select to the sizer's value register
   * - Length stack
     - 8
     - +71.0 ps
     - pop-and-add of the top length, a single-cycle loop
   * - Schema table
     - 8
     - +76.1 ps
     - read data of the low schema macro to the address of the high one
   * - Request intake
     - 3
     - +72.2 ps
     - ``req_valid`` to a request slot's clock gate enable
   * - Emitter's own registers
     - 1
     - +90.1 ps
     - the output stage's last flags to a bank's count

In all, 242 endpoints keep under 91 ps, 970 under 120 ps and 6,124 under 200 ps. The largest miss at 909 ps would be about 44 ps, under 5% of the period, so each class is closed in the implementation first, and the RTL changes only where a routed layout shows a path that the following cannot close.

Synthesis at 909 ps
   Synthesis reads the grade's SDC, so it maps the cones that miss for speed. The netlist grows from 89,712 to 91,399 cells (1.9%) and its cell area by 0.5%. Registers, their names and the scan flops are unchanged.

Threshold voltage
   Repair after the tree and after global routing swaps cells on failing paths from RVT and LVT to SLVT. At SS an SLVT inverter is about 16% faster than its LVT twin and a third faster than its RVT twin, and it leaks about six times as much as LVT (``INVx2``, PDK Liberty). The SLVT share rose from 5.5% of the cells in the base to 9.5% in run 14, well inside the 35% allowed, so no class needs a Vt budget of its own. The leakage shows in the power at SS and, through the power, in the static drop.

Sizing and buffering
   Repair sizes the drivers on failing paths and buffers long nets, such as the staging macros' write data. It rebuilds no function, so the cell count grows only by buffers and sized cells.

Placement
   The aligner stays between the lanes and the staging buffer, as in the base, with the base's density and keep-outs. A placement of its own would be tried only if its paths missed after repair, which they do not in run 14 (+65.9 ps).

Useful skew
   None is used, because setup closes without it. The grade's tree is built afresh on its own placement by the base's settings, and came out shorter (316.5 ps at SS in run 14, against 339.1 ps in the base), so about 33 ps lie below the 350 ps cap. The port budgets count from the mean arrival at the registers, so a later leaf would take time from a port path and an earlier one from the hold of the shift paths, and the worst paths in run 14 are port paths into clock gates, which skew cannot help.

Port paths into clock gates
   ``req_valid`` and ``desc_ready`` each enable a clock gate in the request intake and the output stage. The gate's clock pin sits above the registers that it feeds, so the enable must settle ahead of the mean arrival that the budget counts from. These paths keep the least slack of any class in the grade: in run 14 the gate enables behind ``desc_ready`` and ``req_valid`` keep +20.3 and +22.3 ps at SS, out of at most 409 and 313 ps. Repair sizes the port buffer and the enable logic. An RTL fallback would enable the gates from a register of the port instead. Behind ``req_valid`` that adds a cycle to the request path, which takes the first descriptor from the 12 cycles of the bench to 13, the bound itself, and behind ``desc_ready`` it lets a descriptor leave a cycle after the DMA engine stops taking them, which the stream's handshake forbids unless the output stage gets a skid entry. Either change would make the grade's RTL its own, proven by the equivalence check against that RTL. Neither is taken while the slack is positive.

Run 14 closes every class without an RTL change: the worst internal path keeps +53.8 ps at SS (the length stack), and the worst of all +20.3 ps (a port path). No RTL change was needed, so the grade is proven equal to the frozen RTL by the same equivalence checks as the base.

Costs
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (1,000 ps)
     - Grade, run 14
     - Grade, run 15
   * - Synthesized cells
     - 89,712
     - 91,399
     - 91,399
   * - Cells after layout, without fill and taps
     - 109,678
     - 112,284
     - 112,749
   * - SLVT share
     - 5.5%
     - 9.5%
     - 9.8%
   * - Hold cells
     - 5,368
     - 5,949
     - 6,388
   * - Core clock insertion delay at SS
     - 339.1 ps
     - 316.5 ps
     - 318.0 ps
   * - Global route overflow
     - 36 tracks
     - 86 tracks
     - 86 tracks
   * - Hold at FF, sign-off
     - +0.8 ps
     - +2.9 ps
     - +6.4 ps

Dynamic power grows with the clock by 10%, the layout holds 2.8% more cells, and the extra SLVT cells add leakage. The base's static drop was 2.47% on VDD and 1.74% on VSS (run 12), so these alone would take VDD to about 2.8%, too close to the 3% limit to take on trust. The drop is therefore measured by sign-off at the grade's own workload power, with the bench run at 909 ps, fed at the base's points. In run 15 it is 2.65% on VDD and 1.87% on VSS at 119.7 mW, against 110.1 mW on the base.

Hold
~~~~

Hold slack here is what is left after the 8 ps of hold uncertainty, and a repair margin of 8 ps asks for 8 ps of slack on top of it. Before repair after the tree, run 14 had 1,170 input port ends, 2,837 shift ends and 11 register ends under that margin at FF, against 1,161, 2,532 and 27 in the base. The scan flops and their thresholds are the same in both, so the difference comes from the grade's own placement and tree.

Hold margin
~~~~~~~~~~~

On the base, sign-off reads +0.8 ps of hold at FF where the flow's final report reads +2.7 ps. Timed again one factor at a time on the routed base (run 14), the difference has three causes:

- The port budgets count from a reference register whose clock arrives at the mean of the tree. The flow picks it once, after the tree, on placement parasitics, and keeps it. By the last hold repair after global routing that register arrives 9.6 ps after the mean at FF, and 3.3 ps after it on the routed wires. Sign-off sources the SDC afresh on its own extraction, one corner at a time, and picks a register at the mean. Every input port path then loses about 3 ps of hold (2.9 ps on the worst end).
- Sign-off's extraction gives the long wires 0.3 to 2.2 ps more delay and the clock's mean arrival at FF 3.0 ps more than the flow's, with the same rules. This gives the worst end back about 1.5 ps.
- Registers within 0.05 ps of the mean differ by up to 0.5 ps in their early arrival, and the flow's session and sign-off's pick different ones. This takes another 0.5 ps from the worst end.

Derates, uncertainty and the library hold times are the same on both sides. The net loss is 1.9 ps on the worst end. Because the extraction moves both the data and the capture clock, its effect differs from end to end: on the base's 50 worst ends at FF, sign-off read between 3.2 ps less and 1.4 ps more than a flow session that picks the reference afresh on its own extraction. The flow picks one reference with both corners loaded where sign-off picks one for each corner, which moved the pick by another 0.1 to 0.3 ps.

The grade therefore repairs hold against what sign-off sees:

1. Before the hold repair after global routing, and again in the final report, the SDC is sourced afresh with the built tree, so that the reference register is at the mean of the tree as it stands.
2. After detailed routing the routed wires are extracted, the SDC is sourced afresh on them, and hold is repaired once more to a margin of 10 ps at both corners, with every routed cell locked. Only the new cells are placed, and only the nets on their pins are routed again, the nets that they split among them, before fill. The 10 ps cover the 3.2 ps by which sign-off read less than such a session on the 50 worst ends of the base, and leave at sign-off at least the 6 ps that the integration notes ask you to keep for the chip's flat timing (Integration, Ports and timing).

The repair after routing takes only the ends that the earlier repairs left under 10 ps on the routed wires. Setup is timed again after it, by the flow and by sign-off, and the router's violations are counted as after any route.

Both steps are settings of the grade and leave the base's layout unchanged. In run 15 the repair after routing took 737 ends under 10 ps at FF (65 input ports, 672 shift paths) with 773 cells, and sign-off reads +6.4 ps at FF and +19.8 ps at SS in both modes, with setup at +21.1 ps. The misses by class before each repair and the cells that each class took are given in runs 14 and 15.

Compact derivative
------------------

The compact derivative ``cowes_ser_u60`` is the base revision at 60% utilization, for a chip that carries four copies of the block. It keeps the base's RTL (commit ``1276d35``) and netlist, its 18 macros, clocks, modes, port budgets, edges, pin order, routing layers, static drop limit, insertion delay cap, SLVT share, rates and first-descriptor bound. Only the outline, the macro places and channels that follow from it, and the pin positions differ. Its limits are the base's with a die of at most 68,400 um2, the base's die scaled by 52/60.

The derivative is built by the same scripts with ``make LEVEL=cowes_ser_u60`` (or ``make u60-TARGET``) into ``build/cowes_ser_u60``. Its settings stand in ``flow/cowes_ser_u60.mk``, read over the base's, and its pin file ``flow/pin_order_u60.tsv`` is written by ``scripts/pin_order.py`` from the ports and its own outline. No RTL change is needed, because the worst setup slack at SS stays positive at every stage (run 17).

Outline
~~~~~~~

The core holds the base's routed content at 60%. The base's final design has 18,959 um2 of cells and taps and 20,269 um2 of macros (run 16), 39,228 um2 in all, which asks for 65,380 um2 of core. At 3:2 that is 208.77 um high, so the core takes 773 rows of 0.270 um (208.710 um) and 1.5 times that width in whole sites of 0.054 um (5,798 sites, 313.092 um). The die keeps the base's margin of 2.160 um, which is whole rows and sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Derivative
   * - Core (um)
     - 338.634 x 225.720
     - 313.092 x 208.710
   * - Core area (um2)
     - 76,436
     - 65,345
   * - Die (um)
     - 342.954 x 230.040
     - 317.412 x 213.030
   * - Die area (um2)
     - 78,893
     - 67,618, 1.1% under the 68,400 limit
   * - Base content over the core
     - 51.3%
     - 60.0%

Because the derivative has the base's netlist, its own repair and hold cells can move the measured utilization by a few tenths of a point. The project's check (``make u60-check-final``) holds it within one point of 60%.

Macros
~~~~~~

The macro plan (``flow/plan.tcl``) computes every place from the core and the channel rule, so the derivative's macros follow the same data flow as the base's:

.. list-table::
   :header-rows: 1

   * - Group
     - Place (lower left, um)
     - Reason
   * - Descriptor banks
     - x 219.780 to 315.252, two rows at y 14.448 and 114.672
     - East end, two rows of two facing pairs with the builder in their channels, over the ``desc_*`` pins on the south edge
   * - Staging buffer
     - x 64.098 to 157.842, y 12.192 to 116.592
     - Centred in the logic west of the banks, above the 10 um read band and the ``s_axi_*`` pins, pins facing east to the aligner
   * - Schema table
     - x 12.204, y 168.864, flush with the north edge
     - North-west, beside the request intake and the start of the ``m_axi_*`` pins
   * - Length store
     - x 169.776 to 209.736, y 168.864, flush with the north edge
     - North, next to the banks, between the sizing unit and the encoder lanes

The banks' block is 95.472 um wide and 184.224 um high (two rows of 84.000 um with 16.224 um between them, the plan's 16.2 um rounded up to whole M4 tracks). In the base's core it had 41.5 um of height to spare, and in the derivative's it has 24.5 um, split above and below. After placement the macros are moved apart by whole sites where they stand back to back, as in the base.

Channels
~~~~~~~~

A channel needs one micron for every 38.5 nets that cross it, from the vertical layers M3, M5 and M7 at 60% of their tracks. The net counts are the base's, because the netlist is. In the first layout of the derivative, placement repair split 8 of the nets that the length store pair [2] and [3] shares, which left that channel with 115 nets in 2.82 um, 0.16 um short of the rule (run 17). The plan therefore sizes each of the derivative's channels for 16 nets more than its pair has (``COWES_CHANNEL_SPLIT_NETS``), twice what repair split, which costs 0.4 um a channel.

.. list-table::
   :header-rows: 1

   * - Facing pair
     - Nets
     - Base
     - Derivative
   * - Descriptor banks (each of four pairs)
     - about 532
     - 13.82 um
     - 14.26 um
   * - Staging buffer (each bank's pair)
     - about 1,030
     - 26.78 um
     - 27.22 um
   * - Schema table
     - about 266
     - 6.91 um
     - 7.34 um
   * - Length store (each of two pairs)
     - about 108
     - 2.81 um
     - 3.24 um

The logic fills the space left between the macro groups. At placement (run 17, the kept layout) the cells fill each region as follows:

.. list-table::
   :header-rows: 1

   * - Region
     - Units with most registers there
     - Free area (um2)
     - Cell area (um2)
     - Fill
   * - North band between the north macros
     - fetch unit, length stack
     - 6,332
     - 2,518
     - 40%
   * - Band between the staging buffer and the north macros
     - fetch unit, sizing unit, aligner
     - 11,374
     - 5,237
     - 46%
   * - West of the staging buffer
     - fetch unit, ring node, request intake
     - 7,088
     - 3,095
     - 44%
   * - East of the staging buffer
     - aligner, staging buffer control
     - 7,088
     - 3,258
     - 46%
   * - Staging block and read band
     - staging buffer control, fetch unit
     - 4,504
     - 1,484
     - 33%
   * - Bank block
     - banks' write buffers, output stage, length stack, builder
     - 8,690
     - 2,458
     - 28%

Pins
~~~~

The pins keep the base's groups, order and layers (M5 on the north and south edges, M4 on the west edge). The north and south edges are 25.5 um shorter than the base's, so the spans that end at the banks' west edge shrink with it. The pitch below is the span over the number of pins, and each pin is placed on the nearest track.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - Span (um)
     - Pitch, base and derivative (um)
   * - ``m_axi_*``
     - north
     - 591
     - 7.160 to 214.780
     - 0.396, 0.351
   * - ``s_axi_*``
     - south, under the staging buffer
     - 553
     - 54.098 to 167.842
     - 0.205, 0.206
   * - ``desc_*``
     - south, under the banks
     - 130
     - 221.780 to 313.252
     - 0.697, 0.704
   * - ``req_*``, clocks and resets, ring, scan
     - west
     - 361
     - 4.160 to 208.870
     - as in the base

The densest group is ``s_axi_*`` on the south edge, at about one M5 track in four, as in the base. The pin file is generated with the plan's edges of the derivative's outline (banks' west edge 219.780 um, staging buffer 64.098 to 157.842 um).

Power grid
~~~~~~~~~~

The derivative keeps the base's grid: rails on M1 and M2, M5 straps of 0.12 um every 5.4 um over the rows and the macros, joined to the rails at every row and to M8 by stacks of seven rows of cuts, and the mesh on M8 and M9 (1.8 um straps of each rail every 10 um, M9 straps as pins). The chip feeds it at points 50 um apart on each rail, centred on the derivative's die (``signoff/cowes_ser_u60_feed.toml``).

The same power in a core 15% smaller raises the drop. Sign-off's workload power of the derivative is 109.8 mW, which includes the 17.6 mW that the specification adds for the macros. On the base's grid the derivative drops 1.99% on VDD and 2.71% on VSS, both at the length store, against 2.47% and 1.74% on the base (run 17). The difference between the rails comes from the top of the core: the last VSS strap on M8 lies 6.7 um under the north edge and the last VDD strap 1.7 um, and the north band holds the length store and the fetch unit's densest logic.

This grid does not remove the cause of the base's overflow. Each M5 strap meets the M2 rails through a stack of V2, V3 and V4 at every row, whose M4 pad takes a horizontal track from the strap's column, and its stacks to M8 take most of M6 in the gcell of each M8 strap. Run 17 tried to remove those pads in three ways, and each kept the drop over 3% on VSS:

.. list-table::
   :header-rows: 1

   * - Grid
     - Global route overflow (tracks)
     - Worst static drop, VDD and VSS
   * - The base's (kept)
     - 106
     - 1.99% and 2.71%
   * - M5 straps, stacks to M8 of two or three rows of cuts
     - 72 and 77
     - 2.67% and 3.44%, 2.34% and 3.09%
   * - Row straps on M3 (0.090 um), single V2 cuts to the rails, stacks of one or two rows, the macros' own M5 straps with stacks of seven rows
     - 29 and 46
     - 2.62% and 3.66%, 2.36% and 3.52%
   * - Row straps on M3, stacks of one row everywhere
     - 9
     - 5.90% and 8.02%

Stacks of fewer cuts put 28 to 57 ohm between a strap and the mesh, and across the core the floor of the drop rose from about 4 mV to 10 to 17 mV. The M8 and M9 straps cannot be widened past 2.0 um, which the technology allows, and doubling them to every 5 um broke their wide-metal spacing. The drop limit is the specification's and the overflow is an aim, so the derivative keeps the base's grid and lists its overflow (``signoff/pending``, ``u60_grt_overflow``). Detailed routing ends with no violation.

Congestion
~~~~~~~~~~

At placement the cells take 40% of the free core (18,050 um2 of 45,076 um2), and the placer reports 44.9% of the area that it may use, the free core less the keep-outs below. The busiest regions are filled to 46% (Channels), against 34% over the base's free core, so the placement density is 0.50 instead of 0.40. The pin edge strips and the channel mouths keep the base's keep-outs (3 um beside each pin edge that faces open logic, 6 um at each channel's mouth).

Congestion is expected in the band between the staging buffer and the north macros, where the aligner's beat bus and the sizing unit's field buses run east to west across the M5 strap columns, at the banks' pin edges and in the gap between the two bank rows. In run 17, 84 of the 106 overflowing tracks lie in that band, and 99 of the horizontal ones within 0.6 um of a strap column. The gap between the bank rows is kept mostly free of cells on purpose, as in the base: the channel mouths that open into it from both rows take 12 of its 16.2 um, and it carries the builder's write bus and the banks' read data between the two rows' channels (run 08). No cell padding is used, and a lower density (0.46) pushed cells into the channels and overflowed more (run 17).

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The ``core_clk`` tree keeps the base's structure: fed from the west edge at mid-height, SLVT ``BUFx12`` buffers priced as M5 wires, 30 ps of skew at most, and the SRAM clock pins taken about 40 ps ahead of the registers that write them. The die is 25.5 um narrower and 17 um lower, so the tree's branches are shorter, but its leaves drive the same registers at a higher density. Measured on the routed derivative, its largest insertion delay is 340.4, 270.8 and 233.2 ps at SS, TT and FF, about the base's and under the 350 ps cap, and the ring clock's is 142.9 ps at SS (run 17).

Hold is repaired as in the speed grade (Hold margin): the reference register of the port budgets is picked afresh before the repair after global routing and in the final report, and after detailed routing hold is repaired once more on the extracted wires to 10 ps at both corners, with the routed cells locked.

Sign-off holds every register on a port path, the SRAMs' writers and readers among them, within 5% of the period of the mean arrival at every corner. A dense leaf can hang a clock gate at its far end, and in run 21 that put bank 6's head entry 52.1 ps after the mean at SS. The derivative therefore gets a clock gate lift on its routed database, ahead of the hold margin ECO (``make LEVEL=cowes_ser_u60 clock-eco``). Timed at SS on extracted wires, each clock gate above a port register more than 45 ps after the mean takes its clock from the net that feeds its tree buffer, one level up, and only those clock nets are routed again. The lifted registers launch earlier, so the shift paths that leave them lose hold, and the hold margin ECO's rounds that follow restore it. The stage's 45 ps leave 5 ps below sign-off's window. The base and the grade keep their port registers within 24 ps and do not run it.

Hold margin ECO
---------------

The integration notes ask you to leave 6 ps of hold slack at the top (Integration, Ports and timing), because two timings of one routed block have differed by up to 6.1 ps on input port ends (run 14) and by 3.7 ps on the worst end (run 15). The block itself keeps that margin where the chip uses it. The stage was planned on the layouts of run 18, whose figures this section gives. On the layouts of the mended RTL (run 20) the flow leaves 137 ends under 7 ps at FF on the base, 134 shift paths and 3 register paths at +2.1 ps and above, and none on the derivative, which keeps +7.1 ps, and the stage runs unchanged on both.
Sign-off read +0.8 ps of hold at FF on the base, +0.9 ps on the page-boundary revision and +5.6 ps on the compact derivative in run 18, so the margin is restored on their routed databases by a timing ECO, as a stage after the route. Every macro, pin, clock tree node and routed cell stays where it is. Delay cells go into free sites beside the ends that need them, and only the nets that they split are routed again. The routed designs that the flow writes stay as they are and are the stage's input (in run 21 the base's ``00dfc306``), and on the derivative the clock gate lift's design (Compact derivative, Clock tree and hold). The 1.1 GHz grade keeps +6.4 ps and is not changed.

Ends under the margin
~~~~~~~~~~~~~~~~~~~~~

Sign-off's timing of run 18 gives these ends under +6 ps. An end's class is that of its worst path. Paths from ``scan_in`` ports count as input port paths. Output ports, register to register paths and SRAM pins have no end under +6 ps at any corner or mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner and mode
     - Input ports
     - Shift paths
     - Where
   * - Base
     - FF, ``func`` and ``shift``
     - 42, worst +0.8 ps
     - 15, worst +4.4 ps
     - input ports: request slot 3 (``u_request.g_slot[3].slot_q``, from ``req_data``) at the west edge, x 3.7 to 11.8 um, y 72 to 102 um, the fetch unit's read buffers 1 and 0 (``u_walker.u_fetch.u_read.g_buffer[*].data_q``, from ``m_axi_rdata``) under the north macros, y 179 to 222 um, and ``scan_in[5]`` to ``u_walker.u_fetch.event_descend_q`` at (73, 114 um); shift paths: the fetch unit's slot registers (``g_slot[*].beat_q`` and ``long_q``), x 29 to 219 um, y 100 to 220 um, and the length stack's ``top_index_q`` at (240, 215 um)
   * - Base
     - SS, ``func`` and ``shift``
     - none
     - none
     - worst +9.0 ps
   * - Revision
     - FF, ``func`` and ``shift``
     - 42, worst +0.9 ps
     - 14, worst +4.4 ps
     - as the base; none of the change's own paths
   * - Revision
     - SS
     - none
     - none
     - worst +8.4 ps
   * - Derivative
     - FF, ``func`` and ``shift``
     - 1, +5.6 ps
     - none
     - ``scan_in[10]`` to ``u_walker.u_fetch.g_slot[10].beat_q[83]``, at the west edge (29.9, 152.8 um), outside the band north of the staging buffer
   * - Derivative
     - SS
     - none
     - none
     - worst +18.7 ps

Both modes give the same ends, because the scan flops' hold checks on ``SI`` and ``D`` do not depend on ``scan_en`` and the port budgets of the scan inputs are 0 ps early in both. The stage takes every end under 7 ps, which on the base adds 55 ends between +6 and +7 ps to those above: 112 in all (53 from input ports, 59 shift paths), among them two shift paths outside the groups above, in a descriptor bank's entries at (293, 111 um) and in a staging slot at (175, 79 um). Run 18's revision, made on the base before the ECO, had 109, and the derivative has one. TT is not timed by the stage, because the specification asks for hold at SS and FF. Sign-off times it too. Its four ends under 7 ps on the base (+5.4 ps at worst, ``slot_q[68]`` from ``req_data[74]``) are ends that the stage takes at FF.

Why the flow left them
~~~~~~~~~~~~~~~~~~~~~~

The base's layout was frozen with release 1.0, before the causes of run 14 were known. Its hold repair after global routing took the port budgets from the reference register that the tree step had picked on placement parasitics, which by then arrived 9.6 ps after the tree's mean at FF. Sign-off picks the register nearest the mean on its own extraction, one corner at a time, and every input port path loses about 3 ps of hold there (Hold margin, in the 1.1 GHz speed grade). The shift paths are short ``QN`` to ``SI`` connections, whose hold the flow reads on its own extraction and in the router's timing. Timed by the router on the routed base, with the committed SDC sourced afresh on its own extraction, the ends differ from sign-off's figures by -4.3 to +8.1 ps, and 22 ends that sign-off reads under +6.5 ps read above +7 ps there. The derivative repairs hold once more on its routed wires, to 10 ps in the router's timing, which read the path from ``scan_in[10]`` above that margin.

Timing as sign-off times
~~~~~~~~~~~~~~~~~~~~~~~~

The stage therefore times in OpenROAD's own timer and extractor, which sign-off runs, and uses the router only to place and route. Each timing session reads the routed DEF, the kit's abstracts and one corner's Liberty, extracts the wires with the platform's rules and its via resistance per cut, reads them, sources the mode's committed SDC on them, so that the port budgets count from the register nearest this corner's mean arrival, and reads the wires again after the SDC's loads. A clock gate's output arc in the register libraries holds only while ``ENA`` or ``SE`` is 1, and the timer passes no edge through it once scan shift holds ``SE`` at 1, which would leave every register behind a gate untimed in ``shift``. The sessions read run-time copies of the RVT, LVT and SLVT register libraries of each corner without the condition, since the design's gates are ``ICGx1_ASAP7_75t_SL`` and its registers RVT. Four sessions time each design: FF and SS, each in ``func`` and ``shift``.

On the routed base these sessions give sign-off's figures of run 18: +0.8 ps of hold and +210.4 ps of setup at FF in ``func``, +0.8 ps of hold at FF in ``shift``, +9.0 ps of hold and +46.7 ps of setup at SS in ``func``, with the same reference registers. On the derivative they give +5.6 ps at FF in both modes.

The stage
~~~~~~~~~

``make hold-eco`` (``make LEVEL=cowes_ser_u60 hold-eco`` for the derivative) runs in rounds:

1. The four sessions time the design. An end under 7 ps in any of them is taken. The 7 ps leave 1 ps above the 6 ps at sign-off, so that no end is left exactly on the margin.
2. A delay cell is put in front of each taken end, at the end's own pin, so that no other end's path gets longer. It starts on its sink's place, the filler and decap cells within about 3 um of the sink are taken out, and the detailed placer legalizes the new cells with every other cell locked. The stage stops if any cell of the routed design moves.
3. The two nets of each new cell are routed again: the incremental global route is opened before the edits and closed after, and the detailed router routes the nets whose wires were taken off. Antennas and the router's violations are counted, and the gaps are filled again.
4. The new design is timed again by the four sessions. The rounds end when no end is under 7 ps, after three rounds at most.

The delay cell is ``BUFx2_ASAP7_75t_R``, the cell that the flow's hold repair uses, five sites (0.270 um) wide. At the slews of the request slot's ``D`` pins (56 to 76 ps at SS) and a load of 0.6 to 0.8 fF, it takes 14 to 21 ps at FF and 42 to 47 ps at SS, 44 to 49 ps with the late derate. It sharpens the slew at the flop's ``D``, which raises the hold time by about 2 ps, so the worst end gains about 12 ps at FF. The kit's ``HB`` delay cells are on the platform's list of cells not to use. One cell covers the worst end (+0.8 ps needs 6.2 ps more), and a second round takes any end that one cell leaves short. The stage's thread count is pinned at 8, because the router's result follows it.

Free sites
~~~~~~~~~~

The flow fills every free site with filler and decap cells, so the stage takes them out around each sink. Within 3 um of each end that the stage takes on the base there are at least 79 filler and decap cells, with runs of 66 free sites or more, and the ``BUFx2`` needs five. The tightest group is the read buffer under the north macros. The derivative's end lies at the west edge with 55 filler cells around it, not in the band north of the staging buffer, where the cells fill 46% of the area. Where a sink has no room, the legalizer places the cell further away. The stage reports each cell's distance from its sink and the largest, so that a cell put far from its end is seen.

Setup cost
~~~~~~~~~~

A delay cell adds 44 to 49 ps at SS to its path, with the late derate. The input port ends lie on the request port (550 ps budget) and on the AXI4 read data (400 ps budget), and the worst setup slack at SS in ``func`` among the 112 ends is +239.9 ps (``slot_q[36]`` from ``req_data[42]``). The shift paths run from one scan flop's ``QN`` to the next one's ``SI``, with at least +253 ps of setup slack in ``func`` and +5,753 ps in ``shift``. The stage times setup and hold at each repaired end at SS and FF in ``func`` before and after the ECO, by class, and the four sessions give the design's worst setup at SS after it, which must stay positive.

Clock tree, drop and the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No clock net is touched, so the tree and its insertion delay stay as they are. The insertion delay is measured again at every corner on the ECO's database, as on the routed design. A ``BUFx2`` draws a few microwatts at the sustained workload, and the static drop is measured by sign-off on the ECO's database. The decap cells taken out around the sinks are put back where they fit.

The page-boundary change is made on the base after its hold ECO, by the same ECO stage script as before. Its ``[frozen]`` table starts from the base's final DEF, which is now the hold ECO's, so ``eco_cells`` counts the cells that the change adds or moves against the base that you are given, and the hold ECO's cells on the base are not among them. The change moves ends that it does not own: in run 18 it restitched scan paths through its new flops and loaded bank write nets, and 229 ends lost more than 1 ps against the base (``u_walker.u_fetch.g_slot[1].beat_q[480]`` from +20.4 to +15.9 ps). The revision therefore gets the same rounds after the change's stage, in its own results folder, with the same target of 7 ps. Their cells are part of the revision and count in ``eco_cells``, whose miss is already listed (``signoff/pending``).

The 1.1 GHz grade reads +6.4 ps at FF (+6.36 ps on ``u_emitter.u_staging.skid_valid_q``), which meets the 6 ps margin but lies under the stage's own 7 ps. Its layout and views are kept byte for byte as released, so the stage is not run on it.
