Integration notes
=================

Cowes-SER is delivered as a hard block for the transmit offload chip, one instance per transmit engine. It is one flat level in ASAP7 of about 90,000 cells after synthesis (111,093 once laid out in run 21) and 18 SRAM macros, with a core clock of 1.0 GHz and a register ring clock of 100 MHz. Two revisions share one outline, one pin order and one clock tree. The base revision writes every reference as one descriptor, and the page-boundary revision ``cowes_ser_eco`` splits references at 4 KB boundaries. You choose the revision by the IOMMU of your platform.

Figures come from run 21, the layouts of the RTL of commit ``192f3a8``, unless a row names another run. In that RTL the read master takes every R beat of the reads that it has issued, so ``m_axi_rready`` is high whenever the fabric offers a beat, and a descriptor stall of k cycles costs k cycles where no inline field is in flight. Run 21 laid out and signed off every level again from it, the page-boundary revision on the base after its hold margin ECO. No whole sign-off run from a clean checkout has been made on this RTL yet, so release 1.2 stays the release in force (Release record, Inline data flag, after release 1.2).

Hand-off views
--------------

``make views`` writes the views of the base revision to ``build/cowes_ser/views/``, and ``make views-eco`` those of the page-boundary revision to ``build/cowes_ser/views_eco/``. Both are written from the routed database of their revision and stop if it is missing. The files and the cell have the same names in both revisions, and a chip holds one revision only.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``cowes_ser.gds``
     - The merged layout. The SRAM macros are empty cells, because the PDK ships no GDS for them.
     - Merge into the chip's GDS
   * - ``cowes_ser.lef``
     - Abstract with the pins and with every layer that the block uses blocked over the whole die
     - Floorplan and routing of the chip. Route no signal over the block.
   * - ``cowes_ser_ss.lib``, ``cowes_ser_tt.lib``, ``cowes_ser_ff.lib``
     - Timing models of the ``func`` mode at SS (0.63 V, 100 C), TT and FF
     - Timing of the chip with the block as one cell
   * - ``cowes_ser.v``
     - Netlist without fill, tap and decap cells
     - Simulation, equivalence and flat timing
   * - ``cowes_ser_lvs.v``
     - Netlist with the physical cells and the supply connections
     - LVS of the chip
   * - ``cowes_ser.spef``
     - Parasitics extracted with the PDK's extraction rules
     - Flat timing, at every corner
   * - ``cowes_ser_func.sdc``, ``cowes_ser_shift.sdc``
     - Constraints of each mode, with every port budget counted from a register whose clock arrives at the tree's mean
     - Flat timing, and the budgets that your side of each port must meet
   * - ``cowes_ser_pins.tsv``
     - Pin order (see Pin order)
     - Pin placement of the peers

The PDK's extraction rules hold one model, and one SPEF serves every corner, as it does in the flow. For a flat run, link ``cowes_ser.v`` in your netlist and read the SPEF with ``read_spef -path`` on the instance.

Each Liberty model is written in a session that loads only its own corner, because with several corners loaded the fast model took the slow clock-to-output. The models are written from the ``func`` constraints without ``set_driving_cell``, because a driving cell on the clock port is counted into every arc, which adds about 25 ps on this PDK and makes hold at the top read better than it is. The models carry the block's clock tree and no source latency. Time the ``shift`` mode with the netlist, the SPEF and ``cowes_ser_shift.sdc``.

