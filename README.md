# Cowes-SER

Cowes-SER is the zero-copy gather serializer of one transmit engine of an RPC offload chip. It takes work requests, walks each object tree in host memory over a 512-bit AXI4 read master, encodes it into protocol-buffer wire format with eight encoder lanes, writes the inline bytes into a 128-beat staging buffer that the transmit DMA reads over a 512-bit AXI4 read slave, and streams a gather list of descriptors for each of eight queues. Byte fields longer than a programmable threshold stay in host memory as references. A register ring on its own 100 MHz clock sets the threshold and loads the schema table. The block is implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Routed design](runs/images/04_final.png)

The design is **not signed off**. It is routed to GDS, and its first whole sign-off run (run 05) ended in SIGNOFF FAIL with 23 checks passed; what it left open is in Status and `signoff/pending`.

## Targets and results

Figures come from the runs named, at the commit that each run record gives. Run records are in [runs/](runs/README.rst). The bench figures come from the sign-off command's bench check at commit `bb8d303`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +36.5 ps, every mode and corner | 05 |
| Hold | at SS and FF, 8 ps uncertainty | -0.8 ps on one of 57,552 endpoints at FF (missed), 10,840 hold cells | 05, 04 |
| Inline beats | 1,000 per kcycle | 1,000 | bench `test=workload` |
| References | 1,000 per kcycle | 1,000 | bench `test=references` |
| Scalar fields | 8,000 per kcycle at 8 lanes | 8,000 | bench `test=scalars` |
| First descriptor | at most 13 cycles | 12 | bench `test=latency` |
| Core clock insertion delay | at most 350 ps | 340.1 ps at SS, 223.0 ps at FF | 04 |
| SLVT share | at most 35% of cells | 3.2% | 04 |
| Utilization | 52% | 52.8% (missed) | 04 |
| Outline | 3:2, long edges north and south | core 335.4 x 223.6 um, die 339.7 x 227.9 um | 04 |
| Edges | AXI4 master north, slave and descriptors south, requests and ring west | all 1,635 signal pins on their edges | 04 |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | 04 |
| Cells | about 50,000 | 89,712 after synthesis, 27,566 registers (missed) | 01, 03 |
| Scan chains | 16, at most 1,000 flops each | 16, up to 1,788 flops (missed) | 04 |
| Router violations, LVS | none | none, LVS passes | 05 |
| DRC | no class of error beyond a stock block's | 284 M6.W.2 maximum-width errors (missed) | 05 |
| Clock skew, clock slew | sign-off's limits | 50.9 ps skew, 27.4 ps slew at typical | 05 |
| IR drop | at most 3% per rail | 1.69% fed over every M9 pin shape; the chip's feed-point pitch is not modelled yet | 05 |

## Status

Closed: the specification, the reference model, the full-size RTL with all 18 macros, the testbench (twelve runs passing, mutants caught within the bars, 99.6% of lines and 98.9% of branches covered), the constraints of both modes, synthesis, the layout flow to GDS on the designed floorplan, and CI.

Open, with the figure in `signoff/pending`:

- DRC: 284 M6 shapes over the maximum width of 640 nm, not yet diagnosed.
- Hold at FF misses by 0.8 ps on one input port path.
- The design has 27,566 flops, so 15 core chains of at most 1,000 cannot hold them. Chains hold up to 1,788 flops.
- The synthesized cell count is 79% over the planned 50,000, because of the walker's 16-beat struct pool and the write buffers.
- Utilization ends at 52.8% after hold repair.
- The gate-level, structure and crossings failures of run 05 were fixed and pass when run alone; the fault check and `runs/signoff.csv` wait for the next whole run.
- The scan shift simulation through every chain, the chip's feed points for the IR drop, coverage in CI, the RTL freeze and the page-boundary revision have not been done.

The block has one level, so flat timing across a hierarchy and a shared IR-drop budget between levels do not apply.

## Using the repository

You need the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator 5, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the four-state reset run, synthesis and the flow through global placement, the equivalence check of the placed netlist against the RTL, the early sign-off of the placed design, and the floorplan check, and ends with a line `N passed, M failed`. The build goes to `build/`.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`, `make picture`, `make check-floorplan`, `make equiv`, `make early`, `make bench`, `make xcheck` (four-state reset run), `make final` (the flow to GDS and a DEF under `build/cowes_ser/final/`), `make check-final`, and `make signoff`, which rebuilds the level from a clean checkout and runs the whole sign-off command and the project's own checks.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, formats and reset behaviour.
- [doc/plan.rst](doc/plan.rst): units, memories, clocking, timing budgets, floorplan and power.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes.
- [doc/verification.rst](doc/verification.rst): the testbench and its runs.
- [doc/integration.rst](doc/integration.rst): what chip integration needs.
