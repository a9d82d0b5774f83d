# Cowes-SER

Cowes-SER is the zero-copy gather serializer of one transmit engine of an RPC offload chip. It takes work requests, walks each object tree in host memory over a 512-bit AXI4 read master, encodes it into protocol-buffer wire format with eight encoder lanes, writes the inline bytes into a 128-beat staging buffer that the transmit DMA reads over a 512-bit AXI4 read slave, and streams a gather list of descriptors for each of eight queues. Byte fields longer than a programmable threshold stay in host memory as references. A register ring on its own 100 MHz clock sets the threshold and loads the schema table. The block is implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Routed design](runs/images/08_final.png)

The block comes in two revisions from one frozen layout. The base revision gives **SIGNOFF PASS** (run 08, commit `5c06de1`). The page-boundary revision `cowes_ser_eco`, made on that routed database by a scripted ECO, gives SIGNOFF FAIL in run 10: 26 checks pass, the cell goal is open under its pending row, the clock check fails on the slew of 3 new flops' clock pins (73.1 ps at TT against 60 ps, now listed in `signoff/pending`), and the fault check failed because the four-state run could not find the revision's bench include, which commit `e76eed7` fixes and no sign-off run has checked yet (run 10), with one target missed and listed in `signoff/pending`: it adds 883 cells against the 400 that the change may add or move. The base's one listed miss is the global route, 36 tracks over the adjusted capacity. Release 1.0 is not declared, because the revision's clock slew and fault checks failed in run 10.

The base revision is frozen at commit `5c06de1`: its scripts, settings and inputs stay unchanged, and `make final` rebuilds its routed DEF byte for byte (checked again in run 10). The RTL of the base is frozen at commit `783b708`.

## Targets and results

Base figures come from run 08, the whole sign-off run of commit `5c06de1` from a clean checkout. Revision figures come from run 10, the steps of `make signoff` for both levels run from a clean checkout of commit `4bf8a9d`. Run records are in [runs/](runs/README.rst), and the recorded figures in `runs/signoff.csv`.

| Target | Limit | Base revision (run 08) | Page-boundary revision (run 10) |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +46.7 ps, worst of both modes at SS, TT and FF | +25.5 ps at SS in `func`, +160.5 ps at TT, +210.4 ps at FF |
| Hold | at SS and FF, 8 ps uncertainty | +0.8 ps at FF, +9.0 ps at SS, 5,368 hold cells | +1.2 ps at FF, +8.3 ps at SS |
| Inline beats | 1,000 per kcycle | 1,000 | 1,000 |
| References | 1,000 per kcycle | 1,000 | 1,000, and 500 when each reference crosses one boundary |
| Scalar fields | at least 8,000 per kcycle | 8,000 | 8,000 |
| First descriptor | at most 13 cycles | 12 | 12 |
| Core clock insertion delay | at most 350 ps, every sink, every corner | 339.1 ps at SS, 265.4 ps at TT, 227.4 ps at FF | the base's tree, new flops on existing leaves (not measured again) |
| SLVT share | at most 35% of cells | 5.5% | 5.9% |
| Utilization | 52% | 51.3% | 51.4% |
| Outline | 3:2, long edges north and south, die at most 78,900 um2 | die 343.0 x 230.0 um (78,893 um2), core 338.6 x 225.7 um | unchanged |
| Edges and pin order | AXI4 master north, slave and descriptors south, requests and ring west | all 1,635 signal pins on their edges, in the order of `flow/pin_order.tsv` | unchanged, held to `flow/pin_order.tsv` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | unchanged, new nets on M2 to M7 |
| Static IR drop | at most 3% per rail, fed at 50 um points on M9 | 2.47% VDD, 1.74% VSS (estimates, typical-only SRAM views) | 2.48% VDD, 1.74% VSS (estimates) |
| DRC, router violations, LVS | no class of error beyond a stock block's, none | none on the 168 windows that the deck ran, none, pass | none on the 168 windows that the deck ran, none, pass |
| Clock skew, clock slew, port skew | sign-off's limits | 47.4 ps, 26.8 ps, 28.0 ps | 3 new flops' clock pins at 73.1 ps of slew at TT against 60 ps (missed), skew and port skew within limits |
| Global route | no overflow before detailed routing | 36 tracks over the adjusted capacity (missed) | the base's routes, 1,381 nets routed again without violation |
| SRAM pin access | every pin routed, no router violation | 4,776 signal pins routed, no violation | unchanged |
| Builder slack kept for the page-boundary change | 300 ps reference stage, 150 ps write select, at SS | 454.9 ps, 207.5 ps (routed, flow's report) | 103.8 ps, 41.1 ps left after the change (flow's report) |
| Scan | 16 balanced chains, shifted through | 15 core chains of 1,788 or 1,789 flops and a ring chain of 738, every chain shifts on the routed netlist | core chains of 1,791 or 1,792 flops, every chain shifts |
| Cells | planned size, corrected to the measured count | 89,694 after synthesis, 27,566 registers, 109,678 placed | 883 added (548 logic, 48 flops, 287 repair), 36 spare gates used |
| Cells added or moved by the ECO | at most 400 | | 883 added, 0 moved (missed) |
| Equivalence with the RTL | proved | proved | proved against the changed RTL, by sign-off and by `make equiv-eco` |
| Power | sustained workload | 110.1 mW (estimate, typical-only SRAM views) | 110.5 mW (estimate, typical-only SRAM views) |
| Coverage, mutants | 90% of lines and branches | 99.9% and 99.2%, mutants 100% and 100% of control | 99.9% and 99.2%, mutants 30 of 30 and 20 of 20 of control |

