R11: the four RTL repairs laid out from a clean build
=====================================================

Run R11 lays out the RTL of commit 42be8aa (run B7: the settings record, held ``bist_start`` edges, stray beats kept through a walk clear, and ``bist_done`` and ``bist_fail`` from ``clk_ctrl`` flops with a 1.0 ns output budget) from an empty build folder, at 8 threads. Synthesis to placement ran at 7f7704b, the tree stage at 666e9bd, and global route and every later stage at 0dee5d1; the placement scripts are the same at all three, and the tree stage's at 666e9bd and 0dee5d1, as the content stamps show. Four attempts at the tree and global-route stages failed or were stopped on the way and are listed under Attempts.

Synthesis gave 55,878 cells (R10: 55,637).

Tree stage
----------

.. code-block:: text

   CTS: 5 reset gate path nets kept from repair, 4 branch buffers
   CTS: 0 clock nets split
   CTS: trim pass 0, 0 port registers moved to another leaf
   PTW: tree stage, global route, clk_ctrl port registers at ss from -22.8 ps (u_regs.ctx_base_lo[6]) to +39.4 ps (u_regs.ctx_base_lo[21])
   PTW: tree stage, global route, clk_core port registers at ss from -36.0 ps (u_core.u_walk_engine.range_pending[23]) to +18.1 ps (u_core.u_intake.sampled_word[15])
   worst slack max 39.2
   worst slack min 14.9

The ``clk_ctrl`` registers now reach two ``clk_ctrl`` flops beside the BIST pins, and the tree's sink region runs from x 1.3 to 208.4 um. Four of its 16 leaves (``clkbuf_4_8`` to ``clkbuf_4_11__f_clk_ctrl``) read +23 to +41 ps from the clock's mean, which is inside ``clk_ctrl``'s 100 ps limit (5% of 2 ns) but was outside the window that the tree stage applied to both clocks until commit 666e9bd.

Global route
------------

.. code-block:: text

   PTW: hold margin 18 ps on 24 macro clock pins, 17 ps on the miss inputs
   [INFO RSZ-0032] Inserted 9 hold buffers.
   PTW: hold margin 40 ps on 67 scan hops between clock branches or from a port
   [INFO RSZ-0032] Inserted 5 hold buffers.
   PTW: after incremental route 1, 4 slew and capacitance violations, setup -21.8 ps
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   PTW: after incremental route 2, 0 slew and capacitance violations, setup 30.8 ps
   PTW: trim pass 0, 5 port registers outside their window
   PTW: port register u_core.u_host_read.beat_data_q[254] (ss +41.1 ps, tt +38.7 ps, ff +37.0 ps) moved from clkbuf_leaf_301_clock_core_east to clkbuf_leaf_314_clock_core_east, 32.2 um away
   PTW: trim pass 0, 5 port registers moved to another leaf
   PTW: hold repair after the trim not run: EST-0104
   PTW: trim pass 1, 0 port registers outside their window
   PTW: global route, clk_core port registers at ss from -34.0 ps to +16.3 ps (u_core.u_host_read.beat_data_q[253])
   PTW: global route, clk_core port registers at ff from -21.1 ps to +21.1 ps
   PTW: global route, clk_ctrl port registers at ss from -22.6 ps to +41.5 ps (u_regs.ctx_base_lo[21])
   worst slack max 30.8
   worst slack min 4.9

The five beat registers of ``clkbuf_leaf_301_clock_core_east``, in the band under the completion-buffer pair, read at most +18.1 ps on the tree stage's route and +41.1 ps on this stage's, from its first route on (a trial on the tree database read the same before any repair). The stage's trim moved them to three leaves 5.5 to 32.2 um away (``beat_data_q[246]`` and ``[251]`` to ``clkbuf_leaf_303``, ``[252]`` and ``[253]`` to ``clkbuf_leaf_313``, ``[254]`` to ``clkbuf_leaf_314``). The hold repair after the move was refused by the estimator (EST-0104), so the moved registers' paths are left to the ECO stage; hold on the stage's estimate still read +4.9 ps.

Only 22 hold buffers were added at this stage, against 536 on R10.

Detailed route and extraction
-----------------------------

The detailed route ended with no violation in 70 minutes (peak 28.0 GB, 25,061 violations after the first pass, 719,671 um of wire); the project's CI ran beside its first two passes, which took 19 and 24 minutes. The ECO stage's first session read the extracted route before any change:

.. code-block:: text

   func ss max wns -19.0 tns -112.4
   func ss min wns 6.6 tns 0.0
   func tt min wns 4.7 tns 0.0
   func ff min wns -3.0 tns -3.0
   ptw_shift ff min wns 1.8
   ECO: 3 hold endpoints under 3.0 ps, 1 nets over a slew or capacitance limit, 79 setup endpoints under 20.0 ps at SS
   ECO: hold u_core.u_lookup.u_upper_tag_ram_0.u_misr.check_odd$_DFF_P_/SI            -3.0 ps
   ECO: no swap gains on the path to u_core.u_lookup.u_upper_data_ram_1.g_macro.u_macro/addr_in[7]
   ECO: 27 setup swaps, setup -19.0 to 9.6 ps at SS, 38 endpoints left under 20 ps

The five moved beat registers, whose hold the global-route stage could not repair after the move, show no hold miss on the extracted route.

ECO stage
---------

