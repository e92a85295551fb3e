# Wickerel-PTW

Wickerel-PTW is the page walker and two-level walk cache of a 400G RDMA NIC. It takes the translation misses of the NIC's translation hub, looks each one up in a 512-region context cache and in an upper (1 GB span) and a lower (2 MB span) walk-cache level, reads the missing levels of the NIC's four-level region tables from host memory over an AXI4 read port, and returns the physical address, page size, rights and fault code with the miss's own tag. Up to 64 walks run at once, and misses to a span that a live walk is reading join that walk. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V, 100 C) with about 56,000 cells, 22 SRAM macros behind BIST collars, 16 scan chains, and an AXI4-Lite register port on a 500 MHz control clock.

![Routed layout of run R9](runs/ptw_r9.png)

The picture shows the routed layout of run R9 (after its ECO stage), fill left out: the walk-cache row along the north edge, the context pair in the west-centre, the walk-table and waiter-list register files in the centre, the completion buffers in the south-east corner, the hub's pins in the middle of the south edge, and the clock and reset pins at the south end of the west edge. runs/ptw_r8.png shows run R8 (release 1.2), runs/ptw_r7.png run R7 (release 1.1), runs/ptw_r6.png and runs/ptw_routed.png run R6, and runs/ptw_release.png release 1.0 (run R4).

**Release 1.2 (run R8) is the latest release and is not signed off; release 1.3 is not cut.** Run R10 (runs/r10_port_window_split.rst) took a clean build to its detailed route and extraction with the tree stage's port-register window and clock net split (run K2) and the global-route stage's corrected macro setup uncertainty (run X1): after its ECO stage (setup +20.6 ps at SS, hold +3.1 ps at FF) the extracted route holds every port register within 35.6 ps of the mean at SS and 18.5 ps at FF (limit 50), and `make check-targets` passes on its final database, but it did not reach GDS or sign-off in this round, so the figures below stay R9's. Run R9 built the frozen RTL from a clean build folder through every stage, the ECO stage included, with GDS, hand-off views, a full sign-off run with `--record` and the project's own checks (runs/r9_margins_checked_eco.rst). Its ECO stage and later steps ran at commit 64f0d9c, and its earlier stages at commits whose stage scripts are the same. Sign-off prints `SIGNOFF OPEN ptw (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record`. R8's hold and slew items are closed: before its ECO stage R9 had no hold miss at any corner and no slew or capacitance violation (global route now loads TT and gives the macro clock pins and the miss inputs margins from run H2, and reads every incremental route, run S3), and the ECO stage took one hold endpoint and swapped six cells to SLVT for setup. Open is the port-register clock offset: 54.0 ps at SS on 2 of 1,996 registers against the 50 ps limit (R8: 45.7 ps), from the detailed route of the latest leaf beside the completion-buffer pair. Since R9 gives away that figure, which R8 held, no release is cut from it. The ECO stage's route is now checked on the real database and routed again round each marker (run E4); on R8's detailed route its database passed a full sign-off run (`SIGNOFF PASS ptw: 29 passed`), but that database is not a release, since its earlier stages predate the global-route changes. The project's own checks pass on R9. Releases 1.2 (run R8, commit b7845a0), 1.1 (run R7, commit d0df650) and 1.0 (run R4, commit 45aa553) stay as they were. signoff/pending lists the open item with its figure and cause.

## Targets and measured results

