R12: R11's four sign-off misses mended in the flow
===================================================

Run R12 lays out the same RTL as run R11 (commit 42be8aa's repairs) with the flow mended where R11's four sign-off misses arose: setup at SS, hold at FF, slew at SS and clock pin slew at TT. Synthesis to placement are R11's (commit 7f7704b; the scripts up to placement are unchanged, and the content stamps kept their databases), the tree stage ran at 373b080, global and detailed route at 2adecf7, and the ECO stage, the final stage, sign-off and the own checks at 5dbc206, at 8 threads. A first global-route stage and a first ECO stage stopped and are listed under Attempts. The tree stage's script differs at 11498e8 and later from 373b080 in one comment only.

Causes read on R11
------------------

Each figure was read on R11's databases or sign-off parasitics in a scratch session.

* Clock pin slew (93.9 ps at TT on 31 pins). All 31 pins but two hang on four ``clk_ctrl`` leaves (``clkbuf_4_12`` to ``clkbuf_4_15__f_clk_ctrl``) that stood at (125, 34) um, while their 29 registers (27 of the ``s_axil_rdata`` flops and two scan lock-ups) stand round (203, 56) um: 75 to 100 um of leaf wire. The builder made ``clk_ctrl`` (177 registers, a sink region 207 um wide) an H-tree with no sink clusters (``Leaf buffers 0``); why it placed those buffers so far from the registers they clock was not read in its code. The other two pins were ``beat_data_q[252]`` and ``[253]`` (74.6 ps), which the global-route stage's trim had moved to ``clkbuf_leaf_313``, 28 um away, since the leaf 6 um away was full at 22 registers. R11's macro clock pins read up to 86.8 ps at TT; sign-off's clock pin count (10,723) leaves the 24 macro pins out.
* Slew at SS (31 pins, 345.9 ps). Every pin is on ``net8766``, a repair buffer's net (``place8766``, BUFx10) from ``u_walk_engine.d_word[0]`` to 55 gates under both completion-buffer macros, in the band under the pair. A global route of R11's global-route database read 248.2 ps there, inside the stage's 20% margin; extracted it read 345.9 ps, 1.39 times.
* ECO route (3 router violations). Of the four markers on the first try's spliced database, two lay by pins of ``net8766``'s gates (``_65364_``, ``_65407_``). The keep-outs put there blocked those pins' access, and the next two tries shorted against them (``srcs: obstruction: net:net8766``).
* Setup (-19.0 ps) and hold (-3.0 ps at FF): the ECO stage's swaps and hold buffers met both on R11 (+9.6 ps), so both stood only because its route did not close.

Mends
-----

* Tree stage (373b080): a builder buffer that clocks registers more than 10 um from its loads' centre is moved to that centre, out of any macro, and each buffer above a moved one follows by the same rule. On R11's tree database the rule moved only the 21 ``clk_ctrl`` buffers; on R12 it moved the same 21 and no ``clk_core`` buffer.
* Tree and global-route trims (373b080, 2adecf7): a port register is moved only to a leaf within 20 um, which clocks fewer than 24 registers in the tree stage and fewer than 26 in the global-route stage.
* Global-route stage (373b080, cb5e964): the nets into cells in the band under the completion-buffer pair are repaired once more with a 45% slew margin, and the slowest clock pins at SS are reported.
* ECO stage (5dbc206): a round of threshold swaps alone, which changes no pin, is spliced without a route (the first ECO run of R12 stopped on it; see Attempts).
* ECO check (373b080): a marker whose keep-out would stand within 200 nm of a routed net's pin releases the marker's held signal nets for the next try instead. On R11's spliced database the check now releases ``_09770_`` and ``net13158`` and keeps two keep-outs.

Tree stage
----------

.. code-block:: text

   CTS: 21 tree buffers moved to their loads' centre
   CTS: before balance, mean latency at SS (FF), ctrl 238.6 (140.7) ps (R11: 309.4 (195.2))
   CTS: delay stages ctrl 6 west 5 south 7 north 6 east 0
   CTS: trim pass 0, 0 port registers moved to another leaf
   PTW: tree stage, global route, clk_ctrl port registers at ss from -28.9 ps to +40.7 ps (u_regs.settings_programmed)
   PTW: tree stage, global route, clk_core port registers at ss from -30.9 ps to +17.2 ps
   worst slack max 37.6
   worst slack min 8.2

The four east leaves of ``clk_ctrl`` moved about 100 um to (203 to 206, 54 to 57) um, and the tree's mean latency before balancing fell by 70.8 ps at SS, so ``clk_ctrl`` took 6 delay stages (R11: 4) and the three small ``clk_core`` branches one fewer each. The stage's hold repair added 3,959 buffers (R11: 3,259).

Global route
------------

.. code-block:: text

   [INFO RSZ-0034] Found 21 slew violations.                      (the band nets at 45%)
   [INFO RSZ-0038] Inserted 33 buffers in 20 nets.
   [INFO RSZ-0032] Inserted 307 hold buffers.                     (macro clock pins and miss inputs)
   [INFO RSZ-0032] Inserted 200 hold buffers.                     (scan hops)
   PTW: after incremental route 1, 3 slew and capacitance violations, setup -40.7 ps
   PTW: after incremental route 2, 0 slew and capacitance violations, setup 30.6 ps
   PTW: trim pass 0, 5 port registers outside their window
   PTW: port register u_core.u_host_read.beat_data_q[254] (ss +32.0 ps, tt +30.5 ps, ff +29.5 ps) moved from clkbuf_leaf_301_clock_core_east to clkbuf_leaf_303_clock_core_east, 4.2 um away
   PTW: hold repair after the trim not run: EST-0104
   PTW: clock pin slew at SS, 16 of 10747 pins over 60 ps; slowest u_core.u_lookup.u_lower_data_ram_1.g_macro.u_macro/clk 104.2 ps
   PTW: global route, clk_core port registers at ss from -31.2 ps to +17.8 ps
   PTW: global route, clk_ctrl port registers at ss from -28.1 ps to +37.7 ps
   worst slack max 30.6
   worst slack min 7.8

The five beat registers of ``clkbuf_leaf_301`` again read about +32 ps from the ``clk_core`` mean, and all five went to ``clkbuf_leaf_303``, 4.2 to 7.0 um away. The slowest clock pins at SS on this estimate are macro pins.

Detailed route and extraction
-----------------------------

The detailed route ended with no violation in 59 minutes (peak 28.0 GB, 25,748 violations after the first pass, 715,362 um of wire). The ECO stage's first session read the extracted route before any change:

.. code-block:: text

   func ss max wns 2.6 tns 0.0
   func ss min wns 10.2 tns 0.0
   func tt min wns 6.1 tns 0.0
   func ff min wns 3.4 tns 0.0
   max slew violations 2
   ECO: 0 hold endpoints under 3.0 ps, 1 nets over a slew or capacitance limit, 44 setup endpoints under 20.0 ps at SS
   ECO: electrical u_core.u_host_read.beat_data_q[132]
   ECO: 20 setup swaps, setup 2.6 to 19.0 ps at SS, 4 endpoints left under 20 ps

Setup, hold and slew on the band net were met before any ECO: R11 read -19.0 ps, -3.0 ps and 31 pins on its extracted route. The one net over its slew limit, ``beat_data_q[132]``, runs from its driver ``_57702_`` (INVx1) at (196.8, 32.9) um to the two collar gates of bit 132 over the completion-buffer pair, outside the band; a threshold swap of the driver to SLVT took its worst pin to 0.88 of its limit on the ECO session's estimate.

ECO stage
---------

The stage's first run at 2adecf7 stopped: its repair changed 21 cells, all threshold swaps, and left no net to route, and the router stopped with DRT-0626 on an empty guide set. Commit 5dbc206 splices such a round without a route. ``make signoff SIGNOFF_ARGS=--record`` then ran the stage again from its start (26 minutes at 8 threads):

.. code-block:: text

   round 1: no net to route
   round 1: 21 cells changed, 0 nets routed and 0 released, 0 clock nets with changed wires
   result: passed
   func ss max wns 19.0 tns 0.0
   func ff min wns 3.4 tns 0.0
   max slew violations 0
   clock nets with changed wires 0 of 693

The ECO check's new release of held nets was not exercised, since no net was routed; it ran only on R11's spliced database in a scratch session (above).

Final stage and sign-off
------------------------

The final stage's extracted clock report (``reports/clock_report.txt``), ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - ``clk_core`` port registers, largest offset from the mean, SS
     - 31.9
     - 26.2
   * - ``clk_core`` port registers, largest offset from the mean, FF
     - 20.7
     - 18.7
   * - ``clk_ctrl`` port registers, largest offset from the mean, SS
     - 35.3
     - 31.0
   * - All ``clk_core`` registers, spread at SS
     - 114.2
     - 92.2

``make signoff SIGNOFF_ARGS=--record`` at 5dbc206, with signoff/pending emptied in the run's checkout (the three R11 rows; the commit that records R12 empties it too):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 324 s
   PASS  slack        54 of 54 items passed, 330 s
   PASS  gatesim      24 of 24 items passed, 828 s
   PASS  drc          3 of 3 items passed, 883 s
   PASS  mutants      2 of 2 items passed, 910 s
   PASS  clocks       24 of 24 items passed, 949 s
   SIGNOFF PASS ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off read setup +18.8 ps at SS (``m_axi_arready`` to ``u_host_read.ar_line_q[40]``) in func and bist, hold +3.4 ps at FF (``u_ctx_ram_1.test_even`` to its macro's ``wd_in[0]``), +5.9 ps at TT and +10.5 ps at SS, shift setup +4.70 ns; slew at most 299.2 ps at SS, 295.7 at TT and 314.0 at FF against 320, no pin over its capacitance limit; clock pin slew 34.0 ps at TT (``u_host_read.capture_1_q[218]``), 0 of 10,723 pins over; port skew 26.2 ps at SS on ``clk_core`` and 31.0 ps on ``clk_ctrl``. IR drop 1.87%, power 138.8 mW, 715,363 um of wire, DRC (90 of 450 windows, as the command runs it at this size), LVS, the gate-level runs and the mutants (29 of 30, and 20 of 20 in control) pass. The project's own checks pass: scan shift (16 chains, 11,744 bits), reset-x (30,507 checks), BIST by pin and by register (5,383 cycles in ``BIST_CYCLES``, fail map 0), collar (2,042 inputs at one level at most, 1,664 read-data outputs with no BIST gate) and targets (SLVT 1.52%, ``clk_ctrl`` +4.9 ps at SS and -18.9 ps at FF from ``clk_core``'s mean).

Known weaknesses
----------------

* Hold at FF has 3.4 ps in hand and setup at SS 18.8 ps; both rest on the SRAMs' typical-only views with a 10% derate.
* The tree stage's hold repair added 3,959 buffers and the global-route stage 511 (R11: 3,259 and 22). With ``clk_ctrl``'s tree 70.8 ps shorter, the balance gave it two more delay stages and the three small ``clk_core`` branches one fewer each; which paths took the extra buffers was not read.
* The ECO check's release of held nets by a routed pin was run only on R11's spliced database, not through a route.
* The global-route stage's estimate reads the macro clock pins at up to 104.2 ps at SS; sign-off's clock pin slew check covers only the register pins (R11's macro pins read up to 86.8 ps at TT), and the macro pins' slew against the 60 ps figure was not read on R12.
* Why the tree builder placed ``clk_ctrl``'s leaves far from their registers on R11 was not read in its code; the tree stage now moves them.
* R12 is not a release, and ``signoff run --release`` was not run.

Attempts
--------

* At cb5e964 the global-route stage stopped on its window check: ``beat_data_q[254]`` read +31.8 ps at SS, the leaf 5 um away was full at 24 after four beat registers moved there, and the next leaf with room was 26.7 um away, over the 20 um limit. Commit 2adecf7 lets the global-route stage's trim fill a leaf to 26.
* At 2adecf7 the ECO stage stopped with DRT-0626 on a round with no net to route (above); commit 5dbc206 splices it without a route.