The abstract, the three models and the pin order of the base revision are also committed under ``views/cowes_ser/``, as copies that ``make views-commit`` makes from ``build/cowes_ser/views/``, and sign-off's ``rebuilt`` check fails when they differ from the views just built. ``make check-models`` reads each model back against the routed design. For each corner it times the model alone in sta and the routed DEF with the views' SPEF in openroad, both under the constraints that the models were written from, and compares the setup and hold requirement of every input and the clock-to-output at max and min of every output against the clock port. A model figure may be optimistic by at most 2 ps, the rounding and interpolation of its tables, and pessimistic by at most 2% of its clock period, which costs margin at the top but never a failure. On the base no figure is more than 0.64 ps optimistic at SS (0.31 ps at TT, 0.27 ps at FF), and the input checks are up to 14.98 ps pessimistic at SS (10.08 ps at TT, 7.75 ps at FF), because the layout tool's timer, which wrote the models, and openroad differ by that much on some input paths. The models carry the constraints' 5% derate in their setup and hold arcs but not in their clock-to-output arcs, which take your own derate like the delay arcs of any cell. The resets are not compared, because their 1 ns bound ignores the clock tree and the models turn it into a setup arc against the tree.

For simulation of the netlists, use the SRAM models in ``tb/models/``. The PDK ships no model of ``fakeram7_64x256``, and its models of the other three OR each write into the stored word.

Some figures rest on the SRAM views and are estimates. Each macro has one Liberty view, at typical (``tt_1.0_25.0``, 0.7 V, 25 C), which the flow and sign-off read at SS, TT and FF alike. The constraints derate the macros' delays by 10% to cover this. The macros also have only a LEF abstract, with no GDS and no transistor netlist.

.. list-table::
   :header-rows: 1

   * - Result
     - Why it is an estimate
   * - Setup and hold slack inside the block at SS and FF
     - SRAM reads and the SRAM inputs' setup and hold come from the typical view, derated by 10%.
   * - Power on the sustained workload
     - The macros' power comes from their typical view.
   * - Static IR drop
     - The macros are counted at a stated 1.2 mW for each ``fakeram_256x128`` and 0.8 mW for each other macro.
   * - LVS and DRC
     - The macros are black boxes, checked only at their pins.

The port arcs of the timing models pass through no macro, because every port is registered inside the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What to connect
   * - ``core_clk``
     - The 1.0 GHz clock of the DDR5-8000 controller. Balance the fabric router port and the DMA engine to the block's insertion delay, because the port budgets count from the mean clock arrival at the block's registers.
   * - ``ring_clk``
     - The 100 MHz register ring clock, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - The reset of the core domain, active low. It must also be the ARESETn of the fabric router port on ``m_axi_*``, of the DMA engine's port on ``s_axi_*`` and of its descriptor input, so that they drop their outstanding transfers with the block.
   * - ``ring_rst_n``
     - The reset of the ring node, active low.

The ``core_clk`` tree is fed from the west edge at mid-height and reaches 26,844 registers and 18 SRAM clock pins. Its insertion delay must stay at or below 350 ps at every corner, and the SRAM clock pins are taken from the tree about 40 ps ahead of the registers that write them.

.. list-table:: Largest insertion delay of ``core_clk`` to any sink, run 21
   :header-rows: 1

   * - SS
     - TT
     - FF
     - Limit
   * - 331.6 ps
     - 259.4 ps
     - 220.1 ps
     - 350 ps

Sign-off reports a skew of 40.2 ps and a clock pin slew of 26.6 ps (run 21). The mean arrival at the registers is 307.8 ps at SS, 238.9 ps at TT and 201.6 ps at FF for ``core_clk``, and 144.5, 110.2 and 91.2 ps for ``ring_clk`` (run 21). The view SDCs name a register clocked at that mean as the reference of every port budget, and the Liberty models include the tree in their arcs, so you can check the balance at each corner with either.

The ``ring_clk`` tree reaches 740 registers. Its largest insertion delay is 147.2 ps at SS, 112.8 ps at TT and 93.6 ps at FF on the base and on the page-boundary revision (run 21, ``make insertion-ring`` and ``make insertion-ring-eco``). The specification sets no cap on it. Its ports have budgets of 5 ns against the tree's mean arrival, so balance the ring's neighbours to these figures as you do for the core clock.

Either reset may assert at any time, and each must stay low for at least 100 ns, alone or together with the other. Both clocks must run while a reset is low, because each reset is synchronized into both domains and the logic resets synchronously. The 100 ns covers the two synchronizers of the other domain (20 ns at 100 MHz), the port closing and the reset pipeline.

