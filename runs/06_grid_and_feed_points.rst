Run 06: power grid, utilization and the chip's feed points
==========================================================

Run 05 left four layout items open: 284 M6.W.2 markers, hold at FF 0.8 ps short on one input port path, utilization at 52.8%, and an IR drop that counted every M9 strap as fed. This run took the flow through four layouts (commits ``a5d22e9``, ``2cadcd6`` and ``2b8d733``, each from synthesis to GDS in about 3.5 minutes on 8 threads) and judged each with the sign-off command's ``slack``, ``drc``, ``power`` and ``ir`` checks run alone.

.. image:: images/06_final.png
   :width: 500

M6 maximum width
----------------

Every M6.W.2 marker was 54 nm wide and 1.536 um tall, in pairs 5.4 um apart, the pitch of the M5 straps. The grid's stacked vias from M5 to M8 had 20 rows of cuts, as tall as the 1.6 um M8 strap, and the M6 pad of each stack was therefore 1.536 um in the direction across M6, against a maximum of 640 nm:

::

   - VIA56_20_1_78_78 + RECT M5 ( -60 -768 ) ( 60 768 ) + RECT M6 ( -23 -768 ) ( 23 768 ) ...

The stacks are now held to seven rows (``add_pdn_connect -max_rows 7``), which leaves 0.522 um pads. The drc check then passed on the first layout:

::

   FAIL  drc          3 of 4 items passed, 767 s
           fail pending/rule/M6.W.2: nothing fails under the pending row cowes_ser:drc:rule/M6.W.2: remove the row

Utilization and hold
--------------------

The core was sized for 25% of growth over the synthesized cell area, and the routed design grew by 30%. With 30% the routed utilization is 52.0% (``check_final``), and the placed design sits at 50.1%. The floorplan check now accepts 49% to 52% after placement and the final check 51% to 53%.

The same layout met hold at FF at sign-off with +4.4 ps, so both hold rows left the pending list. The flow read +5.1 ps there, so sign-off reads hold about 1 ps below the flow, against 3.5 ps in run 05.

Feed points
-----------

``scripts/feed_points.py`` places the chip's feed points on the M9 straps, 50 um apart on each rail, as the integration notes state. With the M8 and M9 straps of run 04 (1.6 um for each rail every 20 um) the drop failed:

.. list-table::
   :header-rows: 1

   * - Grid and feed points
     - VDD drop
     - VSS drop
   * - Every M9 strap fed (run 05)
     - 1.69%
     - 
   * - 1.6 um every 20 um, rows from 25 um and 50 um
     - 4.33%
     - 5.45%
   * - 1.6 um every 20 um, rows centred, VSS 25 um east of VDD
     - 3.54%
     - 3.97%
   * - 1.8 um every 10 um, rows centred
     - 2.48% (17.4 mV)
     - 1.76% (12.3 mV)

In the first placement of the points the lowest VSS row was 50 um above the south edge, and the drop there was over 35 mV. Centring the rows halved the longest path along a strap. The worst points were then the four length-store macros in the north band, 0.8 mW each on one or two M5 straps. M9 has 0.4 ohm a square in sign-off, so a 1.6 um strap gives 0.25 ohm per um. Straps of 1.8 um on half the pitch more than double the conductance of M8 and M9 and halve the length of M5 between stacks. The drop is an estimate, because the SRAM views carry only the stated macro power.

Spare cells and the builder's slack
-----------------------------------

The second layout added the plan's 192 spare gates in eight clusters, four among the builder's cells and four in the bank channels. The structure and equivalence checks passed with them, and so did ``make equiv``. The builder's reference stage keeps its 300 ps, but the bank write select does not keep 150 ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Reference stage (ps)
     - Write select (ps)
     - Setup at sign-off (ps)
     - Hold at sign-off (ps)
     - Hold cells
   * - Spares, mesh of run 04 (``2cadcd6``)
     - 363.8
     - 157.0
     - +45.2
     - +5.5
     - 11,389
   * - Spares, dense mesh (``2b8d733``)
     - 308.4
     - 92.1
     - +27.6
     - +2.5
     - 8,533

The dense mesh puts twice as many via stacks through M6 and M7, which carry the select's wires from the builder to banks up to 100 um east. The write select is listed in ``signoff/pending`` for the page-boundary change to take up. The hold cells vary by 3,000 between layouts of the same netlist, so their count is not a figure to judge a grid by.

Figures of the last layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold cells
     - Cell area with macros (um2)
   * - Clock tree and repair
     - +23.4
     - +7.2
     - 5,625
     - 39,120
   * - Global route and repair
     - +15.5
     - +7.6
     - 8,533
     - 39,372
   * - Final
     - +18.6
     - +3.0
     - 8,533
     - 39,372

The figures are the flow's own. Global routing ended 296 tracks over the adjusted capacity on 282 gcell edges, all with free tracks, and the router left no violation. The largest insertion delay was 321.3 ps at SS.

Not checked in this run: the whole sign-off of the last layout, which is run 07.
