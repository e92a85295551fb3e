B3: context-fetch join window
=============================

The bench gained tests for joins around the arrival of a context line, interleaved and invalid-context fetches, every kind of bad line on every read ID, and a second random seed, ten runs in all. ``signoff run signoff/ptw.toml --only lock,design,bench,mutants`` on the commit that adds this record:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   OPEN  bench        13 of 14 items passed, 59 s
   OPEN  mutants      0 of 1 items passed, 77 s
   fail run/test=joins: BENCH FAIL, after: ERROR joins @32723 (32724000): 2 misses on a
   context fetch and one 4 cycles from its last beat ... host reads context 2

A cold three-level 2 MB region takes one to five misses that join its context fetch, and one more miss to another 1 GB span of the region is accepted k cycles after the last R beat of the context line. For k from 4 to 7 the block reads the context line a second time. For k from -6 to 3 and from 8 to 10 the counts are exact, and the same window around a level-2 fill passes from -6 to 14. Every response is correct: the cost is one extra host read.

The walk stops being joinable on the region match once its context read returns, but the context fill is written into the context cache a few cycles later, so a lookup in that window neither joins nor hits. The interface note asks that a miss share the walk already doing its reads above the leaf, so the miss is the design's. The fix is to keep the walk joinable on the region match until its context fill is visible to every lookup in flight. It is not made yet, and the run stands in signoff/pending.

Mutants need every run to pass, so they did not run on this bench. Run B2 holds the last figure, 25 of 30.
