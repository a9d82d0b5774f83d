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

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the 100 MHz tester clock and ``scan_en`` is 1. There are 16 scan chains: chain 15 on ``ring_clk`` and chains 0 to 14 on ``core_clk``, balanced and stitched by location after the first global placement. The plan's limit of 1,000 flops a chain cannot hold the 27,566 flops of the design, so chains hold up to 2,000 and the figure stands as missed (Design review, case I1). Scan flops are ``SDFHx1``, which has only QN, so chains invert. The reset synchronizers stay out of the chains. Clock gates are ``ICGx1`` with SE tied to ``scan_en``.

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

A request for an unnested one-beat object must give its first descriptor within 13 cycles, fabric latency excluded: three cycles to the struct read (request register, schema read, address register), three from the R beat to the group (port register, field extract, sizing) and six from the group to ``desc_valid`` (lane encode, two aligner stages, staging write, builder with bank bypass, output register). That leaves one cycle of margin.

Floorplan
---------

Utilization is the area of standard cells and macros over the core area, the figure that OpenROAD and sign-off report. The macros take 20,269 um2. The core is sized from the synthesized standard-cell area plus 30% for scan, clock tree, timing repair and hold repair (the first routed design grew it by 30%), at 52% and 3:2 with the long edges north and south; the die adds a 2 um margin. The run records give the figures of each synthesis.

Channel widths come from net counts. The vertical layers M3, M5 and M7 give about 64 tracks per um, of which about 60% are usable, so a channel needs one um for every 38 nets that cross a horizontal cut through it. A descriptor bank pair facing one channel sends 534 nets through it (two 128-bit write buses, two read buses and control), which needs about 14 um. The staging block shares one 512-bit write bus between its two banks and reads through a mux below them, so a cut through its channel carries about 1,040 nets and needs about 27 um.

The eight descriptor banks (16.72 by 84 um each) form a block at the east end, in two rows of two facing pairs with the builder in their channels. The four staging macros (33.25 by 46.8 um) sit at the south centre, the even bank above the odd one, each a pair side by side, under the aligner. The schema and length-store macros sit in the north band beside the walker. Macros are R0 or MY only, because their M4 pins need horizontal access, and each pin edge faces its channel.

Pins follow the data. The AXI4 master is on the north edge, with ``m_axi_rdata`` in bit order across it to match the field extract. The AXI4 slave and the descriptor stream are on the south edge, with ``s_axi_rdata`` under the staging read mux and ``desc_*`` beside the banks. Requests, ring, clocks, resets and scan are on the west edge.

Power and clock plan
--------------------

Standard-cell rails are on M1 and M2, straps on M5 over the rows and over every macro to reach its M4 supply pins, and a mesh on M8 and M9 that only power uses (1.8 um straps of each rail every 10 um, because M9 is thin and the chip feeds it only at points). Signals route on M1 to M7. The via stacks from M5 to M8 are held to seven cuts in height, because a stack as tall as the M8 strap leaves an M6 pad wider than the 640 nm that M6 allows.

The static drop limit is 3% of the supply on each rail, with 1.2 mW for each 256x128 macro and 0.8 mW for every other macro added to the workload's power. The drop is computed with feed points only where the chip grid reaches the block's M9 straps, 50 um apart on each rail as Integration states, with the VSS points offset by half a pitch from the VDD points. ``scripts/feed_points.py`` writes them from the final DEF into ``signoff/cowes_ser_feed.toml``, and ``make check-feed`` fails when that file no longer matches the straps.

The ``core_clk`` tree is fed from the west edge at mid-height. Its insertion delay to every sink, the SRAM clock pins included, is at most 350 ps at SS, TT and FF, which the final report measures at each corner. The SRAM clock pins are taken from the register tree about 40 ps ahead of the registers that write them, because a scan flop's clock-to-output at FF is 18 to 25 ps short of the 50 ps macro hold plus 8 ps of uncertainty. Clock buffers may be SLVT, but SLVT cells stay at or below 35% of all cells.

Size
----

``NUM_LANES`` is planned at 8 and may be set from 4 to 8 after the first synthesis, to bring the synthesized count nearest 50,000 cells. The field rate follows it. The inline beat rate does not: a lane emits at most 12 bytes, so fewer than 6 lanes cannot fill a beat a cycle from scalar fields. The run records give the count by unit.

.. list-table:: Budget before the first synthesis
   :header-rows: 1

   * - Unit
     - Cells
   * - Request intake, schema table, ring node and crossing
     - 3,000
   * - Walker (fetch and sizing)
     - 11,000
   * - Encoder lanes (8)
     - 12,000
   * - Byte aligner
     - 16,000
   * - Staging buffer and AXI slave
     - 3,000
   * - Descriptor builder and banks
     - 4,000
   * - Clock gates, reset pipeline
     - 1,000

Hold repair, the clock tree and timing repair come on top at layout, about 5,000 cells.

Page-boundary change
--------------------

A later functional change splits a reference that crosses a 4 KB page boundary into page-bounded descriptors. It touches only the builder's reference stage and bank write select. To fit within 400 cells on the frozen layout, the builder registers each reference's address and length one cycle before the bank write, and that stage keeps at least 300 ps of setup slack at SS and the write select 150 ps. Every layout stage from the clock tree on reports both slacks.

Eight clusters of 24 spare gates (4 ``INVx1``, 5 ``NAND2x1``, 5 ``NOR2x1``, 4 ``AO22x1``, 3 ``XOR2x1`` and 3 ``BUFx2``, inputs tied low) are placed with the scan chains after the first global placement. Four sit among the builder's cells, one for each quarter of them by height, and four in the channels between facing descriptor banks. They are kept from repair and sizing, so the change can use them without moving other cells.
