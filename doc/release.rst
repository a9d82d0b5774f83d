Release record
==============

Cowes-SER has been released three times. Release 1.0 holds two revisions of one frozen layout, the base revision ``cowes_ser`` and the page-boundary revision ``cowes_ser_eco``. Release 1.1 adds the 1.1 GHz grade ``cowes_ser_1100``, and release 1.2 the compact derivative ``cowes_ser_u60``. A release is declared at a commit whose ``make signoff`` from a clean checkout is a numbered run in ``runs/``, and release 1.2 is the one in force.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - ``make signoff``
     - Level added
     - Verdicts
     - ``signoff run --release``
   * - 1.0
     - ``70726c6``
     - run 11, repeated by run 12 at ``55589ca``
     - base and page-boundary revision
     - base PASS, revision OPEN
     - base at ``70726c6``, SIGNOFF PASS with 30 checks passed (run 11)
   * - 1.1
     - ``5d9b326``
     - run 16
     - 1.1 GHz grade
     - grade PASS, base PASS, revision OPEN
     - grade at ``5d9b326``, SIGNOFF PASS with 31 checks passed, after run 16
   * - 1.2
     - ``4ec95bd``
     - run 18
     - compact derivative
     - derivative PASS, base PASS, revision OPEN, grade PASS
     - derivative at ``d7fe1ca`` and at ``515346f``, SIGNOFF PASS with 31 checks passed each time

Release 1.0
-----------

Release 1.0 is declared at commit ``70726c6``, whose ``make signoff`` from a clean checkout is run 11. It holds two revisions of one layout. The base revision gives **SIGNOFF PASS**. The page-boundary revision is made on the routed base by a scripted ECO and gives SIGNOFF OPEN, so it is not signed off. Every one of its checks passes except its cell goal, which is listed in ``signoff/pending`` with its figure and cause. The revision adds 747 cells against the 400 that the change may add or move, after three versions of the change, and a fourth version tried at the ECO stage gave 936 (run 13). The base's own listed miss is its global route, which ends 36 tracks over the adjusted capacity.

Run 12 is the same whole run at commit ``55589ca``. It gives both verdicts again on byte-identical layouts, and it adds the revision's insertion delay at TT and its rates on objects that mix inline fields with crossing references. Run 13 is a trial of the ECO stage alone.

``signoff run --release`` ran on the base revision at commit ``70726c6`` (run 11) and gave SIGNOFF PASS with 30 checks passed.

Release 1.1
-----------

Release 1.1 adds the speed grade ``cowes_ser_1100``, which is the base revision closed with ``core_clk`` at 909 ps for the chip's DDR5-8800 part. It keeps the base's RTL, ports, pin order, die, macro places and power grid. Release 1.1 is declared at commit ``5d9b326``, whose ``make signoff`` from a clean checkout is run 16. The grade gives **SIGNOFF PASS**, and the base and the page-boundary revision rebuild byte for byte and give release 1.0's verdicts (PASS and OPEN).

``signoff run --release`` on the grade, at that commit's layout, gave SIGNOFF PASS with 31 checks passed, among them the lock and record checks. Later commits changed only documents, run records and ``runs/signoff.csv``.

Release 1.2
-----------

Release 1.2 adds the compact derivative ``cowes_ser_u60``, which is the base revision at 60% utilization in a die of 67,618 um2. It is declared at commit ``4ec95bd``, whose ``make signoff`` from a clean checkout is run 18. The derivative gives **SIGNOFF PASS**. The base, the page-boundary revision and the grade rebuild byte for byte, with routed DEFs ``1860fd92``, ``adea16d1`` and ``f75854a7``, and give their release verdicts (PASS, OPEN and PASS). The derivative's global route ends 106 tracks over the adjusted capacity, which is listed in ``signoff/pending``.

