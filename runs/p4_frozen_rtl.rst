P4: the frozen RTL to global routing
====================================

The AO22 collars (commit a03d8cb) and the collar registers kept per macro (commit 3857bff) were taken from synthesis through global routing on the flow of commit 6c76c3f (``make groute``, then the global-route stage of that commit run on its own). The frozen netlist holds 55,659 cells and 7,630 um2 of cells, so the floorplan grew to a 288.90 x 144.45 um core.

.. code-block:: text

   Floorplan: cells 7630.3 um2, macros 14863.0 um2, core 288.900 x 144.450 um, utilization 53.90%
   Scan: 10351 flops in 16 chains of 646 to 647, 2 lockup latches
   CTS: mean latency at SS before balance, clk_core 356.2 ps, clk_ctrl 108.4 ps
   CTS: 11 delay stages on clk_ctrl, 22.8 ps each, mean latency at SS clk_core 356.2 ps, clk_ctrl 358.8 ps

The collar-path check passes on this database: 2,042 macro inputs, each behind at most one collar gate, and no BIST gate on the 1,664 read-data outputs. The collars' AO22 gates and their test nets cost routing, though: 872,712 um of global routes against 681,116 um in run P3's second pass, at 26.9% of the resources against 21.3%.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS
     - Hold
     - Notes
   * - Placement (ideal clocks)
     - +5.4 / 0.0 ps
     - +10.0 ps
     -
   * - After the tree
     - +0.2 / 0.0 ps
     - +14.8 ps
     - 4,080 hold buffers
   * - First global route, before repair
     - -149.2 ps, 1,300 endpoints
     -
     - worst on ``scan_en`` to SE, behind the new port buffer
   * - First global route, after repair
     - +0.1 ps
     -
     - 45 hold buffers
   * - After the second, full global route
     - -242.5 / -108,656 ps
     - -119.4 ps
     - clock leaf nets detoured, one leaf buffer 252 ps

Repair with incremental routing, as in run P3, stopped with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (235, 4) usage=65535 limit=3400`` on both netlists with AO22 collars, on an edge that is not congested. The stage was changed to repair on the first route's parasitics and route the whole design again afterwards. That second route detoured clock nets (``clkbuf_6_7__f_clk_core`` drives 61.9 fF, and its leaf buffer takes 252 ps), so the register tree spread by 258 ps and timing collapsed. Slew also breaks the limit on the completion buffers' write data into their AO22 gates (630 ps against 320 ps).

This is the open problem of the frozen RTL: route the repaired design without losing the clock routes, either by finding what makes incremental routing underflow or by routing the clock nets first and keeping them. Detailed routing of this database was started to measure the extracted result, and the next full sign-off run waits for a clean global route.