As a peer samples them, a domain's handshake outputs (``req_ready``, ``m_axi_arvalid``, ``m_axi_rready``, ``s_axi_arready``, ``s_axi_rvalid`` and ``desc_valid`` in the core, ``ring_out_valid`` in the ring) are low from the fourth rising edge of the domain's clock after its reset falls, so that a transfer at edges 1 to 3 can still complete. They change only on clock edges. The scheduler, the router, the DMA engine and the next ring node therefore see no asynchronous edge. The logic resets at that fourth edge. The scheduler does not need to reset with the block.

After a reset rises, the ports open on the edges below. Edge 1 is the first rising edge of the domain's clock after the release. A peer may hold a transfer valid from edge 1.

.. list-table:: First transfers after a reset
   :header-rows: 1

   * - Port
     - Closed up to and including
     - First transfer
   * - ``req_valid``, ``req_ready``
     - ``core_clk`` edge 4
     - ``core_clk`` edge 5
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - ``core_clk`` edge 4
     - ``core_clk`` edge 5, answered with SLVERR because no beat is held
   * - ``m_axi_rready``
     - ``core_clk`` edge 4
     - ``core_clk`` edge 5
   * - ``desc_valid``, ``m_axi_arvalid``
     - ``core_clk`` edge 4
     - From ``core_clk`` edge 5. The root struct read of a request held from edge 1 is offered at edge 8.
   * - ``ring_in_valid``
     - ``ring_clk`` edge 3, flits arriving then are dropped
     - ``ring_clk`` edge 4, and ``ring_out_valid`` is low up to and including edge 4
   * - Ring writes to this node after a core reset alone
     - The second ``ring_clk`` edge after ``core_clk`` edge 3
     - ``ring_clk`` edge 3 when ``core_clk`` edge 3 comes before ``ring_clk`` edge 1, otherwise edge 4

These edges are exact in simulation. In silicon a synchronizer can take one cycle more to pass the release, and each edge can then come one cycle later. Interface (Clocks and resets) gives what each reset clears.

Ports and timing
----------------

The 1,635 signal pins stand on three edges, M5 on the north and south edges and M4 on the west edge. Every port is registered inside the block, and each handshake output comes from a flop through one gate.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Outside delay, in and out
     - Left inside
   * - ``m_axi_*``
     - north
     - 591
     - 400 ps
     - 570 ps
   * - ``s_axi_*``
     - south
     - 553
     - 450 ps
     - 520 ps
   * - ``desc_*``
     - south
     - 130
     - 450 ps
     - 520 ps
   * - ``req_*``
     - west
     - 130
     - 550 ps
     - 420 ps
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - 194
     - 5 ns of ``ring_clk``
     - 4.97 ns
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - west
     - 4
     - Resets asynchronous, bounded to 1 ns from the pin to their synchronizers
     -
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - 33
     - See Scan
     -

The outside delays are maximum delays against the mean clock arrival at the block's registers, and the inside share is what is left of the 1,000 ps period after 30 ps of setup uncertainty. The minimum delay of every port is 0 ps against the same arrival. The block meets its hold with inputs that change at the mean arrival, and its outputs change no earlier than that arrival. Your wires and your registers' own hold are on your side of that point. Every input is timed as driven by ``BUFx2_ASAP7_75t_R``, and every output as loaded with 5 fF, except ``req_ready``, which crosses the die and is loaded with 10 fF.

.. list-table:: Timing of the block after the hold margin ECO, run 21
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes at SS, TT and FF
     - +54.9 ps (``func`` at SS)
   * - Hold slack, at SS and FF with 8 ps of uncertainty
     - +7.0 ps at FF (``func`` and ``shift``) and +29.8 ps at SS (``func``), after the hold margin ECO. The routed design read -6.5 ps at FF before it, on request slot registers behind ``req_data``.
   * - Port skew (clock arrival at the port registers against the mean)
     - 19.0 ps

