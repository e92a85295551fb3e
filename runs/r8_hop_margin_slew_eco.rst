R8: hop margin, slew margins and the minimal ECO
=================================================

Run R8 takes the frozen RTL from a clean build folder through every stage, with the global-route changes of runs H1 and S2 and the ECO stage rewritten to repair only what fails. Stages ran at 8 threads. Synthesis to the tree stage ran at commit aa89cf3, and global and detailed route at e604187, which changes only ``flow/groute.tcl`` and the plan after aa89cf3, so the content stamps of the earlier stages held. The ECO stage and everything after it ran at commit 6a7b471 (signoff/pending from dce8659).

Global route
------------

The stage read these figures on its own routes:

.. code-block:: text

   PTW: hold margin 40 ps on 68 scan hops between clock branches or from a port
   [INFO RSZ-0032] Inserted 180 hold buffers.
   PTW: after the incremental route, 6 slew and capacitance violations, setup 1.1 ps
   worst slack max 31.1
   worst slack min 12.0

The second round ran because the incremental route of the repaired nets had taken setup from +30.9 to +1.1 ps, and it brought setup back to +31.1 ps. It left 3 pins over the slew limit on two nets, the completion-buffer write bit 46 (``_57455_``, an ``INVx1``, 423.8 ps on the estimate) and its driver's own output, routed again by the round's own incremental route. The 68 hops with the larger margin all read at least 49.8 ps at SS and 40.4 ps at FF.

Hold buffers of the tree stage
------------------------------

The tree stage's functional hold pass added exactly 4,000 buffers on R7, and again on R8, whose placement and tree scripts are the same. The pass converged rather than stopping at a limit:

.. code-block:: text

   [INFO RSZ-0046] Found 2504 endpoints with hold violations.
       final |       0 |    4000 |            0 |    +1.2% |  15.001 |   0.000 | u_core.u_walk_table.lower_2[17]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 4000 hold buffers.
   [INFO RSZ-0033] No hold violations found.

The worst hold ended at 15.001 ps against the pass's 15 ps margin. The only count limit of ``repair_timing -hold`` is ``-max_buffer_percent`` (20% of the instances unless set, about 11,600 here), which the pass did not reach, so no limit is set in the flow. Of R6's 3,557 buffers at this stage, 1,354 (38%) sat on input paths, whose minimum input delay of 0 is the plan's assumption for the hub's minimum clock-to-output (run K1).

Detailed route and sign-off without the ECO
-------------------------------------------

The detailed route ended with no violation in 60 minutes (701,992 um). A full sign-off run on the detailed route (``ECO=0``) printed:

.. code-block:: text

   OPEN  electrical   16 of 19 items passed
           fail slew/func/SS: 4 pins over; worst u_core.u_host_read.u_cbuf_ram_0.u_select.g_bit[46].u_select/A1 0.3856 ns (at most 0.32)
   OPEN  slack        48 of 54 items passed
           fail hold/func/TT: -3.3e-05 ns (at least 0), miss_data[42] to u_core.u_intake.sampled_word[42]$_DFF_P_/D
           fail hold/func/FF: -0.001207 ns (at least 0), u_core.u_lookup.u_upper_tag_ram_2.test_addr[2]$_DFF_P_/QN to u_core.u_lookup.u_upper_tag_ram_2.g_macro.u_macro/addr_in[2]
   SIGNOFF OPEN ptw (not signed off): 26 passed; open: slack, electrical

