Run 08: channel congestion, pin access, the builder's reserves and hold by class
================================================================================

Run 07 signed off, but its global route ended 296 tracks over the adjusted capacity (337 when its commit is laid out again on 4 threads), the builder's write select kept 92 ps against its 150 ps reserve, and hold repair added 8,533 cells whose causes were not recorded. Run 08 is the series of layouts that closed these, all from the netlist of the frozen RTL (commit ``783b708``), and the whole sign-off run of the result. Layouts of one commit on 4 and on 8 threads gave the same DEF, byte for byte.

Channel congestion
------------------

The congestion map of run 07 shows three groups of overflowing gcell edges, nearly all horizontal and 300 of the 337 on M6.

.. image:: images/08_grt_congestion_before.png
   :width: 600

- Over the high halves of the staging buffer, 260 edges. Their pins faced west, while their data comes from the aligner east and north of them, so the beat bus crossed the macros on M6, the only horizontal layer over them. The cause was a pin edge facing the wrong way.
- In the logic north of the staging buffer, about 60 edges, all in the columns of the M5 straps. Each strap takes a stack from M2 at every row, whose pads take horizontal tracks on M4 and M6 from its column, and the sizing unit's and the aligner's buses cross those columns there. The cause was tracks taken by the grid's stacks, in logic packed to 0.55.
- Over the inner descriptor banks, 11 edges. The builder's write data and the banks' read data cross between the two bank channels, and with 5.4 um between the bank rows they ran over the banks on M6. The cause was a channel too narrow for its nets.

Each group was fixed at its cause: both staging columns face east, with 10.8 um between the even and odd banks for the wires between the channel and the aligner; a strip beside each pin edge that faces open logic, sized for the read data of the macros above it; 16.2 um between the bank rows; and a placement density of 0.40. The layouts that decided these figures, each from the one before unless it says otherwise (overflow in tracks over the adjusted capacity, at the end of global routing):

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Overflow
   * - 08a
     - run 07's floorplan, the high staging halves turned to face east
     - 174
   * - 08b
     - density 0.50, scan chains ordered by clock arrival, builder reserves in repair
     - 97
   * - 08c
     - pin edge strips of 13.5 um (not kept)
     - 164
   * - 08d
     - 08b, staging halves back to back, 10.8 um between bank rows
     - 91
   * - 08e
     - 08b, even and odd staging banks each a facing pair (not kept)
     - 302
   * - 08f
     - 08d, staging gap 10.8 um
     - 55
   * - 08g
     - density 0.45, then 0.40
     - 21
   * - 08h
     - bank gap 16.2 um, strip for passing read data
     - 14
   * - 08i
     - the present floorplan with the run 07 grid (M5 every 5.4 um)
     - 39
   * - 08j
     - 08i with M5 every 10.8 um over the rows
     - 26
   * - 08k
     - 08j with straps of the macros' own every 5.4 um, tied to M8
     - 29
   * - 08l
     - 08i with hold repaired only where it misses, to 8 ps (signed off)
     - 36

Layouts with M5 every 10.8 to 21.6 um over the rows, with and without straps of the macros' own, reached between 2 and 19 tracks. Each of them raised the static drop above the specification's 3%, because the worst drop lies at the length store and in the north rows beside it, which the wider pitch feeds from fewer straps:

.. list-table::
   :header-rows: 1

   * - Layout
     - M5 over the rows
     - Overflow
     - VDD drop
   * - 08i
     - 5.4 um
     - 39
     - 2.47%, at the length store
   * - 08j
     - 10.8 um
     - 26
     - 3.14%, at the length store
   * - 08k
     - 10.8 um, macro straps
     - 29
     - 2.99%, at a clock buffer in the north row
   * - 08h
     - 16.2 um, macro straps
     - 14
     - 4.19%, at a clock buffer in the north row

The grid therefore stays at 5.4 um, and the remaining overflow is listed in ``signoff/pending``. In the signed-off layout it is 36 edges, 26 on M6 and 9 on M4, in two groups: the M5 strap columns in the logic north-west of the staging buffer (x 94 to 153 um, y 143 to 184 um) and the gap between the bank rows (x 293 to 309 um, y 124 to 143 um). Detailed routing has ended clean in every layout of the series.

.. list-table:: Overflow by layer at the end of global routing
   :header-rows: 1

   * - Layer
     - Run 07 (4 threads)
     - Run 08
   * - M2
     - 10
     - 0
   * - M3
     - 2
     - 1
   * - M4
     - 24
     - 9
   * - M6
     - 300
     - 26
   * - M7
     - 1
     - 0
   * - Total
     - 337
     - 36

.. image:: images/08_grt_congestion_after.png
   :width: 600

Pin access at the SRAMs
-----------------------

After detailed routing the flow counts every SRAM signal pin on a net with two or more terminals, checks that each has a wire, and runs the wiring check:

::

   sram_signal_pins 4776
   sram_pins_unrouted 0
   wiring_faults 0
   [INFO DRT-9905] check_wiring: 0 faults.

The router met every pin without a violation left. Its passes ended with 10,313, 1,950, 534, 167, 83 and then 0 violations. This router prints no access-point statistics, so the pin count and the wiring check above stand in for them.

The builder's reserves
----------------------

Setup repair after the tree and after global routing now bounds the paths from the reference stage's registers and from the write select's registers by a maximum delay of the period less the reserve and 40 ps. The bounds are taken off before hold repair, so the written constraints and sign-off never see them.

.. list-table:: Setup slack of the builder's two stages at SS (ps)
   :header-rows: 1

   * - Stage
     - Reserve
     - Run 07
     - After the tree
     - After global routing
     - Routed
   * - Reference stage
     - 300
     - 308.4
     - 433.5
     - 448.8
     - 454.9
   * - Write select
     - 150
     - 92.1
     - 243.0
     - 219.3
     - 207.5

