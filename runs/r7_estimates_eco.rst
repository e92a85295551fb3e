R7: fitted estimates, repair margins, branch buffers and the ECO reroute
=========================================================================

Run R7 takes the frozen RTL from a clean build folder through every stage, the ECO stage included, the hand-off, a full sign-off run with ``--record`` and the project's own checks. It is the first run with the estimate figures and global-route margins of run A1, the beat-select branch buffers of run S1, the macro clock feed of run K1, the two-corner tree balance (review row C3) and the ECO stage of run E2. Stages ran at 8 threads. Synthesis to placement ran at commit a11b57c, the tree and global-route stages at 9badfc2, the detailed route at 7e43660 and the ECO stage onwards at 8e9dfc6. Each later commit leaves the scripts of the earlier stages as they were, and the build's content stamps show it.

A first tree stage at commit 798a00f balanced the branches at SS alone, as before, and read ``clk_ctrl`` 7.3 ps before ``clk_core`` at SS and 42.1 ps before it at FF on placement estimates. The balance was changed to read both corners and the run went on from the tree stage.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS (ps)
     - Hold (ps)
     - Notes
   * - Placement (ideal clocks)
     - +0.5 / 0
     - +9.8
     - 57,750 cells, 0.1% SLVT, 11 branch buffers on the beat select, 761 hold buffers
   * - Tree (placement estimate, 50 ps setup margin)
     - +26.3 / 0
     - +13.4
     - stages ctrl 11, west 6, south 8, north 8; 4,000 hold buffers in the functional pass
   * - Global route (30 ps setup and 12 ps hold margin)
     - +29.8 / 0
     - +11.9
     - no overflow, 830,793 um, 104 repair buffers, 224 hold buffers
   * - Detailed route, extracted (ECO stage's own timing)
     - +16.9 / 0
     - -7.3 (SS -18.2)
     - 0 violations, 700,324 um; 66 slew violations
   * - ECO repair, before its route
     - +30.8 / 0
     - +8.0 (SS +10.6)
     - 129 slew buffers, 12 resized, 45 hold buffers; 611 cells changed (174 new)
   * - ECO route, extracted (not taken)
     - -58.6 / -206.3
     - -9.8 (SS +12.1)
     - 0 violations, 707,867 um; 57 slew violations

Estimates against extraction
----------------------------

Setup at SS read +29.8 ps at global route and +16.9 ps on the extracted detailed route, 12.9 ps apart (R6: +1.2 and -59.0, 60 ps apart). Hold at FF read +11.9 and -7.3 ps, 19.2 ps apart, more than the 10.3 ps that run A1 measured on R6. The clock report of the detailed route (``scripts/clock_report_db.tcl`` on ``7_route.odb`` with its SPEF) against the stage reports, SS unless stated (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree
     - Global route
     - Detailed route, extracted (clock report script)
     - Final, extracted (final stage)
   * - ``clk_core`` mean, SS / FF
     - 375.7 / 250.4
     - 379.5 / 249.0
     - 332.5 / 208.3
     - 332.5 / 215.0
   * - ``clk_ctrl`` mean, SS / FF
     - 416.9 / 236.5
     - 425.2 / 239.3
     - 374.5 / 211.6
     - 374.5 / 215.3
   * - ``clk_core`` spread, all registers
     - 64.4
     - 113.5
     - 108.1
     - 108.1
   * - ``clk_core`` port registers, off the mean
     - 30.5
     - 51.3
     - 46.3
     - 46.3
   * - ``clk_ctrl`` minus ``clk_core``, SS / FF
     - +41.2 / -14.0
     - +45.7 / -9.7
     - +42.1 / +3.3
     - +42.1 / +0.3

The global route still reads both clocks 41 to 51 ps late, as run A1 found on R6: the rule nets' capacitance, which no estimate setting reaches, so review row C2 stays open. Because launch and capture move together, setup and hold agree far better than the clock means do.

The ECO stage
-------------

The ECO stage ran to its end with no router violation, as intended, but its result is worse than the detailed route that it started from, and the final stage took the detailed route (``ECO ?= 0`` again, commit 156122b). Its worst path after the reroute:

.. code-block:: text

     4   42.4  180.7   52.8 1011.2 v wire16004/Y (BUFx2_ASAP7_75t_SL)
     1   10.0  100.8  220.5 1231.6 v u_core.u_lookup.u_upper_data_ram_1.u_select.g_bit[70].u_select/Y (AO22x1_ASAP7_75t_SL)
     ...
                             -58.6   slack (VIOLATED)

``wire16004`` is one of the buffers that the stage's slew repair put on a long collar net. The repair timed the new nets without wires, so a ``BUFx2`` looked enough, and once routed it drives 42.4 fF with a 181 ps slew into the collar multiplexer. The reroute also took the clock nets, and the router sent some of them round the macros: the port registers' largest offset from the mean rose from 46.3 to 67.6 ps at SS (limit 50) and the ``clk_core`` spread from 108.1 to 125.2 ps. The stage therefore needs two more changes before it can run in ``make signoff``: its repair must time new nets with an estimate of their wires, and the clock nets must keep their wires through the reroute.

Sign-off
--------

``signoff run signoff/ptw.toml --record`` on the build (final database from the detailed route):

.. code-block:: text

   OPEN  electrical   16 of 19 items passed
         fail slew/func/SS: 66 pins over; worst place7776/A 0.434 ns (at most 0.32), u_core.u_host_read.u_cbuf_ram_0.u_select.g_bit[60].u_select/A1 0.4141 ns (at most 0.32)
   OPEN  slack        45 of 54 items passed
         fail hold/func/SS: -0.018181 ns (at least 0), u_core.u_host_read.m_axi_arvalid$_SDFFE_PP0P_/QN to u_core.u_host_read.skid_id_q[1][5]$_DFFE_PP_/SI; 3 of 23450 endpoints miss, by 0.02218 ns in all
   SIGNOFF OPEN ptw (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - Setup at SS, func and bist
     - -59.0 ps, 113 endpoints
     - +16.9 ps
   * - Hold, worst corner
     - -1.9 ps at FF, 2 endpoints
     - -18.2 ps at SS, -10.9 at TT, -7.3 at FF (3 scan hops)
   * - Port registers off the mean arrival (limit 50 ps)
     - 28.9 ps
     - 46.3 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 30.3 ps
     - 35.1 ps
   * - Slew over 320 ps at SS
     - 95 pins, worst 381 ps
     - 66 pins, worst 434 ps; none at TT or FF
   * - Static IR drop (limit 3%)
     - 1.87%
     - 1.87%
   * - Power on the workload
     - 138.5 mW
     - 138.6 mW
   * - Hold buffers
     - 4,640
     - 4,985 (761 placement, 4,000 tree, 224 global route)

Setup now passes. The remaining hold misses are scan hops from ``m_axi_arvalid`` into the ``skid_id_q`` registers, whose clock arrives late beside the completion buffer pair; they miss most at SS, where that skew is largest, and the global-route repair, which met 12 ps on its estimate, did not see them. The slew misses are the collar inputs of run S1, which only a repair on the routed load reaches.

Own checks
----------

``make own-checks`` passed: scan shift (16 chains, 11,744 bits), reset-x (30,507 checks), BIST by pin and over AXI4-Lite (5,383 cycles, fail map 0), collar (2,042 macro inputs with at most one collar level) and targets. The targets report has every macro clock pin within its registers' arrivals at SS and FF (R6: 7 faults), ``clk_ctrl`` 40.6 ps after ``clk_core``'s mean at SS and inside its range at both corners, and SLVT at 0.80%. ``make handoff`` wrote the views of every mode and corner. Not run on R7: ``signoff run --release``, since the run has open items, and a second ECO round.
