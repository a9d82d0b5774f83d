Run 21: a descriptor stall costs its own length again, and the four levels laid out again
=========================================================================================

Interface, Descriptor stream, states that a queue whose DMA stalls for k cycles loses k cycles and no more. On the RTL of run 20 a workload with no inline byte field missed it: 600 objects of five byte fields of 65 to 124 bytes, every field going by reference to a random queue, gave their 3,000 descriptors in 3,019 cycles with ``desc_ready`` high, and up to 25 cycles more than k with ``desc_ready`` low for k cycles from cycle 1,000:

::

   BENCH FAIL k 67: run B, desc_ready low for 67 cycles from cycle 1000: a stall of 67 cycles cost 75 cycles (cycle 22395)
   BENCH FAIL k 134: run B, desc_ready low for 134 cycles from cycle 1000: a stall of 134 cycles cost 159 cycles (cycle 37477)
   BENCH FAIL: 8 of 16 stalls cost more than their length, by up to 25 cycles (k 134 cost 159)

Cause
-----

Run 20 closed a staging bank to writes only while at most one of the three write slots was in use after the cycle, whatever the aligner carried. After a descriptor stall the DMA's staging reads trail the aligner's writes, and because the output takes the queues' banks in turn, the beat read jumps about the ring. Reads and writes then meet in one staging bank, and each meeting with two writes waiting cost the DMA a read cycle, where the writes had drained in the other bank's cycles before. The rule protects only the R beats of an inline data read (Design review, D2), and the descriptor banks already applied their own write-first rule only while inline bytes were due.

Fix
---

The staging buffer applies its rule only while inline data is due, the flag that the descriptor banks use. The flag first came from the read master's count of issued data beats, and a review of the change in the manner of the design review (Design review, D8) showed that it then reached the staging buffer two cycles after the read was loaded: with a DMA reading one staging bank every cycle and the aligner stopped, a fabric that answers within three cycles would offer a beat that the aligner could not take. The flag now rises in the cycle after the walker hands over a group that announces inline bytes and falls with the field's last data beat, the aligner registers it with its own bytes still due, and the read master loads the field's first read only once the registered flag is back (commits ``1d8c5f4`` and ``192f3a8``). Both write-first rules are then in force from the cycle before the first AR transfer. The same review noted that the k-cycle figure had no stated bound while an inline field is in flight (D9), and the interface now gives one more cycle for each write that goes first.

A directed bench (``make stall-bench``, Verification, Descriptor stall run) makes the case for 16 stall lengths on the base and the revision, each at 8 and 4 lanes. On the mended RTL every stall costs exactly k on all four, and a copy with the old staging rule fails as above. The locked bench's figures are unchanged on both revisions, the directed D1 and D2 runs pass and fail as before on their case copies, and the revision's mixed objects keep their rates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 RTL
     - Run 21 RTL (``192f3a8``)
   * - Stalls of 52 to 188 cycles, 16 lengths, base and revision at 8 and 4 lanes
     - 8 of 16 cost more than k, up to k + 25
     - every one costs k
   * - ``inline_beats_per_kcycle``, ``references_per_kcycle``, ``scalar_fields_per_kcycle``
     - 1,000, 1,000, 8,000
     - 1,000, 1,000, 8,000
   * - ``first_descriptor_cycles``, ``root_read_cycles``
     - 12, 6
     - 12, 6
   * - Revision's mixed objects, beats and fields per kcycle
     - 500 and 3,000, 998 and 5,985
     - 500 and 3,000, 998 and 5,985
   * - ``bank_drain`` and ``staging_parity``, longest stretch with an R beat waiting
     - 0 and 0 cycles
     - 0 and 0 cycles

Layouts
-------

Every level was laid out again from commit ``192f3a8`` with the layout scripts of run 20, the base and the grade side by side and then the derivative, on 8 threads each. The flow's own timing of the routed designs, before the hold margin ECO:

