Run 20: every issued R beat taken, and the four levels laid out again
=====================================================================

The locked testbench gained a check in its fabric model: the run fails when ``m_axi_rready`` is low while the fabric offers an R beat. The ``stalls`` run gained two phases, inline byte fields read while the DMA holds ``s_axi_rready`` low and while it issues no staging read. On the RTL of release 1.2 the ``strings`` and ``stalls`` runs failed it, and so did the revision's ``page_split`` run:

::

   BENCH FAIL fabric: m_axi_rready low with the R beat of the read at 00007f3c59032840 offered (cycle 6275)    strings
   BENCH FAIL fabric: m_axi_rready low with the R beat of the read at 00007f3c5901b580 offered (cycle 10233)   stalls
   BENCH FAIL fabric: m_axi_rready low with the R beat of the read at 00007f3c59030640 offered (cycle 7690)    page_split

Cause
-----

The read master loaded an inline data burst with only a check of its tracking queue. Its beats go through the two-entry R buffer to the aligner, and ``m_axi_rready`` falls once that buffer is full. The aligner stopped whenever the DMA stopped: at a full staging buffer, and while the staging bank of a DMA read that waited on ``s_axi_rready`` was closed to writes, which let the three write slots fill. Two further stops showed once those were mended. A span limit at a beat end left the aligner a one-cycle hold before the next chunk (``strings`` at cycle 4093, at beat 127), and in the revision a split of 301 pieces held the builder, and with it the aligner, while an inline field's beats arrived behind it (``page_split``).

Fix
---

The plan's section on inline data reads (Plan, Streams between walker and emitter) gives the rules and their sizes:

- The aligner counts the free staging beats ahead of its write beat, and the master issues a data burst only while that count covers the beats in flight plus 28, at most 48 beats are in flight, and every descriptor bank has 80 entries free.
- A staging bank is closed to writes only while the head read can expect room in the return registers and at most one write slot is in use.
- While inline bytes are due, a descriptor bank with a write waiting in its buffer offers no read from its macro.
- The aligner writes the first beat of a chunk in the same cycle as the span that a beat-end limit left open.
- The revision's builder counts the references that cross a page from the aligner's intake to their last piece, and the master holds data reads while one is owed.

A reader with only the statement of work and those sections reviewed the change (Design review, Inline data reads). Two of the cases found, a DMA that drains one descriptor bank every cycle and one that reads one staging bank every cycle, stopped the aligner and were mended before the layouts (D1 and D2). No run of the locked testbench makes either case. After this run, a directed bench (``make drain-bench``) made both: each passes on the mended RTL and fails without its mend, with ``m_axi_rready`` low for 124 and 29 cycles in a row.

Every run of the testbench passes on both revisions with unchanged figures. The runs with random stimulus passed with seeds 1 to 11 (``strings``, ``stalls``, ``nested``, ``errors``, ``workload``) and the revision's ``page_split`` with seeds 1 to 6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 RTL
     - Mended RTL (``1276d35``)
   * - ``strings``, ``stalls``, ``page_split``
     - fail the R-channel check
     - pass
   * - ``inline_beats_per_kcycle``
     - 1,000
     - 1,000
   * - ``references_per_kcycle``
     - 1,000
     - 1,000
   * - ``scalar_fields_per_kcycle``
     - 8,000
     - 8,000
   * - ``first_descriptor_cycles``
     - 12
     - 12
   * - ``root_read_cycles``
     - 6
     - 6
   * - Revision's mixed objects, beats and fields per kcycle
     - 500 and 3,000, 998 and 5,985
     - 500 and 3,000, 998 and 5,985

Layouts
-------

Every level was laid out again from the mended RTL in one build that started empty, the base, the grade and the derivative side by side on 8 threads each, from commit ``1276d35``. The layout scripts are those of release 1.2. The flow's own timing of the routed designs, before the hold margin ECO:

.. list-table:: The flow's final report of each routed design, and the global route
   :header-rows: 1

   * - Figure
     - Base
     - 1.1 GHz grade, at 909 ps
     - Derivative
   * - Setup at SS, ``func``
     - +28.8 ps
     - +10.2 ps
     - +32.3 ps
   * - Hold at FF
     - +2.2 ps
     - +9.8 ps
     - +9.9 ps
   * - Hold cells
     - 7,259
     - 7,618
     - 7,180
   * - Global route overflow (tracks), before release 1.2's layouts
     - 95 (84 on M6), 36
     - 48 (36 on M6), 86
     - 317 (208 on M6), 106
   * - Router violations
     - 0
     - 0
     - 0
   * - Routed DEF (MD5)
     - ``8a79d831``
     - ``1c06a3d6``
     - ``dfa9d7f6``

