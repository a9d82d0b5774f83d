# Cowes-SER

Cowes-SER is the zero-copy gather serializer of one transmit engine of an RPC offload chip. It takes work requests, walks each object tree in host memory over a 512-bit AXI4 read master, encodes it into protocol-buffer wire format with eight encoder lanes, writes the inline bytes into a 128-beat staging buffer that the transmit DMA reads over a 512-bit AXI4 read slave, and streams a gather list of descriptors for each of eight queues. Byte fields longer than a programmable threshold stay in host memory as references. A register ring on its own 100 MHz clock sets the threshold and loads the schema table. The block is implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros, as a speed grade at 1.1 GHz, and as a compact derivative in a die 14% smaller.

![Routed design](runs/images/08_final.png)

The block comes in two revisions from one frozen layout. Release 1.0 is declared at commit `70726c6`, whose `make signoff` from a clean checkout is run 11. There the base revision gives **SIGNOFF PASS**, and the page-boundary revision `cowes_ser_eco`, made on the routed base by a scripted ECO, gives SIGNOFF OPEN and is not signed off: every check passes but its cell goal, which is listed in `signoff/pending` with its figure and cause. It adds 747 cells against the 400 that the change may add or move, after three versions of the change, and a fourth tried at the ECO stage gave 936 (run 13). The base's own listed miss is its global route, 36 tracks over the adjusted capacity. Run 12, the same whole run of commit `55589ca`, gives both verdicts again on byte-identical layouts, and adds the revision's insertion delay at TT and its rates on objects that mix inline fields with crossing references. Run 13 is a trial of the ECO stage alone.

Release 1.1 adds the speed grade `cowes_ser_1100`: the base revision closed with `core_clk` at 909 ps for the chip's DDR5-8800 part, with the base's RTL, ports, pin order, die, macro places and power grid. Release 1.1 is declared at commit `5d9b326`, whose `make signoff` from a clean checkout is run 16: the grade gives **SIGNOFF PASS**, and the base and the page-boundary revision rebuild byte for byte and give release 1.0's verdicts (PASS and OPEN). `signoff run --release` on the grade at that commit's layout gave SIGNOFF PASS with 31 checks passed, the lock and record checks among them. Later commits change documents, run records and `runs/signoff.csv` only.

Release 1.2 adds the compact derivative `cowes_ser_u60`: the base revision at 60% utilization in a die of 67,618 um2. Release 1.2 is declared at commit `4ec95bd`, whose `make signoff` from a clean checkout is run 18: the derivative gives **SIGNOFF PASS**, and the base, the page-boundary revision and the grade rebuild byte for byte (routed DEFs `1860fd92`, `adea16d1` and `f75854a7`) and give their release verdicts (PASS, OPEN and PASS). `signoff run --release` on the derivative gave SIGNOFF PASS with 31 checks passed, the lock, rebuilt and record checks among them, at commit `d7fe1ca` on the same layout (DEF `e099c4c7`), and again at commit `515346f`, after run 18. The derivative's global route ends 106 tracks over the adjusted capacity, which is listed in `signoff/pending`. Later commits add the full proof of each routed netlist (`make equiv-final`, run 18), documents and run records.

The base revision is frozen at commit `5c06de1`: its layout scripts, settings and inputs behave unchanged, and `make final` rebuilds its routed DEF byte for byte (checked again in runs 11, 12 and 16). The RTL of the base is frozen at commit `783b708`, and the grade uses it unchanged.

## Targets and results

Every figure comes from run 18, the whole `make signoff` of commit `4ec95bd` from a clean checkout, unless it names another run. Its sign-off figures of the base and the revision equal those of runs 11, 12 and 16, its figures of the grade those of runs 15 and 16, and its figures of the derivative those of run 17, on byte-identical layouts. Run records are in [runs/](runs/README.rst), and the recorded figures in `runs/signoff.csv`.

