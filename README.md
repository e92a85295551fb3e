# Wickerel-PTW

Wickerel-PTW is the page walker and two-level walk cache of a 400G RDMA NIC. It takes the translation misses of the NIC's translation hub, looks each one up in a 512-region context cache and in an upper (1 GB span) and a lower (2 MB span) walk-cache level, reads the missing levels of the NIC's four-level region tables from host memory over an AXI4 read port, and returns the physical address, page size, rights and fault code with the miss's own tag. Up to 64 walks run at once, and misses to a span that a live walk is reading join that walk. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V, 100 C) with about 53,000 cells, 22 SRAM macros behind BIST collars, scan, and an AXI4-Lite register port on a 500 MHz control clock.

![Placed layout, run P2](runs/ptw_place.png)

The picture shows run P2 after placement: the walk-cache row along the north edge, the context pair in the west-centre, the walk-table and waiter-list register files in the centre, the completion buffers in the south-east corner, and the hub's pins in the middle of the south edge.

**Status: not signed off.** Nine of the ten bench runs pass, and the design is placed at 1.0 GHz with timing met at SS. The failing run, `+test=joins`, shows one extra context read in a four-cycle window after a context line arrives (run B3). Clock trees, scan stitching, routing, GDS and the full sign-off run are not done yet, and RTL freeze has not been declared. runs/runs.rst lists the runs and what each found.

## Targets and measured results

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Leaf reads per 1,000 cycles (bench workload) | at least 250 | 307 | see runs/runs.rst, run B2 |
| Double-hit leaf AR latency | at most 7 cycles | 5 | run B2 |
| BIST run from idle | at most 20,000 cycles | 5,389 | run B2 |
| Bench runs on the RTL | all pass | 9 of 10 runs pass; `+test=joins` fails (signoff/pending) | run B3 |
| Mutants caught (sign-off) | 26 of 30, and 14 of 20 in control | 25 of 30 with the earlier bench, control set passed (run B2); not run on the current bench while one run fails | run B3 |
| Placed setup WNS at SS, 5% OCV, 30 ps uncertainty, ideal clocks | within 50 ps of 1.0 ns | +11.6 ps, TNS 0 | run P2 |
| Placed hold WNS at FF | not negative | +10.1 ps | run P2 |
| Outline | 2:1, long side south, 54% | core 286.20 x 143.10 um, 54.01% | run P2 |
| Cells | about 50,000 planned | 53,166 synthesized, 52,751 placed | run P2 |
| SLVT share | at most 28% | 2 of 52,751 cells (0.004%) | run P2 |
| South pins in the middle half, M5 and M7 | as stated | checked by scripts/check_floorplan.tcl | run P2 |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7 (M1 holds the rails and cell pins), power on M8 and M9 | run P2 |
| Scan chains | 16, lengths within 3% | flops replaced, chains not stitched | not done |
| Static IR drop per rail | at most 3% | not measured | not done |
| Setup and hold in func, shift and bist, extracted | not negative | not measured | not done |
| Collar-path check on the final netlist | one mux level, no BIST gate on read data | not measured | not done |

Run B2's figures come from commit 51fed24 (`make bench` and the mutants check). Run P2 was placed from the working tree between commits fe3b0f7 and 9b6155e; the RTL of 51fed24 differs from it only in how the BIST pins are driven and in the command unit's BIST hold, and its placement is the next run. runs/runs.rst has each run's record. All timing rests on the SRAMs' typical-only views with a 10% derate, so every figure that involves a macro is an estimate.

## Tools

The project needs the machine's `signoff` command (the sign-off of this project: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator 5, KLayout, Icarus Verilog, Python 3, and for `make model` the Debian package `rumur` and a C compiler.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: sign-off's lock, design, bench and mutant checks; the flow through global placement with its constraint and supply checks; the floorplan check; `signoff run --early` on the placed database |
| `make bench` | Sign-off's lock, design and bench checks |
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | The flow, stage by stage, each saving a database in build/flow/ |
| `make check-floorplan` | Utilization, keep-outs, pin sides and layers, macro orientation, routing layers and chains of the placed design |
| `make model` | The two Murphi models of the walk protocol (outside CI) |

The build folder is `build/`. A later stage is rebuilt only when its inputs change.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file; top module `ptw` |
| sim/macros/ | Behavioural models of the six SRAM macros, with the LEF's pin names |
| tb/, model/ | Top-level self-checking testbench and the reference model |
| model/murphi/ | Protocol models |
| flow/ | Synthesis settings, constraints by mode, and the Tcl stages |
| signoff/ | Sign-off configuration, the locked limits and the pending list |
| scripts/ | CI steps and the floorplan check |
| doc/ | Interface specification, implementation plan, design review, protocol model findings |
| runs/ | Table of runs, run records and the layout picture |
