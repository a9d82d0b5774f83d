Run 17: the compact derivative's floorplan and grid
===================================================

The derivative ``cowes_ser_u60`` puts the base's netlist (frozen RTL of commit ``783b708``) in a core of 65,345 um2, which the base's routed content fills to 60% (Compact derivative in the plan). Its macros, pins and channels follow from the base's scripts on that core. Each layout below was judged at the end of the flow's global route, after the tree and the repair there, and those that got that far were routed and their static drop measured by sign-off's ``power`` and ``ir`` checks at the chip's feed points. All trial layouts ran on 4 threads. The kept layout was built again by ``make u60-final`` on 8 threads, and its global route figures equal those of its trial.

Global route on the base's grid
-------------------------------

With the base's grid and a placement density of 0.50 (layout A), the global route ends 122 tracks over the adjusted capacity, 50 on M4 and 56 on M6. Nearly all overflowing gcells lie in the band north of the staging buffer's high halves (x 116 to 160 um, y 120 to 160 um), and 116 of the 120 horizontal tracks are in gcells within 0.6 um of a column of M5 straps, although such gcells make up only about a fifth of the core's width.

.. image:: images/17_grt_congestion_base_grid.png
   :width: 600

::

   Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Congestion
   M4     1225909   414235  33.79%     1 / 0 / 50
   M6     1224355   423630  34.60%     2 / 0 / 56
   Total  8090454  2288537  28.29%     4 / 2 / 122

The cause is the one that run 08 found on the base, with the cells packed from 34% to 40% of the free core, and to 46% in that band. Each M5 strap meets the M2 rails through a stack whose M4 pad takes a horizontal track at every row of the strap's column, and its stacks to M8 hold seven rows of cuts, whose M6 pads take most of M6 in the gcell of each M8 strap. The sizing unit's and the aligner's buses cross those columns in that band.

Grids that remove the pads
--------------------------

Layouts B to F change only the grid or the density. Moving the row straps to M3 removes the M4 pad at every row (the rails meet M3 through single V2 cuts), and shorter stacks free most of M6 at each M8 strap. Where the rows' straps are on M3, which cannot cross a macro, the macros get M5 straps of their own.

.. list-table:: First series, with the base's channel widths
   :header-rows: 1

   * - Layout
     - Change
     - M2
     - M4
     - M6
     - Total
     - WNS at SS (ps)
   * - A
     - the base's grid
     - 14
     - 50
     - 56
     - 122
     - +15.3
   * - B
     - stacks from M5 to M8 of two rows of cuts
     - 6
     - 23
     - 38
     - 68
     - +14.7
   * - C
     - row straps on M3 (0.090 um), stacks of two rows
     - 1
     - 1
     - 10
     - 15
     - +14.2
   * - D
     - C with stacks of one row
     - 0
     - 1
     - 7
     - 9
     - +36.5
   * - E
     - C at a density of 0.46
     - 0
     - 1
     - 29
     - 35
     - +22.2
   * - F
     - D with row straps of 0.162 um
     - 0
     - 1
     - 4
     - 6
     - +17.4

.. image:: images/17_grt_congestion_row_straps_m3.png
   :width: 600

Layout E spread the cells less tightly and overflowed more, because the placer then filled the channels between the macros. Layout F left 15 M2 spacing faults beside the wider straps' V2 cuts that the router could not clear in 17 passes, and it was stopped. Layout D routed clean with 9 tracks of overflow, but sign-off read its drop far over the limit:

::

   fail drop/VDD: 5.8963 % (at most 3), 41.3 mV at u_walker.g_store[2].u_lengths.u_macro (194.746, 190.032)
   fail drop/VSS: 8.0223 % (at most 3), 56.2 mV at u_walker.g_store[2].u_lengths.u_macro (194.746, 189.648)

The project's floorplan check also failed on layout D's placement. Placement repair split 8 of the nets that the length store pair [2] and [3] shares, so its channel carried 115 nets in 2.82 um, where the channel rule asks 2.98 um:

::

   check_floorplan: u_walker.g_store[2].u_lengths.u_macro and u_walker.g_store[3].u_lengths.u_macro: channel 2.82 um for 115 nets, needs 2.98 um

From layout G on, every channel of the derivative is sized for 16 nets more than its pair has (``COWES_CHANNEL_SPLIT_NETS``), which widens each by 0.4 um and moves the macros and the pin spans by up to 0.9 um. Layout G (D with these channels) passes every floorplan check and overflows by 8 tracks.

Drop against overflow
---------------------

With the wider channels, the stacks were given more cuts until the drop passed, one change at a time:

