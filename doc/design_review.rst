Design review
=============

The plan was reviewed before design work began, by reviewers who had no part in it and had only the requirements and the plan. Concrete cases were worked through it by hand, its budgets were recomputed, and only faults that could be shown with a failing case were reported. Each fault was fixed in the plan. Rows R1 to R4 come from a second review of the same kind, which covered the rules changed after the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Two misses to one warm 2 MB span on consecutive cycles. The second joined the first at E2, before the first's double hit was known, and its leaf AR came out about 12 cycles after acceptance.
     - high
     - Match vectors are carried to E4 and the join is decided there with the miss's own result. A double hit never joins, and a walk is joinable only once it has chosen a host read.
     - ``+test=latency``
   * - O2
     - Three misses to one cold span on consecutive cycles. Each join read the walk's list pointer and wrote it a cycle later, so the third overwrote the second and one miss was never answered.
     - high
     - Waiters are pushed at the list head in one write per register file, the head of an append in flight is forwarded, and a walk releases three cycles after it stops being joinable.
     - ``+test=joins``
   * - O3
     - After a flush, two walks with different keys in one set both chose invalid way 0 from their own lookups, and the second fill overwrote the first. Two walks of one key could leave two tag hits.
     - medium
     - A fill reads the set's tags in one slot and writes in a second: the way holding the key, else an invalid way, else the replacement way.
     - ``+test=joins``
   * - O4
     - Three misses to different 2 MB pages of one cold 1 GB span of a 2 MB region. The page size was not known before E3, so they walked the upper levels three times or joined a wrong walk.
     - medium
     - Each comparator gives region, 1 GB and 2 MB matches, and E4 picks one by the walk's page size. A context fetch is joined on the region match.
     - ``+test=joins`` (fails: listed in signoff/pending)
   * - L1
     - ``rst_core_n`` fell between the two beats of a burst with 64 walks live. After the reset the late beat was taken as the first beat of a reused ID, giving a wrong physical address.
     - high
     - The read port shares ``rst_core_n`` as ARESETn, so nothing is outstanding after it. A beat with no read outstanding is dropped and counted, and beat counts restart at RLAST.
     - ``+test=resets`` (fails: listed)
   * - L2
     - A context miss during ``rst_ctrl_n`` read its context at base 0 and cached a wrong root pointer and rights until the next flush.
     - high
     - The core keeps its own copies of the settings, reset by ``rst_core_n`` and loaded only by LOAD.
     - ``+test=resets`` (fails: listed)
   * - L3
     - ``rst_ctrl_n`` dropped the request of a running INVALIDATE. A FLUSH written next was reported done on the old acknowledge without running.
     - high
     - The core acknowledges only a request held high for the whole command. The control side raises a request only while busy and acknowledge are both low.
     - ``+test=commands`` (fails: listed)
   * - L4
     - BIST started with 40 walks holding reads. Their beats landed in the completion buffer during the march, and walk and waiter entries were overwritten while live.
     - high
     - BIST starts only from the flush quiesce with ``miss_ready`` low, and clears walk, waiter and completion state before the sweep.
     - ``+test=bist``
   * - L5
     - After power-up, scan or BIST, the first miss could hit a context with a random root pointer and rights.
     - high
     - The 256-cycle sweep clears the valid bits of all 18 lookup macros, the context banks included.
     - ``+test=bist``, ``+test=resets``; the four-state reset simulation is not written yet
   * - B1
     - At 278 x 139 um, two stacked completion buffers (93.6 um) under the 42 um row left a 3.4 um gap. A context pair on the west edge left 13 um of it for the register port.
     - high
     - Completion buffers side by side in the south-east corner, context pair in the west-centre under the row, west edge kept for the register port, clocks and resets.
     - Placed floorplan of run P2 and the floorplan check in CI (the outline is not frozen yet)
   * - B2
     - Sized by the cell estimate, ``WALKS`` could land at 52, giving 256 leaf reads per 1,000 cycles against 250, which a few cycles of queueing would lose.
     - medium
     - ``WALKS`` is set within 56 to 64 by the cell count, giving at least 276.
     - ``+test=workload``
   * - B3
     - A 25 fF macro clock pin 42 um from the nearest leaf saw about 74 ps of slew against the kit's 60 ps, and its lag became hold padding at the macro inputs.
     - medium
     - A clock buffer beside each macro clock pin, balanced with the capture registers on the register tree.
     - ``make check-targets`` on run R1's layout: every macro clock pin arrives within its registers' arrivals at SS and FF; sign-off's clock slew is 30 ps (run R1)
   * - R1
     - A core reset alone cleared the core's copy of the context base. The intake reopened after the sweep, and the first miss read its context at base 0.
     - high
     - ``miss_ready`` stays low until LOAD has reloaded the settings. The control side reissues LOAD by itself only when software has issued LOAD since the last ``rst_ctrl_n``, and it loads what the registers hold then.
     - ``+test=resets``, ``make model``
   * - R2
     - Replayed waiters needed walk entries that finished walks still held. With the table full and waiters on every walk, no entry was ever freed.
     - high
     - At release the list head moves to a replay queue and the walk entry is freed. Admission reserves a walk entry and a waiter slot, replays go ahead of new misses, and fills are never blocked.
     - ``+test=joins``, ``make model``
   * - R3
     - BIST or FLUSH started while an accepted miss was still in the lookup pipeline or being replayed. The miss was lost or used a stale waiter pointer.
     - high
     - One idle condition for BIST, FLUSH and INVALIDATE covers the intake, pipeline, walk table, waiter list, replay queue, host reads and responses.
     - ``+test=bist``, ``+test=commands``, ``make model``
   * - R4
     - Joined and replayed misses were answered out of acceptance order with no tag to match them, and the 64-bit waiter word had no room for one.
     - high
     - A 12-bit hub tag travels in every miss and response, and response order is free. Waiter word: VA[47:12], region, tag and a 7-bit link (36 + 9 + 12 + 7 = 64).
     - ``+test=latency``, ``make model``