.. list-table:: R7 against R8 on the detailed route (sign-off's figures, SS unless stated)
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - Setup WNS
     - +16.9 ps
     - +25.1 ps
   * - Hold WNS
     - -18.2 ps SS, -10.9 ps TT, -7.3 ps FF (3 scan hops)
     - +3.0 ps SS, -0.03 ps TT, -1.2 ps FF (one macro address pin, one input port)
   * - Slew
     - 66 pins, worst 434 ps
     - 4 pins on two nets, worst 385.6 ps
   * - Port registers from the mean
     - 46.3 ps
     - 45.7 ps
   * - Clock pin slew
     - 35.1 ps
     - 34.2 ps
   * - IR drop
     - 1.87%
     - 1.87%
   * - Power on the workload
     - 138.6 mW
     - 138.8 mW
   * - Hold buffers added by the stages
     - 4,985
     - 5,165 (180 of them for the hop margin)

Every scan hop of R7's misses now passes. Both remaining hold misses lie within 1.2 ps of zero, on a BIST address input of ``u_upper_tag_ram_2`` at FF and on the miss input bit 42 at TT, and the remaining slew is the completion-buffer write bit that global route left. The project's own checks passed on this database (scan shift, reset-x, BIST, collar, targets).

The ECO stage
-------------

The ECO stage is the held-wire stage of run E3 with two changes made on this route: threshold swaps come first, and violations left after a route release their held signal nets to a second route session. Its sessions ran in a copy of the build folder at 8 threads, with the scripts of commit 6a7b471. The first run of the stage's driver stopped in its route session (``DRT-0218``, routing a released net again in the same session); the scripts were fixed, and the route and splice sessions of round 1 were run again by hand in the driver's order on the same repair. The stage's database and SPEF were then copied into R8's build folder with the content stamps of those scripts, and the final stage took them (``ECO=1``).

.. code-block:: text

   ECO: 7 hold endpoints under 3.0 ps, 2 nets over a slew or capacitance limit
   ECO: _57455_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL, worst pin at 1.08 of its limit
   ECO: _57455_ INVx1_ASAP7_75t_SL -> INVx2_ASAP7_75t_SL, worst pin at 0.74 of its limit
   ECO: u_core.u_lookup.u_lower_data_ram_0.u_select.g_bit\[45\].u_select AO22x1_ASAP7_75t_L -> AO22x1_ASAP7_75t_SL, worst pin at 0.87 of its limit
   ECO: hold12387 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, u_core.u_intake.sampled_word[42]$_DFF_P_/D hold at 3.8 ps
   ECO: hold12440 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, u_core.u_intake.sampled_word[51]$_DFF_P_/D hold at 5.1 ps
   ECO: after threshold swaps, 5 hold endpoints under 3.0 ps
   ECO: hold pass 1, 0 endpoints left under 3.0 ps
   ECO: 13 cells changed (5 new), 12 nets to route

Three swaps kept their wires, and the five macro address pins took a ``BUFx2`` each beside their net's driver. The route held 65,497 nets as special wiring and routed the 12 changed ones. Its first session ended at its tenth iteration with one M2 short between the new buffer ``eco_hold_4`` and the held net ``net5222``, which the second session released and routed with the rest: 74, 14, 1, 1 and then 0 violations. The splice then compared every clock net's wire with the detailed route's:

.. code-block:: text

   ECO: wires of 13 nets spliced
   ECO: 0 of 690 clock nets changed their wires
   func ss max wns 25.2 tns 0.0
   func ss min wns 3.0 tns 0.0
   func ff min wns 3.0 tns 0.0
   shift ss min wns 3.0
   shift ff min wns 3.0
   max slew violations 0
   max capacitance violations 0

.. list-table:: The ECO stage on R8 (the stage's own extraction and timing)
   :header-rows: 1

   * - Figure
     - Detailed route
     - After the repair (new nets estimated)
     - After the route, extracted
   * - Setup WNS at SS
     - +25.1 ps
     - +25.1 ps
     - +25.2 ps
   * - Hold WNS at SS and FF, func and shift
     - +3.0 and -1.2 ps
     - +3.0 and +3.1 ps
     - +3.0 and +3.0 ps
   * - Slew and capacitance violations
     - 4 and 0
     - 0 and 0
     - 0 and 0
   * - Router violations
     - 0
     - not routed
     - 0
   * - Clock nets with changed wires
     - n/a
     - n/a
     - 0 of 690

Round 1 left nothing under the margins, so no second round ran. The repair took 11 minutes, the two route sessions 3 minutes each and the splice with its extraction 7 minutes.

Sign-off on the ECO database
----------------------------

A full sign-off run on the ECO stage's database (``ECO=1``, with signoff/pending holding only the ``eco`` row) printed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (227.95, 2.57) in ptw; stock blocks have none
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (227.91, 2.57) in ptw; stock blocks have none
   FAIL  routing      5 of 7 items passed
           fail rules/Corner_Spacing/M2: 1 ... net7562 and u_core.u_host_read.beat_data_q[46] at 227.945 2.565 um
           fail rules/Corner_Spacing/M3: 3 ... eco_hold_2_net16341 and net7487 at 91.863 101.994 um, net10293 and u_core.u_host_read.beat_data_q[46] at 222.903 2.729 um, u_core.u_host_read.beat_data_q[46] and u_core.u_host_read.u_cbuf_ram_0.macro_wdata[40] at 227.907 2.567 um
   SIGNOFF FAIL ptw (not signed off): 26 passed; failed: routing, drc

Timing and slew passed in every mode and corner (setup +25.2 ps, hold +0.9 ps at the worst corner), and the project's own checks passed on that database. But every spacing error lies between a net that the ECO stage routed and a wire that it held: the scratch session's router sees the held wires as special wiring and checked no corner-to-corner spacing against them, so it reported 0 violations. The stage therefore stays off (``ECO ?= 0``) and release 1.2 is the detailed route. A held-wire route that checks the held wires' spacing, or a second route session that releases every net within reach of a routed one, was not tried.

Release 1.2
-----------

The final stage then took the detailed route again (``ECO ?= 0``, commit a2a3e84, with signoff/pending listing the hold and slew items of the detailed route), and ``signoff run signoff/ptw.toml --record`` ran on that build with the views, the hand-off and the project's own checks:

.. code-block:: text

   OPEN  electrical   16 of 19 items passed
           fail slew/func/SS: 4 pins over; worst u_core.u_host_read.u_cbuf_ram_0.u_select.g_bit[46].u_select/A1 0.3856 ns (at most 0.32)
   OPEN  slack        48 of 54 items passed
           fail hold/func/TT: -3.3e-05 ns (at least 0), miss_data[42] to u_core.u_intake.sampled_word[42]$_DFF_P_/D
           fail hold/func/FF: -0.001207 ns (at least 0), u_core.u_lookup.u_upper_tag_ram_2.test_addr[2]$_DFF_P_/QN to u_core.u_lookup.u_upper_tag_ram_2.g_macro.u_macro/addr_in[2]
   SIGNOFF OPEN ptw (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those of the first run on the detailed route above, and the project's own checks passed again (scan shift over 16 chains and 11,744 bits, reset-x with 30,507 checks, BIST by pin and over AXI4-Lite with fail map 0, collar with 2,042 inputs, targets with SLVT at 0.84%).

Release 1.2 is this build. It is not signed off, and ``signoff run --release`` was not run, since the run has open items. The hand-off views, the integration notes' tables and the layout picture come from it.

Not done
--------

* The ECO stage's spacing errors: the held wires are special wiring in the scratch session, and the router checks no corner-to-corner spacing against them. Neither a check of the routed nets against the held wires before the splice nor a route that releases the neighbours of every routed net was tried.
* The global-route stage still leaves the completion-buffer write bit 46 over the slew limit on its own estimate (run S2), and a third round there was not tried.
* The ECO stage has not been run to its end on R7's route (run E3).
