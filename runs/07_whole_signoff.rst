Run 07: whole sign-off from a clean checkout
============================================

``make signoff`` ran on a fresh clone of commit ``2b8d733`` with an empty build folder, on 8 threads. It rebuilt the level from synthesis to GDS in 170 s, ran the project's own checks, and then the whole sign-off command with ``--record``, which took 37 minutes. Every step passed:

::

   signoff: final passed in 170 s
   signoff: check-final passed in 7 s
   signoff: check-feed passed in 1 s
   signoff: scan-shift passed in 4 s
   signoff: xcheck passed in 1 s
   signoff: signoff-run passed in 2226 s
   signoff: signoff-rates passed in 0 s
   7 passed, 0 failed

The command's verdict:

::

   SIGNOFF PASS cowes_ser: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The final DEF was the same, byte for byte, as that of the last layout of run 06, so the figures of run 06 hold for this database. The lock check had nothing to compare in the clone's folder, and ``signoff lock`` in the project's own checkout passes. The record check wrote ``runs/signoff.csv`` and compared nothing, as in any first recorded run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +27.6 ps (``func`` at SS)
   * - Hold slack
     - +2.5 ps (``func`` and ``shift`` at FF)
   * - Clock latency at SS, skew, clock pin slew
     - 299.7 ps, 41.8 ps, 33.7 ps
   * - Port skew
     - 12.0 ps
   * - Utilization
     - 51.5%
   * - Power on the sustained workload
     - 108.3 mW
   * - Static IR drop, 50 um feed points
     - 2.48% (17.4 mV), VDD
   * - DRC, router violations, LVS
     - none on the 168 windows that the deck ran, none, pass
   * - Coverage, mutants
     - 99.9% of lines, 99.2% of branches, 30 of 30 and 19 of 20
   * - Synthesized cells, registers
     - 89,694, 27,566

The project's own checks gave:

::

   check_insertion: slow: 26826 registers and 18 SRAM clock pins, largest insertion delay 321.3 ps at u_emitter.g_bank[5].u_bank.g_entry[1].data_q[60]$_DFF_P_/CLK
   check_insertion: typ: 26826 registers and 18 SRAM clock pins, largest insertion delay 253.1 ps at ...
   check_insertion: fast: 26826 registers and 18 SRAM clock pins, largest insertion delay 216.2 ps at ...
   check_final: utilization: ok, 51.5% of 76436 um2 (19103 um2 of cells and taps, 20269 um2 of macros, no fill), target 52%
   check_final: SLVT share: ok, 3353 of 111630 cells, 3.0%, limit 35%
   scan: chain  0 length 1788, 1790 bits checked, known from cycle 1789, pass
   scan-shift: the broken chain was found
   check_rates: bench_scalar_fields_per_kcycle: ok, 8000 against at least 8000

The SRAM inputs hold with 15.9 ps at FF and 88.3 ps at SS by the flow's final figures. Before hold repair only register inputs missed (1,056 data and 513 scan inputs), none at an SRAM, so taking the SRAM clock pins early did its work (review case B2).

Still missed
------------

The command's verdict leaves out three targets of the plan, which stand in ``signoff/pending``: the 16 scan chains hold up to 1,789 flops against 1,000, the synthesized count is 89,694 against about 50,000, and the builder's bank write select keeps 92 ps of setup slack against the 150 ps that the page-boundary change needs. The hold slack of 2.5 ps at FF is thin, and layouts of the same netlist have given between 2.5 and 5.5 ps.
