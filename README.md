# Cowes-SER

Cowes-SER is the zero-copy gather serializer of one transmit engine of an RPC offload chip. It takes work requests, walks each object tree in host memory over a 512-bit AXI4 read master, and encodes it into protocol-buffer wire format with eight encoder lanes. The inline bytes go into a 128-beat staging buffer that the transmit DMA reads over a 512-bit AXI4 read slave, and a gather list of descriptors is streamed for each of eight queues. Byte fields longer than a programmable threshold stay in host memory as references. A register ring on its own 100 MHz clock sets the threshold and loads the schema table. The block is implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros, as a speed grade at 1.1 GHz, and as a compact derivative in a die 14% smaller.

![Routed design](runs/images/21_final_base.png)

## Targets and results

Every figure names its run. Run 21 laid out every level again from the RTL of commit `192f3a8`, in which the staging buffer and the descriptor banks let their writes go first only while an inline byte field is in flight, so that a descriptor stall of k cycles costs k cycles again. Each level's sign-off command ran alone. Run records are in [runs/](runs/README.rst), and the recorded figures in `runs/signoff.csv`. Setup is the worst slack at SS in the `func` mode. The figures at the other corners, and what lies behind each cell, are in [doc/release.rst](doc/release.rst).

| Target | Limit | Base revision | Page-boundary revision | 1.1 GHz grade | Compact derivative |
|---|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +54.9 ps, run 21 | +31.0 ps, run 21 | +30.4 ps at 909 ps, run 21 | +59.9 ps, run 21 |
| Hold | at SS and FF, 8 ps uncertainty | +7.0 ps at FF, +29.8 ps at SS, run 21 | +7.0 ps at FF, +29.8 ps at SS, run 21 | +7.8 ps at FF, +28.6 ps at SS, run 21 | +7.3 ps at FF, +30.3 ps at SS, run 21 |
| Every issued R beat taken | `m_axi_rready` high whenever the fabric offers a beat | every run of the bench, run 21 | every run of the bench, run 21 | as the base, run 21 | as the base, run 21 |
| Descriptor stall of k cycles | costs k cycles | every one of 16 lengths at 8 and 4 lanes, run 21 | every one of 16 lengths at 8 and 4 lanes, run 21 | as the base, run 21 | as the base, run 21 |
| Inline beats | 1,000 per kcycle | 1,000, run 21 | 1,000, and 998 of an allowed 1,000 on some mixed objects, run 21 | 1,000, run 21 | 1,000, run 21 |
| References | 1,000 per kcycle | 1,000, run 21 | 1,000, and 500 when each crosses one boundary, run 21 | 1,000, run 21 | 1,000, run 21 |
| Scalar fields | at least 8,000 per kcycle | 8,000, run 21 | 8,000, and 5,985 of an allowed 6,000 on some mixed objects, run 21 | 8,000, run 21 | 8,000, run 21 |
| First descriptor | at most 13 cycles | 12, run 21 | 12, run 21 | 12, run 21 | 12, run 21 |
| Core clock insertion delay | at most 350 ps, every sink, every corner | 331.6 ps at SS, run 21 | 332.5 ps at SS, run 21 | 333.9 ps at SS, run 21 | 333.1 ps at SS, run 21 |
| SLVT share | at most 35% of cells | 5.9%, run 21 | 6.2%, run 21 | 4.6%, run 21 | 5.6%, run 21 |
| Utilization | 52% | 51.5%, run 21 | 51.6%, run 21 | 51.7%, run 21 | 59.9% against its own 60%, run 21 |
| Outline | 3:2, long edges north and south, die at most 78,900 um2 | 343.0 x 230.0 um (78,893 um2), run 21 | the base's, run 21 | the base's, run 21 | 317.4 x 213.0 um (67,618 um2, its own limit 68,400 um2), run 21 |
| Edges and pin order | AXI4 master north, slave and descriptors south, requests and ring west | 1,635 pins in order, run 21 | the base's, run 21 | the base's, run 21 | 1,635 pins in the base's order, run 21 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7, run 21 | M2 to M7, run 21 | M2 to M7, run 21 | M2 to M7, run 21 |
| Static IR drop | at most 3% per rail, fed at 50 um points on M9 | 2.47% VDD, 1.74% VSS (estimate), run 21 | 2.47% VDD, 1.74% VSS (estimate), run 21 | 2.65% VDD, 1.86% VSS (estimate), run 21 | 1.98% VDD, 2.71% VSS (estimate), run 21 |
| DRC, router violations, LVS | no class of error beyond a stock block's, none | clean on 168 sampled windows, none, pass, run 21 | clean on 168 sampled windows, none, pass, run 21 | clean on 168 sampled windows, none, pass, run 21 | clean on 141 sampled windows, none, pass, run 21 |
| Clock skew, clock pin slew, port skew | sign-off's limits | 40.2, 26.6, 19.0 ps, run 21 | 40.5, 26.7, 18.6 ps, run 21 | 42.0, 27.2, 23.9 ps, run 21 | 71.1, 28.6, 32.9 ps, run 21 |
| Global route | no overflow before detailed routing | 40 tracks over (missed), run 21 | the base's routes, run 21 | 60 tracks over (missed), run 21 | 177 tracks over (missed), run 21 |
| Channels | the floorplan's rule of 38.5 nets per um | met, run 21 | the base's, run 21 | met, run 21 | met, run 21 |
| SRAM pin access | every pin routed, no router violation | 4,776 pins, no violation, run 21 | the base's, run 21 | 4,776 pins, no violation, run 21 | 4,776 pins, no violation, run 21 |
| Builder slack kept for the page-boundary change | 300 ps reference stage, 150 ps write select, at SS | 473.2 ps, 287.5 ps, run 21 | 144.5 ps and 76.2 ps left after the change, run 21 | 377.1 ps, 237.5 ps (not asked), run 21 | 488.2 ps, 266.5 ps (not asked), run 21 |
| Scan | 16 balanced chains, shifted through | every chain shifts, run 21 | every chain shifts, run 21 | every chain shifts, run 21 | every chain shifts, run 21 |
| Cells | planned size, corrected to the measured count | 111,093 placed, run 21 | 111,879 placed, run 21 | 112,102 placed, run 21 | 109,269 placed, run 21 |
| Cells added or moved by the page-boundary ECO | at most 400 | | 786 (missed), run 21 | does not apply | does not apply |
| Hold margin ECO | at least 6 ps of hold at sign-off, every cell and net of the routed design kept | 217 delay cells, run 21 | 15 delay cells after the change, run 21 | not run | 15 delay cells after a clock gate lift, run 21 |
| Equivalence with the RTL | proved | proved, run 21 | proved, run 21 | proved, run 21 | proved, run 21 |
| Power | sustained workload | 110.4 mW (estimate), run 21 | 110.6 mW (estimate), run 21 | 119.1 mW (estimate), run 21 | 110.1 mW (estimate), run 21 |
| Coverage, mutants | 90% of lines and branches | 99.9%, 99.0%, mutants 100%, run 21 | 99.7%, 98.7%, mutants 100%, run 21 | 99.9%, 99.0%, mutants 100%, run 21 | 99.9%, 99.0%, mutants 100%, run 21 |

