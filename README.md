# Cowes-SER

Cowes-SER is the zero-copy gather serializer of one transmit engine of an RPC offload chip. It takes work requests, walks each object tree in host memory over a 512-bit AXI4 read master, and encodes it into protocol-buffer wire format with eight encoder lanes. The inline bytes go into a 128-beat staging buffer that the transmit DMA reads over a 512-bit AXI4 read slave, and a gather list of descriptors is streamed for each of eight queues. Byte fields longer than a programmable threshold stay in host memory as references. A register ring on its own 100 MHz clock sets the threshold and loads the schema table. The block is implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros, as a speed grade at 1.1 GHz, and as a compact derivative in a die 14% smaller.

![Routed design](runs/images/20_final_base.png)

## Targets and results

Every figure names its run. Run 20 laid out every level again from the RTL of commit `1276d35`, in which the read master takes every R beat of the reads that it has issued, and signed each level off, step by step in one build that started empty. A second build from a clean checkout rebuilt every routed design byte for byte. Run records are in [runs/](runs/README.rst), and the recorded figures in `runs/signoff.csv`. Setup is the worst slack at SS in the `func` mode. The figures at the other corners, and what lies behind each cell, are in [doc/release.rst](doc/release.rst).

| Target | Limit | Base revision | Page-boundary revision | 1.1 GHz grade | Compact derivative |
|---|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +17.2 ps, run 20 | +15.0 ps, run 20 | +25.3 ps at 909 ps, run 20 | +44.1 ps, run 20 |
| Hold | at SS and FF, 8 ps uncertainty | +7.0 ps at FF, +30.4 ps at SS, run 20 | +7.0 ps at FF, +30.4 ps at SS, run 20 | +7.8 ps at FF, +33.8 ps at SS, run 20 | +7.1 ps at FF, +34.7 ps at SS, run 20 |
| Every issued R beat taken | `m_axi_rready` high whenever the fabric offers a beat | every run of the bench, run 20 | every run of the bench, run 20 | as the base, run 20 | as the base, run 20 |
| Inline beats | 1,000 per kcycle | 1,000, run 20 | 1,000, and 998 of an allowed 1,000 on some mixed objects, run 20 | 1,000, run 20 | 1,000, run 20 |
| References | 1,000 per kcycle | 1,000, run 20 | 1,000, and 500 when each crosses one boundary, run 20 | 1,000, run 20 | 1,000, run 20 |
| Scalar fields | at least 8,000 per kcycle | 8,000, run 20 | 8,000, and 5,985 of an allowed 6,000 on some mixed objects, run 20 | 8,000, run 20 | 8,000, run 20 |
| First descriptor | at most 13 cycles | 12, run 20 | 12, run 20 | 12, run 20 | 12, run 20 |
| Core clock insertion delay | at most 350 ps, every sink, every corner | 343.2 ps at SS, run 20 | 344.3 ps at SS, run 20 | 341.9 ps at SS, run 20 | 349.4 ps at SS, run 20 |
| SLVT share | at most 35% of cells | 19.7%, run 20 | 19.7%, run 20 | 11.7%, run 20 | 4.7%, run 20 |
| Utilization | 52% | 52.0%, run 20 | 52.1%, run 20 | 51.6%, run 20 | 60.4% against its own 60%, run 20 |
| Outline | 3:2, long edges north and south, die at most 78,900 um2 | 343.0 x 230.0 um (78,893 um2), run 20 | the base's, run 20 | the base's, run 20 | 317.4 x 213.0 um (67,618 um2, its own limit 68,400 um2), run 20 |
| Edges and pin order | AXI4 master north, slave and descriptors south, requests and ring west | 1,635 pins in order, run 20 | the base's, run 20 | the base's, run 20 | 1,635 pins in the base's order, run 20 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7, run 20 | M2 to M7, run 20 | M2 to M7, run 20 | M2 to M7, run 20 |
| Static IR drop | at most 3% per rail, fed at 50 um points on M9 | 2.49% VDD, 1.76% VSS (estimate), run 20 | 2.49% VDD, 1.76% VSS (estimate), run 20 | 2.64% VDD, 1.86% VSS (estimate), run 20 | 2.00% VDD, 2.71% VSS (estimate), run 20 |
| DRC, router violations, LVS | no class of error beyond a stock block's, none | clean on 168 sampled windows, none, pass, run 20 | clean on 168 sampled windows, none, pass, run 20 | clean on 168 sampled windows, none, pass, run 20 | clean on 141 sampled windows, none, pass, run 20 |
| Clock skew, clock pin slew, port skew | sign-off's limits | 46.5, 26.8, 32.0 ps, run 20 | 47.4, 26.8, 32.6 ps, run 20 | 51.7, 33.3, 35.1 ps, run 20 | 54.1, 27.1, 35.0 ps, run 20 |
| Global route | no overflow before detailed routing | 95 tracks over (missed), run 20 | the base's routes, run 20 | 48 tracks over (missed), run 20 | 317 tracks over (missed), run 20 |
| Channels | the floorplan's rule of 38.5 nets per um | one pair of length stores 0.03 um short (missed), run 20 | the base's, run 20 | one pair of length stores 0.01 um short (missed), run 20 | met, run 20 |
| SRAM pin access | every pin routed, no router violation | 4,776 pins, no violation, run 20 | the base's, run 20 | 4,776 pins, no violation, run 20 | 4,776 pins, no violation, run 20 |
| Builder slack kept for the page-boundary change | 300 ps reference stage, 150 ps write select, at SS | 518.8 ps, 251.0 ps, run 20 | 140.1 ps and 52.6 ps left after the change, run 20 | 412.4 ps, 232.2 ps (not asked), run 20 | 500.0 ps, 230.4 ps (not asked), run 20 |
| Scan | 16 balanced chains, shifted through | every chain shifts, run 20 | every chain shifts, run 20 | every chain shifts, run 20 | every chain shifts, run 20 |
| Cells | planned size, corrected to the measured count | 113,625 placed, run 20 | 114,404 placed, run 20 | 113,371 placed, run 20 | 112,987 placed, run 20 |
| Cells added or moved by the page-boundary ECO | at most 400 | | 779 (missed), run 20 | does not apply | does not apply |
| Hold margin ECO | at least 6 ps of hold at sign-off, every cell and net of the routed design kept | 139 delay cells, run 20 | 4 delay cells after the change, run 20 | not run | no cell needed, run 20 |
| Equivalence with the RTL | proved | proved, run 20 | proved, run 20 | proved, run 20 | proved, run 20 |
| Power | sustained workload | 112.9 mW (estimate), run 20 | 113.1 mW (estimate), run 20 | 119.4 mW (estimate), run 20 | 111.0 mW (estimate), run 20 |
| Coverage, mutants | 90% of lines and branches | 99.9%, 99.0%, mutants 100%, run 20 | 99.9%, 99.1%, mutants 100%, run 20 | 99.9%, 99.0%, mutants 100%, run 20 | 99.9%, 99.0%, mutants 100%, run 20 |

