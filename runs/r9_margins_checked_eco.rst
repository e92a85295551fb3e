R9: global-route hold and slew margins, the checked ECO route
=============================================================

Run R9 takes the frozen RTL from a clean build folder (``/var/cache`` link, empty at the start) through every stage with the changes of runs H2, S3 and E4, at 8 threads. Synthesis to the tree stage ran at commit 57d6ae1, global route at ce73369 and detailed route at 6ca45f2; the ECO stage and everything after it ran at commit 64f0d9c, and the second sign-off run at the commit that adds its pending row. Each later commit leaves the earlier stages' scripts as they were, and the content stamps show it. The first detailed route was stopped by the kernel's out-of-memory killer 48 minutes in, while a sign-off run of E4 shared the machine; it was run again from the same global route, alone.

Global route
------------

.. code-block:: text

   PTW: hold margin 18 ps on 22 macro clock pins, 17 ps on the miss inputs
   [INFO RSZ-0032] Inserted 301 hold buffers.
   PTW: hold margin 40 ps on 68 scan hops between clock branches or from a port
   [INFO RSZ-0032] Inserted 180 hold buffers.
   PTW: after incremental route 1, 10 slew and capacitance violations, setup -25.5 ps
   PTW: after incremental route 2, 0 slew and capacitance violations, setup 31.0 ps
   worst slack max 31.0
   worst slack min 12.0

The first incremental route left 10 slew violations and took setup to -25.5 ps; the second round, which the stage now runs whenever either slips, brought them to 0 and +31.0 ps, and its own incremental route was read again and left nothing. No slew or capacitance violation remained on the stage's estimate at SS, TT or FF. The macro clock list took 20 of the 24 macro clock pins: the two register files name theirs ``rclk`` and ``wclk``, not ``clk``, and the stage counted the two missing names (``STA-0363``) as found, so the register files kept the 12 ps margin. None of their pins came under 3 ps of hold once extracted.

Detailed route and extraction
-----------------------------

The detailed route ended with no violation in 48 minutes (700,905 um, 779,776 vias, 27.8 GB peak). On its extraction, before the ECO stage (``reports/eco_repair_1.rpt``):

.. code-block:: text

   func ss max wns -13.7 tns -19.9
   func ss min wns 9.8 tns 0.0
   func tt min wns 6.5 tns 0.0
   func ff min wns 0.4 tns 0.0
   ptw_shift ss / tt / ff min wns 9.8 / 6.5 / 0.4
   ptw_bist ss / tt / ff min wns 9.8 / 6.5 / 0.4
   max slew violations 0
   max capacitance violations 0

No hold endpoint misses at any corner in any mode before the ECO stage (R8: -1.2 ps at FF, -0.03 ps at TT), and no pin is over a slew or capacitance limit (R8: 4). One endpoint lies under the ECO stage's 3 ps margin: ``u_upper_tag_ram_0`` ``addr_in[2]`` at +0.4 ps at FF.

Setup at SS went from +31.0 ps on the global-route estimate to -13.7 ps once extracted (R8: +31.1 and +25.1 ps), on two macro address pins, ``u_upper_data_ram_1`` and ``u_upper_data_ram_0`` ``addr_in[7]`` (-13.7 and -6.2 ps). Their path runs from ``u_core_cmd.state[7]`` through the set-index logic, a ``BUFx12`` repeater (``wire15660``, 115.7 ps into four collars), the collar gate and two more repeaters after it (``wire9379``, ``wire9378``, 77.8 ps) to the macro pin. The next endpoints read +0.6 and +1.2 ps, then +15.6 ps. Where the extracted path lost its time against the estimate was not traced in this run.

ECO stage
---------

The stage (``make eco``, commit 64f0d9c) repaired the two setup endpoints and the one hold endpoint in one round, and routed clean on its first try:

