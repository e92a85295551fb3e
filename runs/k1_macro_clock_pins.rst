K1: macro clock pins and where the hold buffers sit
====================================================

R6's ``make check-targets`` found the walk-table and waiter-list register files' clock pins up to 11 ps before their registers' earliest arrival at SS. Each macro clock pin had a leaf-size buffer fed from the nearest leaf net, whatever tree that leaf belonged to (review row C4). This run changes the feed in the tree stage and runs that stage on R6's placement. It also counts R6's hold buffers by the trees they sit between.

Macro clock pins
----------------

The tree stage now traces each macro clock pin's own registers (those that its data pins' timing arcs reach, as ``scripts/clock_report.tcl`` does) and feeds the pin's buffer one level above the nearest leaf that clocks one of them. After the branch balance it measures each pin against its registers' range at SS and FF and puts ``BUFx4`` stages (``clock_macro_delay_<i>_<k>``) ahead of the buffer, choosing the count (0 to 6) that brings the larger of the two corners' offsets from the middle of the range lowest. Two rounds of measure and correct are run, with the stage measured at 24.5 ps at SS and 14.0 ps at FF.

.. list-table:: Pins outside their registers' range, SS / FF (ps; tree stage, placement estimate)
   :header-rows: 1

   * - Pin
     - R6, tree stage
     - R6, extracted
     - New feed, tree stage
     - Stages
   * - walk table, write clock
     - -23.7 / -13.5
     - -16.9 / -7.6
     - inside / inside
     - 2
   * - walk table, read clock
     - -13.1 / -8.7
     - -9.7 / -2.9
     - inside / inside
     - 2
   * - waiter list, write clock
     - -18.0 / -8.9
     - -9.5 / -1.4
     - inside / inside
     - 1
   * - waiter list, read clock
     - -22.1 / -10.1
     - -15.9 / -5.8
     - inside / inside
     - 2
   * - completion buffers
     - -21.6 / -10.1
     - -3.2 / 0
     - inside / inside
     - 1
   * - upper tag 0, upper data 0, upper tag 1
     - inside
     - inside
     - inside / +5.4, +4.9, +0.6
     - 0

``check-targets`` on the tree-stage database (placement estimate) counts 19 faults in its clocks item for R6 and 2 for the new feed (upper data 0 and upper tag 0 at FF, 269.2 and 269.9 ps against a register maximum of 267.1). Stages can only delay a pin, so those two west-fed lookup pins would need an earlier feed on their own tree. The west tree took one more balance stage than in R6, because the feed of ``u_ctx_ram_0`` moved to the north root net and the balance rounds to whole stages. The ``clk_core`` spread at SS rose from 46.7 to 71.3 ps and the port registers' largest offset from the mean from 26.3 to 35.2 ps (limit 50). The functional hold pass added 3,781 buffers against R6's 3,557. Setup (+41.1 ps) and hold (+12.8 ps) at the stage are unchanged. These are tree-stage figures only; run R7 has the routed ones.

Two other feeds were tried and dropped. Feeding one level higher where a pin was late hung 50 to 126 um branches on the east tree's first-level nets and moved the east registers about 13 ps later. Feeding from the tree that clocks most of the macro's registers made feeds of 54 to 126 um and put five lookup pins 30 to 56 ps late.

Hold buffers in R6
------------------

The resizer numbers its buffers in order, so R6's ``6_cts.odb`` splits into the placement stage's 767, the tree stage's functional pass (3,557) and its shift pass (61). For each buffer of the functional pass we took the worst hold path through it at SS and at FF under the functional constraints, and counted it as needed at a corner when that path's slack less the delay of the stage's hold buffers on it fell below the 15 ps margin. Wire and load changes are ignored.

.. list-table:: Functional pass, by launching and capturing tree
   :header-rows: 1

   * - Launch to capture
     - Buffers
     - FF only
     - Both corners
   * - east to east
     - 1,519
     - 1,225
     - 291
   * - input port to east
     - 985
     - 184
     - 791
   * - west to west
     - 307
     - 297
     - 10
   * - input port to ``clk_ctrl``
     - 206
     - 8
     - 198
   * - east to macro
     - 145
     - 144
     - 1
   * - input port to west
     - 133
     - 0
     - 133
   * - south to east
     - 53
     - 12
     - 41
   * - all others (19 pairs)
     - 209
     -
     -

Registers on one tree take 1,879 (52.8%), input ports 1,354 (38.1%, the minimum input delay is 0 against the mean clock arrival), macro inputs 183 (5.1%) and registers on two different trees 141 (4.0%). 1,973 are needed at FF only, 1,561 at both corners and none at SS only. At FF the tree means at this stage are east 229.6, north 229.9, west 220.4, ``clk_ctrl`` 221.2 and south 215.7 ps, so the delay-staged trees do arrive 8 to 14 ps before east, as review row C3 expects. Only the 141 cross-tree buffers come from that offset, though. Most repair skew inside the east tree at FF, whose registers spread from 212 to 245 ps, and the input paths. The tree balance was therefore not changed. The shift pass's 61 buffers end on east (46), west (11) and south (4) registers.
