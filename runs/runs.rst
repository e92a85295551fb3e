Runs
====

Each row is one run of the flow or of the bench that decided something. Timing is at SS with 5% OCV and 30 ps uncertainty, hold at FF; P1 and P2 have ideal clocks, P3 is timed with the flow's estimates after the tree and at global route, and R1 and R4 are the sign-off run's own extraction. Every figure that involves a macro rests on its typical-only view with a 10% derate and is an estimate. Runs are at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - placement
     - -210.7
     - -740.1
     - +9.7
     - not counted
     - none (one global-route check)
     - not routed
     - 23,044
     - `P1: first placement of the full design <p1_first_placement.rst>`_
   * - P2
     - placement
     - +11.6
     - 0.0
     - +10.1
     - not counted
     - not run
     - not routed
     - 23,023
     - `P2: placement with the port paths fixed <p2_port_paths.rst>`_
   * - B2
     - bench and mutants on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `B2: bench after the throughput and latency fixes <b2_bench.rst>`_
   * - B3
     - bench with the context-fetch tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `B3: context-fetch join window <b3_context_window.rst>`_
   * - B4
     - bench and mutants on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `B4: context fill held joinable <b4_context_hold.rst>`_
   * - P3
     - global route (two passes)
     - -22.8, then +0.4
     - -112.9, then 0.0
     - +5.2, then +9.7
     - not counted
     - 0
     - not routed
     - not measured
     - `P3: scan stitching, clock trees and global routing <p3_clock_tree.rst>`_
   * - R1
     - detailed route, GDS, full sign-off
     - -35.0
     - -202.5
     - -2.8
     - not counted
     - 0
     - 0 router violations; DRC and LVS pass
     - 23,510 (cells 8,647, macros 14,863)
     - `R1: first routed layout and the first full sign-off run <r1_first_signoff.rst>`_
   * - P4
     - global route of the frozen RTL
     - +0.1, then -242.5
     - -108,656 after the second route
     - -119.4
     - not counted
     - 0
     - not routed
     - not measured
     - `P4: the frozen RTL to global routing <p4_frozen_rtl.rst>`_
   * - P5
     - global route of the frozen RTL, repair before routing only
     - -199.6
     - -96,497
     - -68.6
     - not counted
     - 0
     - not routed
     - not measured
     - `P5: global routing of the frozen RTL without repair <p5_groute_without_repair.rst>`_
   * - P6
     - global route of the frozen RTL, incremental repair without buffer removal
     - -90.8
     - -1,683
     - -29.7
     - not counted
     - 0
     - not routed
     - not measured
     - `P6: global-route repair of the frozen RTL without buffer removal <p6_incremental_repair.rst>`_
   * - B5
     - bench and mutants on the frozen RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `B5: tests for the mutant survivors <b5_mutant_tests.rst>`_
   * - R2
     - global route of the frozen RTL, functional constraints in the flow (stopped)
     - -141.3
     - -6,440
     - +8.9
     - not counted
     - 0
     - not routed
     - not measured
     - `R2: frozen RTL under the functional constraints <r2_functional_constraints.rst>`_
   * - R3
     - global route with the scan_en tree and kept reset gate paths (stopped)
     - -128.7
     - -8,020
     - -11.0
     - not counted
     - 0
     - not routed
     - not measured
     - `R3: register tree spread at global route <r3_clock_detours.rst>`_
   * - R4
     - full run of the frozen RTL to GDS, hand-off and sign-off (release 1.0)
     - -93.1
     - not reported by sign-off (358 endpoints miss, 8,974 ps in all)
     - +4.1
     - 7,383 (final database, counted in T1)
     - 0
     - 0
     - 24,365 (cells 9,502 and macros 14,863)
     - `R4: first full pass of the frozen RTL, release 1.0 <r4_release.rst>`_
   * - R5
     - lookup input stage (branch lookup-stage), stopped in the tree stage
     - +2.7 at placement
     - 0
     - +9.3
     - not counted
     - not run
     - not routed
     - not measured
     - `R4: first full pass of the frozen RTL, release 1.0 <r4_release.rst>`_ (last paragraph)
   * - B6
     - bench on the RTL and on R4's two netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `B6: core reset on a rising edge in the resets run <b6_resets_netlist.rst>`_
   * - T1
     - timing of R4's final database in flow sessions
     - -93.1 (as sign-off)
     - -8,975.5
     - +4.1 (as sign-off)
     - 7,383 (R4's final database)
     - n/a
     - n/a
     - n/a
     - `T1: the flow's two-corner timing against sign-off <t1_flow_corners.rst>`_
   * - I1
     - R4's placement re-gridded, drop only
     - n/a
     - n/a
     - n/a
     - n/a
     - none
     - not run
     - n/a
     - `I1: power grid at the walk table and beside the macros <i1_ir_grid.rst>`_
   * - C1b
     - global route (clock structure trial)
     - -8.1
     - -47.1
     - +8.4 (estimate)
     - 3,762 in the tree stage
     - none
     - not routed
     - not measured
     - `C1: clock structure clear of the context pair <c1_clock_structure.rst>`_
   * - R6
     - sign-off (SIGNOFF FAIL on three stale pending rows; OPEN against the new list)
     - -59.0
     - -2,640
     - -1.9
     - 4,640 (767 placement, 3,618 tree, 255 global route)
     - none
     - 0
     - 9,235 cells (sign-off) plus macros
     - `R6: full pass with the new clock structure and power grid <r6_clock_structure.rst>`_
   * - E1
     - ECO stage on run R4's detailed route (flow's own extraction)
     - -38.1
     - -507.5
     - +2.7
     - 4 added by the ECO
     - 0 (incremental)
     - 36 router violations
     - not measured
     - `E1: the ECO stage on run R4's detailed route <e1_eco_stage.rst>`_
   * - A1
     - R6's global route timed again with fitted estimates (no new route)
     - -9.1 (extracted -59.0)
     - -32.7
     - +8.4 (extracted -1.9)
     - n/a
     - n/a
     - n/a
     - n/a
     - `A1: the flow's estimates against R6's extraction <a1_estimates.rst>`_
   * - S1
     - placement, tree and global route with branch buffers on the beat select
     - +54.5 on the beat path (R6 +2.9)
     - not recorded
     - not recorded
     - not counted
     - not recorded
     - not routed
     - not measured
     - `S1: the beat-select path and the collar slew <s1_beat_select.rst>`_
   * - K1
     - tree stage on R6's placement with the new macro clock feed
     - +41.1
     - 0
     - +12.8 (estimate)
     - 3,781 in the functional pass
     - n/a
     - not routed
     - not measured
     - `K1: macro clock pins and where the hold buffers sit <k1_macro_clock_pins.rst>`_
   * - E2
     - ECO trial on R6's detailed route, two sessions (flow's own extraction)
     - -65.3
     - -3,598.9
     - +2.9
     - 4 added by the ECO
     - 0
     - 0 after the second route (232 after the first)
     - not measured
     - `E2: why the ECO stage's route left violations, and a full reroute <e2_eco_reroute.rst>`_

   * - H1
     - R7's tree, global-route and final databases timed again with the shift constraints (no new run)
     - n/a
     - n/a
     - -18.2 at SS extracted on a hop that read +14.2 at global route
     - n/a
     - n/a
     - n/a
     - n/a
     - `H1: hold on scan hops between clock branches <h1_scan_hop_hold.rst>`_
   * - S2
     - global route on R7's tree with the hop margin and the slew margins, two trials (no detailed route)
     - +4.0, then +32.6 with the second round
     - 0
     - +12.0
     - 406 at global route (second trial)
     - none
     - not routed
     - not measured
     - `S2: slew on the collar inputs and long nets, repaired at global route <s2_route_slew.rst>`_
   * - R7
     - sign-off (SIGNOFF OPEN); release 1.1
     - +16.9
     - 0
     - -18.2 at SS, -7.3 at FF
     - 4,985 (761 placement, 4,000 tree, 224 global route)
     - none
     - 0
     - 9,300 cells (sign-off) plus macros
     - `R7: fitted estimates, repair margins, branch buffers and the ECO reroute <r7_estimates_eco.rst>`_

   * - E3
     - ECO repair on R7's detailed route (repair view; the held-wire route not finished)
     - +16.9
     - 0
     - +3.5 at FF, +3.6 at SS (new nets estimated)
     - 12 added by the ECO (10 hold, 2 slew)
     - 0 (45 nets)
     - 6 after 16 iterations of the first route try
     - not measured
     - `E3: a minimal ECO stage on run R7's detailed route <e3_minimal_eco.rst>`_
   * - R8
     - sign-off (SIGNOFF OPEN) on the detailed route; release 1.2. The ECO stage's database failed sign-off (routing, drc)
     - +25.1
     - 0
     - -1.2 at FF, -0.03 at TT, +3.0 at SS (ECO stage: +3.0 at SS and FF)
     - 5,165 (761 placement, 4,000 tree, 404 global route)
     - none
     - 0 (ECO stage: 4 routing and 2 deck spacing errors)
     - 9,342 cells (sign-off) plus macros
     - `R8: hop margin, slew margins and the minimal ECO <r8_hop_margin_slew_eco.rst>`_
   * - H2
     - R8's global-route and detailed-route databases timed again at SS, TT and FF, func and bist (no new run)
     - n/a
     - n/a
     - -1.2 at FF extracted on a macro address pin that read +12.6 at global route
     - n/a
     - n/a
     - n/a
     - n/a
     - `H2: hold on the macro inputs and input ports, global route against extraction <h2_macro_input_hold.rst>`_
   * - S3
     - R8's databases read for the last slew pins; one global-route trial on R8's tree
     - +30.1 at global route (trial)
     - 0
     - +12.0 at global route (trial)
     - n/a
     - none
     - not routed
     - not measured
     - `S3: the last slew pins of run R8, traced to their causes <s3_write_bit_slew.rst>`_
   * - E4
     - ECO stage by ``make eco`` on R8's detailed route, then final stage and sign-off on its database (SIGNOFF PASS, not a release)
     - +25.2
     - 0
     - +3.0 at TT, +3.4 at FF, +6.8 at SS (stage's extraction)
     - 5 added by the ECO (3 more swapped to RVT in place)
     - 0 (12 nets and 1 released)
     - 0 (sign-off routing and drc pass; 4 markers on the try before the keep-outs)
     - not measured
     - `E4: an ECO route that is checked against the wires it holds <e4_eco_route_check.rst>`_
   * - R9
     - sign-off (SIGNOFF OPEN: clocks) after the ECO stage; own checks pass; no release
     - +22.4 (-13.7 before the ECO stage)
     - 0
     - +3.7 at FF, +4.9 at TT, +10.0 at SS (+0.4 at FF before the ECO stage)
     - 5,246 (761 placement, 4,000 tree, 484 global route, 1 ECO)
     - none
     - 0
     - 9,361 cells (sign-off) plus macros
     - `R9: global-route hold and slew margins, the checked ECO route <r9_margins_checked_eco.rst>`_
   * - X1
     - R9's global-route and detailed-route databases, worst macro address paths traced stage by stage at SS; one global-route trial of the fix on R9's tree
     - +3.2 at global route with the 30 ps restored (stage read +33.2); -13.7 extracted; trial +31.0 (worst address endpoint +37.9)
     - 0
     - +12.0 at global route (trial)
     - 520 at global route (trial)
     - none
     - not routed
     - n/a
     - `X1: setup on the upper macro address paths, global route against extraction <x1_macro_address_setup.rst>`_
   * - K2
     - R8's and R9's tree, global-route and extracted databases, port registers by leaf; the tree stage's split and trim in scratch sessions on R9's and R10's trees
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `K2: port registers by leaf, and the port-register window <k2_port_register_window.rst>`_

   * - R10
     - ECO stage and final stage (no GDS or sign-off); clean build with the port-register window, the clock net split and the macro setup uncertainty; port registers 35.6 ps at SS extracted
     - +20.6 after the ECO stage (-6.6 before it, two macro address pins; +31.5 at global route)
     - 0
     - +3.1 at FF, +6.3 at TT, +10.3 at SS after the ECO stage
     - 536 at global route (350, 178, 8), plus the ECO stage's (9 cells changed)
     - none
     - 0 (router and ECO check)
     - not measured
     - `R10: port registers held by the tree stage, the macro setup uncertainty kept <r10_port_window_split.rst>`_
   * - B7
     - bench, mutants and coverage on the RTL, before and after four repairs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `B7: four RTL repairs and their bench tests <b7_four_repairs.rst>`_
   * - R11
     - sign-off on the detailed route (the ECO stage's route left 3 router violations); clean build of the four RTL repairs, with the port-register window by clock and the global-route stage's trim
     - -19.0 extracted before the ECO stage (+30.8 at global route; +9.6 after the ECO stage's swaps, whose route did not close)
     - -112.4
     - -3.0 at FF (one scan input), +4.7 at TT, +6.6 at SS
     - 4,027 (746 placement, 3,259 tree, 22 global route)
     - none
     - 0 (router); ECO route 3
     - 23,783
     - `R11: the four RTL repairs laid out from a clean build <r11_repairs_layout.rst>`_
   * - R12
     - sign-off, SIGNOFF PASS; R11's placement with the tree stage's move of far leaves, the trims' 20 um limit, the band nets' 45% slew margin and the ECO check's release by a routed pin
     - +18.8 at sign-off (+2.6 extracted before the ECO stage's 21 threshold swaps; +30.6 at global route)
     - 0
     - +3.4 at FF, +5.9 at TT, +10.5 at SS
     - 5,216 (746 placement, 3,959 tree, 511 global route)
     - none
     - 0 (router; the ECO round rerouted no net)
     - 23,783 (R11's placement)
     - `R12: R11's four sign-off misses mended in the flow <r12_four_misses.rst>`_

Area is the flow's design area of cells and macros after placement, and for R1 and R6 the sign-off run's cell area (fill and taps left out) plus the macros.