Leave at least 6 ps of hold slack at the top on every path into and out of the block. The margin is set from how far two timings of the same routed block have differed, because a flat run of the chip extracts the block's wires and picks its clock arrivals on its own. At FF, sign-off read the base's worst hold end 1.9 ps under the flow's final report (+0.8 against +2.7 ps), and input port ends among its 50 worst 1.5 to 6.1 ps under the flow (run 14, "The 1.1 GHz grade's first layout, and the base's hold at sign-off", section Hold at sign-off). On the grade it read the worst end 3.7 ps under the flow's figure after the repair on the routed wires (+6.4 against +10.1 ps, run 15, "The grade's hold repaired against what sign-off sees"). The block keeps that margin itself. After the hold margin ECO its hold slack at sign-off is +7.0 ps at FF in both modes on the base, which took 217 delay cells, and +7.3 ps on the compact derivative, which took 15 after its clock gate lift. It is +7.0 ps on the page-boundary revision and +7.8 ps on the 1.1 GHz grade, which gets no hold margin ECO (run 21). A flat run of the chip that reads up to 6 ps less than the block's sign-off therefore shows no hold miss inside the block. Cowes-SER has not been timed flat inside a chip, and no run measures how much worse a flat run reads.

Register ring
-------------

The node passes flits with one ``ring_clk`` cycle of delay and takes those whose hop count reaches zero at it. Set the hop count of each flit from the node's position on the ring. Software that loads schemas should bracket the rows of one update with ``SCHEMA_BEGIN`` and ``SCHEMA_END``, send each row's low half before its high half, and resend any refused write. After a reset of either domain, resend the threshold and every row that it cannot show was written (Interface, Register ring).

Power
-----

The block has one supply, VDD, and one ground, VSS. Both are reached on the M9 straps of its mesh, which are the block's supply pins. M8 and M9 carry only power, and signals stay on M7 and below. The M9 straps are 1.8 um wide, one of each rail every 10 um, running north to south over the whole core. The M8 straps below them run east to west on the same pitch.

The static drop in the block is held to 3% of the supply on each rail, with the chip's grid modelled as feed points on the M9 straps (``signoff/cowes_ser_feed.toml``). The points stand 50 um apart in rows centred on the block, and each VSS point is 25 um east of a VDD point. Coordinates are from the die's south-west corner.

.. list-table:: Feed points
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Points
   * - VDD
     - 9.16 to 309.16, every 50
     - 15.02 to 215.02, every 50
     - 35
   * - VSS
     - 34.16 to 334.16, every 50
     - 15.02 to 215.02, every 50
     - 35

Your grid must reach the block at least that densely. At a coarser pitch the drop rises. The 3% is the block's own share. In a hierarchy the drops of the levels add, and the drop of your grid down to these points comes on top of the block's. Agree the share of each level before you size your grid.

.. list-table:: Power results
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power on the sustained workload (``+test=workload``, ``func`` mode)
     - 112.9 mW
     - 20
   * - Static drop on VDD at the feed points above (limit 3%)
     - 2.49% (17.4 mV)
     - 20
   * - Static drop on VSS at the feed points above (limit 3%)
     - 1.76% (12.3 mV)
     - 20

Both power and drop are estimates (see Hand-off views).

Pin order
---------

The pin order is kept in ``flow/pin_order.tsv``, which ``python3 scripts/pin_order.py`` generates from the top module's ports and the frozen outline, and you receive it with the views as ``cowes_ser_pins.tsv``. The floorplan places every pin where the file says, and the final check holds the routed layout to it. Each pin must be on its edge and layer, in its order, and within 0.01 um of its position. The file has one row per port bit, after a comment line that names the command that wrote it.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``port``
     - Port name, with the bit index for a bus
   * - ``edge``
     - ``north``, ``south`` or ``west``
   * - ``order``
     - Place on the edge, counted from 1, west to east on the north and south edges and south to north on the west edge
   * - ``layer``
     - Pin layer, M5 on the north and south edges and M4 on the west edge
   * - ``pitch_um``
     - Spacing of the pins of its interface along the edge, in um
   * - ``position_um``
     - Centre of the pin along the edge, in um from the die's south-west corner, on a routing track of its layer

