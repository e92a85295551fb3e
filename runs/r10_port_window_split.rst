R10: port registers held by the tree stage, the macro setup uncertainty kept
============================================================================

Run R10 takes the frozen RTL from a clean build folder (``/var/cache`` link, empty at the start) through the tree stage's port-register trim and clock net split (run K2) and the global-route stage's corrected macro setup uncertainty (run X1), at 8 threads. Synthesis to placement ran at commit a84e4e1, the tree stage and global route at fc63c9c; the placement scripts are the same at both, and the content stamps show it. Four earlier attempts in the same folder were stopped or failed and are listed under Attempts.

Tree stage
----------

.. code-block:: text

   CTS: clock net clknet_5_21_0_clock_core_east split, 3 loads over 280 ps (worst 323.4) moved to clkbuf_5_21_0_clock_core_east_split at (268.5, 3.0) um
   CTS: port register u_core.u_host_read.beat_data_q[252]$_DFF_P_/CLK (ss +32.6 ps, ff +31.5 ps) moved from clkbuf_leaf_302_clock_core_east to clkbuf_leaf_311_clock_core_east, 22.1 um away
   CTS: port register u_core.u_host_read.beat_data_q[253]$_DFF_P_/CLK (ss +32.6 ps, ff +31.5 ps) moved from clkbuf_leaf_302_clock_core_east to clkbuf_leaf_311_clock_core_east, 22.8 um away
   CTS: trim pass 0, 2 port registers moved to another leaf
   CTS: trim pass 1, 4 port registers moved to another leaf     (u_host_read.queue_tail_q[0,1,2,5], +31.8 ps)
   CTS: trim pass 2, 0 port registers moved to another leaf
   PTW: tree stage, global route, clk_core port registers at ss from -32.0 ps to +20.7 ps
   PTW: tree stage, global route, clk_core port registers at ff from -18.1 ps to +16.7 ps

The split took the three far leaves of ``clknet_5_21_0_clock_core_east`` (323.4 ps on this tree's route, 348 ps on the first attempt's global route) onto a copy of their driver. The trim then moved the two beat registers under the completion-buffer pair and, on the next route, four queue-tail registers at +31.8 ps; its third pass moved nothing.

Global route
------------

.. code-block:: text

   PTW: hold margin 18 ps on 24 macro clock pins, 17 ps on the miss inputs
   [INFO RSZ-0032] Inserted 350 hold buffers.
   [INFO RSZ-0032] Inserted 178 hold buffers.
   PTW: after incremental route 1, 3 slew and capacitance violations, setup -0.6 ps
   PTW: after incremental route 2, 3 slew and capacitance violations, setup 31.5 ps
   PTW: after incremental route 3, 0 slew and capacitance violations, setup 31.5 ps
   worst slack max 31.5
   worst slack min 12.0
   PTW: global route, clk_core port registers at ss from -31.0 ps to +20.0 ps
   PTW: global route, clk_core port registers at tt from -22.2 ps to +16.9 ps
   PTW: global route, clk_core port registers at ff from -17.3 ps to +16.9 ps

.. list-table:: Clock on the global route, SS (ps)
   :header-rows: 1

   * - Figure
     - R9
     - R10
   * - Port registers, earliest and latest from the mean
     - -33.7 / +51.3
     - -31.0 / +20.0
   * - All ``clk_core`` registers, spread
     - 113.5
     - 67.5
   * - Latest register (``u_host_read.capture_1_q``)
     - 458.7 (+79.2)
     - 417.7 (+35.8)
   * - Clock leaf inputs over the slew limit
     - 0
     - 0

With the macro pins' setup uncertainty kept (run X1), the first incremental route read setup at -0.6 ps and the second round repaired it to +31.5 ps.

Detailed route and extraction
-----------------------------

The detailed route ended with no violation in 47 minutes (27.8 GB). ``scripts/clock_report_db.tcl`` on ``7_route.odb`` with ``7_route.spef``, before the ECO stage, SS and FF in one session:

.. list-table:: Clock on the extracted route before the ECO stage (ps)
   :header-rows: 1

   * - Figure
     - R9 (final database)
     - R10
   * - Port registers, largest offset from the mean, SS
     - 54.0
     - 35.6 (-30.9 to +35.6)
   * - Port registers, largest offset from the mean, FF
     - 46.5
     - 17.5
   * - All ``clk_core`` registers, spread at SS
     - 123.8
     - 73.8
   * - ``clk_ctrl`` port registers, largest offset at SS
     - 5.1
     - 5.1

