P5: global routing of the frozen RTL without repair
===================================================

Run P4 showed that the frozen RTL's global route could be repaired neither incrementally (GRT-0229) nor by a full second route (clock nets detoured). This run tried the third way: repair everything before global routing and route once. The tree stage repairs slew and capacitance again after the port buffers and the tree, and repairs setup with 50 ps in hand; global routing is not repaired. It started from run P4's placement (commit 5054322 plus the two stage changes).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run P4
     - Run P5
   * - After the tree, WNS / hold
     - +0.2 / +14.8 ps
     - +17.3 / +14.8 ps
   * - Hold buffers after the tree
     - 4,080
     - 2,875
   * - Global route, WNS / TNS
     - -242.5 / -108,656 ps (after the second route)
     - -199.6 / -96,497 ps (no repair)
   * - Global route, hold
     - -119.4 ps
     - -68.6 ps
   * - Wire length, resources used
     - 878,184 um, 27.1%
     - 866,502 um, 26.7%

The repair kept only 17 ps of its 50 ps margin, and the global routes then cost far more than the placement estimate showed: the worst path (fill queue to the address of ``u_lower_tag_ram_3``) has an AOI21 driving 29 fF at 370 ps of slew. The register tree also spreads by 207 ps at global route. So the frozen RTL needs timing repair on global-route parasitics, and that needs incremental routing that does not stop with GRT-0229. One more try on this run's tree took the non-default rules off the 10 clock nets that had one before routing (a heap underflow on clock nets was cured that way elsewhere); repair with incremental routing still stopped, with ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (215, 77) usage=65534 limit=3300``, at its first setup pass (-186.0 ps, 1,436 endpoints). Run P6 found the way round it. The tree stage of this run is kept.
