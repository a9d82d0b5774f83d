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

The mended RTL (commit ``1276d35``) takes every R beat of the reads that the AXI4 read master has issued, so ``m_axi_rready`` is high whenever the fabric offers a beat. The locked testbench gained a check for this, which the ``strings``, ``stalls`` and ``page_split`` runs failed on the RTL of release 1.2. On the mended RTL every run passes on both revisions, with the rates of release 1.2. Run 20 laid out all four levels again from the mended RTL, with the layout scripts of release 1.2 and two flow commits (``452faa5`` and ``bd89d06``), and ran the sign-off command on each of them. The base, the 1.1 GHz grade and the compact derivative give SIGNOFF PASS, each with 30 checks passed. The page-boundary revision gives SIGNOFF OPEN with 28 checks passed, its cell goal being the only open item. The steps ran one by one in one build that started empty, and a second build from a clean checkout at commit ``9292bc9`` rebuilt the four routed designs byte for byte. ``signoff run --release`` on these layouts gave SIGNOFF PASS with 31 checks passed on each of the base, the grade and the derivative, among them the lock, rebuilt and record checks. No whole ``make signoff`` ran on the mended RTL, so release 1.3 is not declared, and release 1.2 stays in force. The layouts of runs 08 to 19 no longer describe the delivered block, and the figures of this record that describe the block are run 20's unless they name another run.

Frozen base
-----------

The base revision's layout scripts, settings and inputs are those of release 1.2, frozen at commit ``5c06de1``, with two flow commits since. One makes the hold margin ECO's log folder before the GDS merge (``452faa5``), and the other times ``span_valid`` at 640 ps in the synthesis of the revision's netlist change (``bd89d06``). The RTL of the base is now the mended RTL of commit ``1276d35``, and the grade and the derivative use it unchanged. ``make final`` adds the hold margin ECO after the routed design, and ``build/cowes_ser/final/`` holds the ECO's database. Run 20's routed DEFs are ``8a79d831`` for the base (``d8dc7251`` after the hold margin ECO), ``d61bcc10`` for the revision, ``dfa9d7f6`` for the derivative, whose ECO added no cell, and ``1c06a3d6`` for the grade. A second build from a clean checkout at commit ``9292bc9`` rebuilt all five byte for byte.

Figures in full
---------------

