B7: four RTL repairs and their bench tests
==========================================

Four faults at the block's control side and host read port were mended together, each with a bench test that fails before the repair and passes after it. The RTL repair is commit 42be8aa, and the tests are commits 8f560f3 and 0946bb7.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Test
   * - A core reset after a control reset reloaded the registers' reset values
     - ``ptw_regs`` set its record of programmed settings from the core's ``loaded``, so one ``clk_ctrl`` cycle after ``rst_ctrl_n`` the record was set again from copies loaded before it
     - The record is set when the control side takes a ``CMD`` write of LOAD, and only ``rst_ctrl_n`` clears it
     - ``reload_rules`` in the resets item: control reset, then a core reset 0, 17 and 40 cycles later; settings written but never loaded; settings rewritten after a LOAD and then a core reset
   * - A ``bist_start`` edge while a command was busy was lost
     - ``start_taken`` needed ``STATUS.cmd_busy`` 0, and an edge not taken only set ``cmd_overrun``
     - The edge waits in ``start_held`` and starts the run once the block is free. ``cmd_overrun`` is set only by a ``CMD`` write while busy
     - ``bist_edges_while_busy`` in the bist item: an edge during the sweep after a core reset (reissued LOAD due), during FLUSH, during INVALIDATE, and with a taken LOAD write
   * - Two stray beats at the end of the march were not counted
     - The walk clear after the march (state ``BIST_CLEAR``) reset the R boundary register's valid and the stray flag in ``ptw_host_read``
     - Both reset only with ``rst_n``
     - The faults item: BIST with a stray beat on a free ID in every cycle (host model ``flood`` mode)
   * - ``bist_done`` and ``bist_fail`` left from ``clk_core`` flops
     - The top module wired them from the core's result flops
     - Both leave from ``clk_ctrl`` flops in ``ptw_regs`` that take the core's result at every control edge, and their output budget is 1.0 ns on ``clk_ctrl``
     - A watcher in every item: a pin change at a ``clk_core`` edge that is not a ``clk_ctrl`` edge fails, and ``bist_fail`` must equal the run's result while ``bist_done`` is high. Four runs behind 192- and 193-cycle leaf reads put a run's end on each phase

With the pins one ``clk_ctrl`` edge behind the core's result, two checks of the bist item's ``run_bist`` were widened by that edge: ``miss_ready`` during the run is read 2 cycles before the ``bist_done`` rise, and the probe miss may be taken up to one cycle before it.

Bench before and after
----------------------

``signoff run signoff/ptw.toml --only lock,design,bench``, with the bench of commit 0946bb7 on the RTL of cbfbc00 (before) and on commit e398bb0 (after):

.. code-block:: text

   before: FAIL  bench        12 of 16 items passed, 157 s
   fail run/test=bist: ERROR bist @8152 (8152000): bist_done 1->0, bist_fail 0->0 at the clk_core edge @8152, which is not a clk_ctrl edge (the BIST pins are registered on clk_ctrl)
   ERROR bist @99100 (99101000): bist_start edge during the sweep after a core reset: bist_done did not rise within 20,000 cycles of the bist_start edge (the run must start once the command has finished)
   ERROR bist @99109 (99109000): bist_start edge during the sweep after a core reset: STATUS 0x00000106, cmd_overrun set (a bist_start edge never sets it)
   fail run/test=faults: ERROR faults @58463 (58463000): BIST with a stray beat in every cycle: STRAY_BEATS rose by 5419, the block took 5421 stray beats (Host read port: each is counted)
   fail run/test=resets: ERROR resets @24245 (24246000): core reset 0 cycles after a control reset: miss_ready high 259 cycles after rst_core_n rose, with no LOAD since rst_ctrl_n (software must load again)
   fail run/test=bist_fault,...: ERROR bist_fault @5900 (5900000): bist_done 1->0, bist_fail 1->0 at the clk_core edge @5900, which is not a clk_ctrl edge

   after:  PASS  bench        16 of 16 items passed, 107 s

The bist item printed 28 errors before the repair, among them the same pair for the edges during FLUSH, INVALIDATE and the LOAD write. ``--only lock,design,bench,mutants,coverage`` on e398bb0 passed: mutants 29 of 30 (96.7%) and 20 of 20 in control, lines 100%, branches 99.8%. The survivor is the collar-mux input that run B5 lists.

The bist item also measures the memory test written right behind 120 misses joined to one cold walk of a four-level 4 KB region (commit a20cb79): ``bist_done`` 8,639 cycles after the ``CMD`` write, ``BIST_CYCLES`` 8,634, a quiesce of 3,258 cycles, with ``JOINS`` up by 119. With its bound lowered to 5,000 cycles the check failed (``bist_done 8639 cycles after the CMD write, over the 5000 allowed``) before the bound was restored.

Not covered
-----------

* A control reset that cuts off a LOAD before the core takes it, and a core reset while a ``bist_start`` edge is held, are not tested.
* The bench does not state in which ``clk_ctrl`` cycle a pin edge counts as taken beside a ``CMD`` write; the same-cycle case relies on the bench's present handshake timing (pin first seen high at the AW and W handshake edge).
* The gate-level runs of the new tests are those of the sign-off run of R11.