.. list-table:: The flow's final report of each routed design, and the global route
   :header-rows: 1

   * - Figure
     - Base
     - 1.1 GHz grade, at 909 ps
     - Derivative
   * - Setup at SS, ``func``
     - +43.2 ps (+28.8 in run 20)
     - +20.6 ps (+10.2)
     - +51.8 ps (+32.3)
   * - Hold at FF
     - -9.8 ps (+2.2)
     - +10.1 ps (+9.8)
     - +9.9 ps (+9.9)
   * - Hold cells
     - 5,595
     - 6,332
     - 4,677
   * - Global route overflow (tracks), run 20's in brackets
     - 40 (95), 39 on M6
     - 60 (48), 47 on M6
     - 177 (317), 88 on M6
   * - Router violations
     - 0
     - 0
     - 0
   * - Routed DEF (MD5)
     - ``00dfc306``
     - ``605e39c1``
     - ``80826360``

The base's hold margin ECO put 217 delay cells in front of the 217 ends under 7 ps at FF in one round: 158 request slot registers behind the ``req_data`` port, at -6.5 ps before, and 59 shift paths. They sit 0.4 um from their sinks on average, the router left no violation, and the stage's timing reads +7.0 ps at FF and +29.8 ps at SS afterwards (DEF ``901d518f``). On the derivative it added one cell (DEF ``737ba4a9``, a design that the clock gate lift below replaced), and the grade needs none.

The global route ends 40 tracks over the adjusted capacity on the base, 60 on the grade and 177 on the derivative, each mostly on M6 in the M5 strap columns, and every detailed route ends with no violation. At placement every channel of the base and of the grade now meets the channel rule, so the two listed channel misses of run 20 are closed, and CI judges every floorplan check of both levels again (``make check-floorplan``, ``make grade-check-floorplan``).

The first checksum files of this run held the GDS and the shift-mode SDC that run 20 had left in each build folder, because ``make views-commit`` made only the committed views before ``make checksums``, which takes the files as it finds them. The target now makes every view first (commit ``ac21e27``), and the checksums were written again.

The picture shows the base's routed design of this run, drawn at the scale of the README's.

.. image:: images/21_final_base.png

The revision
------------

The change was made on the repaired base by the ECO stage of run 20:

::

   eco: cells: 771 added (625 logic, 51 flops, 95 from repair), 0 moved
   eco: timing routed: slow design setup 21.5 ps, hold 27.1 ps
   eco: builder reference stage setup slack 144.5 ps, bank write select 76.2 ps
   hold-eco: round 0 leaves 15 endpoints under 7 ps

The hold margin ECO's round after the change put 15 delay cells in front of the 15 shift path ends under 7 ps at FF, which read +5.2 ps before, so ``eco_cells`` is 786 against 400, where it was 779 on run 20's base. The 51 new flops sit on 14 free-running leaves of ``core_clk``, and their clock pins see at most 30.8 ps of slew at SS, within the base's 35.8 ps. The builder keeps 144.5 ps on the reference stage and 76.2 ps on the write select at SS after the change, against 478.6 and 292.9 ps on the base in the same report. The routed revision is proved equal to its patched RTL (``make equiv-eco``), and every scan chain shifts through its netlist.

The derivative's port registers
-------------------------------

The derivative's first sign-off run failed one check, on the second build:

::

   FAIL  clocks       15 of 16 items passed, 3365 s
           fail port_skew/func/SS/core_clk: 0.052069 ns (at most 0.05), u_emitter.g_bank[6].u_bank.g_entry[0].data_q[120]$_DFF_P_/CLK at 0.3356, mean 0.2835; 6 of 2377 port registers over
   SIGNOFF FAIL cowes_ser_u60 (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record

Sign-off holds each register on a port path within 5% of the period of the mean clock arrival, at every corner, and it counts the registers that write an SRAM among them. Six registers of bank 6's head entry, which write the bank's SRAM, arrived 52.1 ps after the mean at SS (42.9 ps at TT and 38.7 ps at FF, within the window). The clock gates of the bank's first two entries hang at the far end of one leaf of the tree, ``clknet_leaf_28_core_clk``, whose loads reach from y = 95 um to y = 208 um, 56 um from the leaf buffer. Each gate then drives a buffer beside it and up to eight leaves spread over 70 um, and the head entry's registers arrive up to 336.2 ps at SS. The base and the grade keep their port registers within 19.0 and 23.9 ps of the mean, and run 20's derivative kept them within 35.0 ps.

The derivative therefore gets a clock gate lift on its routed database, ahead of the hold margin ECO (``make LEVEL=cowes_ser_u60 clock-eco``, commit ``babf17b``). The stage times the routed design at SS on extracted wires, takes the registers that the core clock's budgeted ports or the SRAMs' pins reach through logic, and moves the clock input of each clock gate above one of them that arrives more than 45 ps after the mean onto the net that feeds the gate's tree buffer, one level up:

::

   clock_eco: 9711 port registers, mean arrival 282.6 ps at SS, worst 50.6 ps from it
   clock_eco: 2 clock gates above port registers more than 45 ps after the mean
   clock_eco: u_emitter.g_bank\[6\].u_bank.g_entry\[0\].u_entry_gate.u_icg: 83 late port registers, up to 50.6 ps; clock from clknet_leaf_28_core_clk to clknet_leaf_8_core_clk
   clock_eco: u_emitter.g_bank\[6\].u_bank.g_entry\[1\].u_entry_gate.u_icg: 38 late port registers, up to 47.0 ps; clock from clknet_leaf_28_core_clk to clknet_leaf_8_core_clk
   clock_eco: 2 clock nets routed again, 0 violation markers left by the router
   clock_eco: after: mean arrival 282.2 ps at SS, worst port register 47.3 ps from it

The stage's set of port registers is wider than sign-off's (9,711 against 2,377), since it takes every register beside an SRAM pin, so it also lifts the second entry, which sign-off does not count. After the lift its latest port register lies in bank 7's second entry, 47.3 ps after the mean, which the extra load on ``clknet_leaf_8_core_clk`` delayed by about 2.6 ps.

The lifted registers launch about 60 ps earlier, and the scan shift paths from them into bank 7's entries lost as much hold, down to -23.1 ps at FF on the ``SI`` pin of ``g_bank[7].u_bank.g_entry[1].data_q[12]``. The hold margin ECO's three rounds put 12, 2 and 1 delay cells in front of 11 shift path ends and one input port end, and its timing reads +7.3 ps at FF and +30.3 ps at SS afterwards, with setup at SS unchanged at +59.9 ps (DEF ``9c9e15bf``). The largest insertion delay of ``core_clk`` is 333.1, 260.8 and 221.9 ps at SS, TT and FF, where it was 336.4, 264.2 and 225.6 ps before the lift. The views and checksums of the derivative were written again from this design.

The flow's hook scripts are prerequisites of every stage in the make files, so the new script made ``make u60-signoff-run`` start laying the derivative out again. That run was stopped, and the derivative's second sign-off run was started with the recipe's own command line on the finished design (``scripts/signoff_step.sh`` with ``signoff run signoff/cowes_ser_u60.toml --record``), and its project checks with ``make -o`` on the routed DEF of the flow. A build from a clean checkout runs every stage in order and is not affected.

Sign-off
--------

Each level's sign-off command ran with ``--record``, one level at a time. The base's and the revision's ran on the first build. A first run of the grade, started beside the hold margin ECO's timing sessions of the base and the derivative, was killed by the kernel's out-of-memory killer. The machine was then replaced before the grade and the derivative had been signed off, and its build folder was lost with it.

The grade and the derivative were therefore built again from the same commits into an empty build folder, side by side on 8 threads each (``make grade-final``, ``make u60-final``), in 5 and 26 minutes, most of the derivative's in its hold margin ECO. Their routed DEFs came out byte for byte as in the first build (``605e39c1``, and ``80826360`` and ``737ba4a9`` before and after the derivative's delay cell), and so did every view that ``make grade-views`` and ``make u60-views`` wrote, which match the committed checksums, the GDS with its dates zeroed. The first sign-off run of the grade on this build started before its views had been written, and its ``rebuilt`` check failed on the missing LEF (``there is no file build/cowes_ser_1100/views/cowes_ser.lef``), with every other check passed. ``make signoff`` writes the views before the sign-off run, so the order of the whole run was not at fault. After ``make grade-views`` the grade's run was made again. Beside the derivative's first sign-off run, ``make final`` and ``make eco-synth eco-layout`` rebuilt the base and the revision in the same build, byte for byte as well: the base's routed DEF ``00dfc306``, ``901d518f`` after its hold margin ECO, and the revision's ``c16d4979``. Local CI runs from clean clones with an empty home folder passed 15 of 15 steps at commit ``b3214cf`` (22 minutes, on the first machine) at commit ``7826e56`` (30 minutes, beside the grade's first run on the second) and at commit ``f52eeed``, with the clock gate lift (29 minutes, beside the derivative's clock gate lift and sign-off).