.. code-block:: text

   ECO: 1 hold endpoints under 3.0 ps, 0 nets over a slew or capacitance limit, 5 setup endpoints under 20.0 ps at SS
   ECO: wire15660 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL for setup, ...u_upper_data_ram_1.g_macro.u_macro/addr_in[7] at -3.8 ps
   ECO: place5675 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL for setup, ...addr_in[7] at 5.5 ps
   ECO: ...u_upper_data_ram_1.u_select.g_bit\[70\].u_select AO22x1_ASAP7_75t_L -> AO22x1_ASAP7_75t_SL for setup, ...addr_in[6] at 16.5 ps
   ECO: _86357_ XNOR2x2_ASAP7_75t_L -> XNOR2x2_ASAP7_75t_SL for setup, ...addr_in[7] at 14.6 ps
   ECO: _51628_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL for setup, ...addr_in[7] at 22.5 ps
   ECO: _53556_ AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL for setup, ...addr_in[6] at 26.5 ps
   ECO: 6 setup swaps, setup -13.7 to 22.4 ps at SS, 0 endpoints left under 20 ps
   ECO: hold pass 1, 0 endpoints left under 3.0 ps
   ECO: 8 cells changed (1 new), 2 nets to route
   round 1 try 1: 0 router violations, 0 markers and 0 rule spacing violations on the spliced database, 0 keep-outs
   round 1: 8 cells changed, 2 nets routed and 0 released, 0 clock nets with changed wires
   result: passed
   runtime 35 min at 8 threads

The setup pass is new in this run. Its first form called ``repair_timing -setup -sequence vt_swap``, which stopped with a segmentation fault in the global router's database callback (``grt::GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``); the stage now tries each LVT cell of the worst path in its SLVT flavour with ``replace_cell`` and keeps the swap that gains most, and takes no swap that leaves a hold path through the cell under 10 ps. A second try stopped at +1.2 ps because its target was read in seconds where the session's unit is ps. The swaps keep every wire, so only the hold buffer's two nets were routed.

On the stage's own extraction: setup +22.4 ps at SS in func and bist, hold +9.8 / +6.5 / +3.7 ps at SS / TT / FF in every mode, no slew or capacitance violation, 0 of 690 clock nets changed.

The only hold endpoint that the stage took, ``u_upper_tag_ram_0`` ``addr_in[2]`` (+0.4 ps at FF), is a macro address pin with the 18 ps margin at global route; run H2 measured up to 17.0 ps of loss on this group at FF, and this pin lost at least 17.6 ps (the repair leaves it at 18 ps or more on the estimate), 0.6 ps more than the worst of R8.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (hand-off views, then the sign-off run with the own checks beside it) printed ``SIGNOFF FAIL ptw (not signed off): 27 passed; failed: clocks``:

.. code-block:: text

   FAIL  clocks       22 of 24 items passed, 864 s
           fail port_skew/func/SS/clk_core: 0.053987 ns (at most 0.05), u_core.u_host_read.beat_data_q[253]$_DFF_P_/CLK at 0.3868, mean 0.3328; 2 of 1996 port registers over
           fail port_skew/bist/SS/clk_core: 0.053987 ns (at most 0.05), ...
   own checks passed: check-scan-shift check-reset-x check-bist check-collar check-targets

With that item in signoff/pending (commit e0be0b3), a second full run with ``--record`` on the same build printed ``SIGNOFF OPEN ptw (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Figures: setup +22.4 ps at SS (func and bist), hold +3.7 ps at FF, +4.9 ps at TT and +10.0 ps at SS in every mode, clock pin slew 35.4 ps, IR drop 1.87%, power 138.7 mW, 63,576 cells, 700,905 um of signal wire, no router violation; slack, electrical, routing and drc pass. runs/signoff.csv holds this run's figures.

The port-register offset
------------------------

The global-route stage read the same port-register arrivals on R9 as on R8 (345.8 to 430.9 ps at SS, ``scripts/clock_report.tcl``), and the tree and placement scripts are unchanged. Extracted, R8's latest port register arrived at 378.4 ps (45.7 ps from the mean) and R9's at 386.8 ps (54.0 ps): the detailed route of the late leaves beside the completion-buffer pair moved that register 8.4 ps later, where R8 had 4.3 ps of room. The ECO stage changes no clock wire, and a fix belongs to the tree stage (review row C2: those leaves are still the latest arrivals). No release is cut from R9, since it gives away a figure that R8 held; the own checks passed on it.

Known weaknesses
----------------

* The global-route stage's macro clock list missed the register files' ``rclk`` and ``wclk`` pins (20 of 24 pins took the 18 ps margin), and its count check took the two unmatched names for pins. No register-file pin came under the ECO stage's 3 ps margin on R9. The stage now lists all 24 and stops on a name it cannot find; the new list was read on R9's global-route database (24 pins), but the stage has not been run with it.
* Setup lost 44.7 ps of WNS from global route to extraction on the macro address paths; the cause was not traced, and the ECO stage's swaps mended it.
* The ECO stage's setup pass speeds cells with SLVT only; a path that needs sizing or a shorter wire is left to fail the stage.
