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
     - None within the plan. Chains hold up to 2,000 flops, which doubles the shift time, and the figure stands as missed.
     - floorplan check, run 02
   * - I2
     - The synthesized count is 88,281 cells against about 50,000. Four lanes save only 11,000 cells and lose the inline beat rate.
     - minor
     - ``NUM_LANES`` stays at 8, and the count stands as missed. It is within the sign-off size limit.
     - run 01
   * - I3
     - Fed only at the chip's points 50 um apart, the plan's mesh of 1.6 um M8 and M9 straps on a 20 um pitch drops 4.3% on VDD and 5.4% on VSS, because M9 has 0.4 ohm a square.
     - serious
     - Straps of 1.8 um for each rail every 10 um, and feed rows centred on the block. The drop is 2.5% on VDD and 1.8% on VSS.
     - ir check, run 06
   * - I4
     - With the dense mesh, the builder's bank write select keeps 92 ps of setup slack against the 150 ps that the page-boundary change needs, because the mesh's via stacks take M6 and M7 tracks on the way to the far banks.
     - serious
     - None yet. The figure is listed, and the change must close it on the frozen layout or lengthen the select by a stage.
     - builder slack report, run 06
