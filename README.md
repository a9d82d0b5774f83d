# Cowes-SER

Cowes-SER is the zero-copy gather serializer of one transmit engine of an RPC offload chip. It takes work requests, walks each object tree in host memory over a 512-bit AXI4 read master, encodes it into protocol-buffer wire format with eight encoder lanes, writes the inline bytes into a 128-beat staging buffer that the transmit DMA reads over a 512-bit AXI4 read slave, and streams a gather list of descriptors for each of eight queues. Byte fields longer than a programmable threshold stay in host memory as references. A register ring on its own 100 MHz clock sets the threshold and loads the schema table. The block is implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Routed design](runs/images/08_final.png)

The sign-off command gives **SIGNOFF PASS** on the routed base revision of commit `5c06de1` (run 08), and every project check passes. One target of the plan is still missed and listed in `signoff/pending`: the global route ends 36 tracks over the adjusted capacity. The RTL is frozen at commit `783b708`.

The base revision is frozen at commit `5c06de1`: `make signoff` on that commit gives the base database, and its scripts, settings and inputs stay unchanged, so that the page-boundary revision starts from it and `make final` rebuilds it byte for byte.

## Targets and results

The figures come from run 08, the whole sign-off run of commit `5c06de1` from a clean checkout, unless a row names another run. Run records are in [runs/](runs/README.rst), and the recorded figures in `runs/signoff.csv`.

