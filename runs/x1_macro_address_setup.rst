X1: setup on the upper macro address paths, global route against extraction
===========================================================================

Run R9 read setup at SS as +31.0 ps on the global-route estimate and -13.7 ps on the extraction before the ECO stage, on ``u_upper_data_ram_1`` ``addr_in[7]`` (-13.7 ps) and ``u_upper_data_ram_0`` ``addr_in[7]`` (-6.2 ps). Run R8 read +31.1 and +25.1 ps. This run traces the R9 path stage by stage on R9's own databases and compares it with R8's. No new run of the flow was made for the figures below. One global-route trial of the fix follows at the end.

Method
------

* Estimate: ``7_1_groute.odb`` read back with its stored routes and ``estimate_parasitics -global_routing``, at SS alone, with ``ptw_func.sdc`` read again after the estimate as the stage does.
* Extraction: ``7_route.spef`` read onto the same database in the same session. Detailed routing adds only fill, so the signal netlist is the same. The worst address endpoint reads -13.72 ps, as the ECO stage's report.
* Each of the 16 worst paths into the 156 macro address pins is timed again under the other parasitics through the same pins and edges (``-rise_through``/``-fall_through``), so that both figures belong to one path.
* Lengths per layer by ``report_wire_length -global_route`` on the global-route database and ``-detailed_route`` on ``7_route.odb``. Resistance and capacitance per net from the estimate's own SPEF and from ``7_route.spef``.
* The same on R8's databases, and each run's worst paths forced through the other run's pins where they exist.

Cause
-----

Most of the 44.7 ps was never lost in routing. The global-route stage gives the 24 macro clock pins an 18 ps hold margin by ``set_clock_uncertainty -hold`` on the pins. A pin's uncertainty replaces the clock's on that pin for setup as well, and the stage set no setup figure there, so every macro input was timed without the SDC's 30 ps setup uncertainty from the first hold repair to the end of the stage. ``read_sdc`` does not clear a pin's uncertainty. R9's report shows no uncertainty line on the macro paths, while the flop paths beside them carry 30 ps:

.. code-block:: text

   R9 groute_timing.rpt, u_upper_data_ram_1 addr_in[7]
                        6.8 1380.6   clock reconvergence pessimism
                      -50.0 1330.6   library setup time
                              33.2   slack (MET)
   R9 groute_timing.rpt, m_axi_arid[5]
                      -30.0 1325.7   clock uncertainty
                              31.0   slack (MET)

The same path on the same estimate with the SDC's uncertainty reads +3.21 ps (required 1300.58 ps, arrival 1297.37 ps, the stage's own arrival). On R9's tree database the effect was reproduced with the placement estimate (``scripts/uncertainty_check.tcl``):

.. code-block:: text

   UC: functional constraints: macro address setup 76.15 hold 107.03, worst setup 26.33
   UC: hold uncertainty 14 on 24 macro clock pins: macro address setup 106.15 hold 101.03, worst setup 26.33
   UC: after read_sdc again: macro address setup 106.15 hold 101.03, worst setup 26.33
   UC: setup 30 and hold 14 on the macro clock pins: macro address setup 76.15 hold 101.03, worst setup 26.33
   UC: after unset_clock_uncertainty -setup -hold: macro address setup 76.15 hold 107.03, worst setup 26.33

The stage's second setup repair therefore saw 1 endpoint under its 30 ps margin (``m_axi_arid[5]``) and left the address paths alone. R8, which had no macro hold margin, saw 6 endpoints in the same repair and resized 18 cells (15 of them to another threshold flavour). R8 and R9 start global route from the same tree database (``6_cts.odb`` is byte-identical) and their stage logs agree up to the first hold repair. On the R9 worst path, 13 cells are SLVT or larger in R8 and LVT in R9 (``_51628_``, ``_53261_``, ``place5675``, ``_69146_``, ``_69147_``, ``_86357_``, ``_86358_``, ``_86360_``, ``place4712``, ``wire9379``, ``wire9378`` to SLVT; ``wire15660`` ``BUFx12`` to ``BUFx16f`` SLVT; ``place8577`` ``BUFx5`` to ``BUFx6f``). We did not trace which repair step made each change. The same path reads +131.8 ps on R8's estimate and +3.2 ps on R9's. The ECO stage's swaps on R9 took four of the same cells to SLVT.

What the extraction lost is 16.9 ps on this endpoint, and the stage's 30 ps setup margin would have covered it. R8 lost more on its own worst address endpoint (22.9 ps on ``u_upper_data_ram_1`` ``addr_in[6]``). R8's "about 6 ps" compares the WNS of two different endpoints (31.1 ps on ``m_axi_arid[5]``, 25.1 ps on the address pin).

The 44.7 ps
-----------