``make eco`` at 0dee5d1, 8 threads, 31 minutes. Its repair changed 35 cells (4 new: three hold buffers and one slew buffer on ``net8766``, whose driver ``place8766`` was also taken from BUFx10 to BUFx24 SLVT) and left 9 nets to route, but the route did not close:

.. code-block:: text

   round 1 try 1: 0 router violations, 4 markers and 0 rule spacing violations on the spliced database, 4 keep-outs
   round 1 try 2: 4 router violations, 1 nets released
   round 1 try 3: 3 router violations, 0 nets released
   result: route violations left in round 1

The four markers lie at the south edge (x 222.7 to 232.1 um, y 1.2 to 3.6 um), just east of the hub's pins, where the ECO's nets meet the held wiring. The stage stopped, so the final stage took the detailed route (``make signoff ECO=0``), with its setup, hold and slew misses listed in signoff/pending. A second ECO session, started by ``make integration-figures`` without ``ECO=0`` while sign-off ran, was stopped after 15 minutes; it rewrote the ECO stage's logs and reports but no database that the final stage or sign-off read (``final.odb`` and ``final.gds`` kept their times). Where the route is blocked, and whether the upsized BUFx24 is the cause, was not read in this round.

Final stage and sign-off
------------------------

The final stage's extracted clock report (``reports/clock_report.txt``), ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R10
     - R11
   * - ``clk_core`` port registers, largest offset from the mean, SS
     - 54.0
     - 35.6
     - 31.9
   * - ``clk_core`` port registers, largest offset from the mean, FF
     - 46.5
     - 18.5
     - 20.7
   * - ``clk_ctrl`` port registers, largest offset from the mean, SS
     - 5.1
     - 5.1
     - 35.3
   * - All ``clk_core`` registers, spread at SS
     - 123.8
     - 73.8
     - 114.2

The ``clk_core`` port registers moved from +16.3 ps at global route to +31.9 ps extracted, 15.6 ps of the 20 ps that the window leaves, and 18.1 ps remain to the 50 ps limit.

``make signoff ECO=0 SIGNOFF_ARGS=--record`` at 0dee5d1, with ``ptw:slack`` on the pending list:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 265 s
         fail slew/func/SS: 31 pins over; worst _65049_/A2 0.3459 ns (at most 0.32), _65046_/B 0.3459 ns (at most 0.32)
   OPEN  slack        50 of 54 items passed, 277 s
         fail setup/func/SS: -0.018952 ns (at least 0), u_core.u_core_cmd.state[3]$_DFF_P_/QN to u_core.u_walk_table.join_on_region[54]$_SDFF_PP0_/D; 13 of 23459 endpoints miss, by 0.1124 ns in all
         fail hold/func/FF: -0.002972 ns (at least 0), scan_lockup_0/Q to u_core.u_lookup.u_upper_tag_ram_0.u_misr.check_odd$_DFF_P_/SI; 1 of 23459 endpoints miss
   FAIL  clocks       21 of 24 items passed, 882 s
         fail slew/func/TT: 93.878 ps (at most 60), u_regs.s_axil_rdata[17]$_DFFE_PP_/CLK; 31 of 10723 pins over
   PASS  gatesim      24 of 24 items passed, 922 s
   PASS  drc          3 of 3 items passed, 978 s
   SIGNOFF FAIL ptw (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port-register items of the clocks check pass; its three misses are clock pin slew, one item for each mode. ``clk_ctrl``'s builder placed no leaf buffers (177 sinks over a region 207 um wide, ``Leaf buffers 0`` in the tree stage's log), and the worst pin is on a ``clk_ctrl`` register, but the 31 pins were not read one by one. IR drop 1.87%, power 138.8 mW, DRC, LVS, the gate-level runs and the mutants pass. The project's own checks pass (scan shift, reset-x with 30,507 checks, BIST by pin and by register with 5,383 cycles in ``BIST_CYCLES``, collar, targets). The clock and slew items were added to signoff/pending after the run, so the recorded verdict is FAIL; no second sign-off run was made.

Known weaknesses
----------------

* The ECO stage's route did not close, and the cause of its markers at the south edge was not traced.
* Clock pin slew is new in R11 and its cause is a hypothesis (the ``clk_ctrl`` tree without leaf buffers).
* The window's margin comes from runs R8 and R9; R11's ``clk_core`` port registers used 15.6 ps of its 20.
* R11 is not a release, and ``signoff run --release`` was not run.

Attempts
--------

* At 7f7704b the tree stage's timing repair swapped the inputs of ``m_axi_rready``'s AND2, whose reset input is on a net kept from repair, and stopped with ODB-0372. Commit b4e95a7 keeps the gates of ``miss_ready`` and ``m_axi_rready`` from repair too.
* At b4e95a7 the tree stage stopped on its window check with ``u_regs.ctx_base_lo[21]`` at +39.4 ps at SS (+32.1 at FF) on ``clk_ctrl``, against the -40 to +30 ps that it applied to both clocks.
* At 6aa2c7c the trim ran on ``clk_ctrl`` as well and moved 15 of its registers 112 to 120 um to one leaf. The run was stopped, and commit 666e9bd gives each clock its own window (``clk_ctrl`` -90 to +80 ps, inside its 100 ps limit) and keeps the trim for registers outside it.
* At 666e9bd the global-route stage stopped on its window check with the five beat registers at +41.1 ps. A trim inside the stage's repair rounds (6c6f7c0) stopped the next repair with EST-0104 in a trial on the tree database, so that run was stopped before its rounds, and commit c037218 trims after them.