| Target | Limit | Base revision | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +46.7 ps, worst of both modes at SS, TT and FF | 08 |
| Hold | at SS and FF, 8 ps uncertainty | +0.8 ps at FF, +9.0 ps at SS, 5,368 hold cells | 08 |
| Inline beats | 1,000 per kcycle | 1,000 | 08 |
| References | 1,000 per kcycle | 1,000 | 08 |
| Scalar fields | at least 8,000 per kcycle | 8,000 | 08 |
| First descriptor | at most 13 cycles | 12 | 08 |
| Core clock insertion delay | at most 350 ps, every sink, every corner | 339.1 ps at SS, 265.4 ps at TT, 227.4 ps at FF | 08 |
| SLVT share | at most 35% of cells | 5.5% | 08 |
| Utilization | 52% | 51.3% | 08 |
| Outline | 3:2, long edges north and south, die at most 78,900 um2 | die 343.0 x 230.0 um (78,893 um2), core 338.6 x 225.7 um | 08 |
| Edges and pin order | AXI4 master north, slave and descriptors south, requests and ring west | all 1,635 signal pins on their edges, in the order of `flow/pin_order.tsv` | 08 |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | 08 |
| Static IR drop | at most 3% per rail, fed at 50 um points on M9 | 2.47% VDD, 1.74% VSS (estimates, typical-only SRAM views) | 08 |
| DRC, router violations, LVS | no class of error beyond a stock block's, none | none on the 168 windows that the deck ran, none, pass | 08 |
| Clock skew, clock slew, port skew | sign-off's limits | 47.4 ps, 26.8 ps, 28.0 ps | 08 |
| Global route | no overflow before detailed routing | 36 tracks over the adjusted capacity (missed) | 08 |
| SRAM pin access | every pin routed, no router violation | 4,776 signal pins routed, no violation | 08 |
| Builder slack kept for the page-boundary change | 300 ps reference stage, 150 ps write select, at SS | 454.9 ps, 207.5 ps (routed, flow's report) | 08 |
| Scan | 16 balanced chains, shifted through | 15 core chains of 1,788 or 1,789 flops and a ring chain of 738, every chain shifts on the routed netlist | 08 |
| Cells | planned size, corrected to the measured count | 89,694 after synthesis, 27,566 registers, 109,678 placed | 08 |
| Power | sustained workload | 110.1 mW (estimate, typical-only SRAM views) | 08 |
| Coverage, mutants | 90% of lines and branches | 99.9% and 99.2%, mutants 100% and 100% of control | 08 |

## Status

Closed: the specification, the reference model, the full-size RTL with all 18 macros, the testbench, the constraints of both modes, synthesis, scan insertion and stitching with chains ordered by clock arrival, clock trees, repair with the builder's reserves held, hold repaired only where it misses, routing, fill, GDS, the power grid and its IR drop at the chip's feed points, the whole sign-off run in both modes at SS, TT and FF, the project's own checks (scan shift through every chain, four-state reset run, insertion delay, SLVT share, utilization, pins, pin order and macro orientation, channels, feed points, rates), coverage and mutants in CI, the RTL freeze and the base revision's freeze.

Open:

- The global route ends 36 tracks over the adjusted capacity, in the columns of the M5 straps, whose stacks take horizontal tracks. Wider strap pitches left 2 to 26 tracks but raised the static drop above 3% (run 08). Detailed routing ends clean.
- The hold slack at FF is +0.8 ps at sign-off, 1.9 ps under the flow's own final figure.
- The page-boundary revision is not signed off (see Page-boundary revision). Release 1.0 is not declared.

The block has one level, so flat timing across a hierarchy and a shared IR-drop budget between levels do not apply. The DRC deck runs on windows that the sign-off command draws (168 of 840 in run 08).

## Page-boundary revision

The revision `cowes_ser_eco` splits each gather reference at 4 KB page boundaries (doc/interface.rst, Page-boundary revision). Its RTL and testbench changes are patches in `eco/`, which `make eco-source` applies to a copy. On the changed RTL the design, bench and coverage checks pass, and the mutant check catches 29 of 30 and 20 of 20 in control logic. **The revision is not signed off.** The ECO stage (`make eco-layout`) stops on the frozen base, because the change needs 1,259 new cells before repair against the 400 that may be added or moved. A trial with the limit raised (run 09) routed clean but is not equal to its RTL. The targets of both revisions, with the trial's figures:

| Target | Limit | Base (run 08) | Revision, trial (run 09) |
|---|---|---|---|
| Cells added or moved on the routed base | at most 400 | | 1,925 (missed) |
| Equivalence with the changed RTL | proved | | 145 bank data registers differ (missed) |
| Builder's reference stage and write select at SS | reserves of 300 and 150 ps on the base | 454.9, 207.5 ps | 71.9, 82.0 ps |
| Setup, hold (flow's routed report) | positive at SS, and at SS and FF | +37.9 ps, +2.7 ps at FF | +21.2 ps, +3.0 ps at FF |
| Macros, pins, pin order, outline, clock tree, placement | unchanged | | unchanged but the named new flops and removed gates |
| Router violations | none | none | none |
| Slew | Liberty and SDC limits | met | 101 scan enable pins of the new flops over (missed) |

The sign-off command on the trial gives SIGNOFF FAIL: equivalence, gate simulation, slew and clock slew of the new flops, the cell goal, the fault (whose command needs the Makefile in the patched copy) and the record fail, while setup and hold, DRC, LVS, routing, the drop, frozen, the bench, coverage and mutants pass (run 09). The ECO stage's patch generator must reuse fewer restructured nets, buffer the new flops' scan enable and clock, and the change must shrink to about a third before the revision can be signed off. Release 1.0 is not declared.

## Using the repository

You need the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator 5, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the rates check on the bench's figures, the four-state reset run, synthesis and the flow through global placement, the equivalence check of the placed netlist against the RTL, the early sign-off of the placed design, and the floorplan check, and ends with a line `N passed, M failed`. The build goes to `build/`.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`, `make picture`, `make check-floorplan`, `make equiv`, `make early`, `make bench`, `make xcheck` (four-state reset run), `make rates`, `make final` (the flow to GDS and a DEF under `build/cowes_ser/final/`), `make check-final`, `make check-feed`, `make scan-shift` (the routed netlist shifted through every chain), and `make signoff`, which rebuilds the level to GDS, runs the project's own checks and the whole sign-off command with `--record`, and ends with a line `N passed, M failed`. From a clean checkout it takes about 70 minutes on 8 threads (run 08) and needs about 36 GB of memory.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, formats and reset behaviour.
- [doc/plan.rst](doc/plan.rst): units, memories, clocking, timing budgets, floorplan and power.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes.
- [doc/verification.rst](doc/verification.rst): the testbench and its runs.
- [doc/integration.rst](doc/integration.rst): what chip integration needs.