.. list-table:: R9, ``u_upper_data_ram_1`` ``addr_in[7]`` from ``u_core_cmd.state[7]``, SS (ps)
   :header-rows: 1

   * - Step
     - Slack
     - Change
   * - Stage WNS (``m_axi_arid[5]``)
     - +31.0
     -
   * - This endpoint as the stage read it
     - +33.2
     - +2.2
   * - Same estimate with the 30 ps setup uncertainty
     - +3.2
     - -30.0
   * - Launch clock (west branch, 31.7 ps earlier extracted)
     -
     - +31.7
   * - Capture clock (north delay chain and ``clock_macro_buffer_10``, 33.7 ps earlier)
     -
     - -33.7
   * - Reconvergence pessimism
     -
     - -0.2
   * - Data path cells
     -
     - -0.5
   * - Data path wires
     -
     - -14.4
   * - Extracted
     - -13.7
     - -16.9 from the estimate

So the 44.7 ps is 30.0 ps of missing uncertainty, 16.9 ps of estimate against extraction, less the 2.2 ps between the stage's WNS endpoint and this one. Of the 16.9 ps, 2.1 ps is clock (1.9 ps of latency, since both branches read about 32 ps late on the estimate and nearly cancel, and 0.2 ps of reconvergence pessimism) and 14.9 ps is data (14.4 ps in wires, 0.5 ps in cells).

Wire delay by net, R9 worst path, estimate and extraction:

.. list-table:: (length um, C fF with coupling, delay ps)
   :header-rows: 1

   * - Net (driver to the load on the path)
     - Global route
     - Detailed route
     - C est / ext (coupling)
     - Wire delay est / ext
   * - ``net8576`` (``place8577`` to ``_51628_``)
     - 200.1
     - 164.2
     - 28.6 / 30.6 (20.5)
     - 62.2 / 66.8
   * - ``net5676`` (``place5676`` to ``place5675``)
     - 45.0
     - 34.5
     - 6.3 / 6.7 (3.9)
     - 6.3 / 8.2
   * - ``_19804_`` (``_53261_`` to ``place5676``)
     - 45.6
     - 40.2
     - 6.7 / 6.7 (4.1)
     - 6.9 / 8.3
   * - ``net5675`` (``place5675`` to ``_69146_``)
     - 14.2
     - 10.6
     - 2.0 / 2.0 (1.2)
     - 1.2 / 2.4
   * - ``net4712`` (``place4712`` to ``wire15660``)
     - 180.7
     - 144.8
     - 27.0 / 29.8 (22.1)
     - 49.9 / 51.0
   * - ``net15658`` (``wire15660`` to the four collars)
     - 54.1
     - 49.9
     - 9.4 / 9.4 (5.7)
     - 5.6 / 6.7
   * - ``macro_addr[7]`` (collar gate to ``wire9379``)
     - 37.1
     - 35.9
     - 5.6 / 6.7 (5.0)
     - 5.4 / 8.1
   * - ``net9376`` (``wire9378`` to ``addr_in[7]``)
     - 46.2
     - 43.9
     - 7.7 / 5.5 (1.6)
     - 8.2 / 7.5

The largest cell changes follow from those nets: ``wire9379`` +3.3 ps (input slew 65.9 to 79.2 ps on the collar output), the collar gate +1.6 ps (load 6.8 to 7.8 fF), ``wire9378`` -1.7 ps (load 12.7 to 10.5 fF).

Detailed routing shortened the long nets by 3 to 23% against their global routes, but extraction gives ``net8576``, ``net4712``, ``macro_addr[7]`` and ``net15658`` 0.19 to 0.21 fF per routed um, where the estimate's layer figures give them 0.14 to 0.17 fF per global-route um. Coupling is 61 to 76% of their extracted capacitance. Their resistance came out within 15% of the estimate, mostly lower. The shortening is almost all on M2 and M3 (``net8576``: M2 39 to 25 um, M3 75 to 56 um; ``net4712``: M3 68 to 48 um), which is where the per-layer fit in the flow's estimate figures found the global router's excess on all nets. The macro-edge run of ``net9376`` on M5 is the exception, at 0.12 fF/um.

The set-index fan-out and the context pair
------------------------------------------

