Integration notes
=================

Cowes-SER is delivered as a hard block for the transmit offload chip, one instance per transmit engine. You receive, for the base revision and for the page-boundary revision, the GDS, the netlist, the extracted parasitics, Liberty timing models at each corner, a LEF abstract, the SDC of each mode and the pin order. This page gives what you need to place and connect the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What to connect
   * - ``core_clk``
     - The 1.0 GHz clock of the DDR5-8000 controller. Balance the fabric router port and the DMA engine to the block's insertion delay, at most 350 ps, because the port budgets count from the mean clock arrival at the block's registers.
   * - ``ring_clk``
     - The 100 MHz register ring clock, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - The reset of the core domain. It must also be the ARESETn of the fabric router port on ``m_axi_*``, of the DMA engine's port on ``s_axi_*`` and of its descriptor input, so that they drop their outstanding transfers with the block. Hold it low for at least 100 ns.
   * - ``ring_rst_n``
     - The reset of the ring node. Hold it low for at least 100 ns.

Either reset may assert at any time. The block closes its handshake outputs on its own clock edge, so the scheduler, the router, the DMA engine and the next ring node see no asynchronous edge. The scheduler does not need to reset with the block.

In scan shift, drive both clock ports from the 100 MHz tester clock and hold ``scan_en`` high. In functional mode ``scan_en`` must be low.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside delay, in and out
     - Driver and load
   * - ``m_axi_*``
     - north
     - 400 ps
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``s_axi_*``, ``desc_*``
     - south
     - 450 ps
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``req_*``
     - west
     - 550 ps
     - ``BUFx2_ASAP7_75t_R``, 5 fF in, 10 fF out
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - 5 ns of ``ring_clk``
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - clocks, resets, ``scan_*``
     - west
     - resets asynchronous; scan in ``shift`` only
     - ``BUFx2_ASAP7_75t_R``, 5 fF

Every port is registered inside the block, and each handshake output comes from a flop through one gate.

Register ring
-------------

The node passes flits with one ``ring_clk`` cycle of delay and takes those whose hop count reaches zero at it. Set the hop count of each flit from the node's position on the ring. Software that loads schemas should bracket the rows of one update with ``SCHEMA_BEGIN`` and ``SCHEMA_END``, send each row's low half before its high half, and resend any refused write. After a reset of either domain, resend the threshold and every row that it cannot show was written (Interface, Register ring).

Power
-----

The block has one supply, VDD, and one ground, VSS, both reached on the M9 straps of its mesh. M8 and M9 carry only power; signals stay on M1 to M7. The static drop in the block is held to 3% of the supply with the chip's grid modelled as feed points on the M9 straps, 50 um apart on each rail in rows centred on the block, with each VSS point 25 um east of a VDD point (``signoff/cowes_ser_feed.toml``). Your grid must reach the block at least that densely. At a coarser pitch the drop rises, and the share of the 3% between chip and block must be agreed.

The M9 straps are 1.8 um wide, one of each rail every 10 um, running north to south over the whole core. The M8 straps below them run east to west on the same pitch.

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

``m_axi_rdata`` runs in bit order across the north edge, and ``s_axi_rdata`` across the south edge under the staging buffer, so the router port and the DMA engine should order their pins the same way.
