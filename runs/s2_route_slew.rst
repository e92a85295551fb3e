S2: slew on the collar inputs and long nets, repaired at global route
=====================================================================

Run R7 ended with 66 pins over the 320 ps slew limit at SS, none at TT or FF and none over capacitance. They sit on 11 nets: the collar inputs of ``u_cbuf_ram_0`` and ``u_cbuf_ram_1`` (host-read data and ``test_even``), of ``u_upper_data_ram_1`` and ``u_ctx_ram_0`` (``test_active`` behind its buffers), one collar output of ``u_lower_data_ram_0``, and four long data nets with small drivers. This run reads those nets at each stage's estimate and at extraction, and moves the repair to global route.

Which stage sees which load
---------------------------

Each net was read three ways on R7's final netlist: the placement estimate that the placement and tree stages repair on, the global-route estimate that the global-route stage repairs on (its own routes in ``7_1_groute.odb``), and the extracted SPEF of the final database.

.. list-table:: R7's nets over the limit (SS, worst pin of each net)
   :header-rows: 1

   * - Net (driver)
     - Pins over
     - Slew, placement / global route / extracted (ps)
     - Wire C, global route / extracted (fF)
     - Length, global / detailed route (um)
   * - ``beat_data_q[60]`` (``INVx1``)
     - 3
     - 234 / 444 / 434
     - 31.4 / 30.3
     - 183 / 172
   * - ``u_cbuf_ram_0.test_even`` (``INVx3``, 26 loads)
     - 17
     - 223 / 330 / 354
     - 44.4 / 45.5
     - 286 / 253
   * - ``net7495`` (``test_active`` of ``u_upper_data_ram_1``, ``BUFx2``, 33 loads)
     - 17
     - 290 / 294 / 351
     - 21.6 / 24.6
     - 152 / 131
   * - ``net8471`` (``BUFx3``)
     - 2
     - 149 / 296 / 346
     - 35.0 / 37.9
     - 225 / 199
   * - ``net7769`` (``BUFx2``, cbuf write data)
     - 1
     - 127 / 290 / 345
     - 34.7 / 39.3
     - 200 / 191
   * - ``net7784`` (``BUFx2``, cbuf write data)
     - 1
     - 156 / 286 / 338
     - 36.2 / 41.8
     - 207 / 199
   * - ``net7814`` (``BUFx2``, cbuf write data)
     - 1
     - 163 / 285 / 337
     - 37.2 / 43.0
     - 211 / 201
   * - ``u_ctx_ram_0.test_active`` (``INVx3``, 41 loads)
     - 20
     - 279 / 266 / 335
     - 21.0 / 24.0
     - 152 / 126
   * - ``_09997_`` (``SDFHx1``)
     - 1
     - 185 / 306 / 327
     - 21.8 / 23.2
     - 141 / 124
   * - ``_31504_`` (``XOR2x2``)
     - 1
     - 116 / 283 / 326
     - 30.4 / 34.3
     - 196 / 167
   * - ``u_lower_data_ram_0`` collar output bit 45 (``AO22x1``)
     - 1
     - 280 / 251 / 323
     - 14.5 / 19.5
     - 87 / 84

The placement estimate reads the long data nets at about half their global-route slew (116 to 234 ps against 283 to 444 ps), so the placement and tree stages see nothing to repair there, and it reads the collar select fan-outs about as global route does. The global-route estimate reads them much closer: the detailed route follows the global route's layers, and comes out 4 to 17% shorter, yet extraction finds 3 to 35% more wire capacitance. These nets run beside the collar buses and through the channels between the macros, where the neighbours sit at minimum spacing, so they carry more coupling per um than the layer averages that ``load.tcl`` fits. Extracted over global-route slew is 0.98 to 1.17 for the nets outside the collar and up to 1.26 for the collar inputs.

Why global route left them
--------------------------

The global-route stage's electrical repair reads SS, the corner with the worst slew, and the Liberty limit of 320 ps, and skips no net here (``scan_en`` is freed for it). On R7 it found 62 violations and fixed them all. The timing repairs after it then resized cells, added 224 hold buffers and moved cells, and the incremental route of those nets left 7 pins over the limit on the stage's own estimate (``beat_data_q[60]`` at 443.6 ps, routed round the completion buffer). No repair ran after that route. The other 59 pins were under the limit on the estimate, from 251 to 320 ps, and went over only once extracted.

The 20% margin trial of run S1
------------------------------

Run S1 had tried a 20% slew margin at every stage and read -106.9 ps at global route on ``u_lookup.fill_busy`` into ``u_upper_tag_ram_1``, through an ``AO22`` taking 216.7 ps behind a ``BUFx12f``. That database is gone and the trial was not repeated at every stage, so the path could not be traced. The margin here is applied at global route only, where the routes exist, and the global-route stage checks setup again after every repair (below).

The fix
-------

In ``flow/groute.tcl`` every net is repaired with a 20% slew margin (256 ps at SS), and the collar input nets, with the nets into the buffers that feed them, once more with 25% (240 ps) while every other net is held by ``dont_touch``. The margins are the measured ratios above with a little room. The repair runs before the timing repairs and again after them. After the incremental route the stage counts slew and capacitance violations and reads setup, and when a violation is left or setup has fallen under 20 ps, it runs every repair once more on the new routes.

Two trials on R7's tree database came first, at 4 threads and without a detailed route. The first repaired only the collar inputs with a margin, and ran the electrical repair once more after the timing repairs but had no second round. It left 8 slew violations after the incremental route and ended at +4.0 ps of setup (R7: +29.8 ps), on a collar address path of ``u_upper_data_ram_1``. The second trial added the second round and showed where the setup went: the incremental route of the repaired nets alone took the stage from +30.9 ps to -16.8 ps, before any further repair. Its second round ended the stage at +32.6 ps of setup, +12.0 ps of hold and no slew or capacitance violation. Every net's 20% margin came after these trials, from the nets outside the collar in the table above, and went straight into run R8.

Result
------

Run R8 is the first full run with the margins. Its global-route stage found 141 violations of the 20% margin (235 buffers in 139 nets) and 14 more of the 25% margin on the collar inputs (23 buffers), ran the second round (6 violations and +1.1 ps of setup after the first incremental route), and ended at +31.1 ps of setup and +12.0 ps of hold. It still left 3 pins over the limit on its own estimate, all on the completion-buffer write bit 46 (``_57455_``, an ``INVx1`` whose net the second round's route took round the completion buffer again, 423.8 ps).

.. list-table:: Slew over 320 ps at SS (sign-off's extraction unless marked)
   :header-rows: 1

   * - Database
     - R7
     - R8
   * - Global route, the stage's estimate
     - 7 pins, worst 443.6 ps
     - 3 pins, worst 423.8 ps
   * - Detailed route
     - 66 pins on 11 nets, worst 434 ps
     - 4 pins on 2 nets, worst 385.6 ps
   * - After the ECO stage
     - not taken
     - none

On R8's detailed route the two nets left were the same write bit 46 (385.6 ps at both completion-buffer collars) and one collar output of ``u_lower_data_ram_0`` (322.0 ps). None were at TT or FF, and none over capacitance. The ECO stage mended both: a threshold swap of the ``AO22x1`` to SLVT for the collar output, and ``INVx2`` in SLVT for ``_57455_`` (run R8). The global-route stage therefore still leaves one long net of the completion-buffer write data over the limit on its own estimate: each incremental route after a repair can take such a net round the completion buffer again, and a third round was not tried.
