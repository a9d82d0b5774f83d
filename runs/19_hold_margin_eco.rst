Run 19: hold margin ECO on the base, the revision and the derivative
=====================================================================

Sign-off read +0.8 ps of hold at FF on the base, +0.9 ps on the page-boundary revision and +5.6 ps on the compact derivative in run 18, where the integration notes ask you to leave 6 ps at the top. This run adds the hold margin ECO (Plan, Hold margin ECO) as a stage after the route of the base and the derivative, and makes the page-boundary change on the repaired base. The routed designs that the flow writes are its input and stay as they were: base DEF ``1860fd92``, derivative DEF ``e099c4c7``. The stage ran from commit ``8068625`` in the build that run 18's layouts left, the stage with 8 threads pinned and each timing session on 2. The grade is not changed.

Timing as sign-off times
------------------------

A first version of the stage timed hold in the router's own session, with the committed SDC sourced afresh on the router's extraction. On the routed base it read -0.2 ps at FF where sign-off reads +0.8 ps, and on the 4,218 ends under 14 ps it differed from sign-off by -4.3 to +8.1 ps per end. Twenty-two ends that sign-off reads under +6.5 ps read above +7 ps there (``u_request.g_slot[3].slot_q[43]`` at +4.9 ps in sign-off, +7.3 ps in the router), and the ring FIFO's entries read 8 ps low, because the router picks another reference register for ``ring_clk``. The router cannot serve as the stage's timer, so the timing moved to OpenROAD's timer and extractor, which sign-off runs. With the platform's via resistance per cut and the committed SDC sourced on the extracted wires, one corner a session, these sessions give sign-off's figures on the routed base exactly:

::

   hold_timing: worst setup 210.4 ps, worst hold 0.8 ps          (FF, func)
   hold_timing: port budgets count from core_clk,u_emitter.u_staging.out_data_q[241]$_DFF_P_/CLK
   hold_timing: port budgets count from ring_clk,u_ring.u_fifo.g_entry[1].entry_q[42]$_DFF_P_/CLK
   SS func: setup +46.7 ps, hold +9.0 ps        derivative, FF func and shift: hold +5.6 ps

The first session in ``shift`` read +9.8 ps at FF where sign-off reads +0.8 ps, and took another reference register. With scan shift holding ``SE`` at 1, the clock gates' conditional output arc passes no edge in the timer, so every register behind a gate went untimed. The sessions now read run-time copies of the register libraries without that condition, and read +0.8 ps in ``shift`` as sign-off does.

Result
------

One round closed each level. The base's 112 ends under 7 ps got 112 ``BUFx2_ASAP7_75t_R``, the derivative's one end one cell:

::

   hold_eco: 112 endpoints under 7 ps
   hold_eco: 112 delay cells added, 9676 filler cells taken out
   hold_eco: 224 nets routed again
   hold_eco: 0 violation markers left by the router, 0 antenna violations
   hold_eco: delay cells 0.4 um from their sinks on average, 1.3 um at most
   hold-eco: round 1 leaves 0 endpoints under 7 ps

.. list-table:: Base, the stage's sessions before and after (ps)
   :header-rows: 1

   * - Session
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Ends under 7 ps, before and after
   * - FF ``func``
     - +210.4
     - +210.4
     - +0.8
     - +7.0
     - 112, 0
   * - FF ``shift``
     - +714.8
     - +714.8
     - +0.8
     - +7.0
     - 112, 0
   * - SS ``func``
     - +46.7
     - +46.7
     - +9.0
     - +21.5
     - 0, 0
   * - SS ``shift``
     - +473.8
     - +473.8
     - +9.0
     - +21.5
     - 0, 0

.. list-table:: Repaired ends by class
   :header-rows: 1

   * - Level and class
     - Ends and cells
     - Worst hold at FF before, after (ps)
     - Worst setup at SS before, after (ps)
     - Largest setup loss on one end (ps)
     - Distance from the sink (um), mean and largest
   * - Base, input ports
     - 53
     - +0.8, +12.7
     - +239.9, +205.0
     - 35.4
     - 0.4, 1.3
   * - Base, shift paths
     - 59
     - +4.4, +17.2
     - +803.0, +774.3
     - 30.2
     - 0.4, 0.9
   * - Derivative, input port (``scan_in[10]``)
     - 1
     - +5.6, +20.6
     - +256.6, +225.3
     - 31.3
     - 0.6, 0.6

No output port, register to register or SRAM end was under 7 ps. The worst end after the stage is +7.0 ps, a shift path that was at +7.00 ps before (``u_walker.u_fetch.g_slot[8].beat_q[175]``), and the ends that it repaired gained 12 to 15 ps at FF. The derivative's worst end after it is +7.3 ps at FF, and +18.7 ps at SS.

The picture shows the base's 112 delay cells as small squares, without the wires: request slot 3 at the west edge, the fetch unit's read buffers under the north macros, and its slot registers across the north-west.

.. image:: images/19_hold_eco_base.png

Sign-off
--------

