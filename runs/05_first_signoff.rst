Run 05: first whole sign-off run
================================

The sign-off command ran every check on the layout of run 04 (commit ``a189539``) in 35 minutes. The verdict was SIGNOFF FAIL with 23 checks passed, 7 failed and 4 not applicable.

::

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000764 ns (at least 0), m_axi_rdata[6] to u_walker.u_fetch.u_read.g_buffer[0].data_q[6]$_DFF_P_/D; 1 of 57552 endpoints miss
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 284 of 'Max. vertical width of M6 : 640nm' at (164.46, 186.16) in cowes_ser, ...
   FAIL  structure    4 of 6 items passed
           fail constant_output: 10 constant outputs not listed ...: m_axi_araddr[0], ...
           fail unread_input: 61 unread inputs not listed ...: m_axi_rlast, m_axi_rresp[0], req_data[0], ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 802 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset.u_sync.stage1_q (core_clk), ...
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed3, ones: BENCH FAIL scoreboard: request taken in core reset (cycle 0)
   FAIL  faults       0 of 1 items passed
           fail desc_valid_without_reset: the command exited with 2 and did not print 'a valid or ready output is unknown'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cowes_ser: run once with --record, and commit it

These lines are from the report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +36.5 ps
   * - Hold slack
     - -0.8 ps (one endpoint at FF)
   * - Clock latency, skew
     - 312.6 ps, 50.9 ps
   * - Clock pin slew at typical
     - 27.4 ps (limit 60)
   * - Port skew
     - 18.7 ps
   * - Utilization
     - 52.8%
   * - Power on the sustained workload
     - 109.3 mW
   * - Static IR drop
     - 1.69%, with the supply fed over all 17 M9 pin shapes of each net
   * - Router violations, LVS
     - none, pass

Passed besides: lock, size, placement, design, bench, grid, coverage, equiv, mutants, electrical, parasitics, macros, corners, lvs, rtl, power, ir, routing, exceptions, clocks, constrained, sdc and goals.

Causes and fixes
----------------

Structure and crossings failed only for want of entries. The request bits that the specification ignores, RLAST and RRESP bit 0 are unread by design, and the low address bits and high length bits of the read master are always zero; the configuration now lists them with that reason. The reset synchronizers, the FIFO's Gray pointers and its held entries now have their schemes. Both checks pass with ``--only structure,crossings`` (commit ``3887520``).

Gate-level runs failed from random starts because the bench left ``req_valid`` and the other bench-driven handshakes uninitialised, which gate simulation fills at random, so a request seemed taken in reset. They now start low, and ``--only gatesim`` passes 24 of 24 (commit ``760779d``).

The planted fault was caught (the four-state run failed), but the make target printed only the watchdog at the end of the log, not the first failure that the faults check looks for. The target now prints the first failures (commit ``fd08c94``); the fault check has not been run again.

Still open, listed in ``signoff/pending``: the M6 maximum-width rule (284 shapes, not yet diagnosed), the hold miss of 0.8 ps on one input port path at FF, and ``runs/signoff.csv``, which is recorded from a run that passes.

The IR figure counts every M9 pin shape as a feed point, which the integration notes do not promise; the chip's feed-point pitch is not modelled yet, so the figure is optimistic.
