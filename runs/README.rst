Runs
====

Each row is one run of the flow. Slacks are at the slow corner with 5% OCV and 30 ps of setup uncertainty; before the clock tree they use ideal clocks and placement parasitics. The records beside this table give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
   * - 01
     - ``d14b0c2``
     - synthesis
     - -372 (estimate)
     - 
     - 
     - 
     - 
     - 14,230
   * - 02
     - ``d14b0c2``
     - global route
     - -68.7
     - -1,924
     - not run
     - 186
     - not run
     - 18,056
   * - 03
     - ``783b708``
     - detailed placement
     - +4.9
     - 0
     - not run
     - 
     - not run
     - 
   * - 04
     - ``a189539``
     - GDS
     - +26.8
     - 0
     - +2.7 (FF)
     - 383 (adjusted capacity)
     - 0
     - 19,354
   * - 05
     - ``a189539``
     - sign-off
     - +36.5
     - 0
     - -0.8 (FF)
     - 
     - 284 (M6.W.2)
     - 19,074
   * - 06
     - ``2b8d733``
     - GDS
     - +18.6
     - 0
     - +3.0 (FF)
     - 296 (adjusted capacity)
     - 0
     - 19,103
   * - 07
     - ``2b8d733``
     - sign-off (PASS)
     - +27.6
     - 0
     - +2.5 (FF)
     - 
     - 0
     - 18,821
   * - 08
     - ``5c06de1``
     - sign-off (PASS)
     - +46.7
     - 0
     - +0.8 (FF)
     - 36 (adjusted capacity)
     - 0
     - 18,677
   * - 09
     - ``07ef83e``
     - ECO trial, sign-off (FAIL)
     - +21.2 (flow)
     - 0
     - +3.0 (FF, flow)
     - 
     - 0
     - 
   * - 10
     - ``4bf8a9d``
     - ECO on the frozen base, sign-off (FAIL)
     - +25.5
     - 0
     - +1.2 (FF)
     - 
     - 0
     - 18,773
   * - 11
     - ``70726c6``
     - ECO placed by its clock leaves, whole ``make signoff`` (base PASS, revision OPEN)
     - +46.0
     - 0
     - +0.9 (FF)
     - 
     - 0
     - 18,761
   * - 12
     - ``55589ca``
     - revision's insertion delay at TT and rates on mixed objects, whole ``make signoff`` (base PASS, revision OPEN)
     - +46.0
     - 0
     - +0.9 (FF)
     - 
     - 0
     - 18,761
   * - 13
     - ``a50139e`` with the change's variant of the record
     - ECO stage trial, not kept
     - +20.6 (flow)
     - 0
     - +2.8 (FF, flow)
     - 
     - not run
     - 
   * - 14
     - ``4290aa2``
     - 1.1 GHz grade, first layout, and the base timed again (timing checks only)
     - +20.3 (grade at 909 ps), +46.7 (base)
     - 0
     - +2.9 (FF, grade), +0.8 (FF, base)
     - 86 (grade)
     - not run
     - 
   * - 15
     - ``6d074d1``
     - 1.1 GHz grade with hold repaired on the routed wires, sign-off without ``--record``
     - +21.1
     - 0
     - +6.4 (FF)
     - 86
     - 0
     - 18,902
   * - 16
     - ``5d9b326``
     - whole ``make signoff`` of three levels (base PASS, revision OPEN, grade PASS)
     - +46.7 (base), +46.0 (revision), +21.1 (grade)
     - 0
     - +0.8, +0.9, +6.4 (FF)
     - 36, base's routes, 86
     - 0
     - 18,677, 18,761, 18,902
   * - 17
     - ``3eed9d8`` to ``6d59911``
     - compact derivative, 18 layouts of its grid and channels (run record)
     - +15.3 to +36.5 (global route)
     - 0
     - 
     - 6 to 122
     - 0 on those routed
     - 
   * - 17
     - ``6d59911``
     - compact derivative, kept layout, sign-off alone with ``--record`` (PASS)
     - +31.4
     - 0
     - +5.6 (FF)
     - 106
     - 0
     - 18,665
   * - 18
     - ``4ec95bd``
     - whole ``make signoff`` of four levels (base PASS, revision OPEN, grade PASS, derivative PASS)
     - +46.7 (base), +46.0 (revision), +21.1 (grade), +31.4 (derivative)
     - 0
     - +0.8, +0.9, +6.4, +5.6 (FF)
     - 36, base's routes, 86, 106
     - 0
     - 18,677, 18,761, 18,902, 18,665
   * - 19
     - ``8068625`` to ``3740cf7``
     - hold margin ECO on the routed base and derivative, and the revision on the repaired base (base, revision and derivative, sign-off run alone on each)
     - +46.7 (base), +32.2 (revision), +31.4 (derivative)
     - 0
     - +7.0, +7.0, +7.3 (FF)
     - base's routes
     - 0
     - 18,685, 18,773, 18,665
   * - 20
     - ``1276d35`` to ``3acc017``
     - the read master's mend, every level laid out again from it and signed off level by level in one build (base, grade and derivative PASS, revision OPEN on its cell goal), and every routed design rebuilt byte for byte from a clean checkout
     - +17.2 (base), +15.0 (revision), +25.3 (grade), +44.1 (derivative)
     - 0
     - +7.0, +7.0, +7.8, +7.1 (FF)
     - 95, base's routes, 48, 317
     - 0
     - 19,161, 19,248, 18,926, 18,912
   * - 21
     - ``1d8c5f4`` to ``f7fa691``
     - the staging buffer's write-first rule held to inline data in flight, and its flag raised before a field's first read, with every level laid out again and signed off level by level (base, grade and derivative PASS, revision OPEN on its cell goal), the grade and the derivative on a second build that rebuilt every routed design byte for byte, and a clock gate lift on the derivative for its port registers
     - +54.9 (base), +31.0 (revision), +30.4 (grade), +59.9 (derivative)
     - 0
     - +7.0, +7.0, +7.8, +7.3 (FF)
     - 40, base's routes, 60, 177
     - 0
     - 18,809, 18,899, 18,971, 18,614
