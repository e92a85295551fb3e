# Wickerel-PTW

Wickerel-PTW is the page walker and two-level walk cache of a 400G RDMA NIC. It takes the translation misses of the NIC's translation hub, looks each one up in a 512-region context cache and in an upper (1 GB span) and a lower (2 MB span) walk-cache level, reads the missing levels of the NIC's four-level region tables from host memory over an AXI4 read port, and returns the physical address, page size, rights and fault code with the miss's own tag. Up to 64 walks run at once, and misses to a span that a live walk is reading join that walk. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V, 100 C) with about 56,000 cells, 22 SRAM macros behind BIST collars, 16 scan chains, and an AXI4-Lite register port on a 500 MHz control clock.

![Routed layout of run R7, release 1.1](runs/ptw_r7.png)

The picture shows the routed layout of run R7 (release 1.1), fill left out: the walk-cache row along the north edge, the context pair in the west-centre, the walk-table and waiter-list register files in the centre, the completion buffers in the south-east corner, the hub's pins in the middle of the south edge, and the clock and reset pins at the south end of the west edge. runs/ptw_r6.png and runs/ptw_routed.png show run R6, and runs/ptw_release.png shows release 1.0 (run R4).

**Release 1.1 is cut and is not signed off.** It is run R7, built from a clean build folder through every stage, GDS, hand-off views for each mode and corner, a full sign-off run with `--record` and the project's own checks. Its final stages ran at commit 156122b, and the earlier stages at commits whose stage scripts are the same (runs/r7_estimates_eco.rst). Compared with run R6 it has the wire estimates fitted to R6's extraction, repair margins measured from what routing took (run A1), branch buffers on the read-back beat select (run S1), the macro clock feed from each macro's own registers (run K1) and a tree balance that reads both corners. Sign-off prints `SIGNOFF OPEN ptw (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record`. Setup now passes at every corner (+16.9 ps at SS). Still open: hold on three scan hops into the read-ID skid registers (-18.2 ps at SS, -7.3 ps at FF) and slew on 66 collar input pins at SS (worst 434 ps). The project's own checks all pass, the macro clock pins among them. The ECO stage now routes with no violation, but on R7 its repair timed new nets without wires and its reroute moved the clock nets, so it lost setup and stays off (`ECO ?= 0`). Because the release has open items, `signoff run --release` was not run on it. Release 1.0 (tag `v1.0`, commit 45aa553, run R4) stays as it was. signoff/pending lists each open item with its figure and cause.

## Targets and measured results

Every figure below is from run R7 (release 1.1, final stages at commit 156122b) unless the row names another run.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Leaf reads per 1,000 cycles (bench workload) | at least 250 | 306 | 156122b, R7 |
| Double-hit leaf AR latency | at most 7 cycles | 5 | R7 |
| BIST run from idle | at most 20,000 cycles | 5,389 (5,383 in BIST_CYCLES on the final netlist) | R7, `make check-bist` |
| Bench on the RTL | all pass | 16 of 16 items | R7 |
| Bench on the synthesized and the final netlist | all pass | 24 of 24 items | R7 |
| No control output unknown after reset (Icarus, four-state) | all known | passes on the final netlist (30,507 checks) | R7, `make check-reset-x` |
| Mutants caught (sign-off) | 26 of 30, and 14 of 20 in control | 96.7% (29 of 30) and 100% in control | R7 |
| Line and branch coverage | 90% | 100% and 99.8% | R7 |
| Setup WNS at SS, func and bist, extracted, 5% OCV | not negative | +16.9 ps | R7 |
| Hold WNS, every mode | not negative | -18.2 ps at SS (3 endpoints), -10.9 ps at TT, -7.3 ps at FF (2 endpoints), all scan hops into the read-ID skid registers | R7 |
| Shift mode setup | not negative | +4.70 ns at SS | R7 |
| Port registers within 5% of the mean clock arrival | 50 ps at 1 GHz | 46.3 ps | R7 |
| Clock pin slew | 60 ps at TT | 35.1 ps | R7 |
| Slew and capacitance | Liberty limits | 66 pins over 320 ps at SS (worst 434 ps), none at TT or FF, none over capacitance | R7 |
| Static IR drop per rail | at most 3% | 1.87% (13.1 mV) | R7 |
| Power on the workload | none set | 138.6 mW (macros estimated) | R7 |
| Outline | 2:1, long side south, 54% | die 291.06 x 146.61 um (42,672 um2), core 288.90 x 144.45 um, goals pass | R7 |
| Cells | about 50,000 planned | 55,637 synthesized, 63,041 in the final database | R7 |
| South pins in the middle half, M5 and M7 | as stated | 555 pins within x 72.77 to 218.29 um | R7, `make check-targets` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, 700,324 um | R7 |
| Scan chains | 16, lengths within 3% | 16 chains; the shift simulation passes (11,744 bits) | R7, `make check-scan-shift` |
| DRC, LVS, routing | clean | pass, no router violation | R7 |
| LEF abstract and pin order against the final DEF | agree | pass (16 and 10 items) | R7, `make handoff`, `make check-lef`, `make check-pin-order` |
| BIST on the final netlist | pass, signatures as specified | pass: both runs (pin and register), fail map 0, 5,383 cycles | R7, `make check-bist` |
| Collar path on the final netlist | one mux level, no BIST gate on read data | pass: 2,042 inputs with at most one collar level, 1,664 read-data outputs with no BIST gate | R7, `make check-collar` |
| Macro clock pins within their registers' arrivals | as planned | pass at SS and FF (R6: 7 faults) | R7, `make check-targets` |
| clk_ctrl mean within clk_core's registers | both corners | +40.6 ps at SS, -1.9 ps at FF, inside | R7, `make check-targets` |
| SLVT share | at most 28% | 0.80% (507 of 63,041 cells) | R7, `make check-targets` |
| Hold buffers | none set | 4,985 (R6: 4,640) | R7 |

All timing and power that involves a macro rests on the SRAMs' typical-only views with a 10% derate, so those figures are estimates. Synthesis to placement ran at commit a11b57c, the tree and global route at 9badfc2, the detailed route at 7e43660 and the final stage, sign-off and own checks at 156122b; each later commit leaves the earlier stages' scripts as they were.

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
| `make signoff` | Every stage to GDS, then the whole sign-off run and the project's own checks; the final stage takes the detailed route unless `ECO=1` |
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