Lookup input stage
------------------

After RTL freeze, runs R1, P5 and P6 ended their worst setup paths on the walk-cache macros' address pins, and a plan change gave every functional input of the 18 lookup macros a register of its own, with the macro read moved one edge later (leaf AR of a double hit at the 6th edge against the 7 allowed). The change was reviewed in the same way before its RTL was merged, by a reviewer who had only the requirements, the plan and the change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The R1 path (``replay_valid``, slot choice, hash, index mux, about 140 um along the macro row to ``u_lower_tag_ram_2``). With the register placed beside the macro the row crossing stays in the E0 to E1 cycle, and only the collar gate and the gap between macro and flop setup leave it.
     - high
     - The registers are placed by timing, not pinned beside the macro, so that the crossing can move into the E1 to E2 cycle, which holds only the collar gate and the macro setup besides. To be judged at global route.
     - not yet run
   * - S2
     - Hold at the macro pins at FF. The new functional path is a clock-to-output, one gate and a few um of wire, against about 50 ps of macro hold.
     - medium
     - Hold repair may add delay cells between the register and the collar gate. The collar-path check counts collar gates, and buffers do not count.
     - ``make check-collar`` after hold repair
   * - S3
     - The write slot moves from three to four slots after the tag read, so a second fill to the same set three slots after the first could read before the first writes.
     - medium
     - None needed: a fill holds the fill port from its tag read to its write (``fill_busy``), so no second fill reads in between. INVALIDATE and FLUSH run with the intake closed.
     - ``+test=joins``, ``+test=commands``
   * - S4
     - The pipeline model still counted three-cycle windows, so its pass covered a pipeline that would not exist.
     - medium
     - The pipeline model follows the new stage count and is run again.
     - ``make model``
   * - S5
     - Stale figures: utilization, cell count, throughput and the number of bypass comparators.
     - low
     - Restated in the plan. Synthesis gave 58,648 cells (+5.4%) and 55.02% of the frozen core, over the floorplan check's 54% +/- 0.5%.
     - floorplan check

The change is held on the branch ``lookup-stage`` and is not in the released RTL. Its synthesized netlist does not fit the frozen outline within the floorplan check's tolerance, and its first run to global route stopped in the tree stage (run R5).

The covering runs are those of the top-level testbench (design.json lists them). A run that fails stands in the project's pending list. The run names say where each case is; each run also holds other cases.

Clock structure
---------------

