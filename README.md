# Cowes-SER

Cowes-SER is the zero-copy gather serializer of one transmit engine of an RPC offload chip. It takes work requests, walks each object tree in host memory over a 512-bit AXI4 read master, and encodes it into protocol-buffer wire format with eight encoder lanes. The inline bytes go into a 128-beat staging buffer that the transmit DMA reads over a 512-bit AXI4 read slave, and a gather list of descriptors is streamed for each of eight queues. Byte fields longer than a programmable threshold stay in host memory as references. A register ring on its own 100 MHz clock sets the threshold and loads the schema table. The block is implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros, as a speed grade at 1.1 GHz, and as a compact derivative in a die 14% smaller.

![Routed design](runs/images/08_final.png)

## Targets and results

Every figure names its run. Run 18 is the whole `make signoff` of commit `4ec95bd` from a clean checkout, and run 19 the hold margin ECO on the base and the derivative, with the revision made on the repaired base, run step by step in one build. Run records are in [runs/](runs/README.rst), and the recorded figures in `runs/signoff.csv`. Setup is the worst slack at SS in the `func` mode. The figures at the other corners, and what lies behind each cell, are in [doc/release.rst](doc/release.rst).

| Target | Limit | Base revision | Page-boundary revision | 1.1 GHz grade | Compact derivative |
|---|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +46.7 ps, run 19 | +32.2 ps, run 19 | +21.1 ps at 909 ps, run 18 | +31.4 ps, run 19 |
| Hold | at SS and FF, 8 ps uncertainty | +7.0 ps at FF, +21.5 ps at SS, run 19 | +7.0 ps at FF, +21.7 ps at SS, run 19 | +6.4 ps at FF, run 18 | +7.3 ps at FF, +18.7 ps at SS, run 19 |
| Inline beats | 1,000 per kcycle | 1,000, run 18 | 1,000, run 18, and 998 of an allowed 1,000 on some mixed objects, run 12 | 1,000, run 18 | 1,000, run 18 |
| References | 1,000 per kcycle | 1,000, run 18 | 1,000, run 18, and 500 when each crosses one boundary, run 10 | 1,000, run 18 | 1,000, run 18 |
| Scalar fields | at least 8,000 per kcycle | 8,000, run 18 | 8,000, run 18, and 5,985 of an allowed 6,000 on some mixed objects, run 12 | 8,000, run 18 | 8,000, run 18 |
| First descriptor | at most 13 cycles | 12, run 18 | 12, run 18 | 12, run 18 | 12, run 18 |
| Core clock insertion delay | at most 350 ps, every sink, every corner | 341.3 ps at SS, tree unchanged, run 19 | 341.3 ps at SS, run 19 | 318.0 ps at SS, run 18 | 343.5 ps at SS, tree unchanged, run 19 |
| SLVT share | at most 35% of cells | 5.5%, run 19 | 5.8%, run 19 | 9.8%, run 18 | 7.7%, run 19 |
| Utilization | 52% | 51.3%, run 19 | 51.4%, run 19 | 51.6%, run 18 | 60.0% against its own 60%, run 19 |
| Outline | 3:2, long edges north and south, die at most 78,900 um2 | 343.0 x 230.0 um (78,893 um2), run 18 | the base's, run 18 | the base's, run 18 | 317.4 x 213.0 um (67,618 um2, its own limit 68,400 um2), run 18 |
| Edges and pin order | AXI4 master north, slave and descriptors south, requests and ring west | 1,635 pins in order, run 18 | the base's, run 18 | the base's, run 18 | 1,635 pins in the base's order, run 18 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7, run 18 | M2 to M7, run 18 | M2 to M7, run 18 | M2 to M7, run 18 |
| Static IR drop | at most 3% per rail, fed at 50 um points on M9 | 2.47% VDD, 1.74% VSS (estimate), run 19 | 2.48% VDD, 1.74% VSS (estimate), run 19 | 2.65% VDD, 1.87% VSS (estimate), run 18 | 1.99% VDD, 2.71% VSS (estimate), run 19 |
| DRC, router violations, LVS | no class of error beyond a stock block's, none | clean on 168 sampled windows, none, pass, run 19 | clean on 168 sampled windows, none, pass, run 19 | clean on 168 sampled windows, none, pass, run 18 | clean on 141 sampled windows, none, pass, run 19 |
| Clock skew, clock pin slew, port skew | sign-off's limits | 47.4, 26.8, 28.0 ps, run 19 | 47.4, 26.8, 27.9 ps, run 19 | 49.2, 27.4, 32.0 ps, run 18 | 69.5, 28.0, 38.1 ps, run 19 |
| Global route | no overflow before detailed routing | 36 tracks over (missed), run 08 | the base's routes, run 18 | 86 tracks over (missed), runs 14 and 15 | 106 tracks over (missed), run 17 |
| SRAM pin access | every pin routed, no router violation | 4,776 pins, no violation, run 08 | the base's, run 18 | 4,776 pins, no violation, run 18 | 4,776 pins, no violation, run 18 |
| Builder slack kept for the page-boundary change | 300 ps reference stage, 150 ps write select, at SS | 454.9 ps, 207.5 ps, run 18 | 128.3 ps, 72.5 ps left after the change, run 19 | 444 ps, 215 ps (not asked), run 18 | 487.0 ps, 228.8 ps (not asked), run 18 |
| Scan | 16 balanced chains, shifted through | every chain shifts, run 19 | every chain shifts, run 19 | every chain shifts, run 18 | every chain shifts, run 19 |
| Cells | planned size, corrected to the measured count | 109,678 placed, run 18 | 110,425 placed, run 18 | 112,749 placed, run 18 | 109,842 placed, run 18 |
| Cells added or moved by the page-boundary ECO | at most 400 | | 816 (missed), run 19 | does not apply | does not apply |
| Hold margin ECO | at least 6 ps of hold at sign-off, every cell and net of the routed design kept | 112 delay cells, 224 nets routed again, run 19 | no cell after the change, run 19 | not run | 1 delay cell, run 19 |
| Equivalence with the RTL | proved | proved, run 19 | proved, run 19 | proved, after run 18 | proved, run 19 |
| Power | sustained workload | 110.2 mW (estimate), run 19 | 110.4 mW (estimate), run 19 | 119.7 mW (estimate), run 18 | 110.8 mW (estimate), run 19 |
| Coverage, mutants | 90% of lines and branches | 99.9%, 99.2%, mutants 100%, run 18 | 99.9%, 99.2%, mutants 100%, run 18 | as the base, run 18 | as the base, run 18 |