On the west edge the pins run from south to north in four groups: scan, then the ring, then the clocks and resets at mid-height, then ``req_*``. ``m_axi_rdata`` runs in bit order across the north edge, and ``s_axi_rdata`` across the south edge under the staging buffer, with ``desc_*`` east of it beside the descriptor banks. The router port and the DMA engine should order their pins the same way.

Scan
----

The block has 16 scan chains of ``SDFHx1`` flops, stitched by location after placement. The four flops of the two reset synchronizers are left out of the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops a chain
   * - 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 1,789 or 1,790
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 738

The chains are balanced as the plan sets out, over the 27,580 scan flops of the RTL. The layout's chain report gives the length of each chain, and in run 21 every chain of the routed netlist shifted through with the lengths of its report.

In the ``shift`` mode, drive both clock ports from one 100 MHz tester clock and hold ``scan_en`` high. The clock gates take ``scan_en`` on their SE input, so every gated clock runs while it is high. Drop ``scan_en`` for the capture cycle. In functional mode ``scan_en`` must be low. The shift run held both resets low.

Every ``SDFHx1`` has only an inverted output, and each flop's QN drives the next flop's scan input. A chain therefore gives at ``scan_out`` the bit that entered at ``scan_in`` exactly its length in cycles earlier, complemented when its length is odd. The chains of 1,789 flops invert, and those of 1,790 and 738 flops do not.

A pattern shifts for 1,790 cycles of 10 ns and captures in one more cycle with ``scan_en`` low. It takes 17.9 us, because the unload of one pattern overlaps the load of the next. In ``shift`` the scan ports are budgeted 4 ns in and out of the 10 ns cycle, against the mean clock arrival. In ``func`` the ports of chains 0 to 14 are budgeted 500 ps of ``core_clk``, and the ports of chain 15 get 5 ns of ``ring_clk``.

Page-boundary revision
----------------------

``cowes_ser_eco`` is a functional change on the routed base. Only the descriptor builder changes in the RTL, and the layout changes only around it.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Page-boundary revision
   * - Ports, pin order, outline, macros, clock tree
     - As above
     - Unchanged
   * - A reference that crosses 4 KB boundaries
     - One descriptor
     - One descriptor for each page, ``n + 1`` for ``n`` boundaries, in address order with no other descriptor of the object between them (Interface, Page-boundary revision)
   * - Descriptors per kcycle
     - 1,000
     - 1,000
   * - References per kcycle when every descriptor carries one
     - 1,000
     - ``1,000 / (1 + mean n)``, for example 500 when each crosses one boundary
   * - Builder time for a reference
     - One cycle
     - ``n + 1`` cycles, or up to ``2(n + 1)`` while its bank is read, with every queue waiting behind it
   * - Layout
     - The routed design of run 21, after the hold margin ECO
     - 786 cells added around the builder (625 logic, 51 flops, 95 repair buffers and 15 hold delay cells, with 8 spare gates used), none moved, against a goal of 400. The new flops sit on 14 free-running leaves of ``core_clk``, each within 4 um of a flop of its leaf, and in the core scan chains, which hold 1,792 or 1,793 flops
   * - Views
     - ``build/cowes_ser/views/``
     - ``build/cowes_ser/views_eco/``, with the same file and cell names