::

   SIGNOFF PASS cowes_ser: 30 passed; not applicable: frozen, antenna, levels, record                                    (first build, 60 minutes)
   SIGNOFF OPEN cowes_ser_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, record (first build, 60 minutes)
   SIGNOFF FAIL cowes_ser_1100 (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record (second build, views not yet written, 62 minutes)
   SIGNOFF PASS cowes_ser_1100: 30 passed; not applicable: frozen, antenna, levels, record                               (second build, 62 minutes)
   SIGNOFF FAIL cowes_ser_u60 (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record (second build, before the clock gate lift, 56 minutes)
   SIGNOFF PASS cowes_ser_u60: 30 passed; not applicable: frozen, antenna, levels, record                                (after the clock gate lift, 46 minutes)

.. list-table:: Sign-off figures of run 21, with run 20's in brackets
   :header-rows: 1

   * - Figure
     - Base
     - Revision
     - 1.1 GHz grade
     - Derivative
   * - Setup at SS, ``func``
     - +54.9 ps (+17.2)
     - +31.0 ps (+15.0)
     - +30.4 ps (+25.3)
     - +59.9 ps (+44.1)
   * - Hold at FF, both modes
     - +7.0 ps (+7.0)
     - +7.0 ps (+7.0)
     - +7.8 ps (+7.8)
     - +7.3 ps (+7.1)
   * - Hold at SS
     - +29.8 ps (+30.4)
     - +29.8 ps (+30.4)
     - +28.6 ps (+33.8)
     - +30.3 ps (+34.7)
   * - Static drop (estimate)
     - 2.47% VDD, 1.74% VSS (2.49%, 1.76%)
     - 2.47% VDD, 1.74% VSS (2.49%, 1.76%)
     - 2.65% VDD, 1.86% VSS (2.64%, 1.86%)
     - 1.98% VDD, 2.71% VSS (2.00%, 2.71%)
   * - Clock skew, clock pin slew, port skew
     - 40.2, 26.6, 19.0 ps (46.5, 26.8, 32.0)
     - 40.5, 26.7, 18.6 ps (47.4, 26.8, 32.6)
     - 42.0, 27.2, 23.9 ps (51.7, 33.3, 35.1)
     - 71.1, 28.6, 32.9 ps (54.1, 27.1, 35.0)
   * - Power on the sustained workload (estimate)
     - 110.4 mW (112.9)
     - 110.6 mW (113.1)
     - 119.1 mW (119.4)
     - 110.1 mW (111.0)
   * - Placed cells
     - 111,093 (113,625)
     - 111,879 (114,404)
     - 112,102 (113,371)
     - 109,269 (112,987)

The figures of the base and the revision are those of the first build, whose routed DEFs the second build rebuilt byte for byte (``00dfc306`` and ``901d518f``, ``c16d4979``). The grade reads +30.4 ps of setup at SS at 909 ps, against +20.6 ps in the flow's timing, and +7.8 ps of hold at FF, against +10.1 ps after the repair on the routed wires. The derivative, after its clock gate lift, reads +59.9 ps of setup at SS and +7.3 ps of hold at FF, the figures of the hold margin ECO's own timing, and its registers on port paths lie within 32.9 ps of the mean at SS, 28.2 ps at TT and 27.0 ps at FF, where they reached 52.1 ps before the lift. Its clock skew figure, for which sign-off sets no limit, is 71.1 ps, against 74.3 ps before the lift and 40.2 ps on the base: the derivative's tree reaches its registers over a wider spread of arrivals than the base's, and the lift moved only two gates. The derivative's project checks ran again on its final design (``make check-final``, ``check-feed``, ``insertion-ring``, ``scan-shift``, ``equiv-final`` and ``check-models`` for the level): utilization 59.9%, 5.6% SLVT cells, every chain shifts, the routed netlist is proved equal to the RTL, and no figure of its models is more than 0.58 ps optimistic.

Not run
-------

The whole ``make signoff`` from a clean checkout did not run, and neither did ``signoff run --release`` on these layouts. The steps ran one by one, on two builds, and the derivative's design after its clock gate lift has been built once. The clock gate lift has no test of its own beyond sign-off's port register window, which failed before it and passed after it. No run answers inline data reads sooner than 8 cycles with the aligner held by a DMA that reads one staging bank every cycle (Verification, Known weaknesses).