## Status

Run 18, the whole `make signoff` of release 1.2, built every level to GDS and ran sign-off on each, and every step passed. Run 19 then added the hold margin ECO after the route of the base and the derivative, and made the page-boundary change on the repaired base. Each of those levels was signed off alone in run 19: the base revision and the compact derivative give SIGNOFF PASS, and the page-boundary revision passes every check but its cell goal, so it gives SIGNOFF OPEN and is not signed off. The 1.1 GHz grade is unchanged since run 18 and gives SIGNOFF PASS there. The routed netlist of every level is proved equal to its RTL. The full list of what is closed is in [doc/release.rst](doc/release.rst).

Open, with the causes in [doc/release.rst](doc/release.rst):

- Run 19's layouts have not run in one whole `make signoff` from a clean checkout, so release 1.3 is not declared.
- The page-boundary revision adds 816 cells against 400 (`signoff/pending`, `cowes_ser_eco:goals:eco_cells`).
- The base's global route ends 36 tracks over the adjusted capacity (`signoff/pending`, `grt_overflow`).
- The grade's global route ends 86 tracks over the adjusted capacity.
- The grade's channel between two length stores is 2.82 um where 2.88 um is asked (`signoff/pending`, `grade_channels`).
- The derivative's global route ends 106 tracks over the adjusted capacity (`signoff/pending`, `u60_grt_overflow`).
- `signoff run --release` has not run on the revision or on run 19's layouts, and not again on the grade.
- The revision runs at 998 of 1,000 beats per kcycle on objects whose references split into three or more pieces.

## Release

The figures above come from commit `4ec95bd` (run 18) and, where they name run 19, from commits `8068625` to `3740cf7` in one build. The release in force is release 1.2, declared at commit `4ec95bd` with run 18, and [doc/release.rst](doc/release.rst) records it with releases 1.0 and 1.1 and the hold margin ECO that follows.

## Using the repository

You need the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator 5, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the bench and the sign-off command's early checks, then places the base, the grade and the derivative and gives each an early sign-off and a floorplan check. It ends with a line `N passed, M failed`, and the build goes to `build/`.

`make signoff` rebuilds every level to GDS, runs the project's own checks, the proof of the routed netlist and the whole sign-off command on each, and prints one verdict line a level. In run 18 it took 225 minutes on 8 threads. The proofs added since take about 5 minutes more a level, and the hold margin ECO about 17 minutes on the base and on the derivative (run 19). It needs about 30 GB of memory, so run no other large job beside it. Every make target is listed in [doc/release.rst](doc/release.rst).

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, formats and reset behaviour.
- [doc/plan.rst](doc/plan.rst): units, memories, clocking, timing budgets, floorplan and power.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes.
- [doc/verification.rst](doc/verification.rst): the testbench and its runs.
- [doc/integration.rst](doc/integration.rst): what chip integration needs.
- [doc/release.rst](doc/release.rst): releases, what is closed and open, each level's notes and the make targets.
