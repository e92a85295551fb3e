# Wickerel-PTW

Wickerel-PTW is the page walker and two-level walk cache of a 400G RDMA NIC. It takes the translation misses of the NIC's translation hub, looks each one up in a 512-region context cache and in an upper (1 GB span) and a lower (2 MB span) walk-cache level, reads the missing levels of the NIC's four-level region tables from host memory over an AXI4 read port, and returns the physical address, page size, rights and fault code with the miss's own tag. Up to 64 walks run at once, and misses to a span that a live walk is reading join that walk. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V, 100 C) with about 56,000 cells, 22 SRAM macros behind BIST collars, 16 scan chains, and an AXI4-Lite register port on a 500 MHz control clock.

![Routed layout of run R12](runs/ptw_r12.png)

The picture shows the final layout of run R12 (the ECO stage's database), fill left out: the walk-cache row along the north edge, the context pair in the west-centre, the walk-table and waiter-list register files in the centre, the completion buffers in the south-east corner, the hub's pins in the middle of the south edge, and the clock and reset pins at the south end of the west edge. runs/ptw_r11.png shows run R11 (its detailed route), runs/ptw_r9.png run R9, runs/ptw_r8.png run R8 (release 1.2), runs/ptw_r7.png run R7 (release 1.1), runs/ptw_r6.png and runs/ptw_routed.png run R6, and runs/ptw_release.png release 1.0 (run R4).

**Run R12 is signed off: `signoff run` printed `SIGNOFF PASS ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and the project's own checks pass on its final netlist and database.** Release 1.2 (run R8) is the latest release; R12 is not a release, and `signoff run --release` was not run on it. Run R12 (runs/r12_four_misses.rst) lays out the current RTL, with the four repairs of run B7 (a LOAD record that only the control side's own LOAD sets, `bist_start` edges held while a command runs, stray beats counted through the walk clear after the memory test, and `bist_done` and `bist_fail` launched from `clk_ctrl` flops). Sign-off reads setup +18.8 ps at SS and hold +3.4 ps at FF in every mode, no pin over its slew or capacitance limit, and clock pin slew 34.0 ps at TT. Releases 1.2 (run R8, commit b7845a0), 1.1 (run R7, commit d0df650) and 1.0 (run R4, commit 45aa553) stay as they were.

## Targets and measured results

Every figure below is from run R12 (synthesis to placement at commit 7f7704b, R11's databases, which the content stamps kept; tree stage at 373b080; global and detailed route at 2adecf7; the ECO stage, the final stage, sign-off and the own checks at 5dbc206) unless the row names another run.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Leaf reads per 1,000 cycles (bench workload) | at least 250 | 306 | 5dbc206, R12 |
| Double-hit leaf AR latency | at most 7 cycles | 5 | R12 |
| BIST run from idle | at most 20,000 cycles | 5,391 (5,383 in BIST_CYCLES on the final netlist) | R12, `make check-bist` |
| Bench on the RTL | all pass | 16 of 16 items | R12 |
| Bench on the synthesized and the final netlist | all pass | 24 of 24 items | R12 |
| No control output unknown after reset (Icarus, four-state) | all known | passes on the final netlist (30,507 checks) | R12, `make check-reset-x` |
| Mutants caught (sign-off) | 26 of 30, and 14 of 20 in control | 96.7% (29 of 30) and 100% in control | R12 |
| Line and branch coverage | 90% | pass: lines 100%, branches 99.8% | R12 |
| Setup WNS at SS, func and bist, extracted, 5% OCV | not negative | +18.8 ps (`m_axi_arready` to `u_host_read.ar_line_q[40]`); +2.6 ps on the detailed route before the ECO stage's 21 threshold swaps (R11: -19.0 ps) | R12 |
| Hold WNS, every mode | not negative | +3.4 ps at FF, +5.9 ps at TT, +10.5 ps at SS (R11: -3.0 ps at FF) | R12 |
| Shift mode setup | not negative | +4.70 ns at SS | R12 |
| Port registers within 5% of the mean clock arrival | 50 ps at 1 GHz | 26.2 ps at SS and 23.0 ps at FF on `clk_core` (R11: 31.9 ps at SS), 31.0 ps at SS on `clk_ctrl` (limit 100 ps) | R12 |
| Clock pin slew | 60 ps at TT | 34.0 ps, worst `u_host_read.capture_1_q[218]`, 0 of 10,723 clock pins over (R11: 93.9 ps on 31 pins) | R12 |
| Slew and capacitance | Liberty limits | 0 pins over at SS, TT and FF; worst slew 299.2 ps at SS against 320 (R11: 31 pins over, 345.9 ps) | R12 |
| Static IR drop per rail | at most 3% | 1.87% (13.1 mV) | R12 |
| Power on the workload | none set | 138.8 mW (macros estimated) | R12 |
| Outline | 2:1, long side south, 54% | die 291.06 x 146.61 um (42,672 um2), core 288.90 x 144.45 um, goals pass | R12 |
| Cells | about 50,000 planned | 55,856 synthesized, 64,280 in the final database | R12 |
| South pins in the middle half, M5 and M7 | as stated | 555 pins within x 72.77 to 218.29 um | R12, `make check-targets` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, 715,363 um | R12 |
| Scan chains | 16, lengths within 3% | 16 chains of 669 and 670 flops; the shift simulation passes (11,744 bits) | R12, `make check-scan-shift` |
| DRC, LVS, routing | clean | pass, no router violation; the DRC deck ran on 90 of the die's 450 windows, as the sign-off command does for a die of this size, and the routing check reads every wire | R12 |
| ECO round checked against the route | no marker, no clock wire changed | pass: threshold swaps only, no net rerouted, 0 of 693 clock nets changed | R12 |
| LEF abstract and pin order against the final DEF | agree | pass | R12, `make handoff`, `make check-lef`, `make check-pin-order` |
| BIST on the final netlist | pass, signatures as specified | pass: both runs (pin and register), fail map 0, 5,383 cycles in BIST_CYCLES | R12, `make check-bist` |
| Collar path on the final netlist | one mux level, no BIST gate on read data | pass: 2,042 inputs with at most one collar level, 1,664 read-data outputs with no BIST gate | R12, `make check-collar` |
| Macro clock pins within their registers' arrivals | as planned | pass at SS and FF | R12, `make check-targets` |
| clk_ctrl mean within clk_core's registers | both corners | +4.9 ps at SS, -18.9 ps at FF, inside | R12, `make check-targets` |
| SLVT share | at most 28% | 1.52% (975 of 64,280 cells) | R12, `make check-targets` |
| Hold buffers | none set | 5,216 added by the stages (746 placement, 3,959 tree, 511 global route; R11: 4,027) | R12 |

All timing and power that involves a macro rests on the SRAMs' typical-only views with a 10% derate, so those figures are estimates. R12's synthesis to placement are R11's (commit 7f7704b), its tree stage ran at 373b080, its global and detailed route at 2adecf7, and its ECO stage, final stage, sign-off and own checks at 5dbc206; the stage scripts are the same at those commits where a stage ran earlier, and the build's content stamps show it, except that the tree stage's script at 11498e8 and later differs from 373b080 in one comment. `make signoff` from an empty build folder repeats that build. The hand-off views and the integration notes' tables come from R12. R11's ECO route and clock slew misses needed no patch of their own: no ECO or metal-change script for R11 was written, and R11's figures stand in its run record.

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
| `make port-window` | The port-register window check (-40 to +30 ps of the mean on `clk_core`, -90 to +80 ps on `clk_ctrl`, at SS and FF) on the global-route database, as the global-route stage makes it; `make port-window-bad` plants a late port register and must stop |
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
