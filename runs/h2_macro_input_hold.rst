H2: hold on the macro inputs and input ports, global route against extraction
=============================================================================

Run R8 missed hold on two endpoints: -1.2 ps at FF on ``u_lookup.u_upper_tag_ram_2`` ``addr_in[2]`` (launched by its collar's ``test_addr[2]`` register) and -0.03 ps at TT on the ``miss_data[42]`` input into ``u_intake.sampled_word[42]``. Global route had left both above its 12 ps margin. This run reads R8's global-route database on its own estimate and R8's detailed route with its extraction, at SS, TT and FF, for every input pin of the 22 macros and for the ``miss_data`` and ``m_axi_r*`` input paths, as H1 did for the scan hops.

Method
------

* Estimate: ``7_1_groute.odb`` read back, ``estimate_parasitics -global_routing`` from the stored guides (worst hold +12.0 ps, as the stage's own report).
* Extraction: ``7_route.odb`` with ``7_route.spef`` read for each corner, one corner a session. Every endpoint of the five groups agrees with sign-off's own timing table within 0.05 ps, the two misses included.
* Both with the SDC's 5% OCV (10% on the macros). ``ptw_bist.sdc`` differs from ``ptw_func.sdc`` only in its mode name (``ptw.sdc`` sets nothing by mode except the shift case analysis), and the two modes gave byte-identical tables.
* Loss is estimate minus extraction per endpoint; a positive loss means the estimate was optimistic.

Results
-------

.. list-table:: Hold on R8, func and bist alike (ps)
   :header-rows: 1

   * - Group
     - Corner
     - Estimate worst
     - Extracted worst
     - Loss max
     - Loss 95th pct
   * - Macro address pins (182)
     - SS / TT / FF
     - 59.5 / 31.6 / 12.2
     - 38.2 / 14.1 / -1.2
     - 31.1 / 22.4 / 17.0
     - 22.2 / 16.5 / 13.6
   * - Macro write data (1,664)
     - SS / TT / FF
     - 71.7 / 35.2 / 12.3
     - 57.7 / 27.7 / 8.5
     - 37.5 / 28.3 / 23.6
     - 22.7 / 17.4 / 14.1
   * - Other macro inputs (172)
     - SS / TT / FF
     - 65.0 / 34.6 / 13.4
     - 47.2 / 20.8 / 6.9
     - 20.3 / 15.4 / 11.3
     - 12.0 / 9.7 / 7.2
   * - ``miss_data`` paths (57)
     - SS / TT / FF
     - 16.3 / 12.5 / 12.0
     - 2.0 / -0.03 / 0.15
     - 19.2 / 16.2 / 14.9
     - 17.2 / 14.4 / 13.3
   * - ``m_axi_r*`` paths (266)
     - SS / TT / FF
     - 51.1 / 29.9 / 18.1
     - 53.3 / 32.2 / 20.4
     - 4.9 / 3.6 / 3.2
     - -0.2 / -0.2 / 0.2

The loss is mostly the clock estimate, and it grows with corner delay. On ``addr_in[2]`` at FF the launch clock on the east branch arrives 35.2 ps earlier once extracted, the macro clock behind the north delay stages 29.4 ps earlier, and the data wires lose 7.9 ps: 13.8 ps in all. On ``miss_data[42]`` at TT the port budget's reference clock comes 38.2 ps earlier and the south capture clock 24.5 ps earlier.

TT is worse than both SS and FF only on ``miss_data`` paths, only once extracted, and by under 1 ps (5 endpoints). On ``miss_data[42]`` the repair lifted FF to its margin (12.0 ps on the estimate, 12.5 at TT, 16.3 at SS); the loss grows with delay (11.9, 12.6, 14.2 ps), and TT gains 0.5 ps of estimate over FF but loses 0.7 ps more. The slack is a small difference between clock latencies of 240 to 360 ps, whose reference register is chosen again at each corner. A session with all three corners loaded picks another reference register, which reads the input paths 1.0 to 1.5 ps more optimistic than sign-off's one corner a session.

What global route read
----------------------

Before this run the stage loaded SS and FF only and repaired hold with the functional constraints and, in its own pass, the shift constraints. BIST mode needs no pass of its own, since its constraints are the functional ones. TT was not read.

Change
------

``flow/groute.tcl`` loads SS, TT and FF (``::flow_corners``), gives each macro clock pin an 18 ps hold margin (address loss 17.0 ps at FF, write-data 95th percentile 14.1) and the ``miss_valid``/``miss_data`` input paths 17 ps (loss 14.9 ps at FF and 1.5 ps for the reference register that three corners choose), by clock uncertainty on the macro pins and a lower minimum input delay while the repair runs. On R8's estimate the 18 ps margin reaches 59 address, 38 write-data and 13 other macro endpoints at FF, and the 17 ps margin 21 ``miss_data`` endpoints. ``m_axi_r*`` keeps the 12 ps margin (loss at most 4.9 ps).

Scripts and tables: measured outside the repository with ``estimate_parasitics -global_routing`` and ``report_checks`` per endpoint; the stage change is in ``flow/groute.tcl`` under "HOLD MARGINS". The result of the change is in run R9.
