Wickerel-PTW integration notes
==============================

Wickerel-PTW is a flat hard block that sits on the north side of the translation hub, with its south edge abutting the hub. It has one supply, two related clocks, two synchronous resets, and test pins that the chip test controller drives from the north. What each port carries and when is specified in *Wickerel-PTW interface*; how the block is built is in *Wickerel-PTW implementation plan*. This note gives what the chip needs to place, connect, clock, reset, power and test the block.

Run R12 passes sign-off in all three modes (``SIGNOFF PASS``). Release 1.0 was built by run R4 on the frozen outline, release 1.1 by run R7, and release 1.2 by run R8. Every figure below comes from run R12, which builds the current RTL (the settings record, held ``bist_start`` edges and the BIST result pins on ``clk_ctrl``) and whose hand-off views are written one for each mode and corner (see `Hand-off views`_). R12 is not a release: the release run of the sign-off command was not made on it. `What is not signed off`_ lists what the block's sign-off does not cover.

The outline, pin, supply and port budget tables are generated from a build's final database and timing views by ``make integration-figures RUN=...``, here from run R12.

Outline and placement
---------------------

The outline is frozen at a die of 291.06 x 146.61 um, with the core 1.08 um inside it on every side.

.. include:: layout_figures.inc
   :start-after: .. begin outline
   :end-before: .. end outline

The block is placed unrotated and unmirrored (R0), with the origin of its abstract at the lower-left corner of the die. Its south edge abuts the north edge of the hub. A mirrored placement would reverse the south pins, whose order is fixed by the hub, so it is not allowed.

Each south pin is a stub on the die edge. The hub's matching pin must lie at the same x, on the same layer, so that the two meet at the shared edge. The pin order file gives every x.

The abstract obstructs M1 to M9 over the block, so no chip wiring crosses it. The obstructions stop short of the east edge, where the block has no shapes on any layer.

Pins
----

The pins are placed on three edges:

* South: ``miss_*``, ``rsp_*``, ``m_axi_ar*`` and ``m_axi_r*``, within the middle half of the edge.
* West: ``clk_core``, ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n`` and ``s_axil_*``.
* North: ``scan_*`` and ``bist_*``.
* East: none.

``VDD`` and ``VSS`` are M9 pins over the full height of the block (see Supply).

.. include:: layout_figures.inc
   :start-after: .. begin pins
   :end-before: .. end pins

The south pins are in the hub's order from west to east, each bus from bit 0 at its west end. The west pins run from ``clk_core``, ``clk_ctrl``, ``rst_core_n`` and ``rst_ctrl_n`` at the south end, in the band under the block's context macros, through the read half of the register port to the write half in the north. An M5 pin is 0.024 x 0.192 um and an M7 pin 0.032 x 0.256 um, and an M4 or M6 pin on the west edge is the same shape turned. The hand-off pin order file (``ptw_pins.txt``) lists every signal pin with its edge, layer and centre.

Supply
------

The block has one supply (``VDD``, timed at 0.63 V at SS and 0.77 V at FF) and ground (``VSS``), with no switch, retention or second domain. Both are pins on the block's own M9 straps, which run the full height of the die. The chip grid connects to these straps and must not route its own M8 or M9 over the block.

.. include:: layout_figures.inc
   :start-after: .. begin supply
   :end-before: .. end supply

The block takes the whole 3% static IR-drop limit of the specification (18.9 mV per rail) inside its own grid, measured from its M9 pins with ideal supplies there. Run R12 measured 1.87% (13.1 mV), within the limit. The drop of the chip grid up to those pins adds to it, so the chip must hold that drop within its own share of the chip's limit. No share for the chip grid is set in this block's specification.

Run R12 drew 138.8 mW on the workload of the testbench, about 220 mA, of which the macros' share is an estimate from their views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - In shift mode
     - Drives
   * - ``clk_core``
     - 1.0 GHz
     - 100 MHz
     - Walker, hub and host ports, BIST controller
   * - ``clk_ctrl``
     - 500 MHz
     - 100 MHz
     - Register port and BIST pins