Each level's sign-off command ran alone with ``--record`` (``make signoff-run``, ``make u60-signoff-run``), from commit ``3740cf7`` with the views of this run. The first run on the base was killed by the kernel for memory after 20 minutes, while two proofs and two read-backs of the timing models ran beside it, and was run again alone. Sign-off reads the stage's figures:

::

   SIGNOFF PASS cowes_ser: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cowes_ser_u60: 30 passed; not applicable: frozen, antenna, levels, record

   cowes_ser     func FF  worst max 0.210382  worst min 0.007002
   cowes_ser     func SS  worst max 0.046748  worst min 0.021536
   cowes_ser     func TT  worst max 0.160070  worst min 0.013674
   cowes_ser     shift FF worst max 0.714792  worst min 0.007002
   cowes_ser     drop/VDD 2.4724 %, drop/VSS 1.7423 %, power 110.156 mW
   cowes_ser_u60 hold_slack_ns 0.00728, setup_slack_ns 0.031389
   cowes_ser_u60 drop/VDD 1.9874 %, drop/VSS 2.7146 %, power 110.782 mW

Against run 18, the base's hold at FF rose from +0.8 to +7.0 ps and the derivative's from +5.6 to +7.3 ps. Setup, skew (47.4 and 69.5 ps), clock pin slew (26.8 and 28.0 ps), port skew (28.0 and 38.1 ps) and the drop are unchanged, and the base's power rose from 110.148 to 110.156 mW. Both levels' views were written again, and the timing models read back within 0.47 ps at SS, 0.23 ps at TT and 0.19 ps at FF on the base, and within 0.49, 0.30 and 0.31 ps on the derivative. Every scan chain shifts through both routed netlists, and both are proved equal to the frozen RTL (``make equiv-final``, bad cases found unequal).

Placement, routing and the tree
-------------------------------

No cell of the routed design moved. Comparing the DEFs, 113 nets changed their wires, the 112 nets that the cells split and one beside them, and 112 nets are new. No clock net and no special net changed. The filler and decap cells taken out around the sinks were put back where they fit: 64 fewer ``DECAPx10`` (of 68,584) and more of the smaller decaps and fillers. The insertion delay, measured on the same extraction before and after, is equal at every one of the 80,532 sink and corner pairs within 0.1 ps. Measured on the stage's own extraction, which counts the vias, it reads 341.3, 268.4 and 230.8 ps at SS, TT and FF on the base (339.1, 265.4 and 227.4 ps on the flow's extraction in run 18), and 343.5, 273.9 and 236.5 ps on the derivative, all under 350 ps. Run again from the same inputs, the repair round wrote a byte-identical DEF (``7e4e4c2e``). ``make final`` and ``make u60-final`` in a clean checkout of commit ``5edb9d1``, both levels side by side, rebuilt the routed designs (``1860fd92``, ``e099c4c7``) and the ECO's final DEFs (``7e4e4c2e``, ``195b1886``) byte for byte, and the GDS with equal digests once the dates are zeroed (``24b577e3``, ``26e5b237``), in 21 minutes.

The page-boundary revision
--------------------------

The change's stage ran unchanged on the repaired base. Its new logic was placed by the incremental global placer around the base's 112 new cells and refilled sites, and came out slower before repair (-942 ps against -899 ps at SS in run 11), so repair added 206 buffers where it had added 137:

::

   eco: cells: 816 added (562 logic, 48 flops, 206 from repair), 0 moved
   eco: timing routed: slow design setup 24.1 ps, hold 29.2 ps
   hold-eco: round 0 leaves 0 endpoints under 7 ps

The hold rounds that follow the change found no end under 7 ps, so they added nothing. The revision keeps +7.0 ps of hold at FF and +21.7 ps at SS in both modes, and +32.2 ps of setup at SS, where run 18 had +46.0 ps. Its worst setup path runs from the staging buffer's ``clear_beat_q`` into the aligner's ``dat_ready_q``. ``eco_cells`` is counted against the repaired base, which is the revision's ``[frozen]`` start, and stays missed at 816 against 400. Its sign-off (``make signoff-eco-run``) ran alone after the base's:

::

   OPEN  goals        5 of 6 items passed
           fail eco_cells: 816 (at most 400)
   SIGNOFF OPEN cowes_ser_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, record
   cowes_ser_eco func FF worst min 0.007000, func SS worst max 0.032205 worst min 0.021711
   cowes_ser_eco drop/VDD 2.4751 %, drop/VSS 1.743 %, power 110.375 mW

The revision's views were written and read back (within 0.47 ps at SS), its routed netlist is proved equal to the changed RTL (``make equiv-eco``), and every chain shifts through it.

Not run
-------

``make signoff`` as one whole run from a clean checkout was not run for these layouts, so release 1.3 is not declared. The stage and the steps after it ran one by one in the existing build, with the sign-off command on each level, and only ``make final`` of the base and the derivative was repeated in a clean checkout. ``signoff run --release`` did not run on them. TT is not timed by the stage. Sign-off reads +13.7 ps there on the base.