After runs R3 and R4 the tree stage was rewritten so that the clock and reset pins sit at the south end of the west edge, the ``clk_core`` trunk runs east under the context pair to a repeater, and two ``clk_core`` trees and the ``clk_ctrl`` tree are balanced by ``BUFx4`` stages and then kept from repair. The change was reviewed before its first run, in the same way, by a reviewer who had only the requirements, the plan and the change, and the flow scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Only the trunk, the feed and the two root inputs avoid the macros. The east tree takes every register east of x = 51.07, so its box (about 51 to 290 by 1 to 103 um) still holds the context pair. Halving that box as the builder's H-tree does puts the level-2 point at (81.0, 52.3) and the level-3 points at (81.0, 26.7) and (81.0, 77.9) inside ``u_ctx_ram_1``, and the level-4 points at x 66.0 inside ``u_ctx_ram_0``. Without the obstruction-aware mode these buffers are legalized about 15 um off the pair and their nets cross it, which is the R3 and R4 detour (a leaf 103 ps late, port registers spread over 158.5 ps against 50 ps). The miss intake registers (pins at x 72.8 to 98.5, in the 9 um band under the pair) hang on that branch, although the trunk passes within 6 um of them.
     - high
     - Keep the pair out of every tree's box. The registers under the pair take a tap off the trunk where it passes them, and those between the pair and the row take a short root of their own in that free band. The east tree then starts at the pair's east side plus its halo, and its upper points are checked against the walk and waiter channel and the completion buffer, which the same halving also hits (level-1 point at (230.3, 52.3) inside ``u_cbuf_ram_0``).
     - the project's clock report at global route, sign-off clocks item
   * - C2
     - The stage counts are set once, on the tree stage's own global route. In R4 that route read ``clk_ctrl`` 7 ps from ``clk_core`` and the final database read it 73 ps early, because routing detoured the tree nets. Do-not-touch and fixed buffers do not prevent detours, since the router still moves clock wires under congestion. The flops are not fixed either, so the global-route stage's hold repair and ``detailed_placement`` move some of them and ``-end_incremental`` reroutes their leaf nets. The plan's statement that the incremental route never rips a clock net up is therefore wrong.
     - high
     - Measure the three branch means again after the global-route stage's reroute and adjust the ``BUFx4`` stages there (two nets to reroute per branch, with their do-not-touch lifted for that step). Repeat once in the ECO on extracted parasitics. Drop the claim from the plan.
     - the project's clock report at global route, ``make check-targets``, runs A1, H1 and R8; port registers: the port-register window of the tree and global-route stages, ``make port-window``, runs K2 and R10
   * - C3
     - The balance is made at SS only, with ``BUFx4`` stages, while about 37 ps of the east path is wire, which does not scale between corners (on M5, 4 ps of trunk beyond the west branch, 25 ps on the 110 um feed to a root near (162, 53), 8 ps in the larger upper levels). A ``BUFx4`` falls from 27.7 to 16.8 ps from SS to FF, a factor of 0.6, so at FF the west tree arrives about 15 ps before the east tree. ``clk_ctrl`` (76 um of port net, about 11 ps of wire) arrives about 18 ps before the ``clk_core`` mean. The split at x = 51.07 cuts the mouth of the ``u_upper_tag_ram_1`` and ``u_upper_data_ram_1`` channel (x 45.56 to 56.59) in two, and chain 3 crosses it with a bare ``QN`` to ``SI`` hop of about 20 ps clock-to-output at FF against 15 ps of skew, 8 ps of uncertainty and the flop's hold.
     - medium
     - The balance reads both corners and picks the stage count that minimizes the larger offset, and the plan gives the FF offset that hold repair must absorb. Registers are assigned to a tree by channel mouth, so that no mouth is split. The shift hold pass covers the chain hops.
     - sign-off hold at FF (func and shift), ``make check-targets`` at FF, runs K1 and R8
   * - C4
     - The macro clock buffers keep the rule of R4, whose ``make check-targets`` found 10 of 24 macro pins outside their registers' arrivals (the register files 34 ps early), yet the plan states that each pin arrives with its capture registers. With two trees the nearest leaf buffer can also belong to the other tree, for example at the split way-1 mouth of C3.
     - medium
     - Feed each macro buffer from the tree and level of the leaf that clocks its own read-data capture registers, found from the read-data nets. A ``BUFx4`` is added where the tree stage shows the pin early.
     - ``make check-targets`` (macro clock pins)
   * - C5
     - ``clear_of_macros`` knows the macros but not the channel blockages. A root at (150, 50) is moved to (148.05, 50), inside the blocked walk and waiter channel (x 140.01 to 151.05, y 35.52 to 63.52), out of which the floorplan notes that cells cannot be legalized. Every point with x from 148.05 to 155.23 and y in that channel's span meets this, about 5 um west of where the register density puts the east mean. A point pushed east of ``u_ctx_ram_0`` lands in the context channel in the same way.
     - low
     - Treat the channel blockages as boxes to clear, like the macros.
     - tree stage log and ``check_placement``, not yet run
   * - C6
     - The non-default rule stays on the builder's upper nets through routing, while the hand-made trunk (about 148 um) and feed (about 110 um), the longest clock nets, get none. Leaf nets whose flops move (C2) are rerouted with their rule under incremental routing. That case was why the rule came off before, and the kit's notes record a router heap underflow on clock nets during repair and ODB-0445 in repair after the tree, both cured by taking the rules off.
     - low
     - Assign the rule by hand to the trunk and feed, and keep it only on nets whose pins are all fixed. If the global-route stage stops in repair, take the rules off as before.
     - global-route stage, not yet run
   * - C7
     - The plan contradicts itself. Under Floorplan the trunks still run from the west edge to the centre of the logic, where the builder takes over, and under Clocks the two trees are balanced to one insertion delay, while there are now three trees and two roots. The promised clock report over the port registers at the tree stage and at global route does not exist. The tree stage prints branch means, the global-route stage prints ``report_clock_skew``, and ``make check-targets`` covers registers and macro pins on the final database only.
     - low
     - Restate both paragraphs. The port-register spread is left to the sign-off clocks item, of which the project keeps no copy, and the tree and global-route stages print the branch means and the register and macro-pin spread.
     - plan text, ``make check-targets``

