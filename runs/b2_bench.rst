B2: bench after the throughput and latency fixes
================================================

``signoff run signoff/ptw.toml --only lock,design,bench,mutants``, first on the RTL with the host read and latency fixes, then on the commit that adds this record. The first run gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   OPEN  bench        10 of 13 items passed, 69 s
   OPEN  mutants      0 of 1 items passed, 77 s   figures: bench_leaf_reads_per_kcycle=307 bench_double_hit_cycles=5 bench_bist_cycles=5389

Before the fixes the workload run measured 192 leaf reads per 1,000 cycles and the latency run saw the double hit's AR at the 6th edge. The host read engine held back completion read-back in the cycle after every R beat on both completion-buffer macros, so a long R stream starved read-back and walks ran in convoys. Read-back is now held only when the R write goes to the macro that it reads. The rate is 307 against the 250 required, and the double hit is at the 5th edge against 7.

The BIST run passes with the signature defined symbol by symbol, so that a good wide macro no longer has the same signature as one that reads all zeros.

Three runs failed on the bench's own expectations, which were checked against the interface note and corrected:

* ``+test=joins`` expected the misses to a second 2 MB span of a 4 KB region, which joined the first miss's walk on the region match while the context was fetched, to read the upper levels again. They wait for that whole walk, which fills the upper level of their shared 1 GB span, so only their own level-2 read is due (1, 1, 1, 2, 4 reads).
* ``+test=commands`` expected one context read for misses to regions 100 and 101. Their contexts share one 64-byte line, but misses join only within a region, so each reads it.
* ``+test=resets`` offered its miss while the core reset was still low, and the bench's own hub model forgets its queue at every reset edge, so the miss was never offered to the block. It is now offered in the first cycle after the reset.

After the corrections every run passes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 65 s
   figures: bench_leaf_reads_per_kcycle=307 bench_double_hit_cycles=5 bench_bist_cycles=5389

Mutants then ran for the first time (320 s at 6 cores). 25 of the 30 mutants drawn over all modules were caught, one short of the 26 needed, and the control set passed. The survivors are listed in signoff/pending: a bit of the lower-level index hash inverted (the set index changes the same way at fill and at lookup, so only a capacity effect shows), two terms of the walk table's bookkeeping for joins on a context fetch, the overrun flag of read ID 62, and in the control set two terms of the waiter-list bookkeeping and one collar's fail-bit enable. A BIST run on a macro model with a planted stuck bit would reach the last one; the others need directed cases at higher walk indices and on context-fetch joins.