Hold by class
-------------

Before hold repair after the tree, the hold endpoints at FF that miss were sorted by the class of their worst path:

.. list-table:: Hold misses before repair, after the tree
   :header-rows: 1

   * - Class
     - FF endpoints
     - FF worst (ps)
     - SS endpoints
     - SS worst (ps)
   * - Input ports
     - 1,051
     - -38.8
     - 876
     - -38.6
   * - Scan shift (``shift``)
     - 37
     - -15.7
     - 2
     - -3.2
   * - Register to register (``func``)
     - 5
     - -4.2
     - 0
     - 
   * - SRAM inputs
     - 0
     - 
     - 0
     - 
   * - SRAM outputs
     - 0
     - 
     - 0
     - 
   * - Crossing
     - 0
     - 
     - 0
     - 

Input ports miss because their budget's minimum delay of 0 ps counts from the mean clock arrival, while the port register behind the port buffer needs its hold time and the 8 ps uncertainty. These are real short paths, and each needs about one delay cell. No SRAM input, SRAM output or crossing path misses, because the SRAM clock pins are taken from the tree ahead of their writers.

Scan shift had two causes other than short paths. Stitched by location before the tree, neighbours in a chain sat on leaves with different arrivals, and 402 scan inputs missed by up to 37.4 ps at FF in an early layout of the series. Ordering each chain by falling clock arrival after the tree, in 5 ps steps, left 37 that miss by up to 15.7 ps. The second cause was the repair itself. It also pads ends that already meet its margin, and nearly every scan input has between 5 and 10 ps of slack at FF, because a flop's output drives the next scan input directly. With the cells in front of the scan inputs of layout 08j taken out again, 2,164 of those 2,655 inputs had 5 to 10 ps and only 20 missed. That layout added 6,226 cells for scan shift (4,033 after the tree, 2,193 after global routing) against 37 scan inputs that missed. The repair now pads only the ends under its margin, and the margin was raised from 5 to 8 ps, because at 5 ps without the padding the routed design kept only 0.9 ps at FF.

.. list-table:: Hold cells added by class, after the tree and after global routing
   :header-rows: 1

   * - Class
     - Layout 08i cells
     - Run 08 cells
     - Run 08 area (um2)
   * - Input ports
     - 1,755 and 253
     - 1,762 and 7
     - 154.1
   * - Scan shift
     - 4,033 and 2,193
     - 2,617 and 758
     - 247.1
   * - Register to register
     - 113 and 187
     - 37 and 54
     - 6.9
   * - SRAM inputs
     - 42 and 108
     - 6 and 101
     - 8.2
   * - SRAM outputs
     - 0 and 2
     - 0 and 0
     - 0
   * - All
     - 8,686
     - 5,342
     - 416.3

The 5,342 hold cells take 416 um2, 1.1% of the cell area, and the leakage reported at SS after the tree stays at 3.64 mW to the nearest 0.01 mW. At sign-off the hold slack is +0.8 ps at FF and +9.0 ps at SS in both modes, against +2.7 ps at FF by the flow's final report. After the tree the SRAM inputs keep 8.7 ps at FF and 76.7 ps at SS, and no hold cell stands in front of an SRAM input.

Sign-off
--------

``make signoff`` ran on a fresh clone of commit ``5c06de1`` with an empty build folder, on 8 threads. The level was rebuilt to GDS in 680 s, and its final DEF is the same, byte for byte, as that of layout 08l (the same commit on 4 threads), from which the pictures come. Every step passed, and the sign-off command, run with ``--record``, took 66 minutes:

::

   signoff: final passed in 680 s
   signoff: check-final passed in 12 s
   signoff: check-feed passed in 1 s
   signoff: scan-shift passed in 17 s
   signoff: xcheck passed in 1 s
   signoff: signoff-run passed in 3942 s
   signoff: signoff-rates passed in 0 s
   7 passed, 0 failed
   SIGNOFF PASS cowes_ser: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Setup slack, worst of both modes and three corners
     - +27.6 ps
     - +46.7 ps (``func`` at SS)
   * - Hold slack
     - +2.5 ps (FF)
     - +0.8 ps (FF), +9.0 ps (SS)
   * - Hold cells
     - 8,533
     - 5,368
   * - Insertion delay at SS, TT, FF
     - 321.3, 253.1, 216.2 ps
     - 339.1, 265.4, 227.4 ps
   * - Clock latency at SS, skew, clock pin slew, port skew
     - 299.7, 41.8, 33.7, 12.0 ps
     - 313.1, 47.4, 26.8, 28.0 ps
   * - Utilization, SLVT share
     - 51.5%, 3.0%
     - 51.3%, 5.5%
   * - Power on the sustained workload
     - 108.3 mW
     - 110.1 mW
   * - Static drop, VDD and VSS
     - 2.48%, 1.76%
     - 2.47% (17.3 mV), 1.74%
   * - Global route overflow
     - 296
     - 36
   * - DRC, router violations, LVS
     - none on 168 windows, none, pass
     - none on 168 windows, none, pass

An earlier whole run of commit ``d4f7d24`` (layout 08i, before the hold change) passed every step and check but four timing checks, whose audit session had not finished within its 60 minutes while a second layout and the hold trials shared the machine. Its results are superseded by this run.

Still missed
------------

The global route still ends 36 tracks over the adjusted capacity, listed in ``signoff/pending`` with its cause. Detailed routing ends clean, so the overflow costs router time and not quality. The hold slack of +0.8 ps at FF is thinner than run 07's, and sign-off reads 1.9 ps less than the flow's final report. The router prints no access-point figures, so pin access rests on the flow's own pin count and wiring check.
