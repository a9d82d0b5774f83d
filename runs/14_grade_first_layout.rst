Run 14: the 1.1 GHz grade's first layout, and the base's hold at sign-off
==========================================================================

The speed grade ``cowes_ser_1100`` runs the frozen base with ``core_clk`` at 909 ps. This run measured what the faster clock takes from the base, laid the grade out once with the base's scripts and settings, and traced why the base's hold at FF reads less at sign-off than in the flow. The grade's layout was made from commit ``4290aa2`` on 8 threads, with the base's die and core fixed in its settings.

The base against 909 ps
-----------------------

The sign-off command's timing checks were run alone (``--only timing``) on the routed base of release 1.0, whose DEF is the one of runs 11 and 12 (md5 ``1860fd92``). They passed, with setup +46.7 ps at SS and hold +0.8 ps at FF in both modes. The endpoints of ``core_clk`` that keep less than 91 ps at SS in ``func``, sorted by the unit that holds the endpoint:

.. list-table::
   :header-rows: 1

   * - Unit
     - Under 91 ps
     - Worst
     - Worst path
   * - Aligner
     - 137
     - +52.1 ps
     - ``intake_count_q[24]`` to ``chunk_bytes_q[402]``
   * - Fetch unit and read port
     - 33
     - +46.7 ps
     - ``g_object[2].root_q[0]`` to ``u_read.ar_beat_q[57]``
   * - Staging buffer
     - 32
     - +78.9 ps
     - ``burst_beat_q[0][1]`` to ``g_bank[1].u_low`` ``wd_in[25]``
   * - Sizer
     - 20
     - +67.6 ps
     - ``u_fetch.word_select_q[4][1]`` to ``in_value_q[64]``
   * - Length stack
     - 8
     - +71.0 ps
     - ``top_length_q[17]`` to ``top_length_q[32]``
   * - Schema table
     - 8
     - +76.1 ps
     - ``u_low`` ``rd_out[19]`` to ``u_high`` ``addr_in[6]``
   * - Request intake
     - 3
     - +72.2 ps
     - ``req_valid`` to ``g_slot[0].u_gate.u_icg/ENA``
   * - Descriptor banks
     - 1
     - +90.1 ps
     - ``u_out.last_q[2]`` to ``g_bank[5].u_bank.ram_count_q[8]``

That is 242 endpoints, 970 under 120 ps and 6,124 under 200 ps.

The grade's layout
------------------

Synthesis at 909 ps gave 91,399 cells against the base's 89,712, with the same 27,566 registers, and estimated the clock missed by 87 ps before layout. The stages then went as follows (flow figures at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Note
   * - Tree, before repair
     - -488.1 ps
     - -30.6 ps
     - 
   * - Tree, after repair
     - -9.6 ps
     - +8.0 ps
     - two ends left, ``req_valid`` into a request slot's clock gate
   * - Global route
     - +10.6 ps
     - +8.0 ps
     - 86 tracks of overflow, against the base's 36
   * - Routed
     - +16.0 ps
     - +3.0 ps
     - no router violation, no antenna violation

The sign-off command's timing checks passed on the routed grade: setup +20.3 ps at SS and hold +2.9 ps at FF and +16.2 ps at SS, in both modes. Only four ends keep under 30 ps, all port paths into clock gates:

::

   u_emitter.u_out     +20.3  desc_ready -> u_emitter.u_out.g_entry[1].u_entry_gate.u_icg/ENA
   u_request           +22.3  req_valid -> u_request.g_slot[3].u_gate.u_icg/ENA
   u_walker.u_stack    +53.8  u_walker.u_sizer.sum_small_q[0] -> u_walker.u_stack.top_length_q[27]
   u_walker.u_sizer    +55.8  u_walker.u_sizer.in_value_q[72] -> u_walker.u_sizer.sum_small_q[5]

.. list-table::
   :header-rows: 1

   * - Unit
     - Base at 1,000 ps
     - Grade at 909 ps
   * - Aligner
     - +52.1 ps
     - +65.9 ps
   * - Fetch unit and read port
     - +46.7 ps
     - +62.9 ps
   * - Staging buffer
     - +78.9 ps
     - +64.1 ps
   * - Sizer
     - +67.6 ps
     - +55.8 ps
   * - Length stack
     - +71.0 ps
     - +53.8 ps
   * - Schema table
     - +76.1 ps
     - +86.7 ps
   * - Request intake
     - +72.2 ps, ``req_valid`` into a clock gate
     - +22.3 ps, the same path
   * - Output stage
     - +109.5 ps, between its own registers
     - +20.3 ps, ``desc_ready`` into a clock gate

The project's own checks on the routed grade passed: SLVT 9.5% of cells (10,683 of 112,284, against 5.5% in the base), utilization 51.6%, insertion delay of ``core_clk`` 316.5, 248.6 and 212.6 ps at SS, TT and FF, and die, pin shapes and macro places equal to the base's. The ring clock's insertion delay is 153.2, 116.9 and 98.8 ps, against 145.6, 111.2 and 92.2 ps in the base and the page-boundary revision.

The global route's overflow lies where the base's does, in the M5 strap columns north-west of the staging buffer, where the aligner's buses cross them.

.. image:: images/14_grade_grt_congestion.png
   :width: 600

.. image:: images/14_grade_final.png
   :width: 600

Hold at sign-off
----------------

Before repair after the tree, 1,170 input port ends, 2,837 shift ends and 11 register ends were under the 8 ps margin at FF (base: 1,161, 2,532 and 27). Repair after the tree added 1,325 cells for input ports, 2,907 for shift paths and 9 for registers, and repair after global routing 516, 1,090 and 41, with one for an SRAM input.

The base's hold at FF is +0.8 ps at sign-off and +2.7 ps in the flow's final report. Timed again in sessions that change one factor at a time, on the routed base:

.. list-table::
   :header-rows: 1

   * - Session
     - Parasitics
     - Constraints
     - Worst hold at FF
   * - Flow's final report
     - flow's extraction
     - written SDC, reference register from the tree stage
     - +2.67 ps
   * - SDC sourced afresh
     - flow's extraction
     - committed SDC, reference at the routed mean
     - -0.18 ps
   * - Sign-off's parasitics
     - sign-off's extraction
     - written SDC
     - +4.40 ps
   * - Both
     - sign-off's extraction
     - committed SDC, reference at the routed mean
     - +0.81 ps, as sign-off

The register that the port budgets count from was picked after the tree, 1.7 ps after the mean arrival at FF. It was 9.6 ps after the mean during the last hold repair after global routing and 3.3 ps after it on the routed wires, so the flow timed the input ports about 3 ps too kindly. Sign-off's extraction gives the clock's mean arrival at FF 3.0 ps more and the long wires 0.3 to 2.2 ps more delay, which gives about 1.5 ps back on the worst ends. Derates, uncertainty and library hold times were the same. On sign-off's 50 worst ends, sign-off read 1.5 to 6.1 ps less than the flow for input ports and within 1.1 ps for shift paths.

Decision
--------

The grade meets setup without an RTL change, so none is made. Its hold repair is changed so that sign-off's figure keeps the margin (run 15): the reference register is picked again before the repair after global routing and in the final report, and hold is repaired once more on the extracted routed wires, to 10 ps.

Not run
-------

No whole sign-off run, bench, equivalence check or hand-off view was made on this layout. The base's sessions above were scratch scripts and are not in the project.
