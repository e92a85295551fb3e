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

The ten hold endpoints are the three scan hops and ``entry[2][20]``, ``skid_id_q[0][0]``, two ``sampled_word`` inputs in shift mode, and four macro address pins at FF (``u_upper_tag_ram_2`` ``addr_in[2]`` at -0.5 ps). Legalization moved the 21 new and resized cells by 79.6 um in all, 22.8 um at most.

RESULTS_TABLE

Not done or not checked
-----------------------

NOT_DONE
