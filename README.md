# Wickerel-PTW

Wickerel-PTW is the page walker and two-level walk cache of a 400G RDMA NIC. It takes the translation misses of the NIC's translation hub, looks each one up in a 512-region context cache and in an upper (1 GB span) and a lower (2 MB span) walk-cache level, reads the missing levels of the NIC's four-level region tables from host memory over an AXI4 read port, and returns the physical address, page size, rights and fault code with the miss's own tag. Up to 64 walks run at once, and misses to a span that a live walk is reading join that walk. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V, 100 C) with about 56,000 cells, 22 SRAM macros behind BIST collars, 16 scan chains, and an AXI4-Lite register port on a 500 MHz control clock.

![Routed layout of run R8, release 1.2](runs/ptw_r8.png)

The picture shows the routed layout of run R8 (release 1.2), fill left out: the walk-cache row along the north edge, the context pair in the west-centre, the walk-table and waiter-list register files in the centre, the completion buffers in the south-east corner, the hub's pins in the middle of the south edge, and the clock and reset pins at the south end of the west edge. runs/ptw_r7.png shows run R7 (release 1.1), runs/ptw_r6.png and runs/ptw_routed.png run R6, and runs/ptw_release.png release 1.0 (run R4).

**Release 1.2 is cut and is not signed off.** It is run R8, built from a clean build folder through every stage, GDS, hand-off views for each mode and corner, a full sign-off run with `--record` and the project's own checks, with the final stage on the detailed route. Its stages ran at commits whose stage scripts are the same as those of commit a2a3e84 (runs/r8_hop_margin_slew_eco.rst). Compared with R7, global route gives scan hops between clock branches a 40 ps hold margin (run H1), repairs every net with a 20% slew margin and the collar inputs with 25%, and repeats its repairs once on the new routes (run S2). Sign-off prints `SIGNOFF OPEN ptw (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record`. Setup passes at every corner (+25.1 ps at SS) and every scan hop passes hold. Still open: hold at -1.2 ps at FF on one BIST address pin of `u_upper_tag_ram_2` and -0.03 ps at TT on the `miss_data[42]` input, and slew on 4 pins of two nets at SS (worst 385.6 ps). The project's own checks all pass. Release 1.2's final stage took the detailed route, since the ECO stage's route then left corner-to-corner spacing errors beside the wires it held. The ECO stage now checks each splice with the router's checker on the real database and routes round each marker (run E4): run by `make eco` on R8's detailed route it changed 14 cells and no clock wire, and a full sign-off run on its database printed `SIGNOFF PASS ptw: 29 passed` (setup +25.2 ps, hold +1.8 ps at TT). That database is not a release, since its earlier stages predate the global-route changes of runs H2 and S3; the final stage now takes the ECO stage's database (`ECO ?= 1`). Because the release has open items, `signoff run --release` was not run on it. Releases 1.1 (run R7, commit d0df650) and 1.0 (run R4, commit 45aa553) stay as they were. signoff/pending lists each open item with its figure and cause.

## Targets and measured results

Every figure below is from run R8 (release 1.2, stage scripts of commit a2a3e84) unless the row names another run.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Leaf reads per 1,000 cycles (bench workload) | at least 250 | 306 | a2a3e84, R8 |
| Double-hit leaf AR latency | at most 7 cycles | 5 | R8 |
| BIST run from idle | at most 20,000 cycles | 5,389 (5,383 in BIST_CYCLES on the final netlist) | R8, `make check-bist` |
| Bench on the RTL | all pass | 16 of 16 items | R8 |
| Bench on the synthesized and the final netlist | all pass | 24 of 24 items | R8 |
| No control output unknown after reset (Icarus, four-state) | all known | passes on the final netlist (30,507 checks) | R8, `make check-reset-x` |
| Mutants caught (sign-off) | 26 of 30, and 14 of 20 in control | 96.7% (29 of 30) and 100% in control | R8 |
| Line and branch coverage | 90% | 100% and 99.8% | R8 |
| Setup WNS at SS, func and bist, extracted, 5% OCV | not negative | +25.1 ps (R7: +16.9 ps) | R8 |
| Hold WNS, every mode | not negative | -1.2 ps at FF (1 endpoint, BIST address of `u_upper_tag_ram_2`), -0.03 ps at TT (1 endpoint, `miss_data[42]` input), +3.0 ps at SS; every scan hop passes (R7: -18.2 ps on three scan hops) | R8 |
| Shift mode setup | not negative | +4.70 ns at SS | R8 |
| Port registers within 5% of the mean clock arrival | 50 ps at 1 GHz | 45.7 ps | R8 |
| Clock pin slew | 60 ps at TT | 34.2 ps | R8 |
| Slew and capacitance | Liberty limits | 4 pins over 320 ps at SS on two nets (worst 385.6 ps; R7: 66 pins), none at TT or FF, none over capacitance | R8 |
| Static IR drop per rail | at most 3% | 1.87% (13.1 mV) | R8 |
| Power on the workload | none set | 138.8 mW (macros estimated) | R8 |
| Outline | 2:1, long side south, 54% | die 291.06 x 146.61 um (42,672 um2), core 288.90 x 144.45 um, goals pass | R8 |
| Cells | about 50,000 planned | 55,637 synthesized, 63,387 in the final database | R8 |
| South pins in the middle half, M5 and M7 | as stated | 555 pins within x 72.77 to 218.29 um | R8, `make check-targets` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, 701,992 um | R8 |
| Scan chains | 16, lengths within 3% | 16 chains; the shift simulation passes (11,744 bits) | R8, `make check-scan-shift` |
| DRC, LVS, routing | clean | pass, no router violation | R8 |
| LEF abstract and pin order against the final DEF | agree | pass (16 and 10 items) | R8, `make handoff`, `make check-lef`, `make check-pin-order` |
| BIST on the final netlist | pass, signatures as specified | pass: both runs (pin and register), fail map 0, 5,383 cycles | R8, `make check-bist` |
| Collar path on the final netlist | one mux level, no BIST gate on read data | pass: 2,042 inputs with at most one collar level, 1,664 read-data outputs with no BIST gate | R8, `make check-collar` |
| Macro clock pins within their registers' arrivals | as planned | pass at SS and FF | R8, `make check-targets` |
| clk_ctrl mean within clk_core's registers | both corners | +39.5 ps at SS, -2.4 ps at FF, inside | R8, `make check-targets` |
| SLVT share | at most 28% | 0.84% (535 of 63,387 cells) | R8, `make check-targets` |
| Hold buffers | none set | 5,165 added by the stages (761 placement, 4,000 tree, 404 global route; R7: 4,985); at R6's tree stage 38% of them (1,354 of 3,557) sat on input paths, whose minimum input delay of 0 is the plan's assumption for the hub's minimum clock-to-output (run K1) | R8 |