## Status

Run 21 laid out the base, the grade and the derivative again from the RTL of commit `192f3a8`, made the page-boundary change on the base's repaired database, and ran the sign-off command on each level alone with `--record`. On the derivative, sign-off first found six registers of a descriptor bank's head entry 52.1 ps after the mean clock arrival, over its 50 ps window for port registers, and a clock gate lift on the routed database mended it. The base revision, the 1.1 GHz grade and the compact derivative give SIGNOFF PASS. The page-boundary revision gives SIGNOFF OPEN, with its cell goal as the only open item, so it is not signed off. The routed netlist of every level is proved equal to its RTL, every scan chain shifts, and each level keeps at least 6 ps of hold at FF at sign-off. The full list of what is closed is in [doc/release.rst](doc/release.rst).

Open, with the causes in [doc/release.rst](doc/release.rst):

- No whole `make signoff` from a clean checkout has run on the RTL of commit `192f3a8`, and `signoff run --release` has not run on its layouts, so release 1.3 is not declared. The steps ran one by one, and the four sign-off runs alone take about four hours.
- The page-boundary revision adds 786 cells against 400 (`signoff/pending`, `cowes_ser_eco:goals:eco_cells`).
- The global route ends over the adjusted capacity: 40 tracks on the base (`grt_overflow`), 60 on the grade (`grade_grt_overflow`) and 177 on the derivative (`u60_grt_overflow`). Every detailed route ends with no violation.
- The revision runs at 998 of 1,000 beats per kcycle on objects whose references split into three or more pieces.

## Release

The figures above come from run 21, whose layouts were built from commit `192f3a8` with the layout scripts of run 20 and, on the derivative, the clock gate lift of commit `babf17b`. Their sign-off figures were recorded at commits `a7c1f2d` (base), `2e90862` (revision), `f52eeed` (grade) and `f7fa691` (derivative). A second build into an empty folder rebuilt every routed design of the first byte for byte, and the derivative's design after its clock gate lift has been built once. The release in force is release 1.2, declared at commit `4ec95bd` with run 18, whose RTL leaves R beats waiting when the DMA stalls. [doc/release.rst](doc/release.rst) records releases 1.0 to 1.2, the hold margin ECO and runs 20 and 21. Every ECO script in the tree runs in `make signoff`; none is left over from an earlier layout.

## Using the repository

You need the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator 5, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the bench, the directed inline data and descriptor stall runs, and the sign-off command's early checks, then places the base, the grade and the derivative and gives each an early sign-off and a floorplan check. It ends with a line `N passed, M failed`, and the build goes to `build/`.

`make signoff` rebuilds every level to GDS, runs the project's own checks, the proof of the routed netlist and the whole sign-off command on each, and prints one verdict line a level. In run 18 it took 225 minutes on 8 threads, and in run 21 one sign-off run of a level took 46 to 62 minutes. It needs about 30 GB of memory, so run no other large job beside it, and never two sign-off runs at once. Every make target is listed in [doc/release.rst](doc/release.rst).

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, formats and reset behaviour.
- [doc/plan.rst](doc/plan.rst): units, memories, clocking, timing budgets, floorplan and power.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes.
- [doc/verification.rst](doc/verification.rst): the testbench and its runs.
- [doc/integration.rst](doc/integration.rst): what chip integration needs.
- [doc/release.rst](doc/release.rst): releases, what is closed and open, each level's notes and the make targets.
