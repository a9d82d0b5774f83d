Run 11: the page split placed by its clock leaves
=================================================

The page-boundary revision was made a third time on the routed database of run 08 (commit ``5c06de1``), from the changed RTL of run 10 and the ECO stage of commit ``69baf11``. Run 10 had failed sign-off on the clock pin slew of three new flops, and its 883 added cells held 281 repair buffers. This run fixes the slew at its cause, places the change so that repair needs about half as many buffers, and ends with one whole ``make signoff`` from a clean checkout of commit ``70726c6``.

Clock pin slew
--------------

Run 10 put each new flop on the leaf whose buffer lay nearest, and left the flop where the change's logic wanted it. Of the base's 1,428 clock leaves, 1,346 lie behind clock gates and 8 belong to ``ring_clk``, so a new flop of ``core_clk``, which has no clock gate, can join only one of 74 free-running leaves, and few of those lie near the builder. Three pins then hung on long wires from their leaf buffers and reached 73.1 ps of slew at TT.

The stage now gives each new flop the free-running leaf whose nearest flop lies closest, with at most four new flops a leaf and never more loads than the tree's largest leaf, and moves the flop to within 4 um of that flop. The new flops then sit up to 74 um from the logic that feeds them, and the stage's routed report reads:

::

   eco: clock: 48 new flops on 14 leaves, 48 moved toward their leaf, by up to 73.7 um
   eco: clock: pin slew of the new flops at most 33.5 ps (u_emitter.u_builder.u_page_split.page_carry_q$_DFF_P_/CLK), of the base's flops 36.3 ps

These slews are the worst of the slow and fast corners. Sign-off reads the limit of 60 ps at TT.

Repair buffers
--------------

Run 10 put each new cell at the middle of the cells it connects and then took a spare gate of the same function up to 30 um away. Its worst path before repair ran from the split flag through three spare gates of one cluster to ``page_q[20]``, whose flop stood 97 um below its logic, and repair added 284 buffers for such wires. Three fixes followed, each tried on the stage alone (trial a on 8 threads, the others on 4, every other setting as committed):

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement of the change
     - Cells added
     - Repair buffers
     - Setup at SS (flow)
   * - a
     - run 10's stage with the new leaf choice (two flops a leaf, spares within 30 um)
     - 877
     - 281
     - +27.0 ps
   * - b
     - and the placer's improvement pass over the new cells, the base locked
     - 845
     - 249
     - +8.9 ps
   * - c
     - and the global placer for the new cells before it, the base locked
     - 828
     - 232
     - +37.9 ps
   * - d
     - c with four flops a leaf
     - 829
     - 233
     - +37.9 ps
   * - e
     - d with spares only within 10 um
     - 770
     - 160
     - +37.9 ps
   * - f
     - c with spares only within 5 um
     - 777
     - 163
     - +35.6 ps
   * - g
     - c with spares within 10 um and flops within 10 um of their leaf
     - 811
     - 201
     - +30.4 ps
   * - h
     - e with eight flops a leaf
     - 742
     - 132
     - +23.0 ps
   * - i
     - h with the leaves chosen before the global placer
     - 767
     - 157
     - +29.5 ps
   * - j
     - e with the leaves chosen before the global placer (committed)
     - 747
     - 137
     - +37.9 ps

The global placer and the nearer spares gave most of the gain. Choosing the leaves before the global placer lets it place the logic around flops that already stand by their leaves. Two more trials let a leaf grow past the tree's largest leaf and gave 800 and 785 cells. Trials of like settings differ by some 25 cells, so trial j was taken over trial h for its 15 ps more setup slack and its smaller load on each leaf, not for its count.

The cell goal
-------------

The change itself sets the count. Synthesized for area at a 3 ns clock and a fanout limit of 24, the split and its three gates on the base take 537 cells, 48 of them flops, before any spare or repair. Each of the 115 changed bank write bits needs a gate of its own after the head select, and the split's state is 48 bits. Runs 09, 10 and 11 are three layouts of the change on the frozen base, with 1,925, 883 and 747 cells added, so the goal of 400 stays missed and listed in ``signoff/pending`` with this figure.

The stage
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Cells added
     - 883 (548 logic, 48 flops, 287 repair and scan enable buffers)
     - 747 (562 logic, 48 flops, 137 repair, hold and scan enable buffers)
   * - Spare gates used, given another threshold
     - 36, 19
     - 22, 13
   * - Cells moved, removed
     - 0, 0
     - 0, 0
   * - Nets routed again, router violations, antenna violations
     - 1,381, 0, 0
     - 1,237, 0, 0
   * - New flops
     - 48 on 25 leaves, at most 2 a leaf
     - 48 on 14 leaves, at most 4 a leaf, each within 4 um of a flop of its leaf
   * - Builder's reference stage and write select at SS (flow)
     - 103.8 ps, 41.1 ps
     - 123.8 ps, 88.6 ps
   * - Worst setup at SS and hold at FF (flow)
     - +19.4 ps, +3.0 ps
     - +37.9 ps, +2.8 ps
   * - New flops' clock pin slew, worst corner (flow)
     - 
     - 33.5 ps, against 36.3 ps on the base's flops