``signoff run --release`` on the derivative gave SIGNOFF PASS with 31 checks passed, among them the lock, rebuilt and record checks. It ran at commit ``d7fe1ca`` on the same layout (DEF ``e099c4c7``), and again at commit ``515346f`` after run 18. Later commits add the full proof of each routed netlist (``make equiv-final``, on run 18's layouts), documents and run records, and after them the mended RTL (Mended read master, after release 1.2).

Hold margin ECO, after release 1.2
----------------------------------

Release 1.2 left +0.8 ps of hold at FF on the base, +0.9 ps on the page-boundary revision and +5.6 ps on the derivative at sign-off, where the integration notes ask you to leave 6 ps at the top. The hold margin ECO (``make hold-eco``, doc/plan.rst, Hold margin ECO) now follows the route of the base and the derivative, on their routed databases, and the page-boundary change is made on the repaired base. Run 19 recorded it: the base got 112 delay cells and the derivative one, with every routed cell, pin, macro and clock net in place, and the stage's timing, which gives sign-off's figures, read +7.0 ps at FF on the base and the revision and +7.3 ps on the derivative, in both modes. Sign-off of the repaired base and of the derivative read the same hold, with SIGNOFF PASS on each. The routed designs that the flow wrote before the ECO were unchanged (DEFs ``1860fd92`` and ``e099c4c7``), and the grade was not changed. The revision made on the repaired base added 816 cells, where it had added 747. Release 1.3 was not declared on these layouts, because the whole ``make signoff`` of the four levels with them did not run.

Mended read master, after release 1.2
-------------------------------------

The mended RTL (commit ``1276d35``) takes every R beat of the reads that the AXI4 read master has issued, so ``m_axi_rready`` is high whenever the fabric offers a beat. The locked testbench gained a check for this, which the ``strings``, ``stalls`` and ``page_split`` runs failed on the RTL of release 1.2. On the mended RTL every run passes on both revisions, with the rates of release 1.2. Run 20 laid out all four levels again from the mended RTL, with the layout scripts of release 1.2 and two flow commits (``452faa5`` and ``bd89d06``), and ran the sign-off command on each of them. The base, the 1.1 GHz grade and the compact derivative give SIGNOFF PASS, each with 30 checks passed. The page-boundary revision gives SIGNOFF OPEN with 28 checks passed, its cell goal being the only open item. The steps ran one by one in one build that started empty, and a second build from a clean checkout at commit ``9292bc9`` rebuilt the four routed designs byte for byte. ``signoff run --release`` on these layouts gave SIGNOFF PASS with 31 checks passed on each of the base, the grade and the derivative, among them the lock, rebuilt and record checks. No whole ``make signoff`` ran on the mended RTL, so release 1.3 is not declared, and release 1.2 stays in force. The layouts of runs 08 to 20 no longer describe the delivered block.

Inline data flag, after release 1.2
-----------------------------------

On the RTL of run 20 a descriptor stall of k cycles could cost up to k + 25 cycles in a workload without inline data, because the staging buffer let two waiting writes go before a DMA read whatever the aligner carried. In the RTL of commit ``192f3a8`` the staging buffer and the descriptor banks let their writes go first only while an inline byte field is in flight, and the read master loads a field's first read only once that flag is in force (doc/plan.rst, Streams between walker and emitter). Every stall of the directed stall run now costs exactly its length on both revisions at 8 and 4 lanes, every run of the locked bench passes with the rates of run 20, and the directed D1 and D2 runs pass. Run 21 laid out all four levels again from this RTL with the layout scripts of run 20 and ran the sign-off command on each level alone. The base, the 1.1 GHz grade and the compact derivative give SIGNOFF PASS, each with 30 checks passed, the derivative after a clock gate lift on its routed database. The page-boundary revision gives SIGNOFF OPEN with 28 checks passed, its cell goal being the only open item. No whole ``make signoff`` and no ``signoff run --release`` ran on these layouts, so release 1.3 is not declared, and release 1.2 stays in force. The figures of this record that describe the block are run 21's unless they name another run.

Frozen base
-----------

The base revision's layout scripts, settings and inputs are those of release 1.2, frozen at commit ``5c06de1``, with three flow commits since. One makes the hold margin ECO's log folder before the GDS merge (``452faa5``), the second times ``span_valid`` at 640 ps in the synthesis of the revision's netlist change (``bd89d06``), and the third adds the clock gate lift, which only the derivative runs (``babf17b``). The RTL of the base is now that of commit ``192f3a8``, with the inline data flag, and the grade and the derivative use it unchanged. ``make final`` adds the hold margin ECO after the routed design, and ``build/cowes_ser/final/`` holds the ECO's database. Run 21's routed DEFs are ``00dfc306`` for the base (``901d518f`` after the hold margin ECO), ``c16d4979`` for the revision, ``80826360`` for the derivative (``9c9e15bf`` after the clock gate lift and 15 delay cells of the hold margin ECO), and ``605e39c1`` for the grade. A second build into an empty folder rebuilt the first build's four final DEFs byte for byte, the derivative's ``737ba4a9`` from before the clock gate lift among them.

Figures in full
---------------

The README holds the table of targets, with one figure a cell and the run that made it. The table below gives every figure behind those cells. Each comes from run 21, the layouts of the RTL of commit ``192f3a8``, unless it names another run. Run 21 ran the steps one by one, not a whole ``make signoff`` from a clean checkout. Setup is given in the ``func`` mode, and hold after the hold margin ECO on every level but the grade.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base revision
     - Page-boundary revision
     - 1.1 GHz grade, at 909 ps
     - Compact derivative
   * - Core clock, setup
     - 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
     - +54.9 ps at SS, +181.0 ps at TT, +229.6 ps at FF
     - +31.0 ps at SS (+31.0 ps in the hold margin ECO's timing after the change), +180.6 ps at TT, +228.9 ps at FF
     - +30.4 ps at SS (+20.6 ps in the flow's timing), +104.5 ps at TT, +144.4 ps at FF
     - +59.9 ps at SS, +178.5 ps at TT, +229.7 ps at FF
   * - Hold
     - At SS and FF, 8 ps uncertainty
     - +7.0 ps at FF, +29.8 ps at SS, after the hold margin ECO's 217 delay cells (-6.5 ps at FF before them), 5,595 hold cells
     - +7.0 ps at FF, +29.8 ps at SS (+7.0 ps and +29.8 ps in the hold margin ECO's timing), with 15 delay cells from the hold margin ECO's rounds
     - +7.8 ps at FF, +28.6 ps at SS after a repair on the routed wires (+10.1 ps and +25.2 ps in the flow's timing), 6,332 hold cells, no hold margin ECO
     - +7.3 ps at FF, +30.3 ps at SS after a repair on the routed wires, 4,677 hold cells, and 15 delay cells added by the hold margin ECO after the clock gate lift
   * - Inline beats
     - 1,000 per kcycle
     - 1,000
     - 1,000, and 500 or 998 on objects that mix fixed64 fields with crossing references, where their busiest resource allows 500 or 1,000
     - 1,000
     - 1,000
   * - References
     - 1,000 per kcycle
     - 1,000
     - 1,000, and 500 when each reference crosses one boundary
     - 1,000
     - 1,000
   * - Scalar fields
     - At least 8,000 per kcycle
     - 8,000
     - 8,000, and 3,000 or 5,985 on the same mixed objects, where 3,000 or 6,000 are allowed
     - 8,000
     - 8,000
   * - First descriptor
     - At most 13 cycles
     - 12
     - 12
     - 12
     - 12
   * - Core clock insertion delay
     - At most 350 ps, every sink, every corner
     - 331.6 ps at SS, 259.4 ps at TT, 220.1 ps at FF
     - 332.5 ps at SS, 260.1 ps at TT, 220.8 ps at FF
     - 333.9 ps at SS, 260.2 ps at TT, 220.0 ps at FF
     - 333.1 ps at SS, 260.8 ps at TT, 221.9 ps at FF, after the clock gate lift
   * - SLVT share
     - At most 35% of cells
     - 5.9%
     - 6.2%
     - 4.6%
     - 5.6%
   * - Utilization
     - 52%
     - 51.5%
     - 51.6%
     - 51.7%
     - 59.9%, against its own 60%
   * - Outline
     - 3:2, long edges north and south, die at most 78,900 um2
     - Die 343.0 x 230.0 um (78,893 um2), core 338.6 x 225.7 um
     - Unchanged
     - The base's die, core and macro places, held by ``make check-same-floorplan``
     - Die 317.4 x 213.0 um (67,618 um2, against its own limit of 68,400 um2), core 313.1 x 208.7 um
   * - Edges and pin order
     - AXI4 master north, slave and descriptors south, requests and ring west
     - All 1,635 signal pins on their edges, in the order of ``flow/pin_order.tsv``
     - Unchanged, held to ``flow/pin_order.tsv``
     - The base's pins, held to ``flow/pin_order.tsv``
     - All 1,635 signal pins on their edges, in the base's order at the positions of ``flow/pin_order_u60.tsv``
   * - Signal layers
     - M1 to M7, M8 and M9 for power
     - Signals on M2 to M7
     - Unchanged, new nets on M2 to M7
     - Signals on M2 to M7
     - Signals on M2 to M7
   * - Static IR drop
     - At most 3% per rail, fed at 50 um points on M9
     - 2.47% VDD, 1.74% VSS (estimates, typical-only SRAM views)
     - 2.47% VDD, 1.74% VSS (estimates)
     - 2.65% VDD, 1.86% VSS at the grade's own power (estimates)
     - 1.98% VDD, 2.71% VSS at its own power and feed points (estimates)
   * - DRC, router violations, LVS
     - No class of error beyond a stock block's, none
     - None on the 168 of 840 windows that the deck ran, none, pass
     - None on the 168 of 840 windows that the deck ran, none, pass
     - None on the 168 of 840 windows that the deck ran, none, pass
     - None on the 141 of 704 windows that the deck ran, none, pass
   * - Clock skew, clock pin slew, port skew
     - Sign-off's limits
     - 40.2, 26.6, 19.0 ps
     - 40.5, 26.7, 18.6 ps
     - 42.0, 27.2, 23.9 ps
     - 71.1, 28.6, 32.9 ps
   * - Global route
     - No overflow before detailed routing
     - 40 tracks over the adjusted capacity, 39 of them on M6, missed (36 in run 08, 95 in run 20)
     - The base's routes, with 1,338 (and 30 by the hold rounds) nets routed again
     - 60 tracks over the adjusted capacity, 47 of them on M6, missed, against the base's 40 (48 in run 20)
     - 177 tracks over the adjusted capacity, 88 of them on M6, missed (106 in run 17, 317 in run 20). On run 17's layout, grids that left 9 to 77 raised the drop over 3%.
   * - SRAM pin access
     - Every pin routed, no router violation
     - 4,776 signal pins routed, no violation
     - Unchanged
     - 4,776 signal pins, no router violation
     - 4,776 signal pins routed, no violation
   * - Builder slack kept for the page-boundary change
     - 300 ps on the reference stage, 150 ps on the write select, at SS
     - 473.2 ps and 287.5 ps, routed (flow's report)
     - 144.5 ps and 76.2 ps left after the change (ECO stage's report)
     - Not asked of the grade, 377.1 ps and 237.5 ps (flow's report)
     - Not asked of the derivative, 488.2 ps and 266.5 ps (flow's report)
   * - Scan
     - 16 balanced chains, shifted through
     - 15 core chains of 1,789 or 1,790 flops and a ring chain of 738, every chain shifts on the routed netlist
     - Core chains of 1,792 or 1,793 flops, every chain shifts
     - As the base, every chain shifts on the routed netlist
     - As the base, every chain shifts on the routed netlist
   * - Cells
     - Planned size, corrected to the measured count
     - 90,099 after synthesis, 27,584 registers, 111,093 placed
     - 90,783 after synthesis, 27,635 registers, 111,879 placed
     - 91,872 after synthesis, 27,584 registers, 112,102 placed
     - 90,099 after synthesis, 27,584 registers, 109,269 placed
   * - Cells added or moved by the ECO
     - At most 400
     -
     - 786 added and 0 moved, missed. The change's stage added 771 (625 logic, 51 flops, 95 repair buffers, with 8 spare gates used), and the hold margin ECO's rounds 15 delay cells.
     - Does not apply
     - Does not apply
   * - Equivalence with the RTL
     - Proved
     - Routed netlist proved by ``make equiv-final``, and every register, output and macro input proved by sign-off's comparison with the synthesized netlist
     - Proved against the changed RTL by ``make equiv-eco``, and every register, output and macro input proved by sign-off's comparison with the synthesized netlist
     - Proved against the RTL by ``make grade-equiv-final``, and every register, output and macro input proved by sign-off's comparison with the synthesized netlist
     - Proved against the RTL by ``make u60-equiv-final``, and every register, output and macro input proved by sign-off's comparison
   * - Power
     - Sustained workload
     - 110.4 mW (estimate, typical-only SRAM views)
     - 110.6 mW (estimate)
     - 119.1 mW (estimate)
     - 110.1 mW (estimate)
   * - Coverage, mutants
     - 90% of lines and branches
     - 99.88% of lines and 99.04% of branches, mutants 100% and 100% of control
     - 99.71% of lines and 98.68% of branches, mutants 100% and 100% of control
     - As the base
     - As the base

What is closed
--------------

The base design and its flow are closed:

- the specification, the reference model, the full-size RTL with all 18 macros, the testbench and the constraints of both modes
- synthesis, scan insertion and stitching with chains ordered by clock arrival, clock trees, repair with the builder's reserves held, and hold repaired only where it misses
- routing, fill, GDS, and the power grid with its IR drop at the chip's feed points
- the whole sign-off run in both modes at SS, TT and FF
- the project's own checks (scan shift through every chain, the four-state reset run, insertion delay, SLVT share, utilization, pins, pin order and macro orientation, feed points and rates, and channels)
- coverage and mutants in CI, and the freeze of the base revision, whose RTL is frozen again at commit ``192f3a8`` with the inline data flag
- the directed runs of the review's cases D1 and D2 (``make drain-bench``, Verification, Inline data read cases), which pass on the RTL and fail on a copy without each mend
- the descriptor stall run (``make stall-bench``, Verification, Descriptor stall run), in which every stall costs its own length on both revisions at 8 and 4 lanes, and which fails on a copy with the staging buffer's earlier rule

For the page-boundary revision, the changed RTL and bench, the ECO stage on the routed base, and equivalence with the changed RTL are closed. So are the hand-off views of both revisions (``make views``, ``make views-eco``), the integration notes, and whole ``make signoff`` runs of both levels from a clean checkout (runs 11 and 12), in which every step passed.

Release 1.1 closed the following:

- the 1.1 GHz grade on the frozen RTL and the base's floorplan, with its plan (doc/plan.rst, 1.1 GHz speed grade) and review (doc/design_review.rst, G1 to G8)
- the grade's hold, repaired against what sign-off sees (run 15), and its views
- the committed views of the base and the grade, held by sign-off's ``rebuilt`` check
- the read-back of every level's timing models (``make check-models``) and the ring clock's insertion delay on every level
- the ports in the revision's frozen table
- the whole ``make signoff`` of all three levels (run 16)

Release 1.1's review findings are closed as well: the grade's cell of the ECO row, the checksums, and the flat-timing figure, which the integration notes no longer state.

Release 1.2 closed the following:

- the compact derivative's limits, settings, pin file and sign-off configuration, with its plan (doc/plan.rst, Compact derivative) and review (doc/design_review.rst, U1 to U8)
- 18 layouts of its grid and channels, judged at global route and by their static drop (run 17)
- its sign-off alone, with SIGNOFF PASS
- its own checks (scan shift, insertion delay of both clocks, utilization, pins, pin order, feed points, floorplan and channels)
- its views, committed and read back, its integration notes and its placement in CI
- the checksums of every released level's hand-off files (views/README.rst)
- the whole ``make signoff`` of all four levels (run 18), in which every step passed

After run 18, the routed netlist of every level was proved equal to its RTL by the equivalence checker (``make equiv-final``). The proof was added because sign-off's own comparison leaves 41 or 42 compare points of the fetch unit to random simulation.

The mended read master (run 20) closed the following:

- the mend of the read master, the staging buffer and the descriptor banks, and the revision's page-crossing counter, with every run of the locked bench and the directed D1 and D2 runs passing
- the layouts of all four levels from the mended RTL, and their rebuild byte for byte from a clean checkout
- the sign-off command on each level alone: SIGNOFF PASS on the base, the grade and the derivative, and SIGNOFF OPEN on the revision with only its cell goal open
- the proof of each routed netlist, the views, their checksums and read-back, and the integration notes

The inline data flag (run 21) closed the following:

- a descriptor stall that costs its own length with no inline field in flight, and the write-first rules of the staging buffer and the descriptor banks in force from the cycle before an inline field's first AR transfer, with review findings D8 and D9
- the layouts of all four levels from that RTL, and the sign-off command on each level alone: SIGNOFF PASS on the base, the grade and the derivative, and SIGNOFF OPEN on the revision with only its cell goal open
- a second build of every level's routed design, byte for byte, and of the grade's views, byte for byte but for the GDS's dates
- the derivative's clock gate lift on its routed database, which keeps the registers on its port paths inside sign-off's window
- the channel rule at placement on the base and the grade, which run 20 missed by 0.03 and 0.01 um, so CI judges every floorplan check of both levels again
- the proof of each routed netlist, the views, their checksums and read-back, and the integration notes

What is open
------------

**Cells of the page-boundary change.** The revision adds 786 cells against the 400 that the change may add or move (run 21). The change's stage adds 771 of them (625 logic cells, 51 flops and 95 repair buffers, with 8 spare gates used), and the hold margin ECO's rounds after it add 15 delay cells. On run 20's base it added 779, and on the RTL of release 1.2 816 on the base after its hold margin ECO (run 19) and 747 on the routed base (run 11), after layouts with 1,925 (run 09) and 883 (run 10). Synthesized for area at a relaxed clock, the change of release 1.2 still took 537 cells, because each of the 115 changed bank write bits needs a gate of its own and the split keeps 48 bits of state. The page-crossing counter of the mended RTL adds 3 flops to those. Cut into parts and synthesized alone (run 12), the 115 changed bits took 126 cells, and the boundary test, the page carry and the two counters took 357 besides the 48 flops, where the goal would leave them under 90. A fourth version takes the high page carry from the held head without its five flops. It saved 64 cells of logic but needed 386 repair buffers and gave 936 (run 13, not kept). Even with all 192 spare gates used, the change of release 1.2 would have added 440 cells before any repair. It is listed in ``signoff/pending`` (``cowes_ser_eco:goals:eco_cells``).

**Global route of the base.** The base's global route ends 40 tracks over the adjusted capacity (run 21), 39 of them on M6, in the columns of the M5 straps, whose stacks take horizontal tracks. Run 08's layout of an earlier RTL left 36 and run 20's 95, and wider strap pitches left 2 to 26 tracks there but raised the static drop above 3%. Detailed routing ends clean. It is listed in ``signoff/pending`` (``grt_overflow``).

**Whole sign-off of the current RTL.** No whole ``make signoff`` from a clean checkout has run on the RTL of commit ``192f3a8``, so release 1.3 is not declared. Run 21 ran every step one by one, the hold margin ECO among them. The grade's and the derivative's sign-off runs took a second build, which rebuilt every level's routed design byte for byte after the first was lost with its machine, and the derivative's final design after its clock gate lift has been built once. ``signoff run --release`` has not run on these layouts. The four sign-off runs alone take about four hours.

**Global route of the grade.** The grade's global route ends 60 tracks over the adjusted capacity, 47 of them on M6, against the base's 40, in the same M5 strap columns (run 21). Runs 14 and 15 left 86 and run 20 48 on earlier RTL. Detailed routing ends clean. It is listed in ``signoff/pending`` (``grade_grt_overflow``).

**Global route of the derivative.** The derivative's global route ends 177 tracks over the adjusted capacity (run 21), 88 of them on M6, 67 on M4 and 22 on M2, where run 17's layout of an earlier RTL left 106 and run 20's 317. Nearly all are in the band north of the staging buffer, in gcells on or beside the M5 strap columns, whose via stacks take horizontal tracks. On run 17's layout, grids without those stacks left 9 to 77 tracks, but every one of them raised the static drop on VSS at the length store over 3% (3.09% to 8.02%), where the base's grid keeps 2.71%. Detailed routing ends clean. It is listed in ``signoff/pending`` (``u60_grt_overflow``).

**Release runs.** ``signoff run --release`` ran on the base revision at commit ``70726c6`` (run 11, SIGNOFF PASS with 30 checks passed) and on the grade at commit ``5d9b326`` (SIGNOFF PASS with 31 checks passed, after run 16). On the derivative it ran at commits ``d7fe1ca`` and ``515346f``, with SIGNOFF PASS and 31 checks passed each time, on run 17's layout, which run 18 rebuilt unchanged. On run 20's layouts it gave SIGNOFF PASS with 31 checks passed on each of the base, the grade and the derivative, at commits ``978e108`` (base), ``ace6340`` (grade and derivative). It has not run on run 21's layouts, and it was never run on the revision, whose cell goal is open.

**Rate of split references.** On objects whose references split into three or more pieces, the revision runs slightly under the staging buffer's rate (998 of 1,000 beats per kcycle in runs 12, 20 and 21). A span that closes behind a split can find the builder's three-entry queue full.

Each level is one flat block with no hardened partition, so flat timing across a hierarchy and a shared IR-drop budget between levels do not apply. Note that the DRC deck runs only on windows that the sign-off command draws. It ran on 168 of 840 in runs 08, 11, 12, 16, 18, 20 and 21, and on 141 of 704 on the derivative in runs 17, 18, 20 and 21.

Page-boundary revision
----------------------

The revision ``cowes_ser_eco`` splits each gather reference at 4 KB page boundaries (doc/interface.rst, Page-boundary revision). Its RTL and testbench changes are patches in ``eco/``, which ``make eco-source`` applies to a copy. The change is a module of its own, ``cowes_page_split``, which the ECO stage places on the routed base by script (``make eco-layout``). The wrapper's ports are put on the base nets that simulate as the matching RTL signals. The new flops join free-running leaves of the core clock within 4 um of one of the leaf's flops, and the global placer puts the logic into spare gates and free sites, with every base cell locked. Macros, pins, the outline, the clock tree and every base cell stay in place.

Since run 20 the change also keeps the builder's page-crossing counter, and on run 21's base its stage adds 625 logic cells, 51 flops and 95 repair buffers, with 8 spare gates used. Every one of the 115 changed bank write bits needs a gate after the head select, whose buffer tree leaves about 200 ps, and the split's state and the counter take 51 flops. The 400-cell goal is therefore missed and listed in ``signoff/pending``. The first layout is recorded in runs/11_page_split_placement.rst, the change's parts in runs/12_revision_corners_and_rates.rst, the fourth version in runs/13_page_carry_trial.rst, and the layouts on the later RTL in runs 20 and 21.

1.1 GHz grade
-------------

The grade ``cowes_ser_1100`` is made by the base's scripts with its own functional SDC (``constraints/cowes_ser_1100_func.sdc``) and its own settings file (``flow/cowes_ser_1100.mk``), which fixes the die and core to the base's and changes the hold repair. Its plan, with what the faster clock takes from each unit and what closes it, is in doc/plan.rst (1.1 GHz speed grade), and its review is in doc/design_review.rst (G1 to G8).

Synthesized at 909 ps and repaired with SLVT cells among the thresholds (9.8% of cells), the grade met setup without an RTL change of its own, so none was made (run 14). On the RTL of run 21 it is repaired to 4.6% SLVT cells, and sign-off reads +30.4 ps of setup at SS. Its hold is repaired once more on the extracted routed wires, with the port budgets taken from the routed tree as sign-off takes them. Sign-off reads +7.8 ps at FF after that repair, and the grade gets no hold margin ECO, where the base keeps +7.0 ps after it (run 21). The integration notes give what differs from the base for chip integration.

Compact derivative
------------------

The derivative ``cowes_ser_u60`` is the base revision at 60% utilization, for chips that carry a copy of the block for each transmit engine. It keeps the base's RTL and netlist, macros, clocks, modes, port budgets, edges, pin order, layers and power grid, in a die of 67,618 um2 against the base's 78,893 um2. Its limit is 68,400 um2. The same scripts build it with its own settings file (``flow/cowes_ser_u60.mk``) and a pin file generated on its outline (``flow/pin_order_u60.tsv``). Its plan is in doc/plan.rst (Compact derivative), and its review in doc/design_review.rst (U1 to U8). No RTL change of its own was needed, because setup closes at SS with +59.9 ps (run 21).

In run 21 sign-off found six registers of bank 6's head entry, which write the bank's SRAM, 52.1 ps after the mean clock arrival at SS, over its window of 50 ps for registers on port paths, because their clock gate hung at the far end of a dense leaf. The derivative now gets a clock gate lift on its routed database (``make LEVEL=cowes_ser_u60 clock-eco``, doc/plan.rst, Compact derivative), which moves the clock inputs of that gate and of the second entry's one tree level up, and the hold margin ECO then restores the hold of the shift paths that leave them with 15 delay cells.

Run 17 tried grids that remove the via stacks of the M5 straps, whose pads take horizontal tracks where the aligner's and the sizing unit's buses cross them. Row straps on M3 with single-cut stacks took the global route from 122 tracks of overflow to 9, but raised the static drop to 5.90% on VDD and 8.02% on VSS. Every grid with fewer cuts than the base's kept VSS over 3% at the length store. The derivative therefore keeps the base's grid, with 1.98% VDD, 2.71% VSS in run 21, and its global route ends 177 tracks over the adjusted capacity (106 in run 17, 317 in run 20), which is listed. Detailed routing ends clean.

The routed derivative is shown below, drawn in run 17 at the same scale as the base's picture.

.. image:: ../runs/images/17_final_u60.png
   :width: 600

Make targets
------------

The build goes to ``build/``. The base revision has the targets below, with its results under ``build/cowes_ser/``.

- ``make synth``, ``make floorplan``, ``make place``, ``make groute``, ``make picture`` and ``make check-floorplan``
- ``make equiv``, ``make early``, ``make bench``, ``make xcheck`` (the four-state reset run) and ``make rates``
- ``make drain-bench``, the directed runs of the review's cases D1 and D2, each also on a copy without its mend
- ``make final``, the flow to GDS and a DEF under ``build/cowes_ser/final/``, through the hold margin ECO
- ``make hold-eco``, the hold margin ECO on the routed design, and ``make hold-eco-picture``, its picture with the delay cells marked
- ``make u60-clock-eco``, the derivative's clock gate lift on its routed design, which ``make u60-final`` runs ahead of the hold margin ECO
- ``make check-final`` and ``make check-feed``
- ``make scan-shift``, which shifts the routed netlist through every chain
- ``make equiv-final``, which proves the routed netlist equal to the RTL
- ``make views``
- ``make insertion-ring``, which measures the ring clock's insertion delay
- ``make check-models``, which reads the timing models back against the routed design
- ``make signoff-run``, the sign-off command with ``--record`` on the final layout. ``make signoff-run SIGNOFF_JOBS=N`` limits the sign-off command to N cores.

The page-boundary revision has its own targets, with its results under ``build/cowes_ser_eco/``.

- ``make eco-bench``, ``make eco-synth`` and ``make eco-netlist``
- ``make eco-layout``, the ECO stage on the base's repaired database, followed by the hold margin ECO's rounds
- ``make check-final-eco``, ``make scan-shift-eco`` and ``make equiv-eco``
- ``make views-eco`` and ``make eco-picture``
- ``make insertion-ring-eco`` and ``make check-models-eco``

For the 1.1 GHz grade, ``make LEVEL=cowes_ser_1100 TARGET`` or ``make grade-TARGET`` runs any of the base's targets into ``build/cowes_ser_1100/``, and ``make grade-check-same-floorplan`` holds its final DEF to the base's die, pins and macro places. For the compact derivative, ``make LEVEL=cowes_ser_u60 TARGET`` or ``make u60-TARGET`` does the same into ``build/cowes_ser_u60/``.

For any level, ``make views-commit`` copies the level's views into ``views/``, and ``make checksums`` writes the MD5 of its hand-off files.

``make ci`` is the test command that CI runs. It runs the sign-off command's lock, design, bench, mutant and coverage checks, the rates check on the bench's figures, the four-state reset run and the directed runs of review cases D1 and D2. It then runs synthesis and the flow through global placement, the equivalence check of the placed netlist against the RTL, the early sign-off of the placed design and the floorplan check. The grade's placement, early sign-off and floorplan check follow, then the same three steps for the derivative, and it ends with a line ``N passed, M failed``.

Whole sign-off run
------------------

``make signoff`` rebuilds the base to GDS, through the hold margin ECO, and runs the project's own checks, the proof of its routed netlist, its views and their read-back, and the whole sign-off command with ``--record``. It then makes the page-boundary revision on that database and does the same for it in the patched copy. After that it builds the 1.1 GHz grade and the compact derivative to GDS and does the same for each. It ends with a line ``N passed, M failed`` and one line for each level's verdict.

In run 18, from a clean checkout on 8 threads, it took 225 minutes. Rebuilding each level's layout took 4 to 5 minutes. The sign-off command took 43 minutes on the base, 49 on the revision, 44 on the grade and 43 on the derivative, and the rest went to the views and the models' read-back. The proofs of the routed netlists were added after run 18 and take about 5 minutes more a level. The hold margin ECO took about 17 minutes on the base and on the derivative in run 19, mostly in its OpenROAD timing sessions, four side by side. The run needs about 30 GB of memory, so run no other large job beside it.

In run 20 the sign-off command took 55 to 76 minutes on each level, and in run 21 46 to 62 minutes, most of it in the constraint and exception checks, which use one core a mode. Two sign-off runs side by side ran out of memory unless each was limited with ``SIGNOFF_JOBS=3``, and then took over two hours.