All timing and power that involves a macro rests on the SRAMs' typical-only views with a 10% derate, so those figures are estimates. Synthesis to the tree stage ran at commit aa89cf3, global and detailed route at e604187, and the final stage, sign-off and own checks at a2a3e84; each later commit leaves the earlier stages' scripts as they were, and the build's content stamps show it. The only later change to a flow script is a corrected count in a comment of flow/load.tcl, and since stages follow their scripts' content, a build at a later commit redoes every stage.

Sign-off reports five checks as not applicable, each with its own reason:

| Check | Reason that sign-off gives |
|---|---|
| frozen | the configuration freezes nothing (the ECO stage is a step of the flow that `make signoff` runs, not a change to a frozen database) |
| antenna | the kit has no antenna rules |
| rebuilt | no `[[rebuilt]]` view is listed |
| levels | no macro is a hardened block with a GDS and no netlist (the block is flat, and its SRAMs are the kit's macros) |
| faults | no `[[fault]]` is listed for this run |

## Tools

The project needs the machine's `signoff` command (the sign-off of this project: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator 5, KLayout, Icarus Verilog, Python 3, and for `make model` the Debian package `rumur` and a C compiler.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: sign-off's lock, design, bench, mutant and coverage checks; the flow through global placement with its constraint and supply checks; the floorplan and scan check; `signoff run --early` on the placed database |
| `make bench` | Sign-off's lock, design and bench checks |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | The flow, stage by stage, each saving a database in build/flow/ |
| `make handoff` | GDS, final netlist, SPEF at SS and FF, the SDC of each mode, LEF abstract, a timing view of each mode (func, shift, bist) at SS and FF, the untimed ports and the pin order, collected in build/flow/handoff/, and fails unless the abstract and the pin order pass their checks |
| `make check-lef`, `check-pin-order` | The abstract against the final DEF, and the south pins against the hub's order |
| `make clock-report` | Insertion delay and spread of both clocks at SS and FF on the extracted route, over all registers, the port registers and the macro clock pins, in build/flow/reports/clock_report.txt |
| `make integration-figures RUN=...` | The outline, pin, supply and port budget tables of the integration notes (doc/layout_figures.inc, doc/port_budgets.inc), from a build's final database and timing views; `port-budget-table` and `layout-figures` write one each |
| `make signoff` | Every stage to GDS, then the whole sign-off run with the project's own checks beside it; the final stage takes the ECO stage's database (`ECO=0` takes the detailed route), and `SIGNOFF_ARGS=--record` records the run |
| `make eco-check-bad` | The ECO check's bad case: a wire planted 1 nm inside a clock rule's spacing on the built ECO database must be found |
| `make own-checks` | Scan shift simulation, four-state reset simulation, BIST run, collar-path check and targets report on the final netlist and database |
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
| scripts/ | CI steps, the floorplan check, the project's own checks, the clock report and the comparison of the flow's parasitic estimates with extraction (`rc_compare.tcl`, `rc_lengths.tcl`, `rc_compare.py`) |
| tests/cases/ | Bad inputs that each own check must reject |
| doc/ | Interface specification, implementation plan, integration notes, design review, protocol model findings |
| runs/ | Table of runs, run records and the layout pictures |