The port registers moved from the global route (+20.0 ps) to +35.6 ps at SS, 15.6 ps, inside the 20 ps that the window leaves, and the margin to sign-off's 50 ps is 14.4 ps. Sign-off has not read this route.

Setup on the macro address paths, by ``scripts/path_compare.tcl`` (run X1) on the global-route database and ``7_route.spef``, SS:

.. list-table:: Worst macro address endpoints, estimate with the 30 ps uncertainty against extraction (ps)
   :header-rows: 1

   * - Endpoint
     - Estimate
     - Extracted
     - Data wires
     - Launch / capture clock
   * - ``u_upper_data_ram_0`` ``addr_in[7]`` from ``state[7]``
     - +38.4
     - -6.6
     - -34.5
     - +33.4 / -36.3
   * - ``u_upper_data_ram_1`` ``addr_in[7]`` from ``state[7]``
     - +34.5
     - -4.6
     - -33.8
     - +33.4 / -32.7
   * - ``u_upper_data_ram_1`` ``addr_in[3]`` from ``u_skid.count[0]``
     - +33.9
     - +1.1
     - -29.5
     - +35.3 / -32.7

The global-route stage now sees these paths with their uncertainty, but extraction still takes 39 to 45 ps from the two worst, most of it in the data wires (R9: 14.4 ps on the same path). The cause of the larger wire loss was not traced in this round. The ECO stage's threshold swaps are the mend.

ECO stage
---------

``make eco`` at fc63c9c, 8 threads, 32 minutes: before it the extraction read setup -6.6 ps at SS (the two address pins above) and hold +2.0 ps at FF, +6.3 at TT and +10.3 at SS in every mode.

.. code-block:: text

   round 1 try 1: 0 router violations, 0 markers and 0 rule spacing violations on the spliced database, 0 keep-outs
   round 1: 9 cells changed, 2 nets routed and 0 released, 0 clock nets with changed wires
   result: passed
   func ss max wns 20.6 tns 0.0
   func ss min wns 10.3 tns 0.0
   func tt min wns 6.3 tns 0.0
   func ff min wns 3.1 tns 0.0

Setup after the ECO stage is +20.6 ps at SS (R9: +22.4), and hold +3.1 ps at FF, +6.3 at TT and +10.3 at SS, the same in shift and bist mode.

The final stage (``make final``) then read the port registers at 35.6 ps from the mean at SS and 18.5 ps at FF on the ECO stage's extraction (``reports/clock_report.txt``), and ``make check-targets`` passed (4 passed, 0 failed). GDS, hand-off views and sign-off were not run.

Attempts
--------

* At a84e4e1 the tree stage read the port registers on a global route before its timing repair, found all inside (-35.6 to +24.0 ps) and moved none; R9's tree database, routed after repair, read +51.3 ps. Stopped in the tree stage.
* At e4359e9 (trim after repair) the tree stage moved the two beat registers (+44.4 ps), and global route ended at setup +30.7 ps with three clock leaf inputs at 348 ps of slew (above). Its detailed route was stopped after a few minutes.
* At b876f11 the split ran inside the global-route stage, whose ``repair_design`` stopped with EST-0104.
* At 1338df6 the tree stage split the net and trimmed once, and stopped on its own window check (+31.8 ps on ``u_host_read.queue_tail_q[0]``).

Known weaknesses
----------------

* The split brought the capture registers under the completion-buffer pair nearer the mean (the latest register +42.2 ps from it extracted, against +90.3 ps on R9), after the macro clock buffers had been set for their old arrivals. The clock report reads ``u_cbuf_ram_0`` ``clk`` 11.4 ps after the latest of its registers at SS and 11.5 ps at FF on the extracted route. ``make check-targets`` on the final database passes (4 of 4, macro clock pins within their registers' arrivals at SS and FF), so the two scripts disagree on this pin; the cause was not read. The macro clock delay step should still run after the split.
* R10 did not reach GDS, hand-off or sign-off in this round, so no figure in the README's table comes from it, and the project's other own checks were not run on it.
* The window's margin comes from two runs (R8 and R9) of one floorplan.
