P1: first placement of the full design
======================================

The first run of the flow on the full RTL took synthesis, the floorplan, the power grid, scan replacement and placement with repair at both corners. It was run at 8 threads with the flow's stock settings of this project (``make place``), on the RTL of that afternoon before the bench fixes of run P2.

Placed timing at SS, with ideal clocks, 5% OCV and 30 ps uncertainty, missed by 211 ps. All four failing endpoints were ports, and every path between registers met.

.. code-block:: text

   worst slack max -210.7
   tns max -740.1
   worst slack min 9.7
   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: m_axi_rready (output port clocked by clk_core)
                            -173.3   slack (VIOLATED)

Cause
-----

* ``miss_ready`` and ``m_axi_rready`` are gated by ``rst_core_n``, so that no transfer is taken at the edge that resets the logic behind the port. That is a path from an input to an output, and a 500 ps reset budget plus a 450 or 500 ps output budget left nothing for it.
* ``bist_done`` and ``bist_fail`` came straight from ``clk_core`` flops, while the pins are timed on ``clk_ctrl`` with a 1.0 ns output budget. A core edge one nanosecond before the next control edge left no time at all.

Fix
---

* The core reset's input budget, which is the project's own entry, was cut to 250 ps. The reset reaches the two AND gates and the synchronous resets of the core's flops well inside the remaining 720 ps.
* The two BIST pins are registered again on ``clk_ctrl`` in the top module.

Run P2 repeats the placement with both fixes.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
   * - Synthesized cells
     - 52,956
   * - Placed cells
     - 52,876
   * - Placed area (cells, um2)
     - 23,044 (the flow's count, with macros)
   * - Setup WNS / TNS (SS)
     - -210.7 ps / -740.1 ps
   * - Hold WNS (FF)
     - +9.7 ps
   * - Worst path between registers
     - +13.1 ps (lookup address into the walk-cache macros)
   * - Global-route overflow (one check by hand)
     - none, 19.9% of the tracks