.. list-table:: Second series, with the derivative's channels
   :header-rows: 1

   * - Layout
     - Row straps, stack rows (rows, macros)
     - Overflow
     - Drop VDD, cells and macros
     - Drop VSS, cells and macros
   * - G
     - M3, 1 and 1
     - 8
     - not measured
     - not measured
   * - H
     - M3, 1 and 7
     - 29
     - 2.62%, 2.36%
     - 3.66%, 3.52%
   * - I
     - M3, 2 and 7
     - 46
     - 2.15%, 2.36%
     - 3.50%, 3.52%
   * - J
     - M3, 3 and 7
     - 47
     - not measured
     - not measured
   * - K
     - M3, 2 and 3
     - 25
     - 2.24%, 3.15%
     - 3.25%, 4.49%
   * - R
     - M5, 2
     - 72
     - 2.10%, 2.67%
     - 2.71%, 3.44%
   * - S
     - M5, 3
     - 77
     - 1.73%, 2.34%
     - 2.36%, 3.09%
   * - P
     - M5, 7 (the base's grid, kept)
     - 106
     - 1.67%, 1.99%
     - 2.40%, 2.71%

Three further layouts did not reach a measurement. Straps of 0.162 um on M3 with their rail cuts held to one column (L) left 13 M2 spacing faults again. M8 and M9 straps of each rail every 5 um (M and N) left 206 spacing faults between the straps on M8 and M9, and straps wider than 2.0 um are refused on M8. Shifting the M8 straps by 5 um, so that VSS has the strap nearest the north edge (Q), left one M2 short in the router.

Across the core the drop's floor at each cell rose from about 4 mV on the base's grid to 10 to 17 mV with single-cut stacks, which puts 28 to 57 ohm between a strap and the mesh. The worst point on every grid is the length store, flush with the north edge, where the last VSS strap on M8 lies 6.7 um under the edge. Only the base's grid keeps both rails under 3%, so the derivative keeps it, and its overflow of 106 tracks is listed in ``signoff/pending`` (``u60_grt_overflow``). 84 of the 106 tracks lie in the band north of the staging buffer, and 99 of the 106 in gcells within 0.6 um of a strap column.

Routed design
-------------

The kept layout (P, built again by ``make u60-final`` from commit ``6d59911``) routes with no violation, and every SRAM signal pin is routed. The whole sign-off command then ran on it alone with ``--record``:

::

   PASS  slack        36 of 36 items passed, 644 s
   PASS  ir           2 of 2 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  routing      6 of 6 items passed, 1279 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS cowes_ser_u60: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
     - Value
   * - Setup at SS, TT and FF, ``func``
     - sign-off
     - +31.4, +148.1 and +197.2 ps
   * - Hold at FF and SS, both modes
     - sign-off
     - +5.6 and +18.7 ps (flow: +10.0 and +19.1 ps)
   * - Static drop, VDD and VSS
     - sign-off
     - 1.99% and 2.71%, at the length store
   * - Power on the workload
     - sign-off
     - 110.8 mW
   * - Clock skew, port skew, clock slew
     - sign-off
     - 69.5 ps, 38.1 ps, 28.0 ps
   * - Insertion delay of ``core_clk``, SS, TT and FF
     - ``make u60-check-final``
     - 340.4, 270.8 and 233.2 ps
   * - Insertion delay of ``ring_clk``, SS, TT and FF
     - ``make u60-insertion-ring``
     - 142.9, 108.6 and 90.0 ps
   * - Utilization, SLVT share
     - ``make u60-check-final``
     - 60.0%, 7.7%
   * - Die
     - sign-off goal
     - 67,618 um2 (at most 68,400)
   * - Builder reserves, reference stage and write select
     - flow
     - 487.0 and 228.8 ps (300 and 150 asked)

All 16 scan chains shift through the routed netlist (``make u60-scan-shift``), and the timing models read back within 0.49 ps (``make u60-check-models``).

Hold was repaired as in the speed grade (run 15). Ends under the margin before each repair, and the cells that each repair added:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends under 8 ps after the tree, FF
     - Worst (ps)
     - Cells, tree
     - Cells, global route
     - Ends under 10 ps, routed
     - Cells, routed
   * - Input ports
     - 969
     - -65.0
     - 3,011
     - 202
     - 66
     - 74
   * - Shift paths
     - 916
     - -51.4
     - 953
     - 428
     - 355
     - 374
   * - Register to register
     - 148
     - -24.2
     - 193
     - 86
     - 5
     - 3
   * - SRAM inputs
     - 13
     - +5.8
     - 18
     - 0
     - 0
     - 0

At SS, 722 input port ends (worst -74.4 ps) and two shift ends missed the margin after the tree. In all 5,388 hold cells were added. Sign-off reads the worst end, a path from ``scan_in[10]``, 4.4 ps under the flow's 10 ps, and the worst functional port +7.8 ps.

The routed derivative beside the base, at the same scale:

.. list-table::
   :header-rows: 1

   * - Base (78,893 um2)
     - Derivative (67,618 um2)
   * - .. image:: images/17_final_base.png
          :width: 400
     - .. image:: images/17_final_u60.png
          :width: 400

``signoff run --release`` on the same layout at commit ``d7fe1ca`` gave SIGNOFF PASS with 31 checks passed, record among them. Not run: the whole ``make signoff`` of all four levels from a clean checkout.
