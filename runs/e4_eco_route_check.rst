E4: an ECO route that is checked against the wires it holds
===========================================================

Run E3's stage closed run R8's last hold and slew items on R8's detailed route, but sign-off then failed ``routing`` (4 markers) and ``drc`` (``M2.S.6``, ``M3.S.6``) on that database. This run finds which rule the held-wire route skips, changes the stage so that the spliced database is checked and routed again where it fails, and runs the stage with ``make eco`` on a copy of R8's ``7_route.odb`` and ``7_route.spef`` (build folder of its own, stage scripts of commit d5b5696, 8 threads). Since ``flow/load.tcl`` changed after R8's earlier stages ran, make was told to take the two route files as they were (``-o`` on each), so that only the ECO stage ran.

The rule that the scratch router skips
--------------------------------------

The four routing markers on E3's database are all the LEF's corner-to-corner spacing (``LEF58_CORNERSPACING CONVEXCORNER ... SPACING 0.02`` on M2 and M3, 20 nm against the layers' 18 nm spacing), and the two deck errors are the same rule at the same place as two of them:

.. code-block:: text

   Corner Spacing/M3: eco_hold_2_net16341 and net7487 at 91.863 101.994 um
   Corner Spacing/M3: net10293 and u_core.u_host_read.beat_data_q[46] at 222.903 2.729 um
   Corner Spacing/M3: u_core.u_host_read.beat_data_q[46] and u_core.u_host_read.u_cbuf_ram_0.macro_wdata[40] at 227.907 2.567 um
   Corner Spacing/M2: net7562 and u_core.u_host_read.beat_data_q[46] at 227.945 2.565 um
   fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (227.95, 2.57)
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (227.91, 2.57)

``drt::check_drc`` over two boxes round them (218 to 234 by 0 to 8 um, and 86 to 98 by 96 to 108 um) finds all four on E3's spliced database, with 24 more markers of the checker's own that involve no routed net. The same check in a scratch session built as the stage builds it (the patched DEF, every other net held as special wiring, and the routed nets' wires replayed) reports no marker at all in those boxes. So the checker that the router uses does not report corner spacing between a routed wire and special wiring.

The stage
---------

* Check (``flow/eco_check.tcl``, new): after each splice, a session on the spliced database runs ``drt::check_drc`` over each routed net's wires and 1 um round them. A marker counts when it names a routed net and a held one: the scratch router has already checked the routed nets alone and against each other, and the checker also reports held nets alone and pairs at its tiles' edges (24 in one 16 by 8 um box beside the completion-buffer pair on E3's database, none of them in sign-off's list). The same session measures every routed wire against each clock-rule net's wires and that rule's spacing, which the router's checker holds to the LEF's spacing only.
* Keep-outs: each counted marker becomes a blockage on its layer over the marker's box and 3 nm round it, and the next try routes the same nets again round it. The router keeps 18 nm from a blockage, so a new corner stays at least 21 nm from the held one. A first version released the held net of each marker instead, to route it with the ECO's own; that spread the errors (4 markers on try 2, 18 on try 3 after 4 nets were released), and it was stopped in try 4.
* Clock rules: a held net with a non-default rule also gets its metal again as special wiring, widened on every side by its rule's spacing over the layer's, so the layer spacing that the router keeps to it is the rule's spacing to the real wire. The check confirms it (0 of 47 rule nets closer than their rule).
* Tries: up to four a round. A try whose route leaves a violation releases the held signal nets that it names (never a clock, rule or supply net) for the next try, as in E3; a try whose check leaves a marker adds keep-outs. Extraction and timing (``flow/eco_time.tcl``) run once the check passes, with setup at SS and hold at SS, TT and FF in the func, shift and bist modes.
* The stage writes ``7_eco.odb`` only when a round passed; otherwise it deletes it and fails, so the final stage cannot take it. Repair now also reads TT and the BIST constraints.

Result on R8's route
--------------------

``build/flow/reports/eco_summary.rpt``:

.. code-block:: text

   round 1 try 1: 1 router violations, 1 nets released
   round 1 try 2: 0 router violations, 4 markers and 0 rule spacing violations on the spliced database, 4 keep-outs
   round 1 try 3: 0 router violations, 0 markers and 0 rule spacing violations on the spliced database, 0 keep-outs
   round 1: 14 cells changed, 12 nets routed and 1 released, 0 clock nets with changed wires
   result: passed
   runtime 42 min at 8 threads

Repair took 8 hold endpoints under 3 ps (``addr_in[2]`` of ``u_upper_tag_ram_2`` at -1.2 ps at FF, ``sampled_word[42]`` at +1.2 ps at TT as the stage reads it, and 6 more) and the two slew nets: ``_57455_`` ``INVx1`` L to SL to ``INVx2`` SL, the ``g_bit[45]`` collar gate of ``u_lower_data_ram_0`` L to SL, three hold buffers L to R in place, and five new ``BUFx2`` hold buffers. Try 1's short (``eco_hold_4`` against the held ``net5222`` on M2) released ``net5222``; try 2's check found E3's four corner markers, and try 3 routed round them.

.. list-table:: The stage's own extraction (SPEF for each corner)
   :header-rows: 1

   * - Figure
     - R8 detailed route
     - E4
   * - Setup WNS at SS, func and bist (ps)
     - +25.1
     - +25.2
   * - Hold WNS at SS / TT / FF, func, shift and bist (ps)
     - +3.0 / +1.2 / -1.2
     - +6.8 / +3.0 / +3.4
   * - Slew and capacitance violations
     - 4 / 0
     - 0 / 0
   * - Clock nets with changed wires
     - n/a
     - 0 of 690

The sign-off run on this database is recorded below.

Sign-off on E4's database
-------------------------

The final stage then took ``7_eco.odb`` (``make gds ECO=1`` on R8's build folder, final stage at commit d5b5696), and a full sign-off run with its own ``--out`` (at commit 0ca5999, whose pending list is empty) printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 741 s
   PASS  routing      6 of 6 items passed, 778 s
   PASS  electrical   19 of 19 items passed, 309 s
   PASS  slack        54 of 54 items passed, 312 s
   SIGNOFF PASS ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +25.2 ps at SS (R8: +25.1), hold +1.8 ps at TT, +2.5 ps at FF and +5.8 ps at SS in every mode, port registers 45.9 ps from the mean (R8: 45.7), clock pin slew 34.2 ps, router violations 0, wire length 701,896 um, IR drop 1.87%, power 138.75 mW. The deck's ``drc`` check ran on 90 of the die's 450 windows, as in every run; the corner spacing at the routed nets is judged in full by the ``routing`` check, which reads every wire. The project's own checks were not run on this database. This database is not a release: its earlier stages are R8's, built before the global-route changes of runs H2 and S3.
