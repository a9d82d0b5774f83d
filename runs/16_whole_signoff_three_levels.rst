Run 16: whole make signoff of the three levels
==============================================

This is the whole ``make signoff`` of commit ``5d9b326`` from a clean checkout, on 8 threads and alone on the machine but for a CI run in its first 20 minutes. It rebuilt and signed off the base, the page-boundary revision on the base's routed database, and the 1.1 GHz grade, with every project check of each level. It took 154 minutes: 36 for the base's sign-off command, 41 for the revision's and 44 for the grade's, and the rest for the three layouts, their views and the models' read-back.

::

   31 passed, 0 failed
   signoff: cowes_ser: SIGNOFF PASS cowes_ser: 29 passed; not applicable: lock, frozen, antenna, levels, record
   signoff: cowes_ser_eco: SIGNOFF OPEN cowes_ser_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, record
   signoff: cowes_ser_1100: SIGNOFF PASS cowes_ser_1100: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock check had nothing to compare because the clone lies outside the project's folder; ``signoff lock`` passes in the checkout. The record check renewed the figures of each level, and the grade's first rows were added to ``runs/signoff.csv`` from this run. The base's ``rebuilt`` check held its committed views to the ones just built, and the grade's did the same.

The layouts rebuilt byte for byte: the base's routed DEF has MD5 ``1860fd92`` as in runs 08, 11 and 12, the revision's ``adea16d1`` as in runs 11 and 12, and the grade's ``f75854a7`` as in run 15. Every sign-off figure of the base and the revision equals run 12's, and every figure of the grade run 15's.

The hand-off files of the base and the grade that this run wrote are byte-identical to those whose checksums are committed in ``views/cowes_ser/cowes_ser.md5`` and ``views/cowes_ser_1100/cowes_ser.md5``, except the GDS, which carries the time of its merge. This run's GDS has MD5 ``b3737829`` on the base and ``5a2001bd`` on the grade (views/README.rst, Checksums).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision
     - 1.1 GHz grade
   * - Period
     - 1,000 ps
     - 1,000 ps
     - 909 ps
   * - Setup at SS, TT, FF (``func``)
     - +46.7, +160.1, +210.4 ps
     - +46.0, +159.0, +210.3 ps
     - +21.1, +96.9, +137.0 ps
   * - Hold at FF and SS (both modes)
     - +0.8, +9.0 ps
     - +0.9, +8.4 ps
     - +6.4, +19.8 ps
   * - Clock latency, skew, pin slew, port skew
     - 313.1, 47.4, 26.8, 28.0 ps
     - 313.2, 47.4, 27.2, 27.9 ps
     - 290.8, 49.2, 27.4, 32.0 ps
   * - Power, leakage at TT
     - 110.1 mW, 2.50 mW
     - 110.4 mW, 2.50 mW
     - 119.7 mW, 2.56 mW
   * - Static drop on VDD
     - 2.47%
     - 2.48%
     - 2.65%
   * - Cell area
     - 18,677 um2
     - 18,761 um2
     - 18,902 um2
   * - Inline beats, scalar fields, first descriptor
     - 1,000, 8,000, 12
     - 1,000, 8,000, 12
     - 1,000, 8,000, 12

The project's own checks passed on every level: insertion delay at SS, TT and FF, utilization, SLVT share, pins, pin order and macros, feed points, scan shift through every chain with a broken chain rejected, the ring clock's insertion delay, the four-state reset run, the rates, the revision's equivalence with its RTL and frozen table, the grade's match to the base's die, pins and macro places, and the read-back of each level's timing models with two damaged models rejected.

.. image:: images/15_grade_final.png
   :width: 600

Not run
-------

The grade's channel rule at placement is judged outside this run (``make grade-check-floorplan``) and misses as listed in ``signoff/pending``. The DRC deck ran on 168 of 840 windows on each level.