| Target | Limit | Base revision (run 18) | Page-boundary revision (run 18) | 1.1 GHz grade (run 18, at 909 ps) | Compact derivative (run 18) |
|---|---|---|---| --- | --- |
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +46.7 ps at SS in `func`, +160.1 ps at TT, +210.4 ps at FF | +46.0 ps at SS in `func`, +159.0 ps at TT, +210.3 ps at FF | +21.1 ps at SS in `func` at 909 ps (a port path into a clock gate), +96.9 ps at TT, +137.0 ps at FF | +31.4 ps at SS in `func` (the length stack's pop-and-add), +148.1 ps at TT, +197.2 ps at FF |
| Hold | at SS and FF, 8 ps uncertainty | +0.8 ps at FF, +9.0 ps at SS, 5,368 hold cells (run 08) | +0.9 ps at FF, +8.4 ps at SS | +6.4 ps at FF, +19.8 ps at SS, after a repair on the routed wires, 6,388 hold cells (run 15) | +5.6 ps at FF, +18.7 ps at SS, after a repair on the routed wires, 5,388 hold cells |
| Inline beats | 1,000 per kcycle | 1,000 | 1,000, and 500 or 998 on objects that mix fixed64 fields with crossing references, against the 500 or 1,000 that their busiest resource allows | 1,000 | 1,000 |
| References | 1,000 per kcycle | 1,000 | 1,000, and 500 when each reference crosses one boundary | 1,000 | 1,000 |
| Scalar fields | at least 8,000 per kcycle | 8,000 | 8,000, and 3,000 or 5,985 on those mixed objects, against 3,000 or 6,000 | 8,000 | 8,000 |
| First descriptor | at most 13 cycles | 12 | 12 | 12 | 12 |
| Core clock insertion delay | at most 350 ps, every sink, every corner | 339.1 ps at SS, 265.4 ps at TT, 227.4 ps at FF | 339.1 ps at SS, 265.4 ps at TT, 227.4 ps at FF | 318.0 ps at SS, 249.7 ps at TT, 213.4 ps at FF | 340.4 ps at SS, 270.8 ps at TT, 233.2 ps at FF |
| SLVT share | at most 35% of cells | 5.5% | 5.8% | 9.8% | 7.7% |
| Utilization | 52% | 51.3% | 51.4% | 51.6% | 60.0%, against its own 60% |
| Outline | 3:2, long edges north and south, die at most 78,900 um2 | die 343.0 x 230.0 um (78,893 um2), core 338.6 x 225.7 um | unchanged | the base's die, core and macro places, held by `make check-same-floorplan` | die 317.4 x 213.0 um (67,618 um2, against its limit of 68,400 um2), core 313.1 x 208.7 um |
| Edges and pin order | AXI4 master north, slave and descriptors south, requests and ring west | all 1,635 signal pins on their edges, in the order of `flow/pin_order.tsv` | unchanged, held to `flow/pin_order.tsv` | the base's pins, held to `flow/pin_order.tsv` | all 1,635 signal pins on their edges, in the base's order at the positions of `flow/pin_order_u60.tsv` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | unchanged, new nets on M2 to M7 | signals on M2 to M7 | signals on M2 to M7 |
| Static IR drop | at most 3% per rail, fed at 50 um points on M9 | 2.47% VDD, 1.74% VSS (estimates, typical-only SRAM views) | 2.48% VDD, 1.74% VSS (estimates) | 2.65% VDD, 1.87% VSS at the grade's own power (estimates) | 1.99% VDD, 2.71% VSS at its own power and feed points (estimates) |
| DRC, router violations, LVS | no class of error beyond a stock block's, none | none on the 168 windows that the deck ran, none, pass | none on the 168 windows that the deck ran, none, pass | none on the 168 windows that the deck ran, none, pass | none on the 141 windows that the deck ran, none, pass |
| Clock skew, clock pin slew, port skew | sign-off's limits | 47.4 ps, 26.8 ps, 28.0 ps | 47.4 ps, 27.2 ps, 27.9 ps | 49.2 ps, 27.4 ps, 32.0 ps | 69.5 ps, 28.0 ps, 38.1 ps |
| Global route | no overflow before detailed routing | 36 tracks over the adjusted capacity (missed, run 08) | the base's routes, 1,237 nets routed again without violation | 86 tracks over the adjusted capacity, against the base's 36 (runs 14 and 15) | 106 tracks over the adjusted capacity (missed, run 17); grids that left 9 to 77 raised the drop over 3% |
| SRAM pin access | every pin routed, no router violation | 4,776 signal pins routed, no violation (run 08) | unchanged | 4,776 signal pins routed, no violation | 4,776 signal pins routed, no violation |
| Builder slack kept for the page-boundary change | 300 ps reference stage, 150 ps write select, at SS | 454.9 ps, 207.5 ps (routed, flow's report) | 123.8 ps, 88.6 ps left after the change (flow's report) | not asked of the grade; 444 ps and 215 ps (flow's report) | not asked of the derivative; 487.0 ps and 228.8 ps (flow's report) |
| Scan | 16 balanced chains, shifted through | 15 core chains of 1,788 or 1,789 flops and a ring chain of 738, every chain shifts on the routed netlist | core chains of 1,791 or 1,792 flops, every chain shifts | as the base, every chain shifts on the routed netlist | as the base, every chain shifts on the routed netlist |
| Cells | planned size, corrected to the measured count | 89,694 after synthesis, 27,566 registers, 109,678 placed | 90,326 after synthesis, 27,614 registers, 110,425 placed | 91,381 after synthesis, 27,566 registers, 112,749 placed | 89,694 after synthesis, 27,566 registers, 109,842 placed |
| Cells added or moved by the ECO | at most 400 | | 747 added (562 logic, 48 flops, 137 repair, hold and scan enable buffers, 22 spare gates used), 0 moved (missed) | does not apply | does not apply |
| Equivalence with the RTL | proved | routed netlist proved by `make equiv-final` (after run 18); sign-off's comparison passes with 41 of 86,014 points by simulation only | proved against the changed RTL by `make equiv-eco`; sign-off's comparison passes with 42 of 86,158 points by simulation only | proved against the frozen RTL by `make grade-equiv-final` (after run 18); sign-off's comparison as the base's, 42 points | proved against the frozen RTL by `make u60-equiv-final` (after run 18); sign-off's comparison as the base's, 42 points |
| Power | sustained workload | 110.1 mW (estimate, typical-only SRAM views) | 110.4 mW (estimate, typical-only SRAM views) | 119.7 mW at 909 ps (estimate) | 110.8 mW (estimate) |
| Coverage, mutants | 90% of lines and branches | 99.9% and 99.2%, mutants 100% and 100% of control | 99.9% and 99.2%, mutants 30 of 30 and 20 of 20 of control | as the base | as the base |

## Status

Closed: the specification, the reference model, the full-size RTL with all 18 macros, the testbench, the constraints of both modes, synthesis, scan insertion and stitching with chains ordered by clock arrival, clock trees, repair with the builder's reserves held, hold repaired only where it misses, routing, fill, GDS, the power grid and its IR drop at the chip's feed points, the whole sign-off run in both modes at SS, TT and FF, the project's own checks (scan shift through every chain, four-state reset run, insertion delay, SLVT share, utilization, pins, pin order and macro orientation, channels, feed points, rates), coverage and mutants in CI, the RTL freeze and the base revision's freeze. For the page-boundary revision: the changed RTL and bench, the ECO stage on the routed base, equivalence with the changed RTL, the hand-off views of both revisions (`make views`, `make views-eco`), the integration notes, and whole `make signoff` runs of both levels from a clean checkout (runs 11 and 12), in which every step passed. For release 1.1: the 1.1 GHz grade on the frozen RTL and the base's floorplan, its plan and review (doc/plan.rst, 1.1 GHz speed grade; doc/design_review.rst, G1 to G8), its hold repaired against what sign-off sees (run 15), its views, the committed views of the base and the grade held by sign-off's `rebuilt` check, the read-back of every level's timing models (`make check-models`), the ring clock's insertion delay on every level, the ports in the revision's frozen table, and the whole `make signoff` of all three levels (run 16). For release 1.2: the compact derivative's limits, settings, pin file and sign-off configuration, its plan and review (doc/plan.rst, Compact derivative; doc/design_review.rst, U1 to U8), 18 layouts of its grid and channels judged at global route and by their static drop (run 17), its sign-off alone with SIGNOFF PASS, its own checks (scan shift, insertion delay of both clocks, utilization, pins, pin order, feed points, floorplan and channels), its views committed and read back, its integration notes, its placement in CI, the checksums of every released level's hand-off files (views/README.rst), and the whole `make signoff` of all four levels (run 18), in which every step passed. After run 18, the routed netlist of every level is proved equal to its RTL by the equivalence checker (`make equiv-final`), because sign-off's own comparison leaves 41 or 42 compare points of the fetch unit to random simulation. Release 1.1's review findings are closed: the grade's cell of the ECO row, the checksums, and the flat-timing figure, which the integration notes no longer state.

Open:

- The page-boundary revision adds 747 cells against the 400 that the change may add or move (run 11), after layouts with 1,925 (run 09) and 883 (run 10). The change synthesizes to 584 logic cells and 48 flops, and even synthesized for area at a relaxed clock it takes 537 cells, because each of the 115 changed bank write bits needs a gate of its own and the split keeps 48 bits of state. Repair adds 137 buffers, and only 22 cells fit spare gates. Cut into parts and synthesized alone (run 12), the 115 changed bits take 126 cells, and the boundary test, the page carry and the two counters take 357 besides the 48 flops, where the goal would leave them under 90. A fourth version, which takes the high page carry from the held head without its five flops, saved 64 cells of logic but needed 386 repair buffers and gave 936 (run 13, not kept). Even with all 192 spare gates used, the committed change would add 440 cells before any repair.
- The global route of the base ends 36 tracks over the adjusted capacity, in the columns of the M5 straps, whose stacks take horizontal tracks. Wider strap pitches left 2 to 26 tracks but raised the static drop above 3% (run 08). Detailed routing ends clean.
- The hold slack at FF is +0.8 ps at sign-off on the base and +0.9 ps on the revision, under the 6 ps that the integration notes ask to leave for the chip's flat timing. The cause is known (run 14: the port budgets' reference register drifts from the tree's mean as the wires are routed, and sign-off picks its own), and the grade repairs against it, but the base's layout is frozen with release 1.0.
- The grade's placement carries 111 nets in the 2.82 um channel between two length stores, where the floorplan's channel rule asks for 2.88 um, because its repair at 909 ps splits three more of the pair's nets. The macro places are the base's by the grade's definition and the route ends clean. It is listed in `signoff/pending` (`grade_channels`), and CI judges the grade's other floorplan checks.
- The grade's global route ends 86 tracks over the adjusted capacity, against the base's 36, in the same M5 strap columns (runs 14 and 15). Detailed routing ends clean.
- The compact derivative's global route ends 106 tracks over the adjusted capacity (run 17), 84 of them in the band north of the staging buffer, in gcells beside the M5 strap columns, whose via stacks take horizontal tracks. Grids without those stacks left 9 to 77 tracks, but every one of them raised the static drop on VSS at the length store over 3% (3.09% to 8.02%), where the base's grid keeps 2.71%. It is listed in `signoff/pending` (`u60_grt_overflow`). Detailed routing ends clean.
- The derivative keeps +5.6 ps of hold at FF at sign-off, on a path from `scan_in[10]`, a little under the 6 ps that the integration notes ask to leave for flat timing. Its functional ports keep +7.8 ps.
- `signoff run --release` ran on the base revision of commit `70726c6` (run 11, SIGNOFF PASS with 30 checks passed), on the grade at commit `5d9b326` (SIGNOFF PASS with 31 checks passed, after run 16), and on the derivative at commits `d7fe1ca` and `515346f` (SIGNOFF PASS with 31 checks passed each time, on run 17's layout, which run 18 rebuilt unchanged). It was not run again on the base or the grade, whose layouts are byte-identical to those of their releases and whose checks pass in run 18. It was not run on the revision, whose cell goal is open.
- On objects whose references split into three or more pieces, the revision runs slightly under the staging buffer's rate (998 of 1,000 beats per kcycle in run 12), because a span that closes behind a split can find the builder's three-entry queue full.

Each level is one flat block with no hardened partition, so flat timing across a hierarchy and a shared IR-drop budget between levels do not apply. The DRC deck runs on windows that the sign-off command draws (168 of 840 in runs 08, 11, 12, 16 and 18, and 141 of 704 on the derivative in runs 17 and 18).

## Page-boundary revision

The revision `cowes_ser_eco` splits each gather reference at 4 KB page boundaries (doc/interface.rst, Page-boundary revision). Its RTL and testbench changes are patches in `eco/`, which `make eco-source` applies to a copy. The change is a module of its own, `cowes_page_split`, which the ECO stage places on the routed base by script (`make eco-layout`): its wrapper's ports are put on the base nets that simulate as the matching RTL signals, its new flops join free-running leaves of the core clock within 4 um of one of their flops, and its logic goes into spare gates and free sites by the global placer, with every base cell locked. Macros, pins, the outline, the clock tree and every base cell stay in place.

The change takes 584 logic cells and 48 flops as synthesized, and 22 fit spare gates. Every one of the 115 changed bank write bits needs a gate after the head select, whose buffer tree leaves about 200 ps, and the split's state is 48 flops, so the 400-cell goal is missed and listed in `signoff/pending` (runs/11_page_split_placement.rst, the change's parts in runs/12_revision_corners_and_rates.rst, and a fourth version in runs/13_page_carry_trial.rst).

## 1.1 GHz grade

The grade `cowes_ser_1100` is made by the base's scripts with its own functional SDC (`constraints/cowes_ser_1100_func.sdc`) and a settings file of its own (`flow/cowes_ser_1100.mk`), which fixes the die and core to the base's and changes the hold repair. Its plan, with what the faster clock takes from each unit and what closes it, is in doc/plan.rst (1.1 GHz speed grade), and its review in doc/design_review.rst (G1 to G8). Synthesized at 909 ps and repaired with SLVT cells among the thresholds (9.8% of cells), it meets setup without an RTL change, so no RTL change was made (run 14). Its hold is repaired once more on the extracted routed wires, with the port budgets taken from the routed tree as sign-off takes them, which keeps +6.4 ps at FF at sign-off where the base keeps +0.8 ps (run 15). The integration notes give what differs from the base for chip integration.

## Compact derivative

The derivative `cowes_ser_u60` is the base revision at 60% utilization, for chips that carry a copy of the block for each transmit engine. It keeps the base's frozen RTL and netlist, macros, clocks, modes, port budgets, edges, pin order, layers and power grid, in a die of 67,618 um2 against the base's 78,893 (its limit is 68,400). The same scripts build it with a settings file of its own (`flow/cowes_ser_u60.mk`) and a pin file generated on its outline (`flow/pin_order_u60.tsv`). Its plan is in doc/plan.rst (Compact derivative), and its review in doc/design_review.rst (U1 to U8). No RTL change was needed: setup closes at SS with +31.4 ps.

Run 17 tried grids that remove the M5 straps' via stacks, whose pads take horizontal tracks where the aligner's and the sizing unit's buses cross them. Row straps on M3 with single-cut stacks took the global route from 122 tracks of overflow to 9, but raised the static drop to 5.90% on VDD and 8.02% on VSS, and every grid with fewer cuts than the base's kept VSS over 3% at the length store. The derivative therefore keeps the base's grid, with 1.99% and 2.71%, and its global route ends 106 tracks over the adjusted capacity, which is listed. Detailed routing ends clean.

The routed derivative, drawn at the same scale as the base's picture in run 17:

![Routed derivative](runs/images/17_final_u60.png)

## Using the repository

You need the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator 5, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the rates check on the bench's figures, the four-state reset run, synthesis and the flow through global placement, the equivalence check of the placed netlist against the RTL, the early sign-off of the placed design, and the floorplan check, then the grade's placement, early sign-off and floorplan check, and the derivative's placement, early sign-off and floorplan check, and ends with a line `N passed, M failed`. The build goes to `build/`.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`, `make picture`, `make check-floorplan`, `make equiv`, `make early`, `make bench`, `make xcheck` (four-state reset run), `make rates`, `make final` (the flow to GDS and a DEF under `build/cowes_ser/final/`), `make check-final`, `make check-feed`, `make scan-shift` (the routed netlist shifted through every chain), `make equiv-final` (the routed netlist proved equal to the RTL) and `make views`. For the page-boundary revision: `make eco-bench`, `make eco-synth`, `make eco-layout` (the ECO stage on the base's routed database), `make eco-netlist`, `make check-final-eco`, `make scan-shift-eco`, `make equiv-eco`, `make views-eco` and `make eco-picture`, with their results under `build/cowes_ser_eco/`. `make insertion-ring` and `make insertion-ring-eco` measure the ring clock's insertion delay, `make check-models` and `make check-models-eco` read the timing models back against the routed design, and `make views-commit` copies a level's views into `views/`. For the 1.1 GHz grade, `make LEVEL=cowes_ser_1100 TARGET` or `make grade-TARGET` runs any of the base's targets into `build/cowes_ser_1100/`, and `make grade-check-same-floorplan` holds its final DEF to the base's die, pins and macro places. For the compact derivative, `make LEVEL=cowes_ser_u60 TARGET` or `make u60-TARGET` does the same into `build/cowes_ser_u60/`. `make checksums` writes the MD5 of a level's hand-off files.

`make signoff` rebuilds the base to GDS, runs the project's own checks, the proof of its routed netlist, its views and their read-back and the whole sign-off command with `--record`, then makes the page-boundary revision on that database and does the same for it in the patched copy, then builds the 1.1 GHz grade and the compact derivative to GDS and does the same for each, and ends with a line `N passed, M failed` and one line for each level's verdict. In run 18, from a clean checkout on 8 threads, it took 225 minutes: 4 to 5 minutes to rebuild each level's layout, 43 minutes for the base's sign-off command, 49 for the revision's, 44 for the grade's and 43 for the derivative's, and the rest for the views and the models' read-back. The proofs of the routed netlists, added after run 18, take about 5 minutes a level more. It needs about 30 GB of memory, so run no other large job beside it.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, formats and reset behaviour.
- [doc/plan.rst](doc/plan.rst): units, memories, clocking, timing budgets, floorplan and power.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes.
- [doc/verification.rst](doc/verification.rst): the testbench and its runs.
- [doc/integration.rst](doc/integration.rst): what chip integration needs.
