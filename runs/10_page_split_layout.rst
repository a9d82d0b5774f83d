Run 10: the page split on the frozen base
=========================================

The page-boundary revision was made again on the routed database of run 08 (commit ``5c06de1``), from the changed RTL and ECO stage of commit ``4bf8a9d``, in a clean checkout on 8 threads. ``make final`` rebuilt the base's routed DEF byte for byte, and then the base's and the revision's steps of ``make signoff`` ran side by side. The stage writes the revision above the cell limit, so that the whole sign-off command judges it, and the cell goal of 400 stays missed.

What changed since run 09
-------------------------

Run 09 failed on three causes, and each was fixed where it arose.

- The patch diffed two syntheses and reused base nets that repair had restructured, so 145 bank write data registers differed. The change is now a module of its own (Plan, Page-boundary revision), synthesized alone in a wrapper whose ports stand for RTL signals of the base. Random simulation of the base RTL and of the routed netlist, with registers matched by name, finds the routed net and polarity of each port, so nothing is taken by name or by structure.
- The new flops' scan enable and clock pins broke their slew limits. Four buffers now drive the 48 new scan enables, and each clock leaf takes at most two new flops.
- The fault's command had no Makefile in the patched copy. The copy now holds the Makefile, its includes and ``runs/``.

The first layout of the new change missed setup by 1,302 ps at placement. The head select's buffer tree brings the base's bank write data at about 820 ps at SS, and the boundary test and the carry of the high page bits had been built behind it as ripple chains. The change now reads the head's offset and length from the entries' registers, registers the position of the lowest zero in the high page bits, and is synthesized with the routed base's port delays:

::

   eco: timing before repair: slow setup -578.41 ps, hold -23.26 ps
   eco: timing after repair: slow setup -29.80 ps, hold 61.50 ps
   eco: timing routed: slow design setup 19.4 ps, hold 13.1 ps
   eco: timing routed: fast design setup 209.0 ps, hold 3.0 ps

Sign-off's first run on this layout found the new flops' nets partly extracted, because their names lacked the bracket escapes of the base's names, and seven scan paths between new flops 15 ps short of hold at FF. The stage now escapes the names and holds the edits' endpoints to a hold margin of 20 ps. Its equivalence check also left four sizer registers undecided against a resynthesis of the changed RTL, whose adders synthesis had drawn anew, so the revision's netlist for that check is the base's synthesized netlist with the same change (``make eco-netlist``).

The stage
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - Cells added
     - 1,925 (1,152 logic, 101 flops, 672 repair)
     - 883 (548 logic, 48 flops, 287 repair and scan enable buffers)
   * - Spare gates used, given another threshold
     - 6, 4
     - 36, 19
   * - Cells moved, removed
     - 0, 186
     - 0, 0
   * - Base nets whose loads moved to the change
     - 
     - 122 (115 bank write data bits, 6 register inputs, the aligner's queue test)
   * - Nets routed again, router violations, antenna violations
     - 3,028, 0, 0
     - 1,381, 0, 0
   * - New flops
     - 101, at most 10 a leaf
     - 48 on 25 leaves of ``core_clk``, at most 2 a leaf, core chains of 1,791 and 1,792 flops
   * - Builder's reference stage and write select at SS (flow)
     - 71.9 ps, 82.0 ps
     - 103.8 ps, 41.1 ps
   * - Worst setup at SS and hold at FF (flow)
     - +21.2 ps, +3.0 ps
     - +19.4 ps, +3.0 ps

The change is 584 logic cells and 48 flops as synthesized, of which the spare gates take 36. Every one of the 115 changed bank write bits needs a gate after the head select, the early copy of the head's offset and length and the boundary test take some 100 cells, and the page and count registers with their adders and the high page bits' decode the rest. The 400-cell goal would need a change of about a third of that, which the split's 48 bits of state and the 115 changed fields do not leave.

Project checks on the revision
------------------------------

::

   check_final: utilization: ok, 51.4% of 76436 um2 (19054 um2 of cells and taps, 20269 um2 of macros, no fill), target 52%
   check_final: SLVT share: ok, 6500 of 110546 cells, 5.9%, limit 35%
   check_final: 6 passed, 0 failed
   scan: chain  0 length 1791, 1793 bits checked, known from cycle 1792, pass
   scan-shift: the routed netlist passed
   scan-shift: the broken chain was found
   equiv-eco: proving the routed revision equal to its RTL
   equiv-eco: the bad case was found unequal

The equivalence checker proved the routed revision equal to the changed RTL (exit status 0).

Sign-off of the revision
------------------------

The sign-off command ran on the revision in the patched copy with ``--record``. The run ended with:

::

   SIGNOFF FAIL cowes_ser_eco (not signed off): 26 passed; failed: clocks, faults; open: goals; not applicable: lock, antenna, rebuilt, levels, record
   fail slew/func/TT: 73.075 ps (at most 60), u_emitter.u_builder.u_page_split.page_q[2]$_DFF_P_/CLK; 3 of 27614 pins over
   error desc_valid_without_reset: the command fails without the fault: ... cannot find include file tb/cowes_tb_page_split.svh

The checks that passed include:

::

   PASS  equiv        6 of 6 items passed, 814 s
   PASS  frozen       6 of 6 items passed, 1088 s
   PASS  mutants      2 of 2 items passed, 1386 s
   PASS  electrical   13 of 13 items passed, 1673 s
   PASS  parasitics   3 of 3 items passed, 1678 s
   PASS  slack        36 of 36 items passed, 1698 s
   PASS  gatesim      24 of 24 items passed, 2120 s
   PASS  rtl          7 of 7 items passed, 2191 s
   PASS  power        4 of 4 items passed, 2567 s
   PASS  drc          3 of 3 items passed, 2706 s
   PASS  routing      6 of 6 items passed, 2834 s
   PASS  ir           2 of 2 items passed, 3048 s

Size, placement, structure, design, bench, grid, coverage, crossings, LVS, corners and macros passed too. The worst slacks at sign-off are +25.5 ps of setup at SS in ``func`` and +1.2 ps of hold at FF (+8.3 ps at SS), and the static drop is 2.48% on VDD and 1.74% on VSS. The mutant check catches 30 of 30 drawn mutants and 20 of 20 in control logic.

Misses
------

- goals: 883 cells added against 400, open under its pending row.
- clocks: three new flops sit on leaves whose buffers reach them through long wires, and their clock pins reach 73.1 ps of slew at TT. The row is in ``signoff/pending``. A leaf choice by projected slew, or a leaf buffer of its own for the far flops, is the next fix.
- faults: the four-state run in the patched copy could not find the revision's bench include, because its file list gave no include folder. Commit ``e76eed7`` adds it, and ``make xcheck`` then passes in the copy and on the base. No sign-off run has checked the fix.

The record check wrote the revision's 19 figures, now in ``runs/signoff.csv`` (setup +25.5 ps, hold +1.2 ps, 110.5 mW, 883 cells).

Not run
-------
The base's sign-off in the same checkout was stopped by the machine's memory limit after 1,095 s, with 11 checks passed (size, placement, design, structure, bench, grid, coverage, crossings, mutants, equivalence and macros), because three runs shared the machine. The base's DEF is byte for byte that of run 08, so run 08's verdict stands for it. The insertion delay of the revision was not measured again, ``signoff run --release`` was not run, and the inline beat and field rates on crossing references were not measured.
