Walk protocol model findings
============================

The walk table, the waiter list and the lookup pipeline share state that one miss writes and another reads a few cycles later: a join pushes onto a live walk's list, a walk releases that list, a fill rewrites a way that other misses are comparing, and flush, BIST and the resets clear all of it. We checked these rules in two explicit-state models before the walk table's RTL, with rumur 2025.02.02 (Debian package ``rumur``). Its generated C is compiled with ``cc -O2 -mcx16`` and run on four threads. ``model/murphi/run.sh`` builds and runs every configuration and fails on any error, deadlock, liveness violation, uncovered scenario, missing tool or time-out. The verifier exits with status 0 after a liveness violation, so the script also requires its "No error found" line.

Both models check ownership, data, order and progress:

* Every outstanding miss is held in exactly one place (skid buffer, pipeline stage, walk entry, waiter slot, response queue), and every used waiter slot is on exactly one list or owned by exactly one replay or append in flight.
* Every response carries the tag of a miss that is outstanding, and that miss's own translation. No response order is required, so none is checked.
* From every reachable state, a state in which every accepted miss has been answered can still be reached (rumur ``liveness``), which rules out deadlock and lost waiters alike.
* Covers prove that the colliding cases were reached, so a model that never exercises them fails.

Message model
-------------

``ptw_messages.m`` follows the messages between the hub, the walker, the host and the control registers: the miss with its tag, the lookup that joins a walk or allocates one, the context, upper, lower and leaf reads, the fill request, the release of the waiter list to the replay queue, the response, the LOAD, FLUSH, INVALIDATE and BIST commands with their request and acknowledge, and a reset of either domain alone. A lookup is one step, so the model says nothing about the pipeline timing. Each walk entry's read and each command is handled by a case over the receiver's state, and a message that a state does not expect is an error.

The translation is tracked as a version per cached table level (context, upper, lower). A response may carry any version that was current at or after the last FLUSH or INVALIDATE that cleared the caches before the miss was accepted. This is the rule of the Wickerel-PTW interface, section Walk sharing and ordering.

.. list-table:: Message model size
   :header-rows: 1

   * - Item
     - Size
   * - Hub tags
     - 3
   * - Walk entries, waiter slots
     - 2, 2
   * - Region, spans
     - one region with 4 KB pages, two 2 MB spans of one 1 GB span
   * - Fill request queue
     - 1
   * - Environment per run
     - one page-table change, one software command (FLUSH or BIST), one core reset alone, one control reset alone, any number of automatic LOADs

The budgets on resets, commands and table changes keep the state space finite and keep the liveness check honest: a core reset discards every miss, so an unlimited reset would make every state look as if it drained.

Left out: faults and host errors, a second region, 2 MB pages, the walk-cache sets and replacement, leaf versions (a leaf is never cached, so it is always read after the miss), AR and R beats, a LOAD that changes the base under live walks, and more than one command, table change or reset of each kind per run. FLUSH and INVALIDATE clear the same entries with one region, so the model issues FLUSH only.

Pipeline model
--------------

``ptw_pipeline.m`` steps the whole walker one core clock edge per rule, with the hub's miss, one host completion, ``rsp_ready`` and a flush request as the inputs of each edge. It holds the skid buffer, the E0 to E3 registers, the E4 decision and the E5 append register, the walk flops (key, joinable flag, list head, release timer), the waiter list, the replay queue, the fill request queue, one walk-cache set, and the response queue. Only the stalls and bypasses of the specification are modelled:

* Admission credits: a miss enters E0 only while free walk entries outnumber the lookups in E0 to E3 and free waiter slots outnumber the misses there. A replay needs a walk credit only, because it keeps its own slot.
* Priority at E0: fill write, fill tag read, replay, skid buffer, then the miss port.
* E1 reads the set, registers the match vector against every joinable walk with the miss's key, and registers the bypass compare against the lookups in E1 to E3.
* E4 joins a walk that matched at E1 and is still joinable, or the walk that a bypassed lookup allocated at one of the three previous E4 edges. A miss that hits never joins. Otherwise it allocates the first free walk. A walk that goes straight to its leaf read is not joinable.
* E5 writes the waiter word and the walk's head. A join reads the head at E4 and takes the slot of an append to the same walk in E5 instead (head forwarding).
* A walk stops being joinable at the edge its leaf data is taken, and three edges later its list head moves to the replay queue and the entry is freed.
* A fill's tag read enters E0, its way (same key, else invalid, else replacement) is known at E3, and its write enters E0 at that edge. Fills are serialized, so the next tag read enters only after the write.
* The flush waits for the idle condition, then clears the set.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Configuration
     - Tags
     - Walks
     - Waiter slots
     - Keys in one set of 2 ways
     - Liveness
   * - ``pipeline_3walks_2keys``
     - 3
     - 3
     - 2
     - 2
     - checked
   * - ``pipeline_3walks_3keys``
     - 3
     - 3
     - 2
     - 3
     - left out