The bench measures the revision's rates on the base's workloads, where no reference crosses a boundary, as 1,000 inline beats, 1,000 references and 8,000 scalar fields per kcycle, and the first descriptor after 12 cycles (run 10). On objects of four references the bench's page rate run measures 500 references and 1,000 descriptors per kcycle when each reference crosses one boundary, and 572 references when three in four do, as Interface gives (run 10). On objects that mix fixed64 fields with crossing references, the rates follow the busiest of the staging buffer and the descriptor writes, as Interface, Page-boundary revision derives: 500 inline beats and 3,000 scalar fields per kcycle when the four references of a four-beat object cross 0, 1, 0 and 3 boundaries, and 998 beats and 5,985 fields against 1,000 and 6,000 when one reference crosses 0, 1 or 3 (run 12). Runs 20 and 21 measured the same rates on the later RTL. The revision's new state resets with ``core_rst_n``, and the reset sequence above holds for both revisions. A pattern shifts for 1,793 cycles, three more than on the base.

The clock tree, the ports and their budgets are the base's, so you time the revision as the base. It is made on the base after the hold margin ECO. The ECO stage's timing reads +21.5 ps of setup at SS, and after its hold rounds +7.0 ps of hold at FF and +29.8 ps at SS. Sign-off reads +31.0 ps of setup at SS, +7.0 ps of hold at FF and +29.8 ps at SS (run 21). Its builder keeps 144.5 ps and 76.2 ps of setup slack on the reference stage and the write select at SS in the ECO stage's routed report, against 478.6 ps and 292.9 ps on the base in the same report (run 21), and the block's worst setup and hold are given in the README. The new flops' clock pins see at most 30.8 ps of slew at the slow corner, within the base's 35.8 ps. The largest insertion delay of ``core_clk`` is 332.5 ps at SS, 260.1 ps at TT and 220.8 ps at FF, against the base's 331.6, 259.4 and 220.1 ps (run 21).

1.1 GHz speed grade
-------------------

``cowes_ser_1100`` is the base revision closed with ``core_clk`` at 909 ps, for the chip's DDR5-8800 part, whose memory controller and with it this block's core clock run at 1.1 GHz. Its RTL, function, ports, pin order, die, macro places, power grid and feed points are the base's, so it drops into the same place in the floorplan. It is built with ``make LEVEL=cowes_ser_1100`` (or ``make grade-TARGET``) into ``build/cowes_ser_1100/``, and its views are written there by ``make grade-views``, with the same file and cell names. The abstract, the three models and the pin order are committed under ``views/cowes_ser_1100/``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - 1.1 GHz grade
   * - ``core_clk`` period
     - 1,000 ps
     - 909 ps
   * - Port budgets outside the block
     - 400, 450 and 550 ps, ring 5 ns
     - The same, so each port path inside the block has 91 ps less
   * - Setup slack at SS, worst
     - +54.9 ps
     - +30.4 ps
   * - Hold slack at FF, both modes
     - +7.0 ps after the hold margin ECO
     - +7.8 ps, without the hold margin ECO
   * - Hold slack at SS
     - +29.8 ps after the hold margin ECO
     - +28.6 ps
   * - Mean arrival of ``core_clk`` at the registers, SS
     - 307.8 ps
     - 312.0 ps
   * - Largest insertion delay of ``core_clk``, SS, TT and FF
     - 331.6, 259.4 and 220.1 ps
     - 333.9, 260.2 and 220.0 ps
   * - Largest insertion delay of ``ring_clk``, SS, TT and FF
     - 147.2, 112.8 and 93.6 ps
     - 145.0, 111.6 and 93.2 ps
   * - Clock skew, port skew
     - 40.2 ps, 19.0 ps
     - 42.0 ps, 23.9 ps
   * - SLVT share
     - 5.9%
     - 4.6%
   * - Power on the sustained workload at its own clock
     - 110.4 mW
     - 119.1 mW
   * - Static drop on VDD and VSS at the same feed points
     - 2.47% and 1.74%
     - 2.65% and 1.86%

Both power and drop are estimates, as for the base. The grade's tree is built on its own placement, so its mean arrival at the registers (312.0 ps at SS) differs from the base's 307.8 ps. Balance the fabric router port and the DMA engine to the grade's own arrival when you use it, because the port budgets count from it.