The derivative's routed design leaves no end under 7 ps at FF, so its hold margin ECO added nothing. On the base it added 139 delay cells in two rounds, 136 on shift paths and 3 on register paths, 0.4 um from their sinks on average. The stage first stopped on the derivative, because a design without delay cells wrote no stage log and the GDS merge found no log folder. The stage now makes that folder (commit ``452faa5``).

The global route ends 95 tracks over the adjusted capacity on the base (36 in run 08), 48 on the grade (86) and 317 on the derivative (106), each mostly on M6 in the M5 strap columns, and every detailed route ends with no violation. At placement the base's channel between the length stores ``g_store[2]`` and ``g_store[3]`` carries 110 nets in 2.82 um where the channel rule allows 108, because placement repair splits three of the write data nets that the pair shares. The grade's pair ``g_store[0]`` and ``g_store[1]`` carries 109 nets (111 in run 14). Both misses are listed in ``signoff/pending`` (``channels``, ``grade_channels``) and CI judges the two levels' other floorplan checks.

The picture shows the base's routed design of this run, drawn at the scale of the README's.

.. image:: images/20_final_base.png

The revision
------------

The netlist change gained the builder's page-crossing counter, whose ports sit on the D pins of the aligner's intake registers, because no routed net simulates as ``grp_valid``. Its first layout read -1.6 ps of setup at SS on the path from the staging buffer's ``clear_beat_q[3]`` into the aligner's ``dat_ready_q``: the aligner's ``span_valid`` reached the change about 630 ps after the edge, where its synthesis constraint said 540 ps, and synthesis left it four gates from the queue test. With 640 ps in the constraint the routed revision reads +15.0 ps at SS:

::

   eco: cells: 775 added (612 logic, 51 flops, 112 from repair), 0 moved
   eco: timing routed: slow design setup -2.0 ps, hold 26.3 ps      (the router's timing; -22.4 ps before)
   hold-eco: round 1 leaves 0 endpoints under 7 ps                  (4 delay cells)

The hold rounds after the change put 4 delay cells in front of the 4 ends under 7 ps at FF, so ``eco_cells`` is 779 against 400, where it was 816 on release 1.2's repaired base. The 51 new flops, three more than before for the counter, sit on 14 free-running leaves of ``core_clk``, and their clock pins see at most 29.6 ps of slew at SS, within the base's 36.2 ps. The builder keeps 140.1 ps on the reference stage and 52.6 ps on the write select at SS after the change, against 529.3 and 255.7 ps on the base in the same report. The routed revision is proved equal to its patched RTL (``make equiv-eco``), and every scan chain shifts through its netlist.

Sign-off
--------

Each level's sign-off command ran with ``--record`` on this build. The base's first run stopped on its ``rebuilt`` check, because the views were written after it began, and its second ran at commit ``c81a21f``, which holds run 20's views, beside the project's own checks of the other levels, the revision's layout stage and the first steps of the local CI run. Three sign-off runs started beside another were stopped by a memory guard of the session, because the machine's 48 GB did not hold both: the derivative's beside the base's first run, the grade's beside the derivative's and the CI's early sign-off, and the revision's beside the derivative's. The derivative's then ran to its end beside the local CI run, and the grade's and the revision's ran side by side with the sign-off command limited to 3 cores each (``SIGNOFF_JOBS=3``, commit ``cb68bae``).

::

   SIGNOFF PASS cowes_ser: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cowes_ser_u60: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cowes_ser_1100: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF OPEN cowes_ser_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, record

.. list-table:: Sign-off figures of run 20, with release 1.2's in brackets (runs 18 and 19)
   :header-rows: 1

   * - Figure
     - Base
     - Revision
     - 1.1 GHz grade
     - Derivative
   * - Setup at SS, ``func``
     - +17.2 ps (+46.7)
     - +15.0 ps (+32.2)
     - +25.3 ps (+21.1)
     - +44.1 ps (+31.4)
   * - Hold at FF, both modes
     - +7.0 ps (+7.0)
     - +7.0 ps (+7.0)
     - +7.8 ps (+6.4)
     - +7.1 ps (+7.3)
   * - Hold at SS
     - +30.4 ps (+21.5)
     - +30.4 ps (+21.7)
     - +33.8 ps (+19.8)
     - +34.7 ps (+18.7)
   * - Static drop, VDD and VSS (estimate)
     - 2.49% and 1.76% (2.47%, 1.74%)
     - 2.49% VDD, 1.76% VSS (2.48%, 1.74%)
     - 2.64% VDD, 1.86% VSS (2.65%, 1.87%)
     - 2.00% and 2.71% (1.99%, 2.71%)
   * - Clock skew, clock pin slew, port skew
     - 46.5, 26.8, 32.0 ps (47.4, 26.8, 28.0)
     - 47.4, 26.8, 32.6 ps (47.4, 26.8, 27.9)
     - 51.7, 33.3, 35.1 ps (49.2, 27.4, 32.0)
     - 54.1, 27.1, 35.0 ps (69.5, 28.0, 38.1)
   * - Power on the sustained workload (estimate)
     - 112.9 mW (110.2)
     - 113.1 mW (110.4)
     - 119.4 mW (119.7)
     - 111.0 mW (110.8)
   * - Placed cells
     - 113,625 (109,678)
     - 114,404 (110,425)
     - 113,371 (112,749)
     - 112,987 (109,842)

Setup at SS fell by 29.5 ps on the base. Its worst path runs from the ``req_valid`` port, with its 550 ps budget, into the clock gate of request slot 3 (+17.2 ps), logic that the mend does not change. The derivative's worst path runs from a descriptor bank's ``ram_count_q`` through the output's bank grant into another bank's ``total_q`` (+44.1 ps), and passes the new test of the bank's read offer. The base's SLVT share rose from 5.5% to 19.7% and the grade's from 9.8% to 11.7%, under 35%. The insertion delay of ``core_clk`` stays under 350 ps at every sink and corner: 343.2 ps at SS on the base, 344.3 on the revision, 341.9 on the grade and 349.4 on the derivative. The timing models read back within 0.64, 0.63 and 0.76 ps at SS on the base, the grade and the derivative. Every routed netlist is proved equal to its RTL (``make equiv-final``, ``make equiv-eco``), and every scan chain shifts through it.

Local CI ran on commit ``a7e7668`` in a clean clone with an empty HOME: 12 of 13 steps passed. The grade's early sign-off was stopped by the session's memory guard, whose pattern matched its command line too, so that step gave no verdict. Run again in the same clone, it gave SIGNOFF PARTIAL with its placement check passed, which CI accepts.

The grade's and the revision's runs, on 3 cores each, had not ended after about two hours, because their constraint and exception checks ran one mode at a time, and they were stopped with the session. Each was then run again alone on all cores to its end, the grade's at commit ``9292bc9`` in 55 minutes beside the second build below, the revision's at commit ``4b59e54`` in 61 minutes beside the local CI run. The revision's only open item is its cell goal (779 against 400, listed). Its run printed the listed reason from the patched copy's pending list, which ``make eco-source`` had copied before the list was updated for run 20, so it named release 1.2's 816 cells. ``make signoff-eco-run`` now copies the list with the configurations (commit ``3acc017``).

Second build
------------

A clone of commit ``9292bc9`` with an empty build folder made ``make final``, ``grade-final``, ``u60-final``, ``eco-synth`` and ``eco-layout`` on 8 threads, beside the two sign-off runs. Every routed design came out byte for byte as in the first build:

::

   8a79d831  base, routed               d8dc7251  base, after the hold margin ECO (137 + 2 delay cells)
   1c06a3d6  1.1 GHz grade              dfa9d7f6  derivative
   d61bcc10  page-boundary revision (775 cells added by the change's stage, 4 by the hold rounds)

The base took 27 minutes to its final design, the grade 6, the derivative 13 and the revision 20.

Release runs
------------

After the recorded runs, ``signoff run --release`` ran on the same layouts, one level at a time. The lock, rebuilt and record checks passed on each, the last holding every main figure within 2% of ``runs/signoff.csv``:

::

   SIGNOFF PASS cowes_ser: 31 passed; not applicable: frozen, antenna, levels          (commit 978e108, 51 minutes)
   SIGNOFF PASS cowes_ser_1100: 31 passed; not applicable: frozen, antenna, levels     (commit ace6340, 48 minutes)
   SIGNOFF PASS cowes_ser_u60: 31 passed; not applicable: frozen, antenna, levels      (commit ace6340, 40 minutes)

A first release run of the grade, started while the base's was in its constraint checks, was stopped by the kernel's out-of-memory killer when the two used the machine's 48 GB, and was run again alone.

Not run
-------

The whole ``make signoff`` from a clean checkout did not run. The steps ran one by one in this build, and the sign-off runs are listed above with what ran beside them. The second build made the layouts only, and no check ran on it.
