Runs
====

Each row is one run of the flow or of the bench that decided something. Timing is at SS with 5% OCV and 30 ps uncertainty and ideal clocks (no tree yet), hold at FF; every figure that involves a macro rests on its typical-only view with a 10% derate and is an estimate. Runs are at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - placement
     - -210.7
     - -740.1
     - +9.7
     - none (one global-route check)
     - not routed
     - 23,044
     - `P1: first placement of the full design <p1_first_placement.rst>`_
   * - P2
     - placement
     - +11.6
     - 0.0
     - +10.1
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
     - `B2: bench after the throughput and latency fixes <b2_bench.rst>`_
   * - B3
     - bench with the context-fetch tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `B3: context-fetch join window <b3_context_window.rst>`_

Area is the flow's design area of cells and macros after placement.
