B2: bench after the throughput and latency fixes
================================================

``signoff run signoff/ptw.toml --only lock,design,bench,mutants`` on the commit that adds this record.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   OPEN  bench        10 of 13 items passed, 69 s
   OPEN  mutants      0 of 1 items passed, 77 s
   figures: bench_leaf_reads_per_kcycle=307 bench_double_hit_cycles=5 bench_bist_cycles=5389

Before the fixes the workload run measured 192 leaf reads per 1,000 cycles and the latency run saw the double hit's AR at the 6th edge. The host read engine held back completion read-back in the cycle after every R beat on both completion-buffer macros, so a long R stream starved read-back and walks ran in convoys. Read-back is now held only when the R write goes to the macro that it reads. The rate is 307 against the 250 required, and the double hit is at the 5th edge against 7.

The BIST run passes with the signature defined symbol by symbol, so that a good wide macro no longer has the same signature as one that reads all zeros.

Three runs still fail and stand in signoff/pending: ``+test=joins`` (two 2 MB spans joined on a context fetch share one upper-level read where one per span is specified), ``+test=commands`` (a second context read after a LOAD of another base) and ``+test=resets`` (the first miss after a core reset alone issues no host read in the bench's sequence). Mutants cannot run until every bench run passes.
