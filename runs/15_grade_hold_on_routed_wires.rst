Run 15: the grade's hold repaired against what sign-off sees
============================================================

Run 14 closed the grade's setup at 909 ps, but its hold at FF was +2.9 ps at sign-off, and on the base sign-off reads 1.9 ps less than the flow because the port budgets' reference register drifts from the tree's mean as the wires are routed. This run changes the grade's hold repair only, from commit ``6d074d1`` with the synthesis, floorplan, placement and tree of run 14, on 8 threads.

Change
------

Two settings of the grade, ``COWES_PORT_REFERENCE_REFRESH`` and ``COWES_ROUTED_HOLD_MARGIN``, which the base does not set:

- Before the repair after global routing and in the final report, the functional SDC is sourced again with the built tree, so that the reference register is taken at the tree's mean as the global route or the extracted wires time it.
- After detailed routing, ``flow/routed_hold.tcl`` extracts the routed wires, sources the SDC again on them, sorts the ends under 10 ps at SS and FF by class and repairs hold to 10 ps with every routed cell locked. It then places the new cells, routes again the nets on their pins and runs the detailed router before fill.

Result
------

::

   routed_hold: before repair, fast setup 138.2 ps, hold 2.3 ps
   hold_classes: fast input_port       65 endpoints under 10.0 ps, worst 2.3 ps
   hold_classes: fast scan_shift      672 endpoints under 10.0 ps, worst 4.8 ps
   routed_hold: 773 cells added
   routed_hold: 1546 nets routed again
   routed_hold: after repair, slow setup 17.7 ps, hold 21.0 ps
   routed_hold: after repair, fast setup 138.2 ps, hold 10.1 ps
   route: 0 violation markers left by the router

Hold cells by class, at FF, and the ends under the margin before each repair:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends under 8 ps after the tree
     - Cells, tree
     - Cells, global route
     - Ends under 10 ps, routed
     - Cells, routed
   * - Input ports
     - 1,170
     - 1,325
     - 191
     - 65
     - 52
   * - Shift paths
     - 2,837
     - 2,907
     - 1,077
     - 672
     - 721
   * - Register to register
     - 11
     - 9
     - 45
     - 0
     - 0
   * - SRAM inputs
     - 0
     - 0
     - 1
     - 0
     - 0

The repair after global routing now takes 191 cells for input ports against 516 in run 14, because it times them from a register at the mean. The grade has 6,388 hold cells, against 5,949 in run 14 and 5,368 in the base.

The sign-off command's whole run on this layout, without ``--record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Setup at SS, ``func``
     - +20.3 ps
     - +21.1 ps
   * - Hold at FF, both modes
     - +2.9 ps
     - +6.4 ps
   * - Hold at TT and SS
     - 
     - +15.5 ps, +19.8 ps
   * - Flow's hold at FF, routed
     - +3.0 ps
     - +10.1 ps
   * - SLVT share
     - 9.5%
     - 9.8%
   * - Core clock insertion delay at SS, TT, FF
     - 316.5, 248.6, 212.6 ps
     - 318.0, 249.7, 213.4 ps
   * - Ring clock insertion delay at SS, TT, FF
     - 153.2, 116.9, 98.8 ps
     - 153.1, 117.2, 99.0 ps
   * - Global route overflow
     - 86 tracks
     - 86 tracks

That whole run passed 27 checks and failed three. Its power check failed because the workload ran the core clock at 1 ns where ``func`` signs off at 909 ps, and the drop check could not run without that power:

::

   fail period/core_clk: the workload test=workload runs core_clk at 1 ns, and the mode func signs it off at 0.909 ns
   error run: runs/signoff.csv has no row for cowes_ser_1100: run once with --record, and commit it

The grade's configuration now runs the workload at 909 ps (``power.workload``), and the power and drop checks then passed alone: 119.7 mW, of which 2.6 mW is leakage at TT, and a static drop of 2.65% on VDD (18.6 mV) and 1.87% on VSS (13.1 mV), against 110.1 mW and 2.47% and 1.74% on the base. The record check needs the first ``--record`` run, which the whole ``make signoff`` makes (run 16).

Sign-off's worst hold end at FF is now a shift path (``u_emitter.u_staging.skid_valid_q/SI``, +6.4 ps), and only 3 ends keep under 8 ps. Sign-off's worst lies 3.7 ps under the flow's, a little more than the 3.2 ps seen on the base's 50 worst, so the 6 ps kept for the chip's flat timing is met with 0.4 ps to spare.

The global route's overflow lies where run 14's does.

.. image:: images/15_grade_grt_congestion.png
   :width: 600

.. image:: images/15_grade_final.png
   :width: 600

Not run
-------

The ring clock's figures, the model read-back and the views of this layout come from runs of their own targets on it. A later rebuild of the same commit on 8 threads gave the same stage figures and was used for the pictures.