Three walks are the least at which two joins to one walk can be in flight together, because every lookup holds a walk credit. Three keys are needed for a fill to replace a valid line. The liveness pass at three keys had not ended after 290 s, so that size is checked for safety only and the replacement path is not covered by the liveness check.

Left out: faults, the context cache and the upper level (both hit), region-match joins and 2 MB regions (the message model has them), AR issue and back-pressure (a read is outstanding from allocation until its completion), completion beats, more than one set, the register port and the resets, and more than one flush per run. Response and fill request queues are one entry deep.

Results
-------

.. list-table:: ``model/murphi/run.sh``, all configurations
   :header-rows: 1

   * - Configuration
     - States
     - Time (s)
     - Result
   * - ``messages``
     - 3,079,431
     - 137
     - no error, all covers hit, liveness proved
   * - ``pipeline_3walks_2keys``
     - 445,050
     - 56
     - no error, all covers hit, liveness proved
   * - ``pipeline_3walks_3keys``
     - 2,382,519
     - 71
     - no error, all covers hit

Times are wall-clock on four threads of the build machine and include the liveness pass, which rumur runs on one thread. Further runs with ``--set``: the message model with four tags (``MURPHI_LIMIT=1200 run.sh --only messages --set TAGS=4``) gave 7,931,911 states and no error in 532 s, past the time limit, so it is not part of the default run. The pipeline model with the release one edge after the walk stops being joinable (``--set RELEASE_DELAY=1``) gave 269,355 states and no error in 34 s, and with two edges 318,795 states and no error in 39 s.

Findings and decisions
----------------------

The specification must record each of these.