## Status

Run 20 laid out the base, the grade and the derivative again from the mended RTL, made the page-boundary change on the base's repaired database, and ran every step of `make signoff` on them in one build that started empty, the sign-off command on each level alone with `--record`. The base revision, the 1.1 GHz grade and the compact derivative give SIGNOFF PASS. The page-boundary revision gives SIGNOFF OPEN, with its cell goal as the only open item, so it is not signed off. The routed netlist of every level is proved equal to its RTL, every scan chain shifts, and each level keeps at least 6 ps of hold at FF at sign-off. The full list of what is closed is in [doc/release.rst](doc/release.rst).

Open, with the causes in [doc/release.rst](doc/release.rst):

- No whole `make signoff` from a clean checkout has run on the mended RTL, so release 1.3 is not declared. The steps ran one by one, and the four sign-off runs alone take about four hours. `signoff run --release` on run 20's layouts gave SIGNOFF PASS on the base, the grade and the derivative.
- The page-boundary revision adds 779 cells against 400 (`signoff/pending`, `cowes_ser_eco:goals:eco_cells`).
- The global route ends over the adjusted capacity: 95 tracks on the base (`grt_overflow`), 48 on the grade and 317 on the derivative (`u60_grt_overflow`). Every detailed route ends with no violation.
- One channel between two length stores is 0.03 um short of the floorplan's channel rule on the base (`channels`) and 0.01 um short on the grade (`grade_channels`), because placement repair splits nets that the pair shares.
- The revision runs at 998 of 1,000 beats per kcycle on objects whose references split into three or more pieces.

## Release

The figures above come from run 20, whose layouts were built from commit `1276d35` with the flow of commits `452faa5` (hold margin ECO) and `bd89d06` (the revision's synthesis constraint), and signed off at commits `c81a21f` to `4b59e54`, with `signoff run --release` at commits `978e108` and `ace6340`. The release in force is release 1.2, declared at commit `4ec95bd` with run 18, whose RTL leaves R beats waiting when the DMA stalls. [doc/release.rst](doc/release.rst) records releases 1.0 to 1.2, the hold margin ECO and run 20. Release 1.3 is not declared, because no whole `make signoff` from a clean checkout has run on the mended RTL.

## Using the repository

You need the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator 5, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the bench and the sign-off command's early checks, then places the base, the grade and the derivative and gives each an early sign-off and a floorplan check. It ends with a line `N passed, M failed`, and the build goes to `build/`.

`make signoff` rebuilds every level to GDS, runs the project's own checks, the proof of the routed netlist and the whole sign-off command on each, and prints one verdict line a level. In run 18 it took 225 minutes on 8 threads, and in run 20 one sign-off run of a level took 55 to 76 minutes. It needs about 30 GB of memory, so run no other large job beside it, and never two sign-off runs at once. Every make target is listed in [doc/release.rst](doc/release.rst).

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, formats and reset behaviour.
- [doc/plan.rst](doc/plan.rst): units, memories, clocking, timing budgets, floorplan and power.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes.
- [doc/verification.rst](doc/verification.rst): the testbench and its runs.
- [doc/integration.rst](doc/integration.rst): what chip integration needs.
- [doc/release.rst](doc/release.rst): releases, what is closed and open, each level's notes and the make targets.