The README holds the table of targets, with one figure a cell and the run that made it. The table below gives every figure behind those cells. Each comes from run 20, the layouts of the mended RTL (commit ``1276d35``), unless it names another run. Run 20 ran the steps one by one in one build, not a whole ``make signoff`` from a clean checkout. Setup is given in the ``func`` mode, and hold after the hold margin ECO on every level but the grade.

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
     - +17.2 ps at SS, +112.6 ps at TT, +164.5 ps at FF
     - +15.0 ps at SS (+15.0 ps in the ECO stage's timing), +112.2 ps at TT, +163.6 ps at FF
     - +25.3 ps at SS (+10.2 ps in the flow's timing), +121.0 ps at TT, +159.0 ps at FF
     - +44.1 ps at SS, +144.7 ps at TT, +188.1 ps at FF
   * - Hold
     - At SS and FF, 8 ps uncertainty
     - +7.0 ps at FF, +30.4 ps at SS, after the hold margin ECO's 139 delay cells (+2.1 ps at FF before them), 7,259 hold cells
     - +7.0 ps at FF, +30.4 ps at SS (+7.0 ps and +30.4 ps in the ECO stage's timing), with 4 delay cells from the hold margin ECO's rounds
     - +7.8 ps at FF, +33.8 ps at SS after a repair on the routed wires (+9.8 ps and +34.4 ps in the flow's timing), 7,618 hold cells, no hold margin ECO
     - +7.1 ps at FF, +34.7 ps at SS after a repair on the routed wires, 7,180 hold cells, no cell added by the hold margin ECO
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
     - 343.2 ps at SS, 273.4 ps at TT, 236.2 ps at FF
     - 344.3 ps at SS, 274.4 ps at TT, 237.1 ps at FF
     - 341.9 ps at SS, 265.1 ps at TT, 222.9 ps at FF
     - 349.4 ps at SS, 283.1 ps at TT, 247.7 ps at FF
   * - SLVT share
     - At most 35% of cells
     - 19.7%
     - 19.7%
     - 11.7%
     - 4.7%
   * - Utilization
     - 52%
     - 52.0% (51.95% in sign-off)
     - 52.1%
     - 51.6%
     - 60.4%, against its own 60%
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
     - 2.49% VDD, 1.76% VSS (estimates, typical-only SRAM views)
     - 2.49% VDD, 1.76% VSS (estimates)
     - 2.64% VDD, 1.86% VSS at the grade's own power (estimates)
     - 2.00% VDD, 2.71% VSS at its own power and feed points (estimates)
   * - DRC, router violations, LVS
     - No class of error beyond a stock block's, none
     - None on the 168 windows that the deck ran, none, pass
     - None on the 168 windows that the deck ran, none, pass
     - None on the 168 windows that the deck ran, none, pass
     - None on the 141 windows that the deck ran, none, pass
   * - Clock skew, clock pin slew, port skew
     - Sign-off's limits
     - 46.5 ps, 26.8 ps, 32.0 ps
     - 47.4 ps, 26.8 ps, 32.6 ps
     - 51.7 ps, 33.3 ps, 35.1 ps
     - 54.1 ps, 27.1 ps, 35.0 ps
   * - Global route
     - No overflow before detailed routing
     - 95 tracks over the adjusted capacity, 84 of them on M6, missed (36 in run 08)
     - The base's routes, with 1,354 (and 8 by the hold rounds) nets routed again
     - 48 tracks over the adjusted capacity, 36 of them on M6, against the base's 95 (86 in runs 14 and 15)
     - 317 tracks over the adjusted capacity, 208 of them on M6, missed (106 in run 17). On run 17's layout, grids that left 9 to 77 raised the drop over 3%.
   * - SRAM pin access
     - Every pin routed, no router violation
     - 4,776 signal pins routed, no violation
     - Unchanged
     - 4,776 signal pins, no router violation
     - 4,776 signal pins routed, no violation
   * - Builder slack kept for the page-boundary change
     - 300 ps on the reference stage, 150 ps on the write select, at SS
     - 518.8 ps and 251.0 ps, routed (flow's report)
     - 140.1 ps and 52.6 ps left after the change (ECO stage's report)
     - Not asked of the grade, 412.4 ps and 232.2 ps (flow's report)
     - Not asked of the derivative, 500.0 ps and 230.4 ps (flow's report)
   * - Scan
     - 16 balanced chains, shifted through
     - 15 core chains of 1,789 or 1,790 flops and a ring chain of 738, every chain shifts on the routed netlist
     - Core chains of 1,792 or 1,793 flops, every chain shifts
     - As the base, every chain shifts on the routed netlist
     - As the base, every chain shifts on the routed netlist
   * - Cells
     - Planned size, corrected to the measured count
     - 89,417 after synthesis, 27,584 registers, 113,625 placed
     - 90,112 after synthesis, 27,635 registers, 114,404 placed
     - 90,317 after synthesis, 27,584 registers, 113,371 placed
     - 89,417 after synthesis, 27,584 registers, 112,987 placed
   * - Cells added or moved by the ECO
     - At most 400
     -
     - 779 added and 0 moved, missed. The change's stage added 775 (612 logic, 51 flops, 112 repair buffers, with 32 spare gates used), and the hold margin ECO's rounds 4 delay cells.
     - Does not apply
     - Does not apply
   * - Equivalence with the RTL
     - Proved
     - Routed netlist proved by ``make equiv-final``, and every register, output and macro input proved by sign-off's comparison with the synthesized netlist
     - Proved against the changed RTL by ``make equiv-eco``, and every register, output and macro input proved by sign-off's comparison with the synthesized netlist
     - Proved against the mended RTL by ``make grade-equiv-final``, and every register, output and macro input proved by sign-off's comparison with the synthesized netlist
     - Proved against the mended RTL by ``make u60-equiv-final``, and every register, output and macro input proved by sign-off's comparison
   * - Power
     - Sustained workload
     - 112.9 mW (estimate, typical-only SRAM views)
     - 113.1 mW (estimate)
     - 119.4 mW (estimate)
     - 111.0 mW (estimate)
   * - Coverage, mutants
     - 90% of lines and branches
     - 99.88% of lines and 99.04% of branches, mutants 100% and 100% of control
     - 99.88% of lines and 99.08% of branches, mutants 100% and 100% of control
     - As the base
     - As the base

What is closed
--------------

The base design and its flow are closed:

- the specification, the reference model, the full-size RTL with all 18 macros, the testbench and the constraints of both modes
- synthesis, scan insertion and stitching with chains ordered by clock arrival, clock trees, repair with the builder's reserves held, and hold repaired only where it misses
- routing, fill, GDS, and the power grid with its IR drop at the chip's feed points
- the whole sign-off run in both modes at SS, TT and FF
- the project's own checks (scan shift through every chain, the four-state reset run, insertion delay, SLVT share, utilization, pins, pin order and macro orientation, feed points and rates, and channels but for the one listed under What is open)
- coverage and mutants in CI, and the freeze of the base revision, whose RTL is frozen again at commit ``1276d35`` with the read master's mend
- the directed runs of the review's cases D1 and D2 (``make drain-bench``, Verification, Inline data read cases), which pass on the RTL and fail on a copy without each mend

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

What is open
------------

**Cells of the page-boundary change.** The revision adds 779 cells against the 400 that the change may add or move (run 20). The change's stage adds 775 of them (612 logic cells, 51 flops and 112 repair buffers, with 32 spare gates used), and the hold margin ECO's rounds after it add 4 delay cells. On the earlier RTL the change added 816 on the base after its hold margin ECO (run 19) and 747 on the routed base (run 11), after layouts with 1,925 (run 09) and 883 (run 10). Synthesized for area at a relaxed clock, the change of release 1.2 still took 537 cells, because each of the 115 changed bank write bits needs a gate of its own and the split keeps 48 bits of state. The page-crossing counter of the mended RTL adds 3 flops to those. Cut into parts and synthesized alone (run 12), the 115 changed bits took 126 cells, and the boundary test, the page carry and the two counters took 357 besides the 48 flops, where the goal would leave them under 90. A fourth version takes the high page carry from the held head without its five flops. It saved 64 cells of logic but needed 386 repair buffers and gave 936 (run 13, not kept). Even with all 192 spare gates used, the change of release 1.2 would have added 440 cells before any repair. It is listed in ``signoff/pending`` (``cowes_ser_eco:goals:eco_cells``).

**Global route of the base.** The base's global route ends 95 tracks over the adjusted capacity (run 20), 84 of them on M6, in the columns of the M5 straps, whose stacks take horizontal tracks. Run 08's layout of the earlier RTL left 36, and wider strap pitches left 2 to 26 tracks there but raised the static drop above 3%. Detailed routing ends clean. It is listed in ``signoff/pending`` (``grt_overflow``).

**Channel of the base.** At placement the base's channel between the length stores ``g_store[2]`` and ``g_store[3]`` carries 110 nets in 2.82 um, where the floorplan's channel rule asks for 2.85 um, because placement repair splits three of the write data nets that the pair shares (run 20). Detailed routing ends clean. It is listed in ``signoff/pending`` (``channels``), and CI now judges the base's other floorplan checks with ``make floorplan-held``, as it does the grade's.

**Whole sign-off of the mended RTL.** No whole ``make signoff`` from a clean checkout has run on the mended RTL, so release 1.3 is not declared. Run 20 ran every step one by one in one build that started empty, the hold margin ECO among them, and a second build from a clean checkout rebuilt all four routed designs byte for byte. Its four sign-off runs alone take about four hours.

**Channel of the grade.** The grade's placement carries 109 nets in the 2.82 um channel between the length stores ``g_store[0]`` and ``g_store[1]``, where the floorplan's channel rule asks for 2.83 um, because its repair at 909 ps splits two of the pair's nets (run 20). By the grade's definition the macro places are the base's, and the route ends clean. It is listed in ``signoff/pending`` (``grade_channels``), and CI judges the grade's other floorplan checks with ``make grade-floorplan-held``.

**Global route of the grade.** The grade's global route ends 48 tracks over the adjusted capacity, 36 of them on M6, against the base's 95, in the same M5 strap columns (run 20). Runs 14 and 15 left 86 on the earlier RTL. Detailed routing ends clean.

**Global route of the derivative.** The derivative's global route ends 317 tracks over the adjusted capacity (run 20), 208 of them on M6, 60 on M4 and 29 on M2, where run 17's layout of the earlier RTL left 106. Nearly all are in the band north of the staging buffer, in gcells on or beside the M5 strap columns, whose via stacks take horizontal tracks. On run 17's layout, grids without those stacks left 9 to 77 tracks, but every one of them raised the static drop on VSS at the length store over 3% (3.09% to 8.02%), where the base's grid keeps 2.71%. Detailed routing ends clean. It is listed in ``signoff/pending`` (``u60_grt_overflow``).

**Release runs.** ``signoff run --release`` ran on the base revision at commit ``70726c6`` (run 11, SIGNOFF PASS with 30 checks passed) and on the grade at commit ``5d9b326`` (SIGNOFF PASS with 31 checks passed, after run 16). On the derivative it ran at commits ``d7fe1ca`` and ``515346f``, with SIGNOFF PASS and 31 checks passed each time, on run 17's layout, which run 18 rebuilt unchanged. On run 20's layouts it gave SIGNOFF PASS with 31 checks passed on each of the base, the grade and the derivative, at commits ``978e108`` (base), ``ace6340`` (grade and derivative). It was never run on the revision, whose cell goal is open.

**Rate of split references.** On objects whose references split into three or more pieces, the revision runs slightly under the staging buffer's rate (998 of 1,000 beats per kcycle in runs 12 and 20). A span that closes behind a split can find the builder's three-entry queue full.

Each level is one flat block with no hardened partition, so flat timing across a hierarchy and a shared IR-drop budget between levels do not apply. Note that the DRC deck runs only on windows that the sign-off command draws. It ran on 168 of 840 in runs 08, 11, 12, 16, 18 and 20, and on 141 of 704 on the derivative in runs 17 and 18.

Page-boundary revision
----------------------

The revision ``cowes_ser_eco`` splits each gather reference at 4 KB page boundaries (doc/interface.rst, Page-boundary revision). Its RTL and testbench changes are patches in ``eco/``, which ``make eco-source`` applies to a copy. The change is a module of its own, ``cowes_page_split``, which the ECO stage places on the routed base by script (``make eco-layout``). The wrapper's ports are put on the base nets that simulate as the matching RTL signals. The new flops join free-running leaves of the core clock within 4 um of one of the leaf's flops, and the global placer puts the logic into spare gates and free sites, with every base cell locked. Macros, pins, the outline, the clock tree and every base cell stay in place.

On the mended RTL the change also keeps the builder's page-crossing counter, and its stage adds 612 logic cells, 51 flops and 112 repair buffers, with 32 spare gates used (run 20). Every one of the 115 changed bank write bits needs a gate after the head select, whose buffer tree leaves about 200 ps, and the split's state and the counter take 51 flops. The 400-cell goal is therefore missed and listed in ``signoff/pending``. The first layout is recorded in runs/11_page_split_placement.rst, the change's parts in runs/12_revision_corners_and_rates.rst, the fourth version in runs/13_page_carry_trial.rst, and the layout on the mended RTL in run 20.

1.1 GHz grade
-------------

The grade ``cowes_ser_1100`` is made by the base's scripts with its own functional SDC (``constraints/cowes_ser_1100_func.sdc``) and its own settings file (``flow/cowes_ser_1100.mk``), which fixes the die and core to the base's and changes the hold repair. Its plan, with what the faster clock takes from each unit and what closes it, is in doc/plan.rst (1.1 GHz speed grade), and its review is in doc/design_review.rst (G1 to G8).

Synthesized at 909 ps and repaired with SLVT cells among the thresholds (9.8% of cells), the grade met setup without an RTL change of its own, so none was made (run 14). On the mended RTL it is repaired to 11.7% SLVT cells, and sign-off reads +25.3 ps of setup at SS (run 20). Its hold is repaired once more on the extracted routed wires, with the port budgets taken from the routed tree as sign-off takes them. Sign-off reads +7.8 ps at FF after that repair, and the grade gets no hold margin ECO, where the base keeps +7.0 ps after it (run 20). The integration notes give what differs from the base for chip integration.

Compact derivative
------------------

The derivative ``cowes_ser_u60`` is the base revision at 60% utilization, for chips that carry a copy of the block for each transmit engine. It keeps the base's RTL and netlist, macros, clocks, modes, port budgets, edges, pin order, layers and power grid, in a die of 67,618 um2 against the base's 78,893 um2. Its limit is 68,400 um2. The same scripts build it with its own settings file (``flow/cowes_ser_u60.mk``) and a pin file generated on its outline (``flow/pin_order_u60.tsv``). Its plan is in doc/plan.rst (Compact derivative), and its review in doc/design_review.rst (U1 to U8). No RTL change of its own was needed, because setup closes at SS with +44.1 ps (run 20).

Run 17 tried grids that remove the via stacks of the M5 straps, whose pads take horizontal tracks where the aligner's and the sizing unit's buses cross them. Row straps on M3 with single-cut stacks took the global route from 122 tracks of overflow to 9, but raised the static drop to 5.90% on VDD and 8.02% on VSS. Every grid with fewer cuts than the base's kept VSS over 3% at the length store. The derivative therefore keeps the base's grid, with 2.00% and 2.71% in run 20, and its global route ends 317 tracks over the adjusted capacity (106 in run 17), which is listed. Detailed routing ends clean.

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

In run 20 the sign-off command took 55 to 76 minutes on each level, most of it in the constraint and exception checks, which use one core a mode. Two sign-off runs side by side ran out of memory unless each was limited with ``SIGNOFF_JOBS=3``, and then took over two hours.
