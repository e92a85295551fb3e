K2: port registers by leaf, and the port-register window
========================================================

Run R9 missed sign-off's port-register clock check by 4.0 ps: ``u_core.u_host_read.beat_data_q[253]`` arrived 54.0 ps after the ``clk_core`` mean at SS, against a limit of 50 ps, and R8 had passed at 45.7 ps. This run reads the port registers of R8 and R9 by leaf buffer at the tree stage (placement estimate, ``6_cts.odb``), on the global route (the routes stored in ``7_1_groute.odb``) and extracted (``final.odb`` with ``final.spef``), and designs a margin from what moved.

Method
------

The clock report now lists every leaf that clocks port registers, with the lowest and highest offset of its port registers from the mean of all the clock's registers at each corner. The three databases of each run were read in sessions like ``scripts/clock_report_db.tcl``, SS and FF loaded (TT too on the global route). R8 and R9 share their tree database, so their tree-stage figures agree. A leaf's movement is its extracted offset minus its global-route offset, for its earliest and its latest port register.

Results
-------

.. list-table:: Port-register offsets from the ``clk_core`` mean, SS (FF), ps
   :header-rows: 1

   * - Leaf (port registers)
     - Tree stage
     - Global route
     - R8 extracted
     - R9 extracted
   * - ``clkbuf_leaf_302_clock_core_east`` (2)
     - -12.7
     - +51.3 (+46.1)
     - +45.9 (+39.8)
     - +54.0 (+46.9)
   * - ``clkbuf_leaf_24_clock_core_west`` (3)
     - +23.2
     - +20.2 (-0.7)
     - +37.1 (+13.0)
     - +36.5 (+12.5)
   * - ``clkbuf_leaf_9_clock_core_west`` (19)
     - +22.8
     - +22.2 (+0.7)
     - +30.1
     - +29.9
   * - ``clkbuf_leaf_343_clock_core_east`` (1, earliest)
     - -30.5
     - -33.7 (-19.8)
     - -31.8 (-18.5)
     - -32.5 (-19.3)

One leaf decided both runs. ``clkbuf_leaf_302_clock_core_east`` stands in the 5 um band between the south edge and the completion-buffer pair and clocks 19 capture registers and the beat registers ``beat_data_q[252]`` and ``[253]``, which capture ``m_axi_rdata`` and write both completion-buffer macros. Its input net ``clknet_5_21_0_clock_core_east`` (driver at (210.4, 27.3) um, west of the pair, five leaves along the band to x 272 um) reads 19.7 fF on placement estimates, 55.8 fF on the global route and 57.6 fF extracted, so the leaf's stage takes 57.1 ps on the estimate and 120.7 and 120.0 ps routed. The global route, not the placement estimate, sees it, and from there to extraction the leaf moved by only -5.4 ps (R8) and +2.7 ps (R9). Which side of 50 ps it fell on was left to that.

Across all 228 leaves with port registers, the movement from global route to extraction was:

.. list-table:: Largest movement of a port-register leaf, global route to extraction (ps)
   :header-rows: 1

   * - Run
     - Later at SS
     - Earlier at SS
     - Later at FF
     - Earlier at FF
   * - R8
     - +19.4 (``clkbuf_leaf_9_clock_core_south``)
     - -9.1
     - +16.9
     - -7.5
   * - R9
     - +19.2 (``clkbuf_leaf_7_clock_core_south``)
     - -9.5
     - +16.8
     - -7.8

The south branch's leaves all move about +19 ps, since the global route reads the east branch's rule nets late (review row C2) and the mean drops once extracted. The late side moves more than the early side.

Change
------

A port register must sit between -40 and +30 ps of its clock's mean at SS and FF on a global route, which leaves the largest movements above as margin against sign-off's 50 ps. The tree stage routes the block after its timing repair, moves each port register outside that window to the nearest leaf whose registers all lie within 15 ps of the mean at both corners and which clocks fewer than 22 registers, and routes and reads the block again, up to three times (on R10's tree the route after a first trim put ``u_host_read.queue_tail_q[0]`` at +31.8 ps, and the stage stopped, since the trim then ran once). The tree stage and the global-route stage stop when a port register is still outside the window, and print the earliest and latest port register of each clock at each corner. The first version read the global route before the repair and found every port register inside (run R10's first tree, -35.6 to +24.0 ps): the repair's buffers in the band under the pair are what send the level-5 net round it.

On R9's tree database, in a scratch session with the stage's code, the two beat registers moved to ``clkbuf_leaf_311_clock_core_east``, 22 um away, and the port registers read -32.8 to +22.1 ps at SS and -18.9 to +20.3 ps at FF.

``make port-window`` repeats the check on a build's global-route database. On R9's it stops at +51.3 ps. ``make port-window-bad`` puts four ``BUFx2`` ahead of one port register's clock pin (OpenROAD has no ``set_annotated_delay``) and is seen to stop (+64.6 ps on R9's global-route database, placement estimate).

The late leaves' net
--------------------

The same level-5 net ``clknet_5_21_0_clock_core_east`` also feeds the capture registers' leaves further east along the band (``clkbuf_leaf_298`` to ``300``), the latest registers of the block (+79 ps at global route on R9, +90 extracted). On run R10's first global route the net routed 349 um (M5 153 um, M7 72 um) where R9's had 291 um, 57.8 fF of wire against 49.9, and those three leaf inputs read 348 ps of slew against the 320 ps limit at SS. R9's net had read 252.7 ps on the global route and 271.9 ps extracted (1.08 times), R8's 228.8 ps extracted. Upsizing the net's driver to ``BUFx16f`` in a scratch session gave 340 ps, since the wire dominates.

The tree stage now splits such a net on the global route that it reads after its repair, ahead of the port-register trim: the loads over 280 ps get a copy of the driver, fed from the driver's own input net and placed among them, and the copy is fixed after legalization. In a scratch session on R10's first global route the split put ``clkbuf_5_21_0_clock_core_east_split`` at (268.5, 3.2) um, the old net fell to 9.3 fF, and the three leaf inputs read 19 ps and arrived 127 ps earlier (401 ps against a mean near 380). A first version split the net inside the global-route stage, whose ``repair_design`` then stopped with EST-0104 (inconsistent parasitics state), also when the copy was made by ``insert_buffer``; that version never got past its first repair, and the tree stage was run again.