#. **LOAD after a core reset.** With ``miss_ready`` raised after the sweep alone, the first miss after a core reset read its context from base 0 (variant ``ready_before_load``). ``miss_ready`` stays low after every core reset until a LOAD has run, and the control side issues that LOAD itself while software has issued LOAD since the last ``rst_ctrl_n`` and ``STATUS.loaded`` is 0. It loads what the registers hold then, and it is issued after any command whose request is already high. A control reset clears the record, so software must then write the settings and issue LOAD again. The model takes writing the settings and issuing LOAD as one step, so it does not cover settings that were written and never loaded.
#. **A command survives a core reset.** A command whose request is high when ``rst_core_n`` falls is taken again after the reset and runs to its acknowledge, because the request stayed high throughout. FLUSH, INVALIDATE and BIST can run twice in this way, which is harmless. The specification must say so.
#. **Misses are lost at a core reset.** A core reset discards every accepted miss without a response. The hub must drop its outstanding tags when ``rst_core_n`` is asserted, so "every accepted miss gets exactly one response" holds only between core resets.
#. **Release and credits.** When a finished walk kept its entry until its waiters had replayed, and a join needed no walk credit, two walks each holding a waiter finished and neither replay could get an entry, so the block hung (variant ``hold_walk``, four tags). With the release freeing the entry at once and every lookup holding a walk and a slot credit, both models find that a full walk table always holds one walk without waiters (the one allocated last), so the table drains.
#. **Joins need a walk credit.** A consequence of the credit rule is that the lookups in E0 to E3 never outnumber the free walk entries. Back-to-back joins to one walk need at least two free entries, and with one free entry the intake admits one lookup every five cycles. The workload run should show whether this costs throughput near a full table.
#. **Replay queue depth.** Released lists wait in the replay queue until walk credits return. We could not bound their number by ``WALKS`` at these sizes, so the queue holds one list head per waiter slot (128 entries). A list is never empty, so it cannot overflow, and a release never waits for it.
#. **One idle condition, including fills.** Starting BIST or FLUSH on "no read outstanding and no response pending" began the command with a miss still in the skid buffer (variant ``weak_quiesce``). The idle condition of the four rules (skid buffer, E0 to E5, walk table, waiter list, replay queue, AR and response path) is not enough either: a fill request queued by a walk that had already ended was written after an INVALIDATE had cleared the caches, and a later miss was translated through the stale lower-level entry (variant ``idle_without_fills``). The idle condition must also require the fill request queue to be empty and no fill between its tag read and its write. Dropping fills while a command waits is then no longer needed for correctness, but it is kept.
#. **Tags and order.** A hub that matched responses in acceptance order took another miss's translation as soon as a later walk finished first (variant ``in_order``). Responses leave in any order with the miss's tag, and the waiter word stores VA[47:12], the region and the tag.
#. **Command handshake.** With the old handshake, the control side took the acknowledge of the previous command for the next one, and reported a FLUSH done that had not run (variant ``old_handshake``). The core acknowledges only a request that was high for the whole command, and the control side raises a request only when busy and acknowledge are both low. No further fault was found across a control reset during a command or a core reset during one.
#. **Head pointers in flops.** The walk-table register file has one write port. An allocation writes a walk's full address at E4 in the same cycle as the previous join writes its head at E5, so the head and a list-valid bit per walk are kept in flops beside the match fields, and the register file holds only the full address. Without head forwarding, two joins to one walk on consecutive cycles lost the first waiter (variant ``no_head_forward``).
#. **Release margin.** With the head in flops, a release that sees the append written at the same edge is safe from one edge after the walk stops being joinable. A release at the same edge loses the waiter that joined in that cycle (variant ``release_same_edge``). The runs with the release one and two edges later passed at three walks and two keys, so the specified three edges leave two cycles of margin. The margin also keeps a match vector registered at E1 from pointing at an entry that has been freed and allocated again before the miss reaches E4.
#. **Bypass resolution.** Without the bypass compare, two misses to one cold span on consecutive cycles started two walks (variant ``no_bypass``). A bypass hit is resolved at E4 to the walk index allocated one, two or three edges earlier, so the walk table keeps those three indices.
#. **Fill timing.** A fill's way is known only when its tag read reaches E3, so its write is admitted three cycles after the read and other lookups may use the two slots between. Those lookups see the line before the write. They join the filling walk, or start a second walk for the same span whose fill then finds the key. Fills are serialized per walk-cache level, which allows one fill every four cycles per level. Without the same-key rule, two walks for one span filled both ways with one key (variant ``fill_ignores_key``).
#. **Region-match joins.** A miss that joins a walk fetching its region's context waits for that walk's whole walk and then replays, because the walk goes on to its own leaf. Misses to the region after the context arrives no longer match on the region alone.
#. **Back-pressure.** A level completion waits in the completion buffer while the fill request queue is full, and a leaf completion waits while the response queue is full. ``m_axi_rready`` stays high.

Known-bad variants
------------------

``run.sh --variant NAME`` builds one model with a single rule broken and exits non-zero. One thread is used so that the trace is a shortest one, except for ``hold_walk``.

.. list-table:: Variants, each run with ``run.sh --variant``
   :header-rows: 1

   * - Variant
     - Fault
     - Check that fails
     - States to the error
   * - ``ready_before_load``
     - ``miss_ready`` ignores the LOAD after a core reset
     - context read from a base that was never loaded
     - 878
   * - ``hold_walk``
     - walk entry held until its waiters replay, joins without a walk credit
     - deadlock
     - 2,629,304
   * - ``weak_quiesce``
     - command starts on no read outstanding and no response pending
     - command started with a miss in flight
     - 2,821
   * - ``in_order``
     - hub expects responses in acceptance order
     - response out of acceptance order
     - 35,598
   * - ``idle_without_fills``
     - idle condition without the fill request queue
     - translation older than the last completed clear
     - 2,320,654
   * - ``old_handshake``
     - request raised while the acknowledge is high, acknowledge given for a dropped request
     - done reported for a command that did not run
     - 1,265
   * - ``no_head_forward``
     - no head forwarding between joins
     - every used waiter slot is on exactly one list
     - 9,798
   * - ``no_bypass``
     - no bypass compare for misses in E1 to E3
     - at most one joinable walk per key
     - 213
   * - ``fill_ignores_key``
     - fill writes an invalid or the replacement way without checking for its key
     - no two ways hold one key
     - 70,528
   * - ``release_same_edge``
     - list released at the edge the walk stops being joinable
     - every used waiter slot is on exactly one list
     - 4,219

