Run 12: the revision's insertion delay at TT and its rates on mixed objects
===========================================================================

Run 11 left two of the revision's figures unmeasured: its insertion delay at TT, since the ECO stage times only the slow and fast corners, and its inline beat and scalar field rates on objects that carry crossing references, since the base's rate runs hold no references. Both are now measured, and one whole ``make signoff`` of commit ``55589ca`` from a clean checkout repeats run 11 with them.

Insertion delay at every corner
-------------------------------

``make check-final-eco`` now opens the routed revision in a session of its own with the slow, typical and fast corners, reads the revision's extracted parasitics for each, writes the arrival at every sink of ``core_clk`` (``flow/insertion.tcl``) and holds the largest to 350 ps, as the base's final report does. The revision's 48 new flops are among the 26,874 registers:

::

   check_insertion: slow: 26874 registers and 18 SRAM clock pins, largest insertion delay 339.1 ps at u_walker.u_fetch.g_slot[15].beat_q[275]$_DFF_P_/CLK
   check_insertion: typ: 26874 registers and 18 SRAM clock pins, largest insertion delay 265.4 ps at u_walker.u_fetch.event_descend_q$_DFF_P_/CLK
   check_insertion: fast: 26874 registers and 18 SRAM clock pins, largest insertion delay 227.4 ps at u_walker.u_fetch.free_q[8]$_DFF_P_/CLK
   check_insertion: ok, largest insertion delay 339.1 ps, limit 350 ps

These equal the base's figures at all three corners, because the new flops joined existing leaves and the tree's buffers were not touched.

Rates on mixed objects
----------------------

Run ``page_rate`` of the revision's bench now also sends four-beat objects of fixed64 fields that carry references. The figures it checks are derived in Interface, Page-boundary revision, from the busiest of the staging buffer, the descriptor writes, the lanes, the fabric and the schema table, and hold within 1%. Before measuring, the run checks that the model gives every pooled object the beats and descriptors of the derivation.

.. list-table::
   :header-rows: 1

   * - Workload
     - Limited by
     - Derived, beats and fields per kcycle
     - Measured
   * - A reference in each of four rows, crossing 0, 1, 0 and 3 boundaries
     - descriptor writes, 8 an object
     - 500, 3,000
     - 500, 3,000
   * - One reference in the last row, crossing 0, 1 or 3 boundaries
     - staging beats, 5 an object
     - 1,000, 6,000
     - 998, 5,985

The second workload runs 0.2% under its figure. Taken one crossing count at a time, it gives 1,000 beats per kcycle with 0 or 1 boundaries, 998 with 2 and 994 with 3. While the head holds a split of three or more pieces, a span that closes behind it can find the builder's three-entry queue full, and the aligner then stops the staging writes for a cycle. The specification states the rate within 1%, and the documents give the shortfall.

The check was seen to fail: with the pieces left out of the derived descriptor count, the first workload was expected at 1,000 beats per kcycle and the run ended ``BENCH FAIL`` at 500. Built for the base revision (``-DCOWES_PAGE_SPLIT=0``), the first workload ties four resources at four cycles an object and runs 1.2% under the derived figure, so the run fails there too. That case is listed under Verification, Known weaknesses, since the derivation is an upper bound where resources tie.

The cell goal
-------------

No fourth layout of the change was made. To see where the change's cells go, its module was cut into four parts, each synthesized alone by the change's synthesis script for area at a 3 ns clock:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Output stage: the 115 changed bank write bits (zeroed span and offset, page select, high page flip, piece length, last flag)
     - 126
   * - Boundary test on the head entry, with its early head select, end offset and first piece length
     - 111
   * - Count of the high page bits' trailing ones, and their flip once the 21-bit page wraps
     - 84
   * - Split flag, page and piece counters, carry and their 48 flops
     - 210

Together they come to 531 cells, against 537 for the whole change synthesized so in run 11. The output stage and the 48 flops alone take 174 cells, and run 11's placement added 137 repair buffers, so the goal of 400 would leave under 90 cells for the boundary test, the page carry and both counters, which take 357 here. Trials that mapped the change onto the spare gates' functions (inverter, NAND2, NOR2, AO22, XOR2 and buffer only) raised the count from 637 to 683 cells at the change's own constraints, of which 200 are of a spare's function, against 96 spares by the builder. The goal stays missed and listed in ``signoff/pending``.

Whole sign-off run
------------------

``make signoff`` ran once on a fresh clone of commit ``55589ca`` with an empty build folder, on 8 threads, alone on the machine, in 89 minutes: 212 s to rebuild the base to GDS, 36 minutes for the base's sign-off command and 42 minutes for the revision's. The base's routed DEF is byte for byte that of runs 08 and 11 (md5 ``1860fd92``), and the revision's that of run 11 (md5 ``adea16d1``). Every step passed:

::

   17 passed, 0 failed
   signoff: cowes_ser: SIGNOFF PASS cowes_ser: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   signoff: cowes_ser_eco: SIGNOFF OPEN cowes_ser_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, record

Every figure that either sign-off command recorded equals run 11's, so ``runs/signoff.csv`` is unchanged. The revision's only open item is still its cell goal:

::

   OPEN  goals        5 of 6 items passed, 0 s
           fail eco_cells: 747 (at most 400)
   PASS  mutants      2 of 2 items passed, 336 s
   PASS  frozen       6 of 6 items passed, 403 s

The revision's bench, with the new measurements, passed in the bench, coverage and mutant checks, and ``page_rate`` printed:

::

   [22571] page_rate: 500 inline beats, 3000 scalar fields, 1000 descriptors and 500 references per kcycle, expected 500.0 beats and 3000.0 fields
   [28254] page_rate: 998 inline beats, 5985 scalar fields, 671 descriptors and 200 references per kcycle, expected 1000.0 beats and 6000.0 fields

Not run
-------

``signoff run --release`` was not run on either revision of commit ``55589ca``. The base's release run of commit ``70726c6`` (run 11) stands, since its scripts, settings, inputs and database are unchanged, and the revision's cell goal is open.