The stage now also writes the insertion delay at every sink of ``core_clk`` at the slow and fast corners, which ``make check-final-eco`` holds to 350 ps:

::

   check_insertion: slow: 26874 registers and 18 SRAM clock pins, largest insertion delay 339.1 ps at u_walker.u_fetch.g_slot[15].beat_q[275]$_DFF_P_/CLK
   check_insertion: fast: 26874 registers and 18 SRAM clock pins, largest insertion delay 227.4 ps at u_walker.u_fetch.free_q[8]$_DFF_P_/CLK

Whole sign-off run
------------------

``make signoff`` ran once on a fresh clone of commit ``70726c6`` with an empty build folder, on 8 threads, alone on the machine. It took 94 minutes: 214 s to rebuild the base to GDS, 42 minutes for the base's sign-off command and 41 minutes for the revision's. The base's routed DEF is byte for byte that of run 08, and the stage's report is the same as that of trial j. Every step passed:

::

   17 passed, 0 failed
   signoff: cowes_ser: SIGNOFF PASS cowes_ser: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   signoff: cowes_ser_eco: SIGNOFF OPEN cowes_ser_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, record

The clone stood outside the project's folder, so the lock check had nothing to compare there. CI checks the lock on every landing. The revision's only open item is its cell goal:

::

   OPEN  goals        5 of 6 items passed, 0 s
   eco_cells: 747 (at most 400)
   PASS  clocks       16 of 16 items passed, 2456 s
   slew/func/TT: 27.167 ps (at most 60), u_emitter.u_builder.u_page_split.page_carry_q$_DFF_P_/CLK; 0 of 27614 pins over
   PASS  frozen       6 of 6 items passed, 388 s
   pins, pin_order, outline, clock_tree, placement: 0 changes; cells added 747, moved 0, removed 0, resized 13
   PASS  faults       1 of 1 items passed, 3 s

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - Base
     - Revision, run 10
     - Revision, run 11
   * - Setup at SS (``func``), TT, FF
     - +46.7, +160.1, +210.4 ps
     - +25.5, +160.5, +210.4 ps
     - +46.0, +159.0, +210.3 ps
   * - Hold at FF, SS
     - +0.8, +9.0 ps
     - +1.2, +8.3 ps
     - +0.9, +8.4 ps
   * - Clock skew, clock pin slew at TT, port skew
     - 47.4 ps, 26.8 ps, 28.0 ps
     - 73.1 ps of slew (failed)
     - 47.4 ps, 27.2 ps, 27.9 ps
   * - Static drop, VDD and VSS
     - 2.47%, 1.74%
     - 2.48%, 1.74%
     - 2.48%, 1.74%
   * - Power on the sustained workload
     - 110.1 mW
     - 110.5 mW
     - 110.4 mW
   * - Cell area, utilization
     - 18,677 um2, 51.3%
     - 18,773 um2, 51.4%
     - 18,761 um2, 51.4%
   * - Mutants, all and control
     - 100%, 100%
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Cells added or moved
     - 
     - 883
     - 747

The base's figures are those of run 08. The revision's bench measured 1,000 inline beats, 1,000 references and 8,000 scalar fields per kcycle on the base's workloads, the first descriptor after 12 cycles, and on crossing references 500 references and 1,000 descriptors per kcycle at a mean of one boundary each and 572 at three in four. The record check wrote the revision's 19 figures. Their copy back into ``runs/signoff.csv`` wrote to the patched copy's file instead of the checkout's, so they were copied by hand from the patched copy, and the Makefile now writes the checkout's file.

The project's own checks on the revision passed in the same run: the final check (utilization 51.4%, SLVT 5.8%, pins and pin order, scan enable fanout), the insertion delay at SS and FF (339.1 ps and 227.4 ps), the scan shift through all 16 chains with the broken chain found, and equivalence of the routed revision with the changed RTL, with the bad case found unequal.

Release run of the base
-----------------------

After the whole run, ``signoff run signoff/cowes_ser.toml --release`` ran on the same build from a checkout of commit ``70726c6`` beside the project's lock, alone on the machine, in 40 minutes:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cowes_ser: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not run
-------

The revision's inline beat and field rates on a workload of crossing references were not measured, and its insertion delay at TT was not measured. ``signoff run --release`` was not run on the revision, because its cell goal is open.
