Run 02: first placement and global route
========================================

The netlist of run 01 was placed on the designed floorplan (commit ``d14b0c2``, scan chains of up to 2,000 flops) and routed globally, to judge the floorplan and the RTL timing.

.. image:: images/02_placement.png
   :width: 500

Floorplan
---------

The core came out at 327.7 by 218.4 um from the synthesized area plus 15%, and the die at 332.0 by 222.8 um. The placed design holds 18,056 um2 of standard cells, 23% more than synthesis, because of the scan flops and placement repair, so utilization was 53.5% against 52%. The floorplan check failed on that alone:

::

   check_floorplan: utilization: FAILED, 53.5% of 71573 um2 (18056 um2 of cells, 20269 um2 of macros)
   check_floorplan: macros: ok, 18 macros, R0 or MY, inside the core and apart
   check_floorplan: channels: ok, 9 facing pairs, channels 2.82 to 26.80 um at 38.5 nets per um
   check_floorplan: scan chains: ok, 16 chains, 27131 flops, 738 to 1760 a chain

The allowance for scan, tree and repair went from 15% to 25% for the next run.

Congestion
----------

The first global route left 186 tracks of overflow on 176 gcell edges, with no edge short of tracks after the last iteration:

::

   [INFO GRT-9038] Overflow of the first routes: 77408 tracks on 24030 gcell edges, 7995 edges short of tracks.
   [INFO GRT-9038] Overflow: 186 tracks on 176 gcell edges, 0 edges short of tracks.

The overfilled gcells lie along the pin edge of the west staging column (x of about 104 um) and in the band between the walker and the staging block, where the 512-bit write bus leaves the aligner. The descriptor bank block is clean.

.. image:: images/02_congestion.png
   :width: 500

Timing
------

At the slow corner with ideal clocks and placement parasitics, WNS was -68.7 ps and TNS -1,924 ps. The worst endpoints are in the walker and the descriptor output:

::

   u_walker.u_fetch.row_slot[2]$_DFF_P_/D      -68.66
   u_walker.u_sizer.sum_small_q[6]$_DFF_P_/D   -63.21
   u_walker.u_fetch.obj_arp_q[1]$_DFFE_PP_/D   -45.64
   u_walker.u_sizer.in_value_q[0]$_DFF_P_/D    -43.23
   u_emitter.u_out.bypass_q[44]$_DFF_P_/D      -41.48
   u_emitter.u_aligner.grp_ready_q$_DFF_P_/D   -39.60

The worst path runs from the R buffer's read register through the row FIFO's slot select into ``row_slot``, with a fanout of 31 on one select. The scan flops' setup time of about 65 ps makes every such path 20 ps worse than with plain flops. The fixes went into the RTL (run 03).