What the tree stage does about each row, as run in C1, R6, K1 and R7:

* C1: the registers between the pair's west and east sides go to a tree under the pair and a tree over it, so the east tree starts at the pair's east side. The builder moves each root beside the first buffer of its tree, and in run C1 that took the root over the pair to the middle of the band, so that the trunk climbed the context channel to reach it (the trunk then read 62 ps later on the global route than on placement estimates). That root is put back at the pair's north-west corner after the trees are built.
* C2: the stage counts are still set in the tree stage only, on its own global route. The project's clock report now gives the branch spread at the tree stage, at global route and on the extracted route, and the plan no longer claims that leaf nets are never rerouted. Run A1 found why the global route reads the clock late: the clock rules double the spacing but not the width, and OpenROAD's estimate takes each layer's capacitance whatever the rule, so the trunk, feed and delay nets read 1.6 times their extracted capacitance. Per-layer figures fitted to the extraction do not close it (47 ps late on R6's route), and no command sets capacitance by rule, so the row stays open. Run H1 measured what the late east branch costs hold between branches: scan hops from east to south lost up to 32.4 ps from global route to extraction, against 12.1 ps inside one branch, so the global-route stage gives hops between branches and chain heads a 40 ps margin (run R8: none under 21.6 ps once extracted). Run H2 measured the same on R8's macro inputs and input ports at SS, TT and FF: up to 17.0 ps lost on a macro address pin and 14.9 ps on the ``miss_data`` paths at FF, mostly the east branch's launch clock arriving earlier once extracted, so the stage loads TT and gives each macro clock pin an 18 ps margin and the ``miss_data`` paths 17 ps.
  Run K2 read the port registers by leaf on R8 and R9 at the tree stage, on the global route and extracted. One leaf decided both runs: ``clkbuf_leaf_302_clock_core_east``, whose two beat registers sit in the band under the completion-buffer pair, read -12.7 ps from the mean on placement estimates, +51.3 ps on the global route and +45.9 ps (R8) or +54.0 ps (R9) extracted. Its level-5 net routes round the pair once the tree stage's repair has filled the band. From global route to extraction a port register moved by +19.4 to -9.5 ps at SS. The tree stage now routes the block after its repair and moves each port register outside -40 to +30 ps of the ``clk_core`` mean (-90 to +80 ps on ``clk_ctrl``, whose period is twice as long) to a leaf near the mean, and the tree and global-route stages stop on a port register outside that window.
* C3: the balance reads both corners and gives each branch the stage count that brings the larger of its SS and FF offsets from the latest branch lowest. Run K1 counted R6's hold buffers by tree: only 141 of the 3,557 added in the tree stage sit between two trees, and most repair skew inside the east tree at FF and the input paths.
* C4: each macro clock buffer is fed one level above the nearest leaf that clocks one of the pin's own registers, and ``BUFx4`` stages bring the pin to the middle of those registers' arrivals at SS and FF (run K1). ``make check-targets`` judges the pins on the final database.
* C5: the channel blockages are cleared like the macros.
* C6: the trunk, the east feed and the delay stages take the builder's root rule. Nets with a rule are checked to be kept clock nets before global routing.
* C7: the plan's Floorplan and Clocks paragraphs are restated, and the clock report is written by the tree, global-route and final stages.