``clk_ctrl`` is divided 2:1 from ``clk_core`` at the clock generator, with every rising edge of ``clk_ctrl`` on a rising edge of ``clk_core``. The block has no synchronizer. Every path between the two clocks is timed from one edge to the next, at 1 ns, so the chip must deliver the two clocks edge-aligned at the block's pins. Skew between the two pins is not in the block's budget. In shift mode both clocks run at 10 ns and must be aligned in the same way, because the two chains that hold the ``clk_ctrl`` flops cross to ``clk_core`` through a lockup latch.

Inside the block both trees are balanced to about the same mean register arrival. The port budgets below count from that mean, so the hub's registers on these ports must be clocked at the block's mean register arrival. The Liberty views give each clock's register arrival as ``min_clock_tree_path`` and ``max_clock_tree_path`` on its pin, and the hand-off files ``ptw_MODE_CORNER_clocks.txt`` give the mean, which the chip's clock tree balances the hub's port registers against. The arrivals count from an ideal edge at the clock pin, without a driver.

.. include:: port_budgets.inc
   :start-after: .. begin clocks
   :end-before: .. end clocks

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Input budget
   * - ``rst_core_n``
     - ``clk_core``
     - 4 ``clk_core`` cycles (4 ns)
     - 250 ps
   * - ``rst_ctrl_n``
     - ``clk_ctrl``
     - 2 ``clk_ctrl`` cycles (4 ns)
     - 500 ps

Both resets are active low and synchronous to their own clock, and the block has no reset synchronizer, so the chip's reset controller must assert and release each one on its own clock. Either may be asserted alone or together with the other, at any time, and they may be released in either order.

* ``rst_core_n`` discards every miss that the block has accepted, without a response, so the hub must drop its outstanding tags when it resets the block. The host read port takes ``rst_core_n`` as its ``ARESETn``.
* After ``rst_core_n`` rises, ``miss_ready`` stays low for the 256-cycle init sweep and until the settings are loaded. If software has issued LOAD since the last ``rst_ctrl_n``, the block reloads the values that the registers hold by itself. After ``rst_ctrl_n`` software must write the settings and issue LOAD again.
* At power-up, software writes ``CTX_BASE_LO``, ``CTX_BASE_HI`` and ``AXI_ATTR`` and issues LOAD before the hub sends its first miss.
* ``rst_ctrl_n`` alone stops the register port and leaves the walker running.

The reset inputs also hold ``miss_ready``, ``m_axi_rready`` and the AXI4-Lite ready outputs low through one gate each, which gives the only paths from an input to an output in the block.

Hand-off views
--------------

``make handoff`` collects the views in ``build/flow/handoff/``. It checks the abstract against the final DEF (pins, layers, positions, obstructions and outline) and the pin order against the hub's order in *Wickerel-PTW interface* before it finishes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ptw.gds``
     - Layout. The SRAM macros are placed as cells without layout, because the kit's macro views have none, so the chip must merge their layout.
   * - ``ptw.v``
     - Final gate-level netlist, with scan chains and macros
   * - ``ptw.lef``
     - Abstract: pins, and obstructions on M1 to M9
   * - ``ptw_func_ss.lib``, ``ptw_func_ff.lib``
     - Timing views of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``ptw_shift_ss.lib``, ``ptw_shift_ff.lib``
     - Timing views of scan shift at SS and FF, with both clocks at 10 ns
   * - ``ptw_bist_ss.lib``, ``ptw_bist_ff.lib``
     - Timing views of the memory test at SS and FF
   * - ``ptw_MODE_CORNER_clocks.txt``
     - Mean register arrival of each clock in each view
   * - ``ptw_untimed_ports.txt``
     - Ports that the layout ties to a constant or leaves unread, which have no arc in any view
   * - ``ptw_ss.spef``, ``ptw_ff.spef``
     - Parasitics. The platform has one set of extraction rules, so both files hold the same extraction.
   * - ``ptw_func.sdc``, ``ptw_shift.sdc``, ``ptw_bist.sdc``
     - Constraints of each mode as read on the final layout, with each port budget referenced to a register near the clock's mean arrival
   * - ``ptw_pins.txt``
     - Pin order: south and north pins from west to east, west pins from south to north, each with its layer and centre

The block's timing target is setup at SS in all three modes and hold at SS and FF, with 5% OCV, 30 ps setup and 8 ps hold uncertainty. Each timing view is written in an openroad session of its own, with one mode's constraints and one corner loaded, on the final layout and its extraction. The chip times each mode with that mode's views. The views are written without the constraints' port driver, so each input has an ideal edge and the chip adds its own drivers. Their arcs start at the clock pins, so they include the insertion delay. The BIST constraints equal the functional ones at the ports, so in run R12 the ``bist`` views differ from the ``func`` views only in their library names.

