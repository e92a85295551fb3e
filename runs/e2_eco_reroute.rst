E2: why the ECO stage's route left violations, and a full reroute
==================================================================

Run E1 left 36 router violations after the ECO stage's incremental detailed route of R4's database, and the stage stayed off. This run reads E1's violations, tries two fixes on R6's routed database at 6 threads, and changes the stage.

Causes
------

E1's violations fall into three groups:

* Macro edges. 15 of the 36 lie in the 9 um band between the context pair (top at 94.32 um) and the walk-cache row (bottom at 103.49 um), which also carries the row channels' pin escapes. The halo is 1 um and rows start 1.26 um from a macro, so the repair's new buffers were legalized there (``load_slew17190`` mid-band, ``load_slew17206`` at the macro's corner, others 1.12 um from its west edge).
* Abutment. About 9 are M2 shorts within 0.1 to 0.4 um of a new or resized cell's origin, against an untouched neighbour's net.
* Threshold swaps. 16 of E1's 25 master changes only swapped the threshold flavour, whose LEF cells differ only in implant layers, yet the stage routed all their nets again. ``place7177`` (``BUFx5`` L to SL) rerouted a 30-sink net in the 5.4 um strip under ``u_cbuf_ram_0`` and made 3 violations.

Trials on R6's route
--------------------

The first trial kept cells whose pin and layer layout did not change locked with their wires, blocked 5 um round every macro and channel blockage during the ECO's legalization, and padded moved cells by 2 sites. Its 42 new cells all stood at least 5.01 um from a macro or channel, and 84 nets were routed again (E1: 156). The route still stopped at 232 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1487.
   [INFO DRT-0199]   Number of violations = 479.
   ...
   [INFO DRT-0199]   Number of violations = 232.   (iterations 17 to 64)

200 of them lay on clock nets with the non-default rule (``clock_delay_*``, ``clknet_0_*``, ``clock_core_north``) that the ECO never touched: the router had rerouted them anyway (``clock_core_north`` went from 223 to 245 wire segments). The other 32 were on the ECO's nets, 11 of them M2 shorts at new cells despite the padding.

A second session took up the wires of every net named in a violation and of every cell within 1 um of one (2,235 nets) and routed again: 7,967, 526, 288, 31 and then 0 violations. The two sessions took 1 h 20 min and 46 min, with a peak of 29.6 GB.

.. list-table:: R6's route through the trial (the stage's own figures, SPEF read for each corner)
   :header-rows: 1

   * - Figure
     - R6
     - Repair's own view
     - First route (232 violations)
     - After the second route
   * - Setup WNS / TNS at SS (ps)
     - -59.0 / -2,685.9
     - +0.6 / 0
     - -64.7 / -3,590.2
     - -65.3 / -3,598.9
   * - Hold at FF (ps)
     - -1.9
     - +5.0
     - +4.8
     - +2.9
   * - Slew violations
     - 95
     - 4
     - 3
     - 3
   * - Router violations
     - 0
     - not routed
     - 232
     - 0

The repair's changes were 38 buffers in 36 nets, 5 resized cells, 2 pin swaps and 4 hold buffers. Setup got worse because the only change on the worst path (``data_beat_q`` to ``join_on_lower[56]``) was a pin swap on ``_54002_``, which the repair valued at +60 ps on its own estimate of the changed nets. Routed, the path lost 6 ps and ``_54002_/C`` went over the slew limit (350.6 ps).

The change
----------

The router moves wires that the ECO did not touch, clock nets with a rule among them, and each detailed route here reads every guide and runs a full first iteration anyway (36 to 42 minutes). So the stage now takes up the wires of every net after the repair, routes them globally with the route stage's 25% reserve, and runs one full detailed route, as the route stage does on a clean database. The repair also no longer swaps pins, repairs slew with a 20% margin on the extracted parasitics (run S1), and keeps setup and hold margins of 30 and 8 ps for what the reroute takes. The two-session trial above is kept only as this record. Run R7 is the first to run the new stage: its route ends with no violation, but setup at SS fell from +16.9 to -58.6 ps, so the final stage still takes the detailed route (``ECO ?= 0``).
