Run 18: whole make signoff of the four levels
=============================================

This is the whole ``make signoff`` of commit ``4ec95bd`` from a clean checkout, on 8 threads and alone on the machine but for one 6-minute equivalence proof on 6 threads during the derivative's sign-off command. It rebuilt and signed off the base, the page-boundary revision on the base's routed database, the 1.1 GHz grade and the compact derivative, with every project check of each level. It took 225 minutes: 43 for the base's sign-off command, 49 for the revision's, 44 for the grade's and 43 for the derivative's, and the rest for the four layouts (4 to 5 minutes each), their views and the models' read-back.

::

   40 passed, 0 failed
   signoff: cowes_ser: SIGNOFF PASS cowes_ser: 29 passed; not applicable: lock, frozen, antenna, levels, record
   signoff: cowes_ser_eco: SIGNOFF OPEN cowes_ser_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, record
   signoff: cowes_ser_1100: SIGNOFF PASS cowes_ser_1100: 29 passed; not applicable: lock, frozen, antenna, levels, record
   signoff: cowes_ser_u60: SIGNOFF PASS cowes_ser_u60: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock and record checks do not apply in a clone outside the project's folder. ``signoff lock`` passes in the checkout, and the derivative's ``--release`` runs (run 17 and below) held its record. Every figure that ``runs/signoff.csv`` records for the four levels equals the one in this run's reports, and the revision's rows, which the run copies back, came out unchanged. Each level's ``rebuilt`` check held its committed views to the ones just built.

The layouts rebuilt byte for byte. The routed DEFs have MD5 ``1860fd92`` (base, as in runs 08, 11, 12 and 16), ``adea16d1`` (revision, as in runs 11, 12 and 16), ``f75854a7`` (grade, as in runs 15 and 16) and ``e099c4c7`` (derivative, as in run 17). Every hand-off file of the base, the grade and the derivative matches the checksums committed under ``views/`` except the GDS, which carries the time of its merge. With the dates zeroed, ``scripts/gds_digest.py`` gives ``d8f05405``, ``63120eca`` and ``e8b10ff9``, as in the builds that views/README.rst lists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision
     - 1.1 GHz grade
     - Derivative
   * - Period
     - 1,000 ps
     - 1,000 ps
     - 909 ps
     - 1,000 ps
   * - Setup at SS, TT, FF (``func``)
     - +46.7, +160.1, +210.4 ps
     - +46.0, +159.0, +210.3 ps
     - +21.1, +96.9, +137.0 ps
     - +31.4, +148.1, +197.2 ps
   * - Hold at FF and SS (both modes)
     - +0.8, +9.0 ps
     - +0.9, +8.4 ps
     - +6.4, +19.8 ps
     - +5.6, +18.7 ps
   * - Clock latency, skew, pin slew, port skew
     - 313.1, 47.4, 26.8, 28.0 ps
     - 313.2, 47.4, 27.2, 27.9 ps
     - 290.8, 49.2, 27.4, 32.0 ps
     - 305.2, 69.5, 28.0, 38.1 ps
   * - Power, leakage at TT
     - 110.1 mW, 2.50 mW
     - 110.4 mW, 2.50 mW
     - 119.7 mW, 2.56 mW
     - 110.8 mW, 2.52 mW
   * - Static drop on the worse rail
     - 2.47% (VDD)
     - 2.48% (VDD)
     - 2.65% (VDD)
     - 2.71% (VSS)
   * - Die, cell area
     - 78,893 um2, 18,677 um2
     - 78,893 um2, 18,761 um2
     - 78,893 um2, 18,902 um2
     - 67,618 um2, 18,665 um2
   * - Inline beats, scalar fields, first descriptor
     - 1,000, 8,000, 12
     - 1,000, 8,000, 12
     - 1,000, 8,000, 12
     - 1,000, 8,000, 12

The project's own checks passed on every level: insertion delay at SS, TT and FF, utilization, SLVT share, pins, pin order and macros, feed points, scan shift through every chain with a broken chain rejected, the ring clock's insertion delay, the four-state reset run, the rates, the revision's equivalence with its RTL and frozen table, the grade's match to the base's die, pins and macro places, and the read-back of each level's timing models with two damaged models rejected.

.. image:: images/17_final_u60.png
   :width: 600

The derivative's picture is that of run 17, whose routed DEF this run rebuilt unchanged.

Equivalence of the routed netlists
----------------------------------

Sign-off's comparison of each routed netlist with its RTL (the ``rtl`` check) passed on every level, but its report notes that it is not a full proof:

::

   PASS  rtl          7 of 7 items passed, 790 s
           note: compared only with scan_en = 0
           note: not a full proof: 42 of 86014 compare points rest on 20000 random cycles (u_walker.u_fetch.free_count_q[1], u_walker.u_fetch.free_count_q[2], u_walker.u_fetch.nonhead_q[1] and 39 more)

The points are 41 on the base and 42 on the revision, the grade and the derivative, all registers of the fetch unit's free-slot count and its non-head flags. The project's own proof had covered the placed netlist (``make equiv``, in CI) and the revision's routed netlist (``make equiv-eco``) only. After this run, ``make equiv-final`` proves a level's routed netlist equal to its RTL with the equivalence checker, as ``make equiv-eco`` does for the revision, and finds a copy with ``req_ready`` inverted unequal. It ran on this run's routed databases of the base and the grade at commit ``fe921a6``, and on the derivative's (the same DEF, ``e099c4c7``) at commit ``2067993``. Each proof ended with a checked certificate, under ``scan_en`` held at 0, and each bad case was found unequal. ``make signoff`` runs it on each level from commit ``fe921a6`` on.

Release run of the derivative
-----------------------------

After this record was first committed, ``signoff run --release`` on the derivative at commit ``515346f``, on the same routed DEF (``e099c4c7``), gave SIGNOFF PASS:

::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      5 of 5 items passed, 6 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cowes_ser_u60: 31 passed; not applicable: frozen, antenna, levels

Not run
-------

The grade's channel rule at placement is judged outside this run (``make grade-check-floorplan``) and misses as listed in ``signoff/pending``. The DRC deck ran on 168 of 840 windows on the base, the revision and the grade, and on 141 of 704 on the derivative. The ``equiv-final`` steps were not part of this run, which predates them.
