Run 04: first full pass to GDS
==============================

The whole flow ran from a clean checkout of commit ``a189539`` with ``make final``, from synthesis to the merged GDS, in 3 minutes 42 seconds on 6 threads. It is the first layout with clock trees, repair after the tree, detailed routing and fill.

.. image:: images/04_final.png
   :width: 500

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold cells
     - Cell area with macros (um2)
   * - Clock tree and repair
     - +10.8
     - +26.5
     - +7.2
     - 7,669
     - 39,374
   * - Global route and repair
     - +17.5
     - +27.1
     - +6.3
     - 10,840
     - 39,623
   * - Final
     - +26.8
     - +20.8
     - +2.7
     - 10,840
     - 39,623

TNS is zero at both corners at every stage. The router's own checker found no violation after detailed routing. The figures are the flow's own, from its extraction; the sign-off command's figures are in its report.

Clock tree
----------

The insertion delay of ``core_clk`` to its 26,826 registers and 18 SRAM clock pins is at most 340.1 ps at the slow corner and 223.0 ps at the fast one, against 350 ps:

::

   check_insertion: slow: 26826 registers and 18 SRAM clock pins, largest insertion delay 340.1 ps at u_emitter.g_bank[6].u_bank.g_entry[0].data_q[71]$_DFF_P_/CLK
   check_insertion: ok, largest insertion delay 340.1 ps, limit 350 ps

The SRAM clock pins lead their write registers by 15 to 73 ps at the fast corner and 32 to 124 ps at the slow one. Hold still took 10,840 delay cells, and the tightest hold endpoints at FF are the R buffer's data inputs (+3.6 ps). That is twice the plan's allowance of about 5,000 cells for tree, hold and timing repair (review case B2).

Congestion
----------

The global route ended with 383 tracks over the adjusted capacity on 369 gcell edges and no edge short of real tracks, and detailed routing closed clean. The marks lie along the west staging column's pin edge and in the band above the staging block, as in run 02.

.. image:: images/04_grt_congestion.png
   :width: 500

Final checks
------------

::

   check_final: utilization: FAILED, 52.8% of 74981 um2 (19354 um2 of cells and taps, 20269 um2 of macros, no fill), limit 52%
   check_final: SLVT share: ok, 3590 of 113473 cells, 3.2%, limit 35%
   check_final: macros: ok, 18 macros, R0 or MY, inside the core and apart
   check_final: pins: ok, 1635 signal pins on their interfaces' edges, M1 to M7
   check_final: scan enable: ok, 27562 of 27562 scan flops over 1683 nets, at most 53 pins a net

Utilization is 0.8 points over 52%, because hold repair added more than the 25% allowance foresaw. The scan chains hold up to 1,788 flops, against the plan's 1,000 (see run 01).
