P3: scan stitching, clock trees and global routing
==================================================

The first pass past placement ran ``make groute`` on commit 8612f4b: placement with the chains stitched, the clock trees, and global routing with repair. A second pass on commit 6cd7fed changed the tree builder's settings, the macro clock feed and the tie cells, and was taken on to detailed routing.

.. code-block:: text

   Scan: 10351 flops in 16 chains of 646 to 647, 2 lockup latches
   CTS: mean latency at SS before balance, clk_core 350.2 ps, clk_ctrl 114.3 ps
   CTS: 11 delay stages on clk_ctrl, 22.6 ps each, mean latency at SS clk_core 350.2 ps, clk_ctrl 362.5 ps

In the first pass the tree builder was held to clusters of 20 sinks and 40 um. Its H-tree put some level-6 buffers 56 um from their leaves, so one leaf buffer took 107 ps and the worst register path at global route carried 96 ps of skew. Each macro clock buffer was fed from the input net of the nearest leaf buffer, and arrived 84 ps after the mean register arrival. The constant AXI outputs (``m_axi_arburst`` and the like) were driven through one tie cell each for the whole south edge, and their port buffers broke the 320 ps slew limit by up to 76 ps.

For the second pass the builder picks its own clusters and balances the levels of each tree, the macro clock buffers are fed one level above the nearest leaf, and ``repair_tie_fanout`` gives every tie load its own tie cell before legalization.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass (8612f4b)
     - Second pass (6cd7fed)
   * - Placement WNS / hold (ideal clocks)
     - +5.1 / +9.1 ps
     - +5.1 / +9.1 ps
   * - After the tree, WNS / hold
     - +5.4 / +9.6 ps
     - +6.1 / +15.0 ps
   * - Hold buffers after the tree
     - 3,919
     - 3,734
   * - Global route, WNS / TNS
     - -22.8 / -112.9 ps
     - +0.4 / 0.0 ps
   * - Global route, hold buffers added / hold WNS
     - 249 / +5.2 ps
     - 201 / +9.7 ps
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 679,980 um
     - 681,116 um

The second pass leaves slew misses on one net, the select that drives 55 gates of the completion buffer's write-data collar (428 ps against 320 ps at global route), which ``repair_design`` did not split. It is left to the ECO stage on the routed database. The register tree still spreads by about 150 ps at global route (``report_clock_skew``), with the walk-cache capture registers latest.

The first pass's detailed routing stopped at fill insertion with ``[ERROR DPL-0050] No fillers found for SLVTN``: the fill list held only LVT cells, and repair had placed one SLVT cell. The fill list now covers every flavour.