``place8577`` (after ``state[7]``, at x 43.6 um) feeds ``_51628_`` at x 102.7 um, and ``place4712`` (at x 104.5 um) feeds ``wire15660`` at x 49.1 um. Both nets cross the context-cache pair (``u_ctx_ram_0`` and ``u_ctx_ram_1``, x 51.1 to 95.5 um, y 10.3 to 94.3 um), and their guides climb over and north of the pair to y 97.5 and 104.3 um, into the 9 um channel under the walk-cache row (which starts at y 103.5 um): ``net8576`` is 3.1 times its pin box (200 um for 65 um), ``net4712`` 2.3 times (181 um for 79 um). The ``BUFx12`` at ``wire15660`` sits at x 49.7 um, y 69.0 um, 12 to 16 um from the collar gates of the tag and data RAMs 1 (x 43.7 and 47.7 um) and 47 um from those of RAMs 0 (x 18.3 and 20.5 um). Its output net is 54 um long with 5.6 ps of wire delay on the estimate and 6.7 ps extracted, and the stage of ``net4712`` and the ``BUFx12`` together read 114.2 ps on the estimate and 115.7 ps extracted, so splitting the fan-out by collar pair would not have recovered the loss. The detour costs about 112 ps of wire delay on this path on the estimate and 118 ps extracted, so it is in the estimate, and the two nets lost 5.7 ps between the two. A placement change here is not needed to close the path.

Next endpoints
--------------

.. list-table:: Worst macro address endpoints, SS (ps); loss is estimate minus extraction on the same pins
   :header-rows: 1

   * - Run
     - Endpoint
     - Stage's report
     - Estimate
     - Extracted
     - Loss
     - Launch / capture clock
     - Data wires / cells
   * - R9
     - ``u_upper_data_ram_1`` ``addr_in[7]``
     - 33.2
     - 3.21
     - -13.72
     - 16.9
     - +31.7 / -33.7
     - -14.4 / -0.5
   * - R9
     - ``u_upper_data_ram_0`` ``addr_in[7]``
     - 42.0
     - 12.03
     - -6.18
     - 18.2
     - +31.7 / -34.2
     - -16.3 / +3.2
   * - R9
     - ``u_upper_tag_ram_1`` ``addr_in[7]``
     - 42.0
     - 12.04
     - 0.58
     - 11.5
     - +31.7 / -27.8
     - -14.3 / +1.7
   * - R9
     - ``u_upper_data_ram_1`` ``addr_in[6]``
     - not listed
     - 24.59
     - 1.16
     - 23.4
     - +36.6 / -33.7
     - -20.8 / -5.4
   * - R9
     - ``u_lower_tag_ram_3`` ``addr_in[7]``
     - not listed
     - 29.90
     - 15.57
     - 14.3
     - +31.7 / -45.7
     - -8.3 / +8.0
   * - R8
     - ``u_upper_data_ram_1`` ``addr_in[6]``
     - 48.0
     - 47.96
     - 25.11
     - 22.9
     - +35.4 / -33.9
     - -17.3 / -6.9
   * - R8
     - R9's worst path (``addr_in[7]`` of ``u_upper_data_ram_1``)
     - not listed
     - 131.80
     - 120.17
     - 11.6
     - +31.8 / -33.9
     - -10.7 / +1.3

"Stage's report" is the slack that ``groute_timing.rpt`` printed for the endpoint. On R9 it is 30.0 ps over the estimate with the SDC's uncertainty, and on R8 it is the same figure. The last two columns and the reconvergence pessimism (-0.2 to -2.8 ps) add up to the loss. Six of R9's address endpoints were under the stage's 30 ps setup margin on its estimate, and none of R8's.

Change
------

``flow/groute.tcl`` sets the SDC's 30 ps setup uncertainty on the macro clock pins beside their hold uncertainty, and lifts both with ``unset_clock_uncertainty -setup -hold`` once the hold repair is done. The hold repair then sees the true setup slack of the macro inputs, and the setup repairs and the stage's report see their 30 ps again. It is the only change (commit e4359e9). The RTL, placement and tree stages are untouched, and the scan-hop uncertainty in ``flow/load.tcl`` is already lifted after its repair, which restores the clock's figure (checked on the macro pins, not on the hop pins).

Trial
-----

We ran ``flow/groute.tcl`` with the change on R9's tree database (``6_cts.odb``, read in place) into a folder of its own, at 4 threads, in 29 minutes. No detailed route followed. The worktree is at the repository's head, so the trial also carries the 24-pin macro clock list that R9 lacked. Its log:

.. code-block:: text

   PTW: hold margin 18 ps on 24 macro clock pins, 17 ps on the miss inputs
   [INFO RSZ-0032] Inserted 336 hold buffers.
   PTW: after incremental route 1, 10 slew and capacitance violations, setup -25.5 ps
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |    3.214 |   -38032.9 |        0.0 |      7 | u_core.u_lookup.u_upper_data_ram_1.g_macro.u_macro/addr_in[7]
   [INFO RSZ-0051] Resized 18 instances: 2 up, 0 up match, 0 down, 16 VT
   PTW: after incremental route 2, 0 slew and capacitance violations, setup 31.0 ps
   worst slack max 31.0
   worst slack min 12.0