The grade's hold is repaired once more on its extracted routed wires, with the port budgets taken from a register at the routed tree's mean, as sign-off takes them. After that repair the flow's own timing reads +10.1 ps at FF and +25.2 ps at SS, and sign-off reads +7.8 ps at FF and +28.6 ps at SS, against the 6 ps that Ports and timing asks you to leave for flat timing at the top. The grade gets no hold margin ECO. On their routed databases that ECO takes the base to +7.0 ps with 217 delay cells, and the derivative to +7.3 ps with one (run 21).

The grade's timing models are read back against its routed design by ``make grade-check-models``. No figure of the models is more than 0.63 ps optimistic at SS (0.35 ps at TT, 0.25 ps at FF, run 21).

Compact derivative
------------------

``cowes_ser_u60`` is the base revision in a die of 67,618 um2, 14% smaller than the base's, for chips that carry a copy of the block for every transmit engine. Its RTL, netlist, function, ports, clocks, port budgets, pin order and power grid are the base's. Its outline, macro places and pin positions are its own, so it takes a place of its own in the chip's floorplan. It is built with ``make LEVEL=cowes_ser_u60`` (or ``make u60-TARGET``) into ``build/cowes_ser_u60/``, and its views are written there by ``make u60-views``, with the same file and cell names as the base's. The abstract, the three models, the pin order and the checksums of the hand-off files are committed under ``views/cowes_ser_u60/``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Compact derivative
   * - Die (um)
     - 342.954 x 230.040 (78,893 um2)
     - 317.412 x 213.030 (67,618 um2)
   * - Core (um), from the die's lower left corner
     - 2.160 to 340.794, 2.160 to 227.880
     - 2.160 to 315.252, 2.160 to 210.870
   * - Utilization
     - 51.5%
     - 59.9%
   * - ``m_axi_*`` pins, north edge (um)
     - 7.2 to 241.2
     - 7.2 to 214.8
   * - ``s_axi_*`` pins, south edge (um)
     - 67.5 to 180.9
     - 54.1 to 167.8
   * - ``desc_*`` pins, south edge (um)
     - 248.2 to 338.8
     - 221.8 to 313.3
   * - ``req_*``, clock, reset, ring and scan pins, west edge (um)
     - 4.2 to 225.9
     - 4.2 to 208.9
   * - Setup slack at SS, worst
     - +54.9 ps
     - +59.9 ps
   * - Hold slack at FF (both modes) and at SS (``func``), after the hold margin ECO
     - +7.0 ps and +29.8 ps
     - +7.3 ps and +30.3 ps
   * - Largest insertion delay of ``core_clk``, SS, TT and FF
     - 331.6, 259.4 and 220.1 ps
     - 333.1, 260.8 and 221.9 ps
   * - Largest insertion delay of ``ring_clk``, SS, TT and FF
     - 147.2, 112.8 and 93.6 ps
     - 146.3, 111.6 and 92.5 ps
   * - Clock skew, port skew
     - 40.2 ps, 19.0 ps
     - 71.1 ps, 32.9 ps
   * - SLVT share
     - 5.9%
     - 5.6%
   * - Power on the sustained workload
     - 110.4 mW
     - 110.1 mW, 2.5 mW of it leakage at TT
   * - Static drop on VDD and VSS at feed points 50 um apart, centred on the die
     - 2.47% and 1.74%
     - 1.98% (13.9 mV) and 2.71% (19.0 mV)

The pin positions of every port are in ``views/cowes_ser_u60/cowes_ser_pins.tsv``, in the base's order. The feed points that the drop was computed with are in ``signoff/cowes_ser_u60_feed.toml``: the chip's grid must reach the block's M9 straps at least that densely. Power and drop are estimates, as for the base, and the drop is closer to the limit on VSS, at the length store by the north edge, where the chip's supply should not be thinned.

