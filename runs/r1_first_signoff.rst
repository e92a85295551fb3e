R1: first routed layout and the first full sign-off run
=======================================================

The second pass of run P3 (commit 6cd7fed, with the fill list and router options of commit a03d8cb) was routed to zero router violations, written out without the ECO stage, streamed to GDS, and judged by the whole sign-off run, ``signoff run signoff/ptw.toml -D flow=build/flow2`` from a checkout of that commit with the configuration of commit 6c76c3f less its last three entries. Its RTL is that of commit 6702477: the collars still select through the synthesized mux, which the collar-path check rejects (803 macro inputs behind two collar gates, see below). Detailed routing took 51 minutes at 8 threads and 23 GB.

.. code-block:: text

   PASS  design, size, placement, grid, lvs, parasitics, bench, equiv, corners, coverage,
         power, routing, gatesim, ir, macros, exceptions, constrained, sdc, rtl, drc, goals
   FAIL  structure    constant_output: 73 constant outputs not listed under [[allow]]
   FAIL  electrical   slew/func/SS: 121 pins over; worst _57166_/A1 0.4506 ns (at most 0.32)
                      port_buffers: 7 ports meet logic with no buffer or pad between
   FAIL  slack        setup/func/SS: -0.034968 ns, replay_valid to u_lower_tag_ram_2 addr_in[6]; 25 of 22715 endpoints miss
                      hold/func/FF: -0.002847 ns, u_core_cmd.loaded to u_regs.settings_programmed; 1 endpoint
   FAIL  crossings    unlisted/func: 1389 crossings with no [[crossing]] entry
   FAIL  clocks       port_skew/func/SS/clk_core: 0.07088 ns (at most 0.05); 127 of 1996 port registers over
   OPEN  mutants      25 of 30 caught (1 proved equivalent); control set 17 of 20
   ERROR record       runs/signoff.csv has no row for ptw
   SIGNOFF FAIL ptw (not signed off): 21 passed; failed: structure, crossings, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func and bist at SS
     - -35.0 ps (25 endpoints, -202.5 ps in all)
   * - Hold WNS at FF
     - -2.8 ps (one endpoint)
   * - Clock latency, clk_core / clk_ctrl at SS
     - 319 / 347 ps
   * - Port register skew, clk_core at SS
     - 70.9 ps (limit 50)
   * - Power, workload run
     - 137.6 mW (macros 109.8 mW as estimated)
   * - Static IR drop
     - 2.84% (19.9 mV)
   * - Lines and branches covered
     - 99.5% and 99.1%
   * - Wire length, vias
     - 568,453 um, 683,891
   * - Die, core, utilization
     - 288.36 x 145.26 um, 286.20 x 143.10 um, 57.6%

The fixes that followed, each in the commit named:

* Constant outputs (line-aligned and fixed AXI fields, reserved response bits, OKAY responses) are listed with their reasons, and the two clocks are declared related, since ``clk_ctrl`` is divided 2:1 from ``clk_core`` and edge-aligned with it (commit 6c76c3f).
* Every port gets its own buffer before the tree (commit 6c76c3f).
* ``signoff run signoff/ptw.toml -D flow=build/flow2 --only structure,crossings`` with the configuration of commit 6c76c3f on the same layout: both pass (73 constant outputs and 44 unread inputs listed; the clocks are declared related and left to timing).
* The slew misses are on the select that the completion buffer's collar shares with its write-data logic, which the AO22 collars (commit a03d8cb) replace by a select of the collar's own.
* The setup misses are the lookup address into the walk-cache macros, the thinnest path since run P1. The ECO stage repairs the routed database on extracted parasitics.
* The hold miss crosses from ``clk_core`` to ``clk_ctrl``: the extracted ``clk_ctrl`` tree arrives 28 ps after ``clk_core`` at SS, against 12 ps in the estimate that balanced it.
* Port register skew needs a tighter register tree, and is not fixed yet.

The collar-path check (``make check-collar``) on the placement of this pass failed on 803 macro inputs behind two gates that take a BIST select, because synthesis had folded the collar mux into the functional logic. The read data passed.