Directed tests
--------------

Each counterexample is a directed test for the top-level testbench. Cycle 0 is the cycle in which the first miss is accepted, a span is a 2 MB span, and "cold" means that the span's lower-level entry is not cached while the context and upper level are. The tests that return a host read after a set number of cycles need the bench's host model to take a latency per read, down to one cycle. Every test also checks that every miss is answered exactly once with its own tag and translation.

.. list-table::
   :header-rows: 1

   * - Test
     - Sequence
     - Expected
   * - ``consecutive_joins``
     - Misses A, B and C to one cold span at cycles 0, 4 and 5, so that B and C join A's walk at E4 in cycles 8 and 9. Repeat with B and C at 1 and 2 (bypass joins) and at every pair of consecutive cycles up to A's leaf completion.
     - One lower-level read for the span. B and C are replayed after A's release and do their own leaf reads.
   * - ``bypass_pair``
     - Misses A and B to one cold span at cycles 0 and 1.
     - One walk: a single lower-level read for the span.
   * - ``join_at_resolution``
     - Miss A to a cold span at cycle 0, B to the same span at cycle 4, C to another span at cycle 5. A's lower read returns at cycle 7 and its leaf read at cycle 8, the cycle of B's E4. Sweep the leaf return from cycle 5 to 12.
     - B is answered once, after being replayed from A's list.
   * - ``fill_same_key``
     - Host latency 1. Miss A to a cold span at cycle 0, its lower read returning at cycle 5 and its leaf at cycle 8. Miss B to the same span at cycle 5, whose E4 at cycle 9 finds A's walk no longer joinable, and whose lower read returns at cycle 10. A miss to the span at cycle 30.
     - B's fill rewrites A's way. The miss at cycle 30 hits exactly one way of the lower level.
   * - ``full_table_drain``
     - Misses to ``WALKS`` cold spans, each followed by a second miss to the same span while entries are still free, then all leaf reads returned within four cycles. Repeat with all 128 waiter slots in use.
     - Every waiter is replayed and answered, and ``miss_ready`` rises again.
   * - ``credit_throttle``
     - With one walk entry free, a burst of eight misses to the span of a live walk.
     - One lookup admitted every five cycles until an entry frees. All joins answered.
   * - ``out_of_order``
     - Miss A to a span with its context not cached, then, after the context is filled, miss B to another span. B's reads return faster than A's.
     - B's response leaves before A's, each with its own tag.
   * - ``quiesce_with_miss``
     - FLUSH, then BIST, reaching the core in each of the cycles 0 to 7 after a miss is accepted, with no read outstanding and no response waiting.
     - The command starts only after the miss has been answered.
   * - ``invalidate_with_fill_queued``
     - Two walks to different cold spans whose lower reads return on consecutive cycles, so the second fill waits. The host changes the second span's lower entry, that walk's leaf returns at once, and INVALIDATE is written in the same cycle. After done, a miss to that span.
     - The miss reads the lower level from the host and gets the new translation.
   * - ``reload_after_core_reset``
     - Write ``CTX_BASE``, LOAD, then ``rst_core_n`` alone at its minimum length, with ``miss_valid`` high from the first cycle after it.
     - ``miss_ready`` stays low through the sweep and the automatic LOAD. The first context read uses the programmed base.
   * - ``command_after_command``
     - FLUSH written while the automatic LOAD's acknowledge is still high, and a control reset in each cycle of a FLUSH followed by another FLUSH.
     - A FLUSH is reported done only after it has cleared the caches: the next miss to a cached span reads the host.
   * - ``core_reset_during_command``
     - ``rst_core_n`` alone in each cycle of a FLUSH and of a BIST run.
     - The command runs again after the reset and is reported done once. Misses accepted before the reset are not answered.