## Status

Closed: the specification, the reference model, the full-size RTL with all 18 macros, the testbench, the constraints of both modes, synthesis, scan insertion and stitching with chains ordered by clock arrival, clock trees, repair with the builder's reserves held, hold repaired only where it misses, routing, fill, GDS, the power grid and its IR drop at the chip's feed points, the whole sign-off run in both modes at SS, TT and FF, the project's own checks (scan shift through every chain, four-state reset run, insertion delay, SLVT share, utilization, pins, pin order and macro orientation, channels, feed points, rates), coverage and mutants in CI, the RTL freeze and the base revision's freeze. For the page-boundary revision: the changed RTL and bench, the ECO stage on the routed base, equivalence with the changed RTL, the hand-off views of both revisions (`make views`, `make views-eco`), the integration notes, and its whole sign-off run (run 10), which fails on two checks.

Open:

- The page-boundary revision adds 883 cells against the 400 that the change may add or move (run 10), and 3 of its new flops' clock pins reach 73.1 ps of slew at TT against 60 ps. The fault check's failure is fixed in `e76eed7` and not yet run again. The change itself is 584 logic cells and 48 flops, and only 36 of them fit spare gates.
- The global route of the base ends 36 tracks over the adjusted capacity, in the columns of the M5 straps, whose stacks take horizontal tracks. Wider strap pitches left 2 to 26 tracks but raised the static drop above 3% (run 08). Detailed routing ends clean.
- The hold slack at FF is +0.8 ps at sign-off on the base, 1.9 ps under the flow's own final figure.
- Release 1.0 is not declared, and `signoff run --release` was not run, because each revision has a listed miss and the revision failed two checks in run 10. The steps of `make signoff` were run for both levels from a clean checkout in run 10, in two parallel halves after `make final`, and not as one `make signoff` command. The base's sign-off run in that checkout was stopped by the machine's memory limit, with three runs sharing it, after 11 of its checks had passed. Its routed DEF is byte for byte that of run 08, whose verdict stands.
- The revision's inline beat and field rates on workloads of crossing references are not measured, and its insertion delay is not measured again.

The block has one level, so flat timing across a hierarchy and a shared IR-drop budget between levels do not apply. The DRC deck runs on windows that the sign-off command draws (168 of 840 in run 08).

## Page-boundary revision

The revision `cowes_ser_eco` splits each gather reference at 4 KB page boundaries (doc/interface.rst, Page-boundary revision). Its RTL and testbench changes are patches in `eco/`, which `make eco-source` applies to a copy. The change is a module of its own, `cowes_page_split`, which the ECO stage places on the routed base by script (`make eco-layout`): its wrapper's ports are put on the base nets that simulate as the matching RTL signals, and its cells go into spare gates and free sites. Macros, pins, the outline, the clock tree and every base cell stay in place.

The change takes 584 logic cells and 48 flops as synthesized, and only 36 fit spare gates. Every one of the 115 changed bank write bits needs a gate after the head select, whose buffer tree leaves about 200 ps, and the split's state is 48 flops, so the 400-cell goal is missed and listed in `signoff/pending` (runs/10_page_split_layout.rst).

## Using the repository

You need the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator 5, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the rates check on the bench's figures, the four-state reset run, synthesis and the flow through global placement, the equivalence check of the placed netlist against the RTL, the early sign-off of the placed design, and the floorplan check, and ends with a line `N passed, M failed`. The build goes to `build/`.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`, `make picture`, `make check-floorplan`, `make equiv`, `make early`, `make bench`, `make xcheck` (four-state reset run), `make rates`, `make final` (the flow to GDS and a DEF under `build/cowes_ser/final/`), `make check-final`, `make check-feed`, `make scan-shift` (the routed netlist shifted through every chain) and `make views`. For the page-boundary revision: `make eco-bench`, `make eco-synth`, `make eco-layout` (the ECO stage on the base's routed database), `make eco-netlist`, `make check-final-eco`, `make scan-shift-eco`, `make equiv-eco`, `make views-eco` and `make eco-picture`, with their results under `build/cowes_ser_eco/`.

`make signoff` rebuilds the base to GDS, runs the project's own checks and the whole sign-off command with `--record`, then makes the page-boundary revision on that database, runs its own checks, its views and the sign-off command with `--record` in the patched copy, and ends with a line `N passed, M failed` and one line for each level's verdict. In run 10, from a clean checkout on 8 threads, `make final` took 10 minutes and the two levels' steps, run side by side, more than 80 minutes. It needs about 36 GB of memory.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, formats and reset behaviour.
- [doc/plan.rst](doc/plan.rst): units, memories, clocking, timing budgets, floorplan and power.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes.
- [doc/verification.rst](doc/verification.rst): the testbench and its runs.
- [doc/integration.rst](doc/integration.rst): what chip integration needs.