Every figure below is from run R9 (ECO stage and sign-off at commit 64f0d9c, sign-off's second run at e0be0b3 with the pending row) unless the row names another run.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Leaf reads per 1,000 cycles (bench workload) | at least 250 | 306 | 64f0d9c, R9 |
| Double-hit leaf AR latency | at most 7 cycles | 5 | R9 |
| BIST run from idle | at most 20,000 cycles | 5,389 (5,383 in BIST_CYCLES on the final netlist) | R9, `make check-bist` |
| Bench on the RTL | all pass | 16 of 16 items | R9 |
| Bench on the synthesized and the final netlist | all pass | 24 of 24 items | R9 |
| No control output unknown after reset (Icarus, four-state) | all known | passes on the final netlist (30,507 checks) | R9, `make check-reset-x` |
| Mutants caught (sign-off) | 26 of 30, and 14 of 20 in control | 96.7% (29 of 30) and 100% in control | R9 |
| Line and branch coverage | 90% | pass (3 of 3 items) | R9 |
| Setup WNS at SS, func and bist, extracted, 5% OCV | not negative | +22.4 ps (before the ECO stage -13.7 ps on two macro address pins; R8: +25.1 ps) | R9 |
| Hold WNS, every mode | not negative | +3.7 ps at FF, +4.9 ps at TT, +10.0 ps at SS; before the ECO stage +0.4 ps, no miss (R8: -1.2 ps at FF) | R9 |
| Shift mode setup | not negative | +4.70 ns at SS | R9 |
| Port registers within 5% of the mean clock arrival | 50 ps at 1 GHz | **54.0 ps, 2 of 1,996 registers over (open)**; R8: 45.7 ps; R10's extracted route after its ECO stage, not signed off: 35.6 ps | R9, R10 |
| Clock pin slew | 60 ps at TT | 35.4 ps | R9 |
| Slew and capacitance | Liberty limits | none over at SS, TT or FF, before and after the ECO stage (R8: 4 pins at SS) | R9 |
| Static IR drop per rail | at most 3% | 1.87% (13.1 mV) | R9 |
| Power on the workload | none set | 138.7 mW (macros estimated) | R9 |
| Outline | 2:1, long side south, 54% | die 291.06 x 146.61 um (42,672 um2), core 288.90 x 144.45 um, goals pass | R9 |
| Cells | about 50,000 planned | 55,637 synthesized, 63,576 in the final database | R9 |
| South pins in the middle half, M5 and M7 | as stated | 555 pins within x 72.77 to 218.29 um | R9, `make check-targets` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, 700,905 um | R9 |
| Scan chains | 16, lengths within 3% | 16 chains; the shift simulation passes (11,744 bits) | R9, `make check-scan-shift` |
| DRC, LVS, routing | clean | pass, no router violation; the DRC deck ran on 90 of the die's 450 windows, as the sign-off command does for a die of this size, and the routing check reads every wire | R9 |
| ECO route checked against held wires | no marker, no clock wire changed | 0 markers, 0 of 690 clock nets changed (R9); on R8's route 4 markers, then 0 after keep-outs, and sign-off PASS on that database | R9, E4 |
| LEF abstract and pin order against the final DEF | agree | pass | R9, `make handoff`, `make check-lef`, `make check-pin-order` |
| BIST on the final netlist | pass, signatures as specified | pass: both runs (pin and register), fail map 0, 5,383 cycles | R9, `make check-bist` |
| Collar path on the final netlist | one mux level, no BIST gate on read data | pass: 2,042 inputs with at most one collar level, 1,664 read-data outputs with no BIST gate | R9, `make check-collar` |
| Macro clock pins within their registers' arrivals | as planned | pass at SS and FF | R9, `make check-targets` |
| clk_ctrl mean within clk_core's registers | both corners | +41.0 ps at SS, -0.2 ps at FF, inside | R9, `make check-targets` |
| SLVT share | at most 28% | 0.91% (577 of 63,576 cells) | R9, `make check-targets` |
| Hold buffers | none set | 5,246 added by the stages (761 placement, 4,000 tree, 484 global route, 1 ECO; R8: 5,165); at R6's tree stage 38% of them (1,354 of 3,557) sat on input paths, whose minimum input delay of 0 is the plan's assumption for the hub's minimum clock-to-output (run K1) | R9 |

All timing and power that involves a macro rests on the SRAMs' typical-only views with a 10% derate, so those figures are estimates. R9's synthesis to the tree stage ran at commit 57d6ae1, global route at ce73369, detailed route at 6ca45f2, and the ECO stage, final stage, sign-off and own checks at 64f0d9c; each later commit leaves the earlier stages' scripts as they were, and the build's content stamps show it. The hand-off views and integration notes are still those of release 1.2 (run R8). Later changes to the tree and global-route stages (the register files' `rclk` and `wclk` pins in the hold margin, the macro pins' setup uncertainty, the port-register window and the clock net split) ran in R10 up to extraction only, so a build at a later commit redoes the tree stage and every stage after it.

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
