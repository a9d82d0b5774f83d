# Cowes-SER

Cowes-SER is the zero-copy gather serializer of one transmit engine of an RPC offload chip. It takes work requests, walks each object tree in host memory over a 512-bit AXI4 read master, encodes it into protocol-buffer wire format with eight encoder lanes, writes the inline bytes into a 128-beat staging buffer that the transmit DMA reads over a 512-bit AXI4 read slave, and streams a gather list of descriptors for each of eight queues. Byte fields longer than a programmable threshold stay in host memory as references. A register ring on its own 100 MHz clock sets the threshold and loads the schema table. The block is implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Placed design](runs/images/02_placement.png)

The design is **not signed off**. It is placed on its floorplan and globally routed; the clock tree, detailed routing, GDS and the whole sign-off run are open (see Status).

## Targets and results

Figures come from the runs named, at commit `COMMIT`. Run records are in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | WNS -68.7 ps, TNS -1,924 ps after placement, ideal clocks | 02 |
| Inline beats | 1,000 per kcycle | 1,000 | bench `test=workload` |
| References | 1,000 per kcycle | 1,000 | bench `test=references` |
| Scalar fields | 8,000 per kcycle at 8 lanes | 8,000 | bench `test=scalars` |
| First descriptor | at most 13 cycles | 12 | bench `test=latency` |
| Cells | about 50,000 | 88,281 after synthesis (27,135 registers) | 01 |
| Utilization | 52% | 53.5% after placement | 02 |
| Outline | 3:2, long edges north and south | core 327.7 x 218.4 um | 02 |
| Scan chains | 16, at most 1,000 flops each | 16, up to 1,760 flops (missed) | 02 |
| Global route overflow | none | 186 tracks on 176 gcell edges | 02 |
| Hold at SS and FF, insertion delay 350 ps, SLVT 35%, IR drop 3% | | not measured yet | |

## Status

Closed: the specification, the reference model, the full-size RTL with all 18 macros, the testbench (twelve runs, all passing), the constraints of both modes, synthesis, and the flow through global placement and a first global route on the designed floorplan.

Open, with the reason in `signoff/pending` where sign-off judges it:

- Placed timing misses 1.0 GHz by 68.7 ps in the walker; RTL fixes are under way.
- The design has 27,135 flops, so 15 core chains of at most 1,000 cannot hold them. Chains hold up to 2,000 flops.
- The synthesized cell count is 76% over the planned 50,000 because of the walker's 16-beat struct pool and the write buffers.
- Clock trees, hold repair, detailed routing, GDS, power and IR drop, and the whole sign-off run have not been run.
- The page-boundary revision has not been started.

The block has one level, so flat timing across a hierarchy and a shared IR-drop budget between levels do not apply.

## Using the repository

You need the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator 5, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, synthesis and the flow through global placement, the equivalence check of the placed netlist against the RTL, the early sign-off of the placed design, and the floorplan check, and ends with a line `N passed, M failed`. The build goes to `build/`.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`, `make picture`, `make check-floorplan`, `make equiv`, `make early`, `make bench`.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, formats and reset behaviour.
- [doc/plan.rst](doc/plan.rst): units, memories, clocking, timing budgets, floorplan and power.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes.
- [doc/verification.rst](doc/verification.rst): the testbench and its runs.
- [doc/integration.rst](doc/integration.rst): what chip integration needs.
