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

``signoff run --release`` on the derivative gave SIGNOFF PASS with 31 checks passed, among them the lock, rebuilt and record checks. It ran at commit ``d7fe1ca`` on the same layout (DEF ``e099c4c7``), and again at commit ``515346f`` after run 18. Later commits add the full proof of each routed netlist (``make equiv-final``, on run 18's layouts), documents and run records.

Hold margin ECO, after release 1.2
----------------------------------

Release 1.2 left +0.8 ps of hold at FF on the base, +0.9 ps on the page-boundary revision and +5.6 ps on the derivative at sign-off, where the integration notes ask you to leave 6 ps at the top. The hold margin ECO (``make hold-eco``, doc/plan.rst, Hold margin ECO) now follows the route of the base and the derivative, on their routed databases, and the page-boundary change is made on the repaired base. Run 19 recorded it: the base got 112 delay cells and the derivative one, with every routed cell, pin, macro and clock net in place, and the stage's timing, which gives sign-off's figures, reads +7.0 ps at FF on the base and the revision and +7.3 ps on the derivative, in both modes. Sign-off of the repaired base and of the derivative read the same hold, with SIGNOFF PASS on each. The routed designs that the flow writes before the ECO are unchanged (DEFs ``1860fd92`` and ``e099c4c7``), and the grade is not changed. The revision made on the repaired base adds 816 cells, where it added 747. Release 1.3 is not declared: the whole ``make signoff`` of the four levels with these layouts has not run.

Frozen base
-----------

The base revision is frozen at commit ``5c06de1``. Its layout scripts, settings and inputs behave as they did there, and the flow rebuilds its routed DEF byte for byte, which runs 11, 12, 16 and 18 checked again. Since run 19, ``make final`` adds the hold margin ECO after that routed design, and ``build/cowes_ser/final/`` holds the ECO's database. The RTL of the base is frozen at commit ``783b708``, and the grade uses it unchanged.

Figures in full
---------------

The README holds the table of targets, with one figure a cell and the run that made it. The table below gives every figure behind those cells. Each comes from run 18, the whole ``make signoff`` of commit ``4ec95bd`` from a clean checkout, unless it names another run. Run 18's sign-off figures of the base and the revision equal those of runs 11, 12 and 16, its figures of the grade those of runs 15 and 16, and its figures of the derivative those of run 17, on byte-identical layouts. Setup is given in the ``func`` mode.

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
     - +46.7 ps at SS, +160.1 ps at TT, +210.4 ps at FF
     - +46.0 ps at SS, +159.0 ps at TT, +210.3 ps at FF
     - +21.1 ps at SS on a port path into a clock gate, +96.9 ps at TT, +137.0 ps at FF
     - +31.4 ps at SS on the length stack's pop-and-add, +148.1 ps at TT, +197.2 ps at FF
   * - Hold
     - At SS and FF, 8 ps uncertainty
     - +0.8 ps at FF, +9.0 ps at SS, 5,368 hold cells (run 08)
     - +0.9 ps at FF, +8.4 ps at SS
     - +6.4 ps at FF, +19.8 ps at SS after a repair on the routed wires, 6,388 hold cells (run 15)
     - +5.6 ps at FF, +18.7 ps at SS after a repair on the routed wires, 5,388 hold cells
   * - Inline beats
     - 1,000 per kcycle
     - 1,000
     - 1,000, and 500 or 998 on objects that mix fixed64 fields with crossing references, where their busiest resource allows 500 or 1,000 (run 12)
     - 1,000
     - 1,000
   * - References
     - 1,000 per kcycle
     - 1,000
     - 1,000, and 500 when each reference crosses one boundary (run 10)
     - 1,000
     - 1,000
   * - Scalar fields
     - At least 8,000 per kcycle
     - 8,000
     - 8,000, and 3,000 or 5,985 on the same mixed objects, where 3,000 or 6,000 are allowed (run 12)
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
     - 339.1 ps at SS, 265.4 ps at TT, 227.4 ps at FF
     - 339.1 ps at SS, 265.4 ps at TT, 227.4 ps at FF
     - 318.0 ps at SS, 249.7 ps at TT, 213.4 ps at FF
     - 340.4 ps at SS, 270.8 ps at TT, 233.2 ps at FF
   * - SLVT share
     - At most 35% of cells
     - 5.5%
     - 5.8%
     - 9.8%
     - 7.7%
   * - Utilization
     - 52%
     - 51.3%
     - 51.4%
     - 51.6%
     - 60.0%, against its own 60%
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
     - 2.48% VDD, 1.74% VSS (estimates)
     - 2.65% VDD, 1.87% VSS at the grade's own power (estimates)
     - 1.99% VDD, 2.71% VSS at its own power and feed points (estimates)
   * - DRC, router violations, LVS
     - No class of error beyond a stock block's, none
     - None on the 168 windows that the deck ran, none, pass
     - None on the 168 windows that the deck ran, none, pass
     - None on the 168 windows that the deck ran, none, pass
     - None on the 141 windows that the deck ran, none, pass
   * - Clock skew, clock pin slew, port skew
     - Sign-off's limits
     - 47.4 ps, 26.8 ps, 28.0 ps
     - 47.4 ps, 27.2 ps, 27.9 ps
     - 49.2 ps, 27.4 ps, 32.0 ps
     - 69.5 ps, 28.0 ps, 38.1 ps
   * - Global route
     - No overflow before detailed routing
     - 36 tracks over the adjusted capacity, missed (run 08)
     - The base's routes, with 1,237 nets routed again without violation
     - 86 tracks over the adjusted capacity, against the base's 36 (runs 14 and 15)
     - 106 tracks over the adjusted capacity, missed (run 17). Grids that left 9 to 77 raised the drop over 3%.
   * - SRAM pin access
     - Every pin routed, no router violation
     - 4,776 signal pins routed, no violation (run 08)
     - Unchanged
     - 4,776 signal pins routed, no violation
     - 4,776 signal pins routed, no violation
   * - Builder slack kept for the page-boundary change
     - 300 ps on the reference stage, 150 ps on the write select, at SS
     - 454.9 ps and 207.5 ps, routed (flow's report)
     - 123.8 ps and 88.6 ps left after the change (flow's report)
     - Not asked of the grade, 444 ps and 215 ps (flow's report)
     - Not asked of the derivative, 487.0 ps and 228.8 ps (flow's report)
   * - Scan
     - 16 balanced chains, shifted through
     - 15 core chains of 1,788 or 1,789 flops and a ring chain of 738, every chain shifts on the routed netlist
     - Core chains of 1,791 or 1,792 flops, every chain shifts
     - As the base, every chain shifts on the routed netlist
     - As the base, every chain shifts on the routed netlist
   * - Cells
     - Planned size, corrected to the measured count
     - 89,694 after synthesis, 27,566 registers, 109,678 placed
     - 90,326 after synthesis, 27,614 registers, 110,425 placed
     - 91,381 after synthesis, 27,566 registers, 112,749 placed
     - 89,694 after synthesis, 27,566 registers, 109,842 placed
   * - Cells added or moved by the ECO
     - At most 400
     -
     - 747 added (562 logic, 48 flops, 137 repair, hold and scan enable buffers, 22 spare gates used) and 0 moved, missed
     - Does not apply
     - Does not apply
   * - Equivalence with the RTL
     - Proved
     - Routed netlist proved by ``make equiv-final`` (after run 18). Sign-off's comparison passes with 41 of 86,014 points by simulation only.
     - Proved against the changed RTL by ``make equiv-eco``. Sign-off's comparison passes with 42 of 86,158 points by simulation only.
     - Proved against the frozen RTL by ``make grade-equiv-final`` (after run 18). Sign-off's comparison as the base's, with 42 points.
     - Proved against the frozen RTL by ``make u60-equiv-final`` (after run 18). Sign-off's comparison as the base's, with 42 points.
   * - Power
     - Sustained workload
     - 110.1 mW (estimate, typical-only SRAM views)
     - 110.4 mW (estimate, typical-only SRAM views)
     - 119.7 mW at 909 ps (estimate)
     - 110.8 mW (estimate)
   * - Coverage, mutants
     - 90% of lines and branches
     - 99.9% of lines and 99.2% of branches, mutants 100% and 100% of control
     - 99.9% and 99.2%, mutants 30 of 30 and 20 of 20 of control
     - As the base
     - As the base

What is closed
--------------

The base design and its flow are closed:

- the specification, the reference model, the full-size RTL with all 18 macros, the testbench and the constraints of both modes
- synthesis, scan insertion and stitching with chains ordered by clock arrival, clock trees, repair with the builder's reserves held, and hold repaired only where it misses
- routing, fill, GDS, and the power grid with its IR drop at the chip's feed points
- the whole sign-off run in both modes at SS, TT and FF
- the project's own checks (scan shift through every chain, the four-state reset run, insertion delay, SLVT share, utilization, pins, pin order and macro orientation, channels, feed points and rates)
- coverage and mutants in CI, the RTL freeze and the base revision's freeze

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

What is open
------------

**Cells of the page-boundary change.** The revision adds 816 cells against the 400 that the change may add or move (run 19), on the base after its hold margin ECO, where it added 747 on the routed base (run 11), after layouts with 1,925 (run 09) and 883 (run 10). The change synthesizes to 584 logic cells and 48 flops. Even synthesized for area at a relaxed clock it takes 537 cells, because each of the 115 changed bank write bits needs a gate of its own and the split keeps 48 bits of state. Repair adds 137 buffers, and only 22 cells fit spare gates. Cut into parts and synthesized alone (run 12), the 115 changed bits take 126 cells, and the boundary test, the page carry and the two counters take 357 besides the 48 flops, where the goal would leave them under 90. A fourth version takes the high page carry from the held head without its five flops. It saved 64 cells of logic but needed 386 repair buffers and gave 936 (run 13, not kept). Even with all 192 spare gates used, the committed change would add 440 cells before any repair. It is listed in ``signoff/pending`` (``cowes_ser_eco:goals:eco_cells``).

**Global route of the base.** The base's global route ends 36 tracks over the adjusted capacity, in the columns of the M5 straps, whose stacks take horizontal tracks. Wider strap pitches left 2 to 26 tracks but raised the static drop above 3% (run 08). Detailed routing ends clean. It is listed in ``signoff/pending`` (``grt_overflow``).

**Whole sign-off of the hold margin ECO.** The hold margin ECO of run 19 has not run inside one whole ``make signoff`` from a clean checkout, so release 1.3 is not declared. Its stage and every step after it ran one by one in the existing build (run 19).

**Channel of the grade.** The grade's placement carries 111 nets in the 2.82 um channel between two length stores, where the floorplan's channel rule asks for 2.88 um, because its repair at 909 ps splits three more of the pair's nets. By the grade's definition the macro places are the base's, and the route ends clean. It is listed in ``signoff/pending`` (``grade_channels``), and CI judges the grade's other floorplan checks.

**Global route of the grade.** The grade's global route ends 86 tracks over the adjusted capacity, against the base's 36, in the same M5 strap columns (runs 14 and 15). Detailed routing ends clean.

**Global route of the derivative.** The derivative's global route ends 106 tracks over the adjusted capacity (run 17). 84 of them are in the band north of the staging buffer, in gcells beside the M5 strap columns, whose via stacks take horizontal tracks. Grids without those stacks left 9 to 77 tracks, but every one of them raised the static drop on VSS at the length store over 3% (3.09% to 8.02%), where the base's grid keeps 2.71%. Detailed routing ends clean. It is listed in ``signoff/pending`` (``u60_grt_overflow``).


**Release runs.** ``signoff run --release`` ran on the base revision at commit ``70726c6`` (run 11, SIGNOFF PASS with 30 checks passed) and on the grade at commit ``5d9b326`` (SIGNOFF PASS with 31 checks passed, after run 16). On the derivative it ran at commits ``d7fe1ca`` and ``515346f``, with SIGNOFF PASS and 31 checks passed each time, on run 17's layout, which run 18 rebuilt unchanged. It was not run again on the base or the grade, whose layouts are byte-identical to those of their releases and whose checks pass in run 18. It was not run on the revision, whose cell goal is open.

**Rate of split references.** On objects whose references split into three or more pieces, the revision runs slightly under the staging buffer's rate (998 of 1,000 beats per kcycle in run 12). A span that closes behind a split can find the builder's three-entry queue full.

Each level is one flat block with no hardened partition, so flat timing across a hierarchy and a shared IR-drop budget between levels do not apply. Note that the DRC deck runs only on windows that the sign-off command draws. It ran on 168 of 840 in runs 08, 11, 12, 16 and 18, and on 141 of 704 on the derivative in runs 17 and 18.

Page-boundary revision
----------------------

The revision ``cowes_ser_eco`` splits each gather reference at 4 KB page boundaries (doc/interface.rst, Page-boundary revision). Its RTL and testbench changes are patches in ``eco/``, which ``make eco-source`` applies to a copy. The change is a module of its own, ``cowes_page_split``, which the ECO stage places on the routed base by script (``make eco-layout``). The wrapper's ports are put on the base nets that simulate as the matching RTL signals. The new flops join free-running leaves of the core clock within 4 um of one of the leaf's flops, and the global placer puts the logic into spare gates and free sites, with every base cell locked. Macros, pins, the outline, the clock tree and every base cell stay in place.

As synthesized, the change takes 584 logic cells and 48 flops, and 22 of the cells fit spare gates. Every one of the 115 changed bank write bits needs a gate after the head select, whose buffer tree leaves about 200 ps, and the split's state is 48 flops. The 400-cell goal is therefore missed and listed in ``signoff/pending``. The layout is recorded in runs/11_page_split_placement.rst, the change's parts in runs/12_revision_corners_and_rates.rst, and the fourth version in runs/13_page_carry_trial.rst.

1.1 GHz grade
-------------

The grade ``cowes_ser_1100`` is made by the base's scripts with its own functional SDC (``constraints/cowes_ser_1100_func.sdc``) and its own settings file (``flow/cowes_ser_1100.mk``), which fixes the die and core to the base's and changes the hold repair. Its plan, with what the faster clock takes from each unit and what closes it, is in doc/plan.rst (1.1 GHz speed grade), and its review is in doc/design_review.rst (G1 to G8).

Synthesized at 909 ps and repaired with SLVT cells among the thresholds (9.8% of cells), the grade meets setup without an RTL change, so none was made (run 14). Its hold is repaired once more on the extracted routed wires, with the port budgets taken from the routed tree as sign-off takes them. This keeps +6.4 ps at FF at sign-off, where the base keeps +0.8 ps (run 15). The integration notes give what differs from the base for chip integration.

Compact derivative
------------------

The derivative ``cowes_ser_u60`` is the base revision at 60% utilization, for chips that carry a copy of the block for each transmit engine. It keeps the base's frozen RTL and netlist, macros, clocks, modes, port budgets, edges, pin order, layers and power grid, in a die of 67,618 um2 against the base's 78,893 um2. Its limit is 68,400 um2. The same scripts build it with its own settings file (``flow/cowes_ser_u60.mk``) and a pin file generated on its outline (``flow/pin_order_u60.tsv``). Its plan is in doc/plan.rst (Compact derivative), and its review in doc/design_review.rst (U1 to U8). No RTL change was needed, because setup closes at SS with +31.4 ps.

Run 17 tried grids that remove the via stacks of the M5 straps, whose pads take horizontal tracks where the aligner's and the sizing unit's buses cross them. Row straps on M3 with single-cut stacks took the global route from 122 tracks of overflow to 9, but raised the static drop to 5.90% on VDD and 8.02% on VSS. Every grid with fewer cuts than the base's kept VSS over 3% at the length store. The derivative therefore keeps the base's grid, with 1.99% and 2.71%, and its global route ends 106 tracks over the adjusted capacity, which is listed. Detailed routing ends clean.

The routed derivative is shown below, drawn in run 17 at the same scale as the base's picture.

.. image:: ../runs/images/17_final_u60.png
   :width: 600

Make targets
------------

The build goes to ``build/``. The base revision has the targets below, with its results under ``build/cowes_ser/``.

- ``make synth``, ``make floorplan``, ``make place``, ``make groute``, ``make picture`` and ``make check-floorplan``
- ``make equiv``, ``make early``, ``make bench``, ``make xcheck`` (the four-state reset run) and ``make rates``
- ``make final``, the flow to GDS and a DEF under ``build/cowes_ser/final/``, through the hold margin ECO
- ``make hold-eco``, the hold margin ECO on the routed design, and ``make hold-eco-picture``, its picture with the delay cells marked
- ``make check-final`` and ``make check-feed``
- ``make scan-shift``, which shifts the routed netlist through every chain
- ``make equiv-final``, which proves the routed netlist equal to the RTL
- ``make views``
- ``make insertion-ring``, which measures the ring clock's insertion delay
- ``make check-models``, which reads the timing models back against the routed design

The page-boundary revision has its own targets, with its results under ``build/cowes_ser_eco/``.

- ``make eco-bench``, ``make eco-synth`` and ``make eco-netlist``
- ``make eco-layout``, the ECO stage on the base's repaired database, followed by the hold margin ECO's rounds
- ``make check-final-eco``, ``make scan-shift-eco`` and ``make equiv-eco``
- ``make views-eco`` and ``make eco-picture``
- ``make insertion-ring-eco`` and ``make check-models-eco``

For the 1.1 GHz grade, ``make LEVEL=cowes_ser_1100 TARGET`` or ``make grade-TARGET`` runs any of the base's targets into ``build/cowes_ser_1100/``, and ``make grade-check-same-floorplan`` holds its final DEF to the base's die, pins and macro places. For the compact derivative, ``make LEVEL=cowes_ser_u60 TARGET`` or ``make u60-TARGET`` does the same into ``build/cowes_ser_u60/``.

For any level, ``make views-commit`` copies the level's views into ``views/``, and ``make checksums`` writes the MD5 of its hand-off files.

``make ci`` is the test command that CI runs. It runs the sign-off command's lock, design, bench, mutant and coverage checks, the rates check on the bench's figures and the four-state reset run. It then runs synthesis and the flow through global placement, the equivalence check of the placed netlist against the RTL, the early sign-off of the placed design and the floorplan check. The grade's placement, early sign-off and floorplan check follow, then the same three steps for the derivative, and it ends with a line ``N passed, M failed``.

Whole sign-off run
------------------

``make signoff`` rebuilds the base to GDS, through the hold margin ECO, and runs the project's own checks, the proof of its routed netlist, its views and their read-back, and the whole sign-off command with ``--record``. It then makes the page-boundary revision on that database and does the same for it in the patched copy. After that it builds the 1.1 GHz grade and the compact derivative to GDS and does the same for each. It ends with a line ``N passed, M failed`` and one line for each level's verdict.

In run 18, from a clean checkout on 8 threads, it took 225 minutes. Rebuilding each level's layout took 4 to 5 minutes. The sign-off command took 43 minutes on the base, 49 on the revision, 44 on the grade and 43 on the derivative, and the rest went to the views and the models' read-back. The proofs of the routed netlists were added after run 18 and take about 5 minutes more a level. The hold margin ECO took about 17 minutes on the base and on the derivative in run 19, mostly in its OpenROAD timing sessions, four side by side. The run needs about 30 GB of memory, so run no other large job beside it.
