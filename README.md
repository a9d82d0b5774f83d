# Cowes-SER

Cowes-SER is the zero-copy gather serializer of one transmit engine of an RPC offload chip. It takes work requests, walks each object tree in host memory over a 512-bit AXI4 read master, encodes it into protocol-buffer wire format with eight encoder lanes, writes the inline bytes into a 128-beat staging buffer that the transmit DMA reads over a 512-bit AXI4 read slave, and streams a gather list of descriptors for each of eight queues. Byte fields longer than a programmable threshold stay in host memory as references. A register ring on its own 100 MHz clock sets the threshold and loads the schema table. The block is implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Routed design](runs/images/06_final.png)

The sign-off command gives **SIGNOFF PASS** on the routed design of commit `2b8d733` (run 07), but the design is **not signed off**: three targets of the plan are missed and listed in `signoff/pending` (scan chain length, cell count, and the slack that the builder's write select keeps for the page-boundary change). The RTL is frozen at commit `783b708`.

## Targets and results

Unless a row says otherwise, the figures come from run 07, the whole sign-off run of commit `2b8d733` from a clean checkout. Run records are in [runs/](runs/README.rst), and the recorded figures in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +27.6 ps, worst of both modes at SS, TT and FF | 07 |
| Hold | at SS and FF, 8 ps uncertainty | +2.5 ps at FF, 8,533 hold cells | 07, 06 |
| Inline beats | 1,000 per kcycle | 1,000 | 07 |
| References | 1,000 per kcycle | 1,000 | 07 |
| Scalar fields | 1,000 per lane per kcycle, 8 lanes | 8,000 | 07 |
| First descriptor | at most 13 cycles | 12 | 07 |
| Core clock insertion delay | at most 350 ps, every sink, every corner | 321.3 ps at SS, 253.1 ps at TT, 216.2 ps at FF | 07 |
| SLVT share | at most 35% of cells | 3.0% | 07 |
| Utilization | 52% | 51.5% | 07 |
| Outline | 3:2, long edges north and south | core 338.6 x 225.7 um, die 343.0 x 230.0 um | 07 |
| Edges | AXI4 master north, slave and descriptors south, requests and ring west | all 1,635 signal pins on their edges | 07 |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | 07 |
| Static IR drop | at most 3% per rail, fed at 50 um points on M9 | 2.48% VDD, 1.76% VSS (estimates, typical-only SRAM views) | 07, 06 |
| DRC, router violations, LVS | no class of error beyond a stock block's, none | none on the 168 windows that the deck ran, none, pass | 07 |
| Clock skew, clock slew, port skew | sign-off's limits | 41.8 ps, 33.7 ps, 12.0 ps | 07 |
| Scan | 16 chains, at most 1,000 flops each, shifted through | 16 chains of up to 1,789 flops (missed), every chain shifts on the routed netlist | 07 |
| Cells | about 50,000 | 89,694 after synthesis, 27,566 registers (missed) | 07 |
| Coverage, mutants | 90% of lines and branches | 99.9% and 99.2%, mutants 30 of 30 and 19 of 20 | 07 |
| Builder slack kept for the page-boundary change | 300 ps reference stage, 150 ps write select | 308.4 ps, 92.1 ps (missed) | 06 |

## Status

Closed: the specification, the reference model, the full-size RTL with all 18 macros, the testbench, the constraints of both modes, synthesis, scan insertion and stitching, clock trees, repair, routing, fill, GDS, the power grid and its IR drop at the chip's feed points, the whole sign-off run in both modes at SS, TT and FF, the project's own checks (scan shift through every chain, four-state reset run, insertion delay, SLVT share, utilization, pins and macro orientation, feed points, rates at the chosen `NUM_LANES`), coverage and mutants in CI, and the RTL freeze.

The RTL is frozen at commit `783b708` with `NUM_LANES` = 8. A later RTL change needs a reason from a report, a review or a failing test.

Open, with the figure in `signoff/pending`:

- The design has 27,562 scan flops, so 15 core chains of at most 1,000 cannot hold them. Chains hold up to 1,789 flops, and shift time is 1.8 times the plan's.
- The synthesized cell count is 79% over the planned 50,000, mainly the fetch unit's 16-slot struct pool (8,320 flops).
- The builder's bank write select keeps 92 ps of setup slack, not the 150 ps that the plan reserves for the page-boundary change.
- The hold slack at FF is 2.5 ps, and other layouts of the same netlist gave 2.5 to 5.5 ps.
- The page-boundary revision has not been started.

The block has one level, so flat timing across a hierarchy and a shared IR-drop budget between levels do not apply. The DRC deck runs on windows that the sign-off command draws (168 of 840 in run 07).

## Using the repository

You need the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator 5, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the rates check on the bench's figures, the four-state reset run, synthesis and the flow through global placement, the equivalence check of the placed netlist against the RTL, the early sign-off of the placed design, and the floorplan check, and ends with a line `N passed, M failed`. The build goes to `build/`.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`, `make picture`, `make check-floorplan`, `make equiv`, `make early`, `make bench`, `make xcheck` (four-state reset run), `make rates`, `make final` (the flow to GDS and a DEF under `build/cowes_ser/final/`), `make check-final`, `make check-feed`, `make scan-shift` (the routed netlist shifted through every chain), and `make signoff`, which rebuilds the level to GDS, runs the project's own checks and the whole sign-off command with `--record`, and ends with a line `N passed, M failed`. From a clean checkout it takes about 40 minutes on 8 threads and needs about 30 GB of memory.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, formats and reset behaviour.
- [doc/plan.rst](doc/plan.rst): units, memories, clocking, timing budgets, floorplan and power.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes.
- [doc/verification.rst](doc/verification.rst): the testbench and its runs.
- [doc/integration.rst](doc/integration.rst): what chip integration needs.
