B5: tests for the mutant survivors
==================================

The bench gained directed cases aimed at the survivors of runs B2 and R1, among them: a waiter round with faulted and good walks in turn and two waiters on every walk (the waiter-list start and solo flags), a failing first read whose joined misses are walked again on their own, a stream of misses to other 2 MB spans while a walk's level-4 line arrives, more keys than a level holds so that sets must evict, and a memory test started after walks that fill pointers with their high bits set. A faults case sends stray beats without RLAST on every idle read ID (the overrun flag of ID 62). ``signoff run signoff/ptw.toml --only design,bench,mutants`` on the frozen RTL with the bench of commit e18a57e:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        14 of 14 items passed, 71 s
   FAIL  mutants      2 of 3 items passed, 215 s
           fail pending/*: nothing fails under the pending row ptw:mutants: remove the row
           note: survivor 4 (all): rtl/ptw_collar_mux.sv:16: u_core.u_host_read.beat_data_q[118] inverted at pin A1 of u_core.u_host_read.u_cbuf_ram_0.u_select.g_bit[118].u_select
           note: survivor 16 (all): rtl/ptw_index_hash.sv:12: bit 6 of 'vpn[16:9] ^ vpn[24:17]' inverted
           note: survivor 98 (control): rtl/ptw_misr.sv:66: u_lower_tag_ram_0.u_misr.check_valid stuck at 0
   figures: bench_leaf_reads_per_kcycle=306 bench_double_hit_cycles=5 bench_bist_cycles=5389

28 of 30 mutants are caught over all modules (93.3%, 26 needed) and 19 of 20 in control logic (95%, 14 needed), so the pending row was removed. The remaining survivors cannot show at the ports with fault-free macro models: the index-hash bit renames the lower level's sets one-to-one for lookups, fills, sweeps and INVALIDATE alike; the completion-buffer bit is a reserved bit of the line or the unread half of a context; and a MISR check enable matters only on a BIST read that mismatches, which needs a macro with a stuck bit. With the same bench, ``--only coverage`` gives 100% of lines (1,041 of 1,041) and 99.8% of branches (446 of 447); the one branch left is in ``ptw_first_one`` and unreachable, since every instance has a power-of-two width. The workload figure moved from 307 to 306 because the bench's random state differs with the added cases.
