B4: context fill held joinable
==============================

Run B3 found that a miss accepted 4 to 7 cycles after a context line's last beat read the context a second time. The walk had stopped being joinable on the region once its context read returned, while its context fill was still on the way into the context cache.

The fix (commit 6702477) carries the walk number with every fill. The lookup reports each context write, or each dropped context fill, to the walk table three cycles later, once every lookup that read the context cache before the write has passed its join decision at E3. Until then the walk stays joinable on the region match as well as on its span. A miss that joins in that window waits for the walk and is replayed, so it hits the context then and reads only its own levels.

``signoff run signoff/ptw.toml --only lock,design,bench`` on that commit:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   FAIL  bench        14 of 15 items passed, 76 s
           fail pending/run/test=joins: nothing fails under the pending row ptw:bench:run/test=joins: remove the row
   figures: bench_leaf_reads_per_kcycle=307 bench_double_hit_cycles=5 bench_bist_cycles=5389

All ten runs pass, and the pending row was removed. The figures did not move. ``--only mutants`` on the same RTL, with the bench of that commit:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 241 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control set passed (three survivors of 20). The five survivors over all modules are the lower index-hash bit 6, two terms of the waiter-list start, the walk table's ``context_next`` at allocation, and the overrun flag of read ID 62. The mutants stay in signoff/pending until better tests catch at least one more.
