S3: the last slew pins of run R8, traced to their causes
========================================================

Run R8 ended with 4 slew pins over the 320 ps limit at SS on two nets: the completion-buffer write bit ``u_host_read.beat_data_q[46]`` (385.6 ps at the collar gates ``g_bit[46]`` of ``u_cbuf_ram_0`` and ``u_cbuf_ram_1``, 341.1 ps at its driver) and the ``g_bit[45]`` collar output of ``u_lookup.u_lower_data_ram_0`` (322.0 ps). This run reads R8's placement, tree, global-route and routed databases for both nets, and tries the global-route change on a copy of R8's tree database.

``beat_data_q[46]``
-------------------

* The driver ``_57455_`` is an ``INVx1`` from synthesis (``beat_data_q[46]`` flop ``QN`` to the collar inputs), not a cell of the beat-select buffering, the scan logic or the collar, and neither it nor its net is fixed or do-not-touch.
* Placement put it at (168.1, 2.6) um and both loads together at (227.9, 2.3/2.6), in the 6.5 um band under ``u_cbuf_ram_0`` (macro box (212.45, 6.48) to (245.70, 53.28)); the driver is 57 um from its loads. After the tree the net's guides ran straight through the band on M4, about 62 um.
* The global-route stage's last incremental route moved it: the stage's legalization moved the driver to (171.6, 1.5), and the net was routed 186.4 um (``GRT-0237``), up M3 and M4 west of the macro to y 47, over ``u_cbuf_ram_0`` on M6 and M7, and down to the collar gates. Wire capacitance 28.2 fF there, 25.3 fF extracted; slew 378.5/423.8 ps (driver/loads) on the stage's estimate, 341.1/385.6 ps extracted.
* The stage read its routes once after the first incremental route (``PTW: after the incremental route, 6 slew and capacitance violations, setup 1.1 ps``), ran its second round (``Inserted 8 buffers in 5 nets``, then ``Inserted 4 buffers in 2 nets``, 18 cells sized, one hold buffer), legalized and routed again, and did not read the result. The net carried no repair buffer, so it was under the limit when the second round ran and over it after the route.
* The repair can mend it: ``repair_design -slew_margin 20`` on R8's global-route database sized the driver to ``INVx2`` and put a ``BUFx6f`` at (201, 47) on the route, and no slew violation was left after the incremental route. No site, skip list or repair limit stood in the way.

``u_lower_data_ram_0`` ``g_bit[45]``
------------------------------------

* The collar gate (``AO22x1``) sat at (164.5, 55.6) um from placement on; its macro pin ``wd_in[45]`` is at (164.93, 135.56) on the macro's west edge, 80 um away. Its ``A1`` input is tied low, and its other inputs come from buffers at y 95 to 99, so nothing in the final netlist pulls it south; global placement left it there.
* The net runs as one M5 column beside the macro, 84.8 um: 250.6 ps on the global-route estimate, 322.0 ps extracted (1.29 times).
* The stage repairs the collar inputs with a 25% margin but the collar outputs with the 20% of every net (256 ps), which 250.6 ps passed.

.. list-table:: Collar outputs on R8 by distance from their macro pin (extracted)
   :header-rows: 1

   * - Distance from pin
     - Worst slew (ps)
     - Worst extracted over global route
   * - 0 to 20 um
     - 134.7
     -
   * - 20 to 40 um
     - 223.1
     -
   * - 40 to 60 um
     - 258.9
     -
   * - over 60 um
     - 322.0 (2 gates over 300)
     - 1.37

Of the 120 collar gates more than 60 um from their pins, 95 have a tied input, against 404 of the 1,801 within 40 um.

Changes
-------

* ``flow/groute.tcl`` reads every incremental route and repeats its repairs, up to three more rounds, while slew or capacitance is left or setup is under 20 ps.
* It repairs the collar outputs once more with a 30% slew margin (1.37 times over 60 um), every other net held.

A trial of the first change, with the far collar gates moved beside their macro edge by a placement step, on a copy of R8's tree database: after the first incremental route 14 slew and capacitance violations and setup -57.0 ps, after the second 0 and +30.1 ps; the stage ended with no slew violation at SS, setup +30.1 ps and hold +12.0 ps at FF (R8: 3 pins, +31.1 and +12.0). The placement step was not adopted: the trial did not trace its -57.0 ps, and the margin on the collar outputs mends the same nets at global route. The two changes as adopted were first run together in run R9.
