E3: a minimal ECO stage on run R7's detailed route
===================================================

Run R7's detailed route fails sign-off on hold at three scan hops into the ``skid_id_q`` registers (-18.2 ps at SS, -7.3 ps at FF) and on 66 slew pins at SS (collar inputs and a few long nets, worst 434 ps). The ECO stage of R7 repaired these, but it lost setup and moved the clock wires (run R7, section "The ECO stage"). This run rewrites the stage so that it changes only what fails and keeps every other wire, and runs it on a copy of R7's ``7_route.odb`` and ``7_route.spef`` at 6 threads.

Causes in R7's stage
--------------------

* The slew repair took a 20% margin on every net, so 129 buffers went onto nets that already passed, and its setup repair aimed at a 30 ps margin on paths that already met timing. In all 611 cells changed (174 new).
* New nets were timed on pin capacitance alone. ``wire16004`` (``BUFx2``) looked enough and drives 42.4 fF once routed (181 ps slew into the collar multiplexer).
* Every net lost its wires and was routed again, the clock nets among them. The port registers' offset from the mean rose from 46.3 to 67.6 ps at SS and setup fell from +16.9 to -58.6 ps.

The stage
---------

The stage now runs three OpenROAD sessions a round (``flow/eco.tcl`` drives them):

* Repair (``flow/eco_repair.tcl``) reads the routed database and its extraction for each corner. It lists the hold endpoints under 3 ps in the functional and shift constraints at SS and FF, and the nets over a slew or capacitance limit at SS, and repairs only those. A failing net's driver is sized up within its family and threshold until its worst pin is under 90% of the limit. A driver with no larger size (a scan flop, ``XOR2x2``) gets a ``BUFx4`` after it. Each hold endpoint gets a ``BUFx2`` before it, and a macro pin's buffer stands beside the net's driver. New and changed nets are timed on the placement estimate of ``load.tcl`` (``est::set_parasitics_src placement`` after the SPEF is read), and every other net keeps its extracted parasitics. New and resized cells are legalized with the rest locked, 6 um clear of every macro and with two free sites on each side.
* Routing (``flow/eco_route.tcl``) reads the patched design from DEF into a scratch session. Every net outside the ECO becomes special, with its wires as special wiring, so the router can neither move nor rip it up. Only the changed nets are routed, globally and then in detail. Nets named in violations that remain after ten iterations are released from their held wiring and routed once more, except clock, rule and supply nets.
* Splice (``flow/eco_splice.tcl``) copies the routed nets' wires into the patched database, opcode by opcode, writes ``7_eco.odb``, and compares each clock net's wire with the detailed route's (every layer, point, via and patch). It then extracts, writes ``7_eco.spef``, and times the functional and shift modes at SS and FF.

Repair and routing run again at most twice while anything fails.

Results
-------

Repair of round 1 (``logs/eco_repair_1.stdout``):

.. code-block:: text

   ECO: 10 hold endpoints under 3.0 ps, 11 nets over a slew or capacitance limit
   ECO: _86293_ INVx3_ASAP7_75t_L -> INVx6_ASAP7_75t_L, worst pin at 0.86 of its limit
   ECO: place8472 BUFx3_ASAP7_75t_L -> BUFx10_ASAP7_75t_L, worst pin at 0.89 of its limit
   ECO: _09997_ buffered after u_core.u_host_read.beat_data_q\[237\]$_DFF_P_, worst pin at 0.20 of its limit
   ECO: hold pass 1, 0 endpoints left under 3.0 ps
   ECO: 32 cells changed (12 new), 45 nets to route

The ten hold endpoints are the three scan hops, ``entry[2][20]``, two ``sampled_word`` inputs in shift mode and four macro address pins at FF (``u_upper_tag_ram_2`` ``addr_in[2]`` at -0.5 ps). Legalization moved the 21 new and resized cells by 79.6 um in all, 22.8 um at most.

