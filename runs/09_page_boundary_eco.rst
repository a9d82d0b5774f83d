Run 09: the page-boundary ECO on the frozen base
================================================

The page-boundary revision was made by the ECO stage on the routed database of run 08 (commit ``5c06de1``), from the changed RTL of commit ``07ef83e``. The stage stops above the 400 cells that the change may add or move, and it did:

::

   eco_patch: 101 new registers, 0 removed, 19471 changed endpoints
   eco_patch: 1158 new logic cells, 101 new flops, 1235 new nets, 833 base nets reused, 177 pins moved, 186 cells removed
   eco_patch: error: 1259 new cells, over the limit of 400

The change is therefore not signed off. To see every other target on the revision, the stage was run once more with the limit raised to 3,000 (``make eco-layout ECO_CELL_LIMIT=3000``, 8 threads), and that database went through the whole sign-off command. Nothing else was changed for that run.

Cause
-----

The changed builder synthesizes to 553 cells and 101 flops more than the base builder (Plan, Page-boundary revision). The stage copies the new logic as the revision's synthesis mapped it, and it reuses a base net only where both netlists are shown to compute the same function on the routed database. The revision's synthesis restructured the builder's output muxes into the descriptor banks, so the write data of all eight banks (19,471 register inputs) changed their cones, and the stage found equal base nets for only 833 of the nets it needed. The 1,158 logic cells that it copied are about twice the change's own count, and repair then added 672 buffers on the new paths. The limit of 400 cells cannot be met by placement. It needs a change of about a third of the present logic, or a patch that keeps the base's bank write muxes and adds only the split logic in front of them.

Figures of the trial revision
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 1,925 (1,152 logic, 101 flops, 672 repair buffers), against at most 400
   * - Cells moved, resized, removed
     - 0, 4 spare gates given another threshold, 186 base gates no longer used
   * - Spare gates used
     - 6 (``INVx1``)
   * - Nets routed again, router violations, antenna violations
     - 3,028, 0, 0
   * - New flops
     - 101, on 22 existing clock leaves (6 of ``core_clk`` and 16 behind the entries' clock gates, at most 10 new flops a leaf), and in the nearest core chains, which now hold 1,795 flops each
   * - Builder's reference stage and write select at SS (flow's routed report)
     - 71.9 ps and 82.0 ps, against 454.9 ps and 207.5 ps on the base
   * - Worst setup and hold of the whole design (flow's routed report)
     - +21.2 ps at SS, +3.0 ps at FF

Both builder stages keep positive slack, but the reserves of 300 ps and 150 ps that the plan kept for the change are spent on the new logic's wires.

Sign-off of the trial revision
------------------------------

The whole sign-off command ran on the trial revision in the patched copy (``signoff run signoff/cowes_ser_eco.toml``, without ``--record``):

::

   SIGNOFF FAIL cowes_ser_eco (not signed off): 22 passed; failed: gatesim, equiv, rtl, clocks, electrical, goals, faults, record

- equiv and rtl: 145 of 27,667 registers differ, all write data of the descriptor banks (``u_emitter.g_bank[0].u_bank.g_entry[0].data_q[82]`` first). The patch reused base nets that repair had restructured, and the stage's own simulation check did not find it. gatesim fails for the same reason.
- electrical: the scan enable inputs of the 101 new flops reach 0.50 ns of slew at SS (limit 0.32 ns), because the stage hung them on the scan enable tree without buffering it.
- clocks: 10 clock pins of new flops reach 73.2 ps of slew at TT (limit 60 ps).
- goals: 1,925 cells added or moved against 400.
- faults: the fault's command ``make xcheck`` has no rule in the patched copy, whose Makefile is not copied.
- record: the revision has no row in ``runs/signoff.csv`` yet.

Setup and hold slack, DRC, LVS, routing, the grid, the static drop, placement, frozen (pins, pin order, outline, clock tree and placement but the named cells), the bench, coverage and mutants passed.

Not run
-------

The project's scan shift simulation was not run on the revision. The ``equiv-eco`` proof with the equivalence checker was tried on an earlier trial of the stage on layout 08i and ended without an answer (exit 2), with 355 registers of the reference left without a partner. The sign-off command's own equivalence check is the figure above.