Port budgets
------------

Each group of ports has the external delay of *Wickerel-PTW implementation plan*, section Port budgets, counted from the mean register arrival of its clock. The table sets that budget beside the timing views of the mode that times the group: the scan pins in shift, the BIST pins in bist and every other port in func.

* Left inside is the time from the launching to the capturing edge, less 30 ps and the external delay. From ``clk_core`` to ``clk_ctrl`` that is 1 ns.
* For an input, the view needs its setup constraint plus the mean register arrival. For an output, it needs its clock-to-output delay at 4 fF less the mean arrival.
* Hold slack is the mean arrival less the hold constraint and 8 ps for an input, and the clock-to-output delay less the mean arrival and 8 ps for an output, with 0 ps minimum external delay. A view carries one clock-to-output delay per corner, the late one, so the output hold figures are slightly optimistic. Hold at the output pins is also checked in the block's own timing.

Every port of a group must have its arcs at both corners, unless the layout ties it to a constant, leaves it unread, or the mode holds it by case analysis. Those ports are listed in the last table. The table script stops without writing a table if any other port lacks an arc. The figures below are from run R12.

.. include:: port_budgets.inc
   :end-before: .. begin clocks

Test
----

The chip test controller drives the north pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Mode
     - Use
   * - ``scan_en``, ``scan_mode``
     - shift
     - Both 1 to shift, both 0 in functional use and during BIST. Both are held by case analysis in every mode, so no view times them, and the netlist of run R12 does not read ``scan_mode``.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - shift
     - 16 chains of 669 and 670 flops, shifted at 100 MHz with both clocks at 10 ns, 6.7 us a load. Each pin has a 4 ns budget. ``scan_out`` is 0 while ``scan_en`` is 0.
   * - ``bist_start``
     - functional clocks
     - A rising edge sampled on ``clk_ctrl`` starts the memory test of all 22 macros, as a write of BIST to ``CMD`` does. The pin can be raised at any time. An edge that comes while a command runs is held, and the test starts once that command has finished, so no edge is lost unless ``rst_ctrl_n`` is asserted while it waits. Budget 1.0 ns on ``clk_ctrl``.
   * - ``bist_done``, ``bist_fail``
     - functional clocks
     - Both leave ``clk_ctrl`` flops. ``bist_done`` rises at the first ``clk_ctrl`` edge after the run ends, and ``bist_fail`` is valid whenever it is high. Budget 1.0 ns on ``clk_ctrl``, like the register port.

The test runs at 1.0 GHz and ends within 20,000 ``clk_core`` cycles of the command (5,391 from an idle block in the testbench). The per-macro fail map and signatures are read over the register port, as *Wickerel-PTW interface*, section Running the memory test, describes. No ATPG patterns are delivered.

Estimates
---------

The kit's SRAM views are typical-only, so every figure that involves a macro is an estimate: the block's setup and hold, the macro power (1.2 mW for each 256x32 macro and register file, 2.5 mW for each larger one), the workload power and the IR drop. The timing views are affected only through the block's internal timing, because every port is registered and no port path passes through a macro. The macros' layout is not in the GDS, so the block's DRC and LVS treat them by their abstracts.

What is not signed off
----------------------

* Sign-off passes on run R12 in all three modes: setup +18.8 ps at SS, hold +3.4 ps at FF, no pin over its slew or capacitance limit, clock pin slew 34.0 ps at TT (limit 60), IR drop, DRC, LVS and the gate-level runs. R12 is not a release.
* The port registers lie within 26.2 ps of the mean clock arrival of ``clk_core`` at SS (23.0 ps at FF) and within 31.0 ps of ``clk_ctrl``'s, on run R12's extracted route.
* The clock insertion delays that the hub sees are those of the views written from run R12's database: clk_core 312.8 ps and clk_ctrl 291.5 ps mean register arrival at SS from an ideal edge.
* The pin-order and abstract checks pass on run R12's database.
* Abutment with the hub, the chip grid's IR drop up to the block's pins and the skew between ``clk_core`` and ``clk_ctrl`` at the block's pins are not checked at block level.
