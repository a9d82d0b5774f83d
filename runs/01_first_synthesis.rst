Run 01: first synthesis
=======================

The whole RTL at commit ``d14b0c2`` was synthesized at the target clock of 1.0 GHz with the slow corner of RVT and LVT, flops kept by name and polarity, and only flops that have a scan twin. It was run again with ``NUM_LANES`` set to 4 to see how far the lane count moves the size.

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - Cells
     - Registers
     - Area, cells and macros (um2)
   * - 8
     - 88,281
     - 27,135
     - 34,499
   * - 4
     - 77,363
     - 26,059
     - 33,118

Neither setting comes near the planned 50,000 cells. The registers dominate, and they hardly depend on the lane count:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - Fetch unit (16-beat struct pool, object queue, read master, row FIFO)
     - 14,577
   * - Staging buffer (three write slots, held bits, R output and skid)
     - 2,789
   * - Aligner
     - 2,772
   * - Descriptor banks (eight two-entry write buffers)
     - 2,352
   * - Sizing unit and length stack
     - 2,535
   * - Ring FIFO, intake, builder, output and the rest
     - 2,110

The struct pool holds 16 beats because the four-beat rate workload keeps about 0.8 struct beats a cycle in flight over a fabric latency of 8 cycles. With 12 beats the walker's own test fell to 894 beats per kcycle against the 1,000 that the specification requires.

``NUM_LANES`` stays at 8. Four lanes give 36 bytes a cycle on fixed64 fields, below one 64-byte beat, so the inline beat rate would have to come from inline byte fields, which cost a fabric round trip each. The cell count is therefore over the plan by 76%, within the 150,000 that the sign-off size check allows.

The 27,135 registers do not fit 15 core chains of 1,000 flops. The chain limit in the flow was raised to 2,000, and the plan's figure is listed as missed.