The second setup repair now starts from the same +3.21 ps that this run measured on R9's estimate, and it changes the same 13 cells of the R9 worst path that R8 had changed (``wire15660`` to ``BUFx12`` SLVT, where R8 had ``BUFx16f`` SLVT). Every macro path in the stage's report carries its 30 ps line again.

.. list-table:: Global-route stage, SS, on its own estimate with the SDC's 30 ps (ps)
   :header-rows: 1

   * - Figure
     - R8
     - R9
     - Trial
   * - Stage WNS as reported
     - +31.1
     - +31.0
     - +31.0
   * - Worst macro address endpoint, as reported
     - +48.0
     - +33.2
     - +37.9
   * - Worst macro address endpoint, with 30 ps
     - +47.96
     - +3.21
     - +37.92
   * - Address endpoints under 30 ps
     - 0
     - 6
     - 0
   * - R9 worst path (``u_upper_data_ram_1`` ``addr_in[7]`` from ``state[7]``)
     - +131.80
     - +3.21
     - +89.35
   * - Second-round setup repair
     - 6 endpoints, 18 cells
     - 1 endpoint, 1 cell
     - 7 endpoints, 18 cells
   * - Hold buffers (functional, shift, second round)
     - 223, 180, 1
     - 301, 180, 3
     - 336, 180, 4
   * - Worst hold on the estimate
     - +12.0
     - +12.0
     - +12.0
   * - Extracted worst address endpoint, before the ECO stage
     - +25.11
     - -13.72
     - not routed

With the largest estimate-to-extraction loss seen on these paths (23.4 ps on R9, 22.9 ps on R8), the trial's worst address endpoint would come to about +14.5 ps once extracted. That figure is an estimate, not a measurement. The trial's 35 more hold buffers come from the four register-file clock pins and from a hold repair that now sees the macro inputs' true setup slack. We did not separate the two.

What was not checked
--------------------

* No detailed route was run with the change, so the extracted slack after it is not known. The estimate-to-extraction loss on these paths was 11.5 to 23.4 ps on R9 and up to 22.9 ps on R8, inside the 30 ps margin, but the address paths will be rebuilt by the repair and their routes will change.
* Only the 156 macro address pins were traced. Write data, write enables and the other macro inputs took the same missing uncertainty at global route. None of them failed setup once extracted on R9, but their estimate was not read with the 30 ps.
* The hold repair ran with 0 ps setup uncertainty on the macro pins, so it may have put delay on macro input paths that their setup could not afford. No hold buffer lies on the four worst R9 paths. The fifth (``u_lower_tag_ram_3`` ``addr_in[7]``) passes ``hold12924``, which R8's path to that pin passes too. Other paths were not searched.
* Which of R8's repair steps made each cell of the path SLVT was not traced. The stage keeps no database between its rounds.
* Only SS was loaded. The hold figures at TT and FF are from R9's own reports, not from these sessions.
* The trial ran at 4 threads where the flow runs 8, so its global routes and repairs are not R9's to the cell, although its log gave R9's counts up to the first hold repair.

Scripts
-------

``scripts/path_compare.tcl``, ``path_routes.tcl``, ``path_compare.py`` and ``uncertainty_check.tcl`` made the figures. Each timing session loads SS alone, and every session was run with the flow's environment at 4 threads:

.. code-block:: text

   PC_ODB=<run>/7_1_groute.odb PC_SPEF=<run>/7_route.spef PC_OUT=<folder> PC_COUNT=16 \
       [PC_OTHER=<other run's extracted_worst.txt>] openroad -exit scripts/path_compare.tcl
   PC_ODB=<run>/7_1_groute.odb PC_ROUTE=global PC_OUT=<folder> openroad -exit scripts/path_routes.tcl
   PC_ODB=<run>/7_route.odb PC_ROUTE=detailed PC_OUT=<folder> openroad -exit scripts/path_routes.tcl
   scripts/path_compare.py <folder>/estimate_on_extracted_paths.txt <folder>/extracted_worst.txt [--stages N]
   scripts/path_compare.py ... --rc <folder>/estimate.spef <run>/7_route.spef <folder>/groute_length.txt <folder>/droute_length.txt
   PC_ODB=<run>/6_cts.odb openroad -exit scripts/uncertainty_check.tcl

In run R10
----------

Run R10 built the block with the change. Its global-route stage read the address paths with their 30 ps, and its second round repaired setup to +31.5 ps. Extracted, before the ECO stage, the two ``addr_in[7]`` pins of ``u_upper_data_ram_0`` and ``_1`` read -6.6 and -4.6 ps against +38.4 and +34.5 ps on the estimate, a loss of 45.0 and 39.1 ps, of which 34.5 and 33.8 ps is data wire (R9: 14.4 ps on the first). The global route therefore still does not see this loss within the 15 ps aimed at, and its cause in R10 was not traced. The ECO stage's SLVT swaps remain the mend.
