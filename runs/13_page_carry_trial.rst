Run 13: the high page carry taken from the held head
====================================================

Runs 09 to 11 made the change three times: in run 09 as the changed builder against the base's, and in runs 10 and 11 as a module of its own, placed two ways. Run 12 showed that the change's logic, not its placement, holds the cell count over the goal of 400, and that the carry into the high page bits took 84 of its cells for a count of the trailing ones of page bits 51:21, five flops to keep it, and a compare for each of the 31 bits. This run tried a fourth design of the change that drops that part, made by the ECO stage on the routed base of run 08 with every other script and setting as in commit ``a50139e``.

The variant
-----------

The head stays in its entry for the whole split, so its page bits do not change while the pieces are written. The variant therefore flips each high page bit with an AND of the carry and the head's lower page bits, with no count and no flops:

::

   always_comb begin
     page_flip[0] = split_q && page_carry_q;
     for (int b = 1; b < 31; b++) begin
       page_flip[b] = page_flip[b - 1] && head_data[50 + b];
     end
   end

The function is the same as that of the committed change. The variant's bench and equivalence check were not run, because it was not kept.

Result
------

Synthesized alone, the change took 573 cells against 637, 43 of them flops against 48. Its synthesis estimate missed the clock by 154 ps against 66 ps, on a path from ``bank_data_base_62`` to ``bank_data_70``, because the AND now sits behind the head select's buffer tree, whose data already comes late. At the stage, repair then needed 386 buffers against 137:

::

   eco: timing before repair: slow setup -877.53 ps, hold 11.25 ps
   [INFO RSZ-0040] Inserted 399 buffers.
   eco: cells: 936 added (507 logic, 43 flops, 386 from repair), 0 moved
   eco: builder reference stage setup slack 149.2 ps, bank write select 68.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed change (runs 11 and 12)
     - Variant (run 13)
   * - Cells synthesized alone, flops among them
     - 637, 48
     - 573, 43
   * - Synthesis estimate against the 1,000 ps clock
     - 66 ps over
     - 154 ps over
   * - Cells added at the stage (logic, flops, repair)
     - 747 (562, 48, 137)
     - 936 (507, 43, 386)
   * - Spare gates used
     - 22
     - 18
   * - Bank write select at SS (flow)
     - 88.6 ps
     - 68.5 ps
   * - Design setup at SS and hold at FF, routed (flow)
     - +37.9 ps, +2.8 ps
     - +20.6 ps, +2.8 ps

The committed change was then made again on the same database and gave its 747 cells and 88.6 ps exactly, so the difference comes from the variant and not from the run.

.. image:: images/13_carry_trial.png
   :width: 600

Decision
--------

The variant saves 64 cells of logic and flops and costs 249 repair buffers and 20 ps on the bank write select, so the committed change stays. This is the fourth version of the change to miss the goal of 400. The committed change cannot come under 400 at the stage. Its 584 logic cells and 48 flops come to 632, and even if each of the 192 spare gates were of the right function and within reach, 440 would remain before any repair buffer. The goal stays listed in ``signoff/pending`` with the figure of runs 11 and 12.

Not run
-------

No sign-off command, bench, equivalence check or hand-off view was run on the variant, and no whole ``make signoff`` was run for this record.