The derivative's hold is repaired once more on its extracted routed wires, with the port budgets taken from the routed tree, as the grade's is. After that repair, the clock gates of bank 6's first two entries take their clock one tree level higher on the routed database (doc/plan.rst, Compact derivative, Clock tree and hold), so that the bank's head entry, which writes its SRAM, stays inside sign-off's window for port registers. The scan shift paths that leave the lifted registers lose hold by it, and the hold margin ECO puts 14 delay cells in front of 11 of their ends and one in front of an input port end. The derivative keeps +7.3 ps at FF in both modes and +30.3 ps at SS in ``func``, more than the 6 ps that Ports and timing asks you to leave at the top. Its tree is built on its own placement, and its mean arrival of ``core_clk`` at the registers is 283.0 ps at SS, against the base's 307.8 ps. Balance the fabric router port and the DMA engine to it when you use the derivative, because the port budgets count from it.

The derivative's timing models are read back against its routed design by ``make u60-check-models``. No figure of the models is more than 0.58 ps optimistic at SS (0.35 ps at TT, 0.31 ps at FF, run 21, after the clock gate lift).

What was not checked
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - DRC
     - ASAP7 has no sign-off deck. The flow's KLayout deck ran on 168 of 840 windows of 10 um (run 21) and counts as errors only the rules that stock ASAP7 blocks do not break. ASAP7 has no antenna rules.
   * - LVS
     - The check holds each cell's layout to its library and traces the metal to every pin. It extracts no device, and the SRAM macros are black boxes.
   * - SRAM macros
     - Typical-only Liberty, LEF abstract, no GDS. Every figure that they enter is an estimate.
   * - Flat timing
     - Not run. The block has been timed alone.
   * - Equivalence
     - Sign-off's comparison of each routed netlist with the synthesized netlist proves every register, all 822 outputs and all 2,494 macro inputs on every level (run 21), and ``make equiv-final`` proves every level's routed netlist equal to its RTL with the equivalence checker. Both hold ``scan_en`` at 0, so neither compares the design in scan mode.
   * - Views
     - Sign-off compares the committed views of the base, the grade and the compact derivative with the views just built, and ``make check-models`` reads each model back against the routed design. The page-boundary revision's views are written and read back in ``make signoff`` but not committed, because the revision is not released.
   * - Scan
     - Shift is simulated through every chain of the routed netlist. Capture, test patterns and fault coverage are not. Neither SDC times ``scan_en`` itself, because each holds it constant.
   * - Power and drop
     - Static drop only. Dynamic drop, current density and glitch power are not analysed.
   * - Function
     - Checked in simulation against the reference model, with the bench's limits listed in Verification (Known weaknesses). Cases D1 and D2 of Design review (Inline data reads), a DMA that drains one descriptor bank or reads one staging bank every cycle while inline data is due, are made by directed runs (Verification, Inline data read cases), and so is the cost of a descriptor stall (Verification, Descriptor stall run). There is no silicon.
   * - Compact derivative
     - The layout of the RTL of commit ``192f3a8`` gives SIGNOFF PASS, after a clock gate lift on its routed database, in a sign-off run of its own (run 21), not in a whole ``make signoff`` from a clean checkout or in ``signoff run --release``. Run 20's layout of the earlier RTL gave SIGNOFF PASS in its own run and in ``signoff run --release``, and release 1.2's layout passed a whole ``make signoff`` (run 18) and ``signoff run --release`` (commits ``d7fe1ca`` and ``515346f``). Its global route ends 177 tracks over the adjusted capacity, and detailed routing ends clean.
   * - Page-boundary revision
     - Made on the repaired base with 786 cells added against a goal of 400 (run 21). It added 779 on run 20's repaired base, 816 on the repaired base of release 1.2's RTL (run 19), and 747 on that base before the hold margin ECO (runs 11 and 12). On objects whose references split into three or more pieces, it runs slightly under the staging buffer's rate (998 of 1,000 inline beats per kcycle, runs 12, 20 and 21).