Routing of round 1 read the patched design from DEF and held 65,125 nets as special wiring, and the global route of the 45 nets had no overflow. The first detailed route went from 540 violations after its first iteration to 75, 50, 18, 18 and 7, and then stayed at 6 from the seventh iteration on, with a peak of 19.3 GB. Its "stubborn tiles" iterations are slow (3 min 14 s for the fifth), so we stopped it in the sixteenth. That try left no violation report, so the 6 were not located. The stage now ends the first route at its tenth iteration, releases the held signal nets that the remaining violations name, and routes once more.

The held-wire route was checked on a small case first. Three nets of R7's final DEF (``_00620_``, ``net7495`` and ``beat_data_q[60]``) lost their wires while the other 65,155 nets were held (52 s), and the router reached 0 violations after four iterations (2 min 47 s, 5.1 GB). Spliced into R7's ``7_route.odb``, the three nets changed no clock net's wire (690 compared). The same comparison reported ``clock_core_north`` as changed when one point of its wire was moved by one database unit.

.. list-table:: Figures of the stage's own timing (SPEF read for each corner; func unless marked)
   :header-rows: 1

   * - Figure
     - R7 detailed route
     - R7 ECO stage
     - E3 repair, before routing
     - E3 after routing
   * - Setup WNS at SS (ps)
     - +16.9
     - -58.6
     - +16.9
     - not routed
   * - Hold WNS at SS, func and shift (ps)
     - -18.2, -18.2
     - +12.1, not timed
     - +3.6, +3.6
     - not routed
   * - Hold WNS at FF, func and shift (ps)
     - -7.3, -7.3
     - -9.8, not timed
     - +3.5, +3.5
     - not routed
   * - Slew / capacitance violations at SS
     - 66 / 0
     - 57 / 0
     - 0 / 0
     - not routed
   * - Cells changed (new)
     - none
     - 611 (174)
     - 32 (12)
     - 32 (12)
   * - Nets routed again
     - none
     - 65,114
     - 45
     - 45 plus any released
   * - Clock nets with changed wires
     - none
     - not compared (port offset 46.3 to 67.6 ps)
     - none
     - not measured
   * - Router violations
     - 0
     - 0
     - not routed
     - 6 after 16 iterations of the first try
   * - Runtime
     - none
     - about 60 min at 8 threads
     - 7 min 49 s
     - not finished

The repair column times new and changed nets on the placement estimate, so it is optimistic for those 45 nets. Its setup figure is unchanged at +16.9 ps. In a trial before the stage, the worst scan hop kept 812 ps of setup room at SS with its buffer.

Not done or not checked
-----------------------

* The routed result. The second try (release of the nets named in the remaining violations) was started on round 1's patched design by hand, with routing and splice as separate sessions. It held its nets and routed them globally, then waited from 11:33 to 12:07 for 24 GB of free memory before its detailed route, while the machine had only 15 to 19 GB free, and was stopped there. The release step, the splice, the clock comparison on the routed database, extraction and timing after routing were therefore not run, and neither were a second or third round or the stage as one ``make eco`` run.
* The 6 violations of the first try were not located, since the router writes its report only at its end.
* Sign-off was not run. The bist mode was not timed by the stage.
* Held clock wires lose their rule inside the scratch session, so a new wire may come within the layer's normal spacing of a clock trunk instead of the rule's double spacing. This was not checked.

On run R8's route
-----------------

Before R8 the stage gained threshold swaps ahead of resizing and buffering (a failing net's driver to SLVT, a hold path's buffers one flavour slower), and a second route session for the held nets that a remaining violation names, since routing them again inside the first session stopped with ``DRT-0218``. On R8's detailed route the stage changed 13 cells (5 new), routed 12 nets, and ended with 0 router violations, 0 of 690 clock nets changed, setup +25.2 ps at SS and hold +3.0 ps at SS and FF with no slew or capacitance violation on its own extraction (run R8). Sign-off on that database then failed its routing and drc checks on 4 and 2 corner-to-corner spacing errors between the routed nets and held wires, which the scratch session's router does not check against special wiring, so the final stage still takes the detailed route (``ECO ?= 0``). The stage has still not been run to its end on R7's route.
