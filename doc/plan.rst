Wickerel-PTW implementation plan
================================

Wickerel-PTW is the page walker and two-level walk cache of the NIC. It takes the misses of the translation hub, looks each one up in a region context cache and in an upper and a lower walk-cache level, reads the missing table levels from host memory over AXI4, and returns the translation to the hub. It is one flat ASAP7 block of about 50,000 instances with 22 SRAM macros, scan and a memory BIST, timed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). What is visible at its ports and registers is specified in *Wickerel-PTW interface*, and this note covers how the block is built.

Design and units
----------------

The top module ``ptw`` holds three parts. ``ptw_core`` and ``ptw_bist_ctrl`` run on ``clk_core`` under ``rst_core_n``, and ``ptw_regs`` runs on ``clk_ctrl`` under ``rst_ctrl_n``. Each macro sits in a wrapper that also holds its BIST collar. The only parameter is ``WALKS``, the number of concurrent walks, which is set between 56 and 64 (see `Throughput`_).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
     - Macros
   * - Miss intake
     - ``ptw_intake``
     - core
     - Boundary register and skid entry on the miss port, admission credits, choice of the lookup slot
     - 0
   * - Lookup pipeline
     - ``ptw_lookup``
     - core
     - Reads the context and both walk-cache levels in parallel, compares tags, decides the next action at E4
     - 18
   * - Walk table
     - ``ptw_walk_table``
     - core
     - Walk state and match fields in flops, merge comparators, waiter lists, replay queue
     - 2
   * - Walk engine
     - ``ptw_walk_engine``
     - core
     - Steps each walk level by level, queues the cache fills, releases waiters
     - 0
   * - Host read engine
     - ``ptw_host_read``
     - core
     - AR issue, R capture by ID, completion buffer and its read-back
     - 2
   * - Response formatter
     - ``ptw_rsp_format``
     - core
     - Physical address, page size, rights, fault code and tag, response queue
     - 0
   * - Core command unit
     - ``ptw_core_cmd``
     - core
     - Core side of the command handshake, settings copies, quiesce, clears, init sweep, counters
     - 0
   * - Control registers
     - ``ptw_regs``
     - ctrl
     - AXI4-Lite slave, registers, control side of the handshake, automatic LOAD, ``bist_start`` edge, BIST result pins
     - 0
   * - BIST controller
     - ``ptw_bist_ctrl``
     - core
     - March C- sequencer broadcasting one command word to every collar
     - 0
   * - Macro wrappers
     - ``ptw_sram_sp``, ``ptw_regfile_tp``
     - core
     - Macro, input mux of the collar, read compare and signature register (``ptw_misr``)
     - 22

A miss enters through the intake and is looked up in all 18 lookup macros at once. At E4 the pipeline either sends it to its leaf read, starts a walk at the first level it lacks, joins it to a live walk, or answers it with a fault. The walk engine then steps the walk one host read at a time and queues a fill for every context and pointer it may cache. A walk's index is also its AXI ID and its completion-buffer slot, so no separate ID allocator is needed. When the leaf arrives the formatter builds the response and the walk entry is freed.

Lookup pipeline
---------------

The pipeline takes one lookup per cycle. Edge E0 is the edge at which the miss is accepted.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at this edge
   * - E0
     - Miss fields in the intake register, straight from the pins. In the following cycle the slot source is chosen, the walk-cache index is folded from the region and address bits, and the index is driven through the collar muxes to the macro address pins.
   * - E1
     - Address latched by all 18 lookup macros. Match vectors of the miss against every live walk and against the misses in E1 to E3.
   * - E2
     - Raw read data of each macro, captured in a register beside the macro with no logic in between.
   * - E3
     - Tag compare of 4 ways in each level, data of the hit way, decoded context, combined rights.
   * - E4
     - Next action (leaf read, upper read, context read, fault or join). Walk entry allocated or waiter slot taken. The leaf read of a double hit, offered from the E3 result, in the AR output register (``m_axi_arvalid``) when the issue port is free.
   * - E5
     - AR request of a read chosen at E4 in the AR output register. Append of a joined miss written to both register files. The host first samples ``m_axi_arvalid`` of a double hit's leaf read.

Each cycle the E0 to E1 slot goes to one source, in this order: a fill (tag read or write), a replayed waiter, a new miss. A new miss that loses the slot stays in the intake register, and ``miss_ready`` falls so that the skid entry catches the one miss that may follow.

Each merge comparator gives three matches of the miss against one walk: region, region with VA[47:30] (1 GB span), and region with VA[47:21] (2 MB span). Bypass comparators do the same against the misses in E1 to E3, which have no walk entry yet, and their matches are moved to the walk that such a miss allocates at E4. The vectors are carried unchanged to E4, where the join is decided together with the miss's own lookup result.

AR requests from E4 have priority at the issue port of the host read engine, and a next-level read from the walk engine waits when it meets one. The leaf read of a double hit is offered from the E3 result and goes only when nothing else wants the port. Reads from E4 that cannot go at once wait in a five-entry AR queue, and the AR output register holds its request while ``m_axi_arready`` is low. A miss is admitted to the lookup only while that queue has room for the reads of every lookup in E1 to E4 as well, so AR back-pressure closes the intake and never stalls the pipeline. With ``m_axi_arready`` held low the intake stops after ten misses and ``miss_ready`` falls.

Walks and walk sharing
----------------------

Walk entries
~~~~~~~~~~~~

A walk entry is allocated at E4 for each miss that does not join. Its valid and joinable bits, level, page size and 36 match bits (region and VA[47:21]) are in flops. The miss's address, hub tag and the head of the waiter list are in the walk-table register file. Levels are read as whole 64-byte lines (ARLEN 1, ARSIZE 5, INCR), and the walk engine picks the eight-byte entry when it reads the line back from the completion buffer (address bit 5 selects the beat and bits 4:3 the entry).

The upper level keeps the level-2 table pointer of a 1 GB span and the lower level keeps the level-1 table pointer of a 2 MB span in a 4 KB region. In a 2 MB region the level-2 entry is the leaf, so an upper hit goes straight to the leaf read. The region context cache holds one word per region (512 regions in two banks split by region bit 0), so a context fill needs no way choice.

The host read port never stalls R. ``m_axi_rready`` is high from the first ``clk_core`` edge that samples ``rst_core_n`` high, and each ID owns one completion slot. A beat for an ID with no read outstanding is dropped and counted. The beat count of an ID restarts at RLAST.

Joins
~~~~~

* A miss that hits both levels, or hits the upper level of a 2 MB region, does not join.
* A walk can be joined from the E4 at which it chose a host read until its leaf data arrives or it ends with a fault.
* A walk fetching its region's context is joined on the region match. Otherwise its page size, known by then, picks the 1 GB match (2 MB regions) or the 2 MB match (4 KB regions).
* The region match stays on after the context line arrives, until the context fill has been written and every lookup that read the context cache before the write has passed E3. The lookup reports each context write (or dropped context fill) back to the walk table three cycles after it, tagged with the walk. Without this, a miss accepted 4 to 7 cycles after the line's last beat neither hit the context nor joined, and read the context a second time (run B3).
* A joined miss is pushed at the head of the walk's waiter list. The append is one write of the waiter word to the waiter list and one masked write of the new head to the walk table, both at E5.
* The head of an append still in flight is forwarded to the next join or release of the same walk.

Release and replay
~~~~~~~~~~~~~~~~~~

A walk stops being joinable when its leaf data arrives or it faults. Three cycles later, when any join decided at E4 has landed, the head of its waiter list moves to the replay queue and the walk entry is freed. The replay queue holds list heads and needs at most one entry per waiter slot (128 of 7 bits). A replayed waiter reads its word from the waiter list one cycle ahead, takes the E0 slot ahead of new misses, and is looked up again. After a normal walk it hits both levels and issues its own leaf read. After a fault, or after a walk that ended without a fill because a command was waiting, it walks again on its own, and it may join another replayed waiter's walk.

Admission credits
~~~~~~~~~~~~~~~~~

The intake counts free walk entries and free waiter slots, less the reservations of the misses already in the pipeline. A new miss is admitted only when both counts are above zero, and it reserves one of each. At E4 it uses one of the two and returns the other. A replayed waiter gives up its waiter slot and takes a fresh reservation in its place, so it needs only a free walk entry. A released walk frees its entry at once and replays take freed entries first, so a replayed waiter waits at most for the live walks to drain. Fills are never held back by misses or replays.

Fills
~~~~~

A walk-cache fill takes two slots of the single-port macros. Its tag read runs down the pipeline like a lookup. At E3 it picks the way that already holds the key, else an invalid way, else the replacement way, and the write takes a second slot that the intake reserves. A fill's tag read waits while an earlier fill to the same set and level lies between its read and its write, so each fill sees the ones before it. A context fill is one write. The walk engine takes a completion only when the fill queue has room, and the queue is drained at the top slot priority.

Commands and quiesce
~~~~~~~~~~~~~~~~~~~~

LOAD copies the settings into the core and does not wait. FLUSH, INVALIDATE and BIST close the intake and wait for one idle condition, described under `Decisions from the protocol models and the second review`_. Walks that end while a FLUSH, INVALIDATE or BIST waits do not fill, and their waiters walk again on their own. FLUSH then clears every valid bit in 256 cycles, and INVALIDATE reads and rewrites each of the 256 sets in two slots, 512 cycles. BIST runs the march, resets the walk state, the waiter-list pointers, the replay queue and the completion state, and ends with the init sweep.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
     - BIST index
     - Draw each (mW, estimate)
   * - Walk table (two-port)
     - 1
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 0
     - 1.2
   * - Waiter list (two-port)
     - 1
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 1
     - 1.2
   * - Region context, banks 0 and 1
     - 2
     - fakeram_256x128
     - 16.72 x 84.0
     - 2, 3
     - 2.5
   * - Upper walk-cache tags, ways 0 to 3
     - 4
     - fakeram7_256x32
     - 8.36 x 42.0
     - 4 to 7
     - 1.2
   * - Upper walk-cache data, ways 0 to 3
     - 4
     - fakeram_256x64
     - 16.72 x 42.0
     - 8 to 11
     - 2.5
   * - Lower walk-cache tags, ways 0 to 3
     - 4
     - fakeram7_256x32
     - 8.36 x 42.0
     - 12 to 15
     - 1.2
   * - Lower walk-cache data, ways 0 to 3
     - 4
     - fakeram_256x64
     - 16.72 x 42.0
     - 16 to 19
     - 2.5
   * - Completion buffer, beats 0 and 1
     - 2
     - fakeram7_64x256
     - 33.25 x 46.8
     - 20, 21
     - 2.5

The wrapper instances are ``u_walk_ram``, ``u_waiter_ram``, ``u_ctx_ram_0`` and ``_1``, ``u_upper_tag_ram_0`` to ``_3``, ``u_upper_data_ram_0`` to ``_3``, ``u_lower_tag_ram_0`` to ``_3``, ``u_lower_data_ram_0`` to ``_3``, ``u_cbuf_ram_0`` and ``_1``, with the macro as ``u_macro`` inside each. The flow finds them by these names.

The kit's macro views are typical-only. We derate them by 10%, and every figure that rests on them is an estimate. The kit has no usable simulation model for the two register files and the 64x256 macro, so the project models them with the pin names of their LEF. All macro pins are on the west edge on M4 and M1 to M4 are blocked over the macros, so a macro is placed R0 or MY.

The collar adds one mux level on each macro input, selected by a registered BIST-active bit, and its BIST inputs come from flops beside the macro. Read data goes from the macro straight to the functional capture register, and the compare and signature register tap the same nets in parallel. A script checks both rules on the final netlist.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk_core`` runs at 1.0 GHz. ``clk_ctrl`` runs at 500 MHz and is divided 2:1 from it and edge-aligned at the clock generator. Every path between the two is timed from one edge to the next, at 1 ns, with no multicycle path. Every core output read by ``ptw_regs`` comes from a flop, and the trees of both clocks are balanced to the same mean insertion delay. The register port and the BIST pins are registered on ``clk_ctrl`` at the boundary.

This version has no clock gates. The collar registers, idle outside a BIST run, are the first candidates; a gate would be the kit's ICG behind a wrapper with its test enable on ``scan_mode``, and no macro clock pin would be gated. ``scan_mode`` is therefore unread in the RTL for now.

Resets
~~~~~~

Both resets are active low and synchronous to their own clock. Every flop with a reset is cleared at the first edge of its clock that samples the reset low. Registers without a reset hold only data qualified by a valid bit that is cleared. One edge therefore clears the logic itself, and the minimum length is set by the logic outside that must sample the cleared state while the reset is still low.

.. list-table:: ``rst_core_n``
   :header-rows: 1

   * - What must see it
     - Samples on
     - Need
     - Cycles of ``clk_core``
   * - Core logic
     - every ``clk_core`` edge
     - Cleared at the first edge
     - 1
   * - Hub and host
     - every ``clk_core`` edge
     - The host takes the signal as ARESETn and ends its own reads on it. Both see the cleared ``miss_ready``, ``rsp_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` at the second edge.
     - 2
   * - Control side
     - every ``clk_ctrl`` edge
     - ``loaded``, ``cmd_busy`` and ``cmd_ack`` must be sampled cleared so that ``STATUS.loaded`` reads 0 during the reset. When the first edge of the reset is also a ``clk_ctrl`` edge, it samples the old values and the next ``clk_ctrl`` edge is the third core edge.
     - 3
   * - Specified minimum
     -
     - Rounded up to two whole ``clk_ctrl`` cycles, which hold two ``clk_ctrl`` edges in either phase
     - 4

.. list-table:: ``rst_ctrl_n``
   :header-rows: 1

   * - What must see it
     - Samples on
     - Need
     - Cycles of ``clk_ctrl``
   * - Control logic
     - every ``clk_ctrl`` edge
     - Cleared at the first edge
     - 1
   * - Register-port master and core
     - ``clk_ctrl`` edges and ``clk_core`` edges
     - The master sees the ready and valid outputs low at the second edge. The core sees ``cmd_req`` low before the reset ends, so a running command finishes without an acknowledge.
     - 2
   * - Specified minimum
     -
     -
     - 2

Both minimums are 4 ns. After ``rst_core_n`` the init sweep clears the valid bits of all 18 lookup macros in 256 cycles with ``miss_ready`` low, and the intake opens only once LOAD has run (see `Decisions from the protocol models and the second review`_). ``rst_ctrl_n`` alone leaves the core's settings copies, so live walks are not affected.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - ``clk_core``
     - ``clk_ctrl``
     - Timed
   * - ``func``
     - 0
     - 0
     - 1.0 ns
     - 2.0 ns
     - Functional paths and all functional ports
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns
     - Scan chains and the scan ports
   * - ``bist``
     - 0
     - 0
     - 1.0 ns
     - 2.0 ns
     - As ``func``, with the BIST paths through the collars

Floorplan
---------

The die is a 2:1 rectangle with its long side south, where it abuts the hub. We start at 54% utilization, counting cells and macros over the core area. Its size is derived under `Area and outline`_, and the placed floorplan is checked at the frozen outline before RTL freeze.

Macro placement follows the data flow:

* The sixteen walk-cache macros form one row along the north edge, the upper level in the west half and the lower level in the east half. Each way's tag and data macro face each other across a shared pin channel, one placed MY and the other R0. Their capture registers are placed in the band just south of the row. The row holds 200.6 um of macro width, which leaves about 77 um of a 278 um core for eight channels and both ends.
* The two completion-buffer macros stand side by side in the south-east corner, next to the R pins, facing a channel that opens to the south. At 46.8 um tall they leave about 50 um between them and the row.
* The two context macros face each other across a channel in the west-centre, under the row and set in from the west edge. They fill 84 of the 97 um under the row, so the lookup logic is placed beside them rather than below.
* The walk-table and waiter-list register files are in the centre, beside the walk engine.
* The logic fills the southern band and the spaces between the macro groups, with the lookup pipeline to the west and the host read engine to the east, near the R pins.

.. list-table:: Pins
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Layers
     - Placement
   * - South
     - ``miss_*``, ``rsp_*``, ``m_axi_ar*``, ``m_axi_r*``
     - 555
     - M5 and M7, alternating
     - Middle half of the edge, in the hub's order from west to east, bit 0 first
   * - West
     - Clocks, resets, ``s_axil_*``
     - 110
     - M4 and M6
     - Clocks and resets at the south end, under the context pair; the register port near the middle of the edge
   * - North
     - ``scan_*``, ``bist_*``
     - 37
     - M5 and M7
     - Over the pin channels of the macro row
   * - East
     - none
     - 0
     -
     -

The 555 south pins share 139 um (half of a 278 um edge), an average of 0.25 um per pin, or 0.50 um per pin on each layer against a track pitch of 0.048 um (M5) and 0.064 um (M7).

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - Standard-cell rails
   * - M5
     - Vertical straps at 5.4 um, also over each macro to its M4 supply pins; over the walk-table and waiter-list register files four pairs at 1.8 um
   * - M6
     - Horizontal straps at 5.4 um
   * - M7
     - Vertical straps at 20 um joining M6 to M8, and one pair down the middle of each of the two register files
   * - M8, M9
     - Mesh at 20 um
   * - M9
     - Block supply pins

The macro grid's halo equals the row cut (1 um), so that the rows beside a macro get their via stacks. Run I1 traced R4's 3.47% static drop to the walk table's single M5 pair and to those rows.

Signals route on M1 to M7, and M8 and M9 carry only power.

The clock pins are at the south end of the west edge, and the top of the ``clk_core`` tree is laid out so that none of its nets crosses a macro (see `Clock trees`_). Each macro clock pin gets its own clock buffer beside the pin and is balanced with the capture registers on the register tree, not on a separate macro tree.

Sizes and margins
-----------------

Macro area
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area each (um2)
     - Area (um2)
   * - fakeregfile_64x64
     - 1
     - 8.36 x 28.0
     - 234.08
     - 234.08
   * - fakeregfile_128x64
     - 1
     - 8.36 x 33.6
     - 280.90
     - 280.90
   * - fakeram_256x128
     - 2
     - 16.72 x 84.0
     - 1,404.48
     - 2,808.96
   * - fakeram7_256x32
     - 8
     - 8.36 x 42.0
     - 351.12
     - 2,808.96
   * - fakeram_256x64
     - 8
     - 16.72 x 42.0
     - 702.24
     - 5,617.92
   * - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - 1,556.10
     - 3,112.20
   * - Total
     - 22
     -
     -
     - 14,863.02

Area and outline
~~~~~~~~~~~~~~~~

The planning estimate was about 6,000 um2 of cells, which gives (6,000 + 14,863) / 0.54 = 38,635 um2 of core at 54%. The floorplan stage computed the outline from the synthesized cell area by the same arithmetic until RTL freeze. The netlist of the frozen RTL (commit 3857bff, with a kit AO22 per collar bit and the collar registers kept per macro) holds 7,630 um2 of cells (by the LEF sizes), so the core is (7,630 + 14,863) / 0.54 = 41,654 um2, and a 2:1 outline of it, on the row and track grid, is 288.90 x 144.45 um (41,732 um2, 53.90%). The die adds a 1.08 um margin on each side.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3857bff, and the outline with it:

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - Core
     - 288.90 x 144.45 um, 41,731.6 um2
   * - Die
     - 291.06 x 146.61 um, 42,672.3 um2
   * - Utilization at the floorplan
     - 53.90% (cells and macros over the core)

From here on the floorplan stage takes the core size from flow/settings.tcl instead of computing it, and an RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Macro area
     - 14,863 um2
     - `Macro area`_
   * - Cell area, planning estimate
     - about 6,000 um2
     - estimate before synthesis
   * - Cell area, synthesized
     - 7,630 um2
     - frozen RTL, floorplan stage
   * - Core at 54%
     - 288.90 x 144.45 um
     - frozen outline
   * - Macro share of the core
     - 35.6%
     - 14,863 / 41,732
   * - Cell density outside the macros
     - 28.3%
     - 7,630 / (41,732 - 14,863)

The planned instance count is about 50,000, and ``WALKS`` is set within 56 to 64 to come nearest it. The first synthesis at ``WALKS`` = 64 counted 53,166 cells (run P2), 6% over the plan. A walk costs about 310 cells in the built walk table rather than the 150 of the estimate, so 56 walks would remove about 2,500 cells and land at about 50,700, nearer the plan. We keep 64 for this pass because it gives the larger throughput margin (315 against 276 leaf reads per 1,000 cycles at 192 cycles of host latency) while the bench is still being closed, and the estimate is corrected instead. The frozen RTL counts 55,659 cells: the AO22 collar gates and the collar registers kept per macro add about 2,200. No logic is added or removed to meet the count.

Throughput
~~~~~~~~~~

A miss that hits both levels holds its walk entry for about 203 cycles: 5 from acceptance to AR, 192 of host latency in the testbench, and about 6 to capture the line, read it back and send the response. With all walks busy the leaf-read rate is 1000 x ``WALKS`` / 203 per 1,000 cycles, against a requirement of 250.

.. list-table::
   :header-rows: 1

   * - ``WALKS``
     - Leaf reads per 1,000 cycles
     - Against 250
   * - 48
     - 236
     - Short by 14
   * - 51
     - 251
     - Least that meets it
   * - 56
     - 276
     - Floor, 10% margin
   * - 64
     - 315
     - 26% margin

The 192 cycles alone would give 250 at 48 walks, and the 11 cycles around the host latency are what make 48 fall short. We keep 56 as the floor so that a few cycles of read-back queueing or an occasional extra host read do not take the rate below 250. The workload run of the testbench measures it as ``leaf_reads_per_kcycle``.

Double-hit latency
~~~~~~~~~~~~~~~~~~

A miss that hits its context and both levels is accepted at E0. With no other traffic its leaf read enters the AR output register at E4, and the host first samples ``m_axi_arvalid`` high at E5, 5 edges after acceptance, against the required 7. The two spare edges are kept as margin and are not spent on BIST or test logic. The testbench reports the worst uncontended case as ``double_hit_cycles``.

Cycle budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Cost (estimate)
     - Available
   * - Far macro read, E1 to E2
     - 218 ps access, 240 ps with the 10% derate, up to 40 um of wire, capture setup
     - 970 ps (1 ns less 30 ps uncertainty)
   * - Merge compare, E0 to E1
     - Up to 64 comparators of 36 bits and three bypass comparators, about 650 ps at SS
     - 970 ps

BIST length
~~~~~~~~~~~

March C- has ten operations per address (w0, r0 w1, r1 w0, r0 w1, r1 w0, r0). All 22 macros step through 256 addresses together, once for each of two backgrounds, so the march takes 2 x 10 x 256 = 5,120 cycles. The init sweep adds 256, for 5,376.

``BIST_CYCLES`` also counts the quiesce, which waits until every accepted miss has been answered. A cold walk in a four-level region with 4 KB pages (the context, then levels 4 to 1, level 1 being the leaf) is five host reads in a row, about 5 x 203 = 1,015 cycles at the testbench's host latency. Walks that end while BIST waits do not fill, so every miss joined to one walks again on its own, and a burst to one cold span ahead of the command can make the quiesce three to four times as long. The testbench's bist test writes BIST right behind 120 misses joined to one cold walk of a four-level 4 KB region with nothing cached. There the quiesce takes 3,258 cycles and the whole run 8,634 (``BIST_CYCLES``), against the 20,000 allowed. From an idle block the run is near 5,400. The testbench reports ``bist_cycles``.

Scan chains
~~~~~~~~~~~

Every flop is replaced by its scan twin of the same drive (``SDFH``), whose ``SE`` is ``scan_en``. After legalization the flops are cut into 16 vertical strips of equal count from west to east, one chain each, and the chain runs south along the west half of its strip and back north along the east half, so both ends lie near the north pins. The frozen RTL's 10,715 scan flops give chains of 669 and 670 flops (run R4), 0.15% apart against the 3% allowed. The 171 ``clk_ctrl`` flops sit in the two westmost strips. In those two chains the ``clk_ctrl`` flops come first, and a ``DLLx1`` lockup latch clocked by ``clk_ctrl`` hands over to the ``clk_core`` flops. The block has no synchronizer, so no chain can end on one. Each ``scan_out`` is gated with ``scan_en``, because the last flop of a chain has no reset value and the pin must read 0 outside shift, as the RTL ties it. One load takes 647 x 10 ns = 6.5 us at the 100 MHz shift clock.

Clock trees
~~~~~~~~~~~

The context pair stands a quarter of the core width in from the west edge and covers the height from 10 um above the south edge to 9 um under the walk-cache row. M4 to M7 over it carry the context and walk-cache traffic to the south edge. In runs R3 and R4 the clock pins sat level with the middle of the pair, and the tree's level-5 and level-6 nets that crossed it were sent round it at routing (one leaf-buffer input at 476 ps, a leaf 103 ps late, and port registers spread over 158.5 ps). The top of the ``clk_core`` tree is therefore laid out by the tree stage itself, from placed buffers, so that none of its nets crosses a macro:

* ``clk_core``, ``clk_ctrl``, ``rst_core_n`` and ``rst_ctrl_n`` are the four southmost west pins, in that order from the south, inside the 8 um band between the south edge and the context pair.
* A ``BUFx16f`` beside the ``clk_core`` pin drives the trunk east through that band to a ``BUFx16f`` repeater 6 um past the pair's east side. The repeater feeds the root of the east tree, a ``BUFx16f`` at the mean position of the registers east of the pair (moved out of any macro or pin channel and a 3 um margin).
* The trunk also feeds three small trees that keep clear of the pair: the registers west of it, those in the band under it, and those in the band over it. Each root is a ``BUFx16f`` at the mean position of its registers, except the root over the pair, which stands 4 um west of the pair's west side so that its feed runs up the west side and not across the pair. In run C1's placement the four trees take 1,872, 240, 144 and 8,314 registers.
* The tree builder makes the four ``clk_core`` trees under these roots and the ``clk_ctrl`` tree under its pin, in ``BUFx12`` with a ``BUFx16f`` root, with leaf clusters of at most 20 registers within 40 um. A small tree gets no clusters, and its H-tree leaves can stand far from their registers: in run R11 the four leaves of ``clk_ctrl``'s east registers stood 75 to 100 um from them, and 31 clock pins read up to 93.9 ps at TT against the 60 ps limit. A builder buffer that clocks registers more than 10 um from its loads' centre is therefore moved to that centre, out of any macro, and each buffer above a moved one follows its own loads by the same rule.
* The 24 macro clock pins leave the net while the trees are built. Each then gets a ``BUFx12`` beside the pin, fed from the net one level above the nearest leaf buffer that clocks one of the pin's own registers (those its data pins reach). ``BUFx4`` stages ahead of that buffer bring the pin to the middle of its registers' arrivals at SS and FF.
* The five trees (four of ``clk_core`` and one of ``clk_ctrl``) are balanced on their mean register arrival by chains of ``BUFx4`` stages just ahead of the early roots, first on placement estimates and then once more on a global route of the whole block inside the tree stage. The stages are cells and the east tree has more wire, so a staged tree that matches the east tree at SS arrives before it at FF. Each tree therefore takes the stage count that brings the larger of its two offsets lowest, hold repair covers what is left, and the clock report gives it.
* After its timing repair the tree stage routes the whole block. A tree net whose loads read over 280 ps of slew on that route (limit 320 ps at SS) gets a copy of its driver, fed from the same input net and placed among those loads: in run R10 the level-5 net that feeds the band under the completion-buffer pair reached three leaf inputs at 348 ps round the pair. The port registers are then read on a new global route. The placement estimate does not see a tree net that must go round a macro: in run R9 the level-5 net that feeds the band under the completion-buffer pair routed at 56 fF against 20 fF estimated, and its leaf's two beat registers read -12.7 ps from the ``clk_core`` mean on placement estimates, +51.3 ps on the global route and +54.0 ps extracted. Sign-off holds every port register within 5% of its clock's period of the mean (50 ps on ``clk_core``, 100 ps on ``clk_ctrl``), and from the global route to the extraction of runs R8 and R9 a port register's offset moved by up to +19.4 ps at SS (+16.9 at FF, the south branch) and by down to -9.5 ps (-7.8 at FF, east leaves). A port register outside -40 to +30 ps of the mean on ``clk_core`` (-90 to +80 ps on ``clk_ctrl``) at SS or FF on that route is moved to the nearest leaf whose registers all lie within 15 ps of the mean at both corners and which clocks fewer than 24 registers (26 in the global-route stage's trim, the last before the window check), if that leaf stands within 20 um of it (run R11's global-route trim took two beat registers to a leaf 28 um away, and their clock pins read 74.6 ps at TT), and the block is routed and read again, up to three times, since a move changes the loads of two leaves. The global-route stage's own route can still differ, so that stage trims the same way after its repair rounds and repairs hold once more where the estimator allows it (in run R11 the five beat registers under the completion-buffer pair read at most +18.1 ps on the tree stage's route and +41.1 ps on the global-route stage's). The tree stage and the global-route stage stop when a port register is still outside that window. Only the moved registers change leaf. A moved register's paths to and from its old leafmates gain or lose that leaf's offset (about 60 ps at SS for R9's two beat registers, which capture ``m_axi_rdata`` and launch into the write data of both completion-buffer macros, and whose scan hops to and from the capture registers beside them change by as much), and the global-route stage repairs them like any other path.
* From then on every clock net is marked do-not-touch and every clock buffer is fixed in place, so no repair buffers or resizes a clock net. The trunk, the east feed, the delay stages and the builder's root nets keep a double-spacing non-default rule through routing. Leaf nets are routed again where repair moves a register.

The project's clock report gives insertion delay and spread over all registers, over the port registers and over the macro clock pins, for both clocks and both corners, at the tree stage, at global route and on the extracted route.

The constraints are read again after the tree, so that the port budgets count from the tree's mean arrival.

The layout stages time the functional mode, with ``scan_en`` held at 0. Electrical repair lifts that case analysis while it runs, so that ``scan_en`` gets its buffer tree, and shift-mode hold is repaired in a pass of its own with the shift constraints loaded before the functional ones are read back. The wire estimates are fitted to the extraction of run R6 (run A1): per-layer R and C for the global-route estimate, and signal and clock figures for the placement estimate. The global-route estimate still reads the clock rule nets' capacitance at the layer's figure, about 1.6 times the extracted one.

Routing
~~~~~~~

Global routing keeps the platform's 25% reserve on M2 to M7, and timing is repaired with the global-route parasitics before filler and decap cells go in and detailed routing starts. Signals use M2 to M7, since M1 holds the rails and the cell pins. The global-route stage loads SS, TT and FF, and repairs hold with margins taken from the estimate's measured loss against extraction: 12 ps on every endpoint, 18 ps at each macro clock pin and 17 ps on the ``miss_data`` input paths (run H2), and 40 ps on scan hops between clock branches (run H1). It reads every incremental route and repairs again while slew or capacitance is left or setup is under 20 ps (run S3). Slew is repaired with a 20% margin on every net, 25% on the collar inputs and 30% on the collar outputs, and 45% on the nets into cells in the band under the completion-buffer pair, where run R11's net8766 read 248.2 ps on the global route and 345.9 ps extracted (1.39 times). The stage reports its slowest clock pins at SS.

An ECO stage then repairs only what the extracted route still fails (hold under 3 ps at SS, TT and FF in every mode, slew and capacitance at SS), with every unchanged cell locked. The changed nets are routed in a scratch session in which every other net is held as special wiring, and their wires are spliced into the database. The router checks no corner-to-corner spacing against special wiring, so each splice is checked with the router's checker on the real database, and a marker between a routed and a held wire becomes a keep-out for another try (run E4), except where the keep-out would stand within 200 nm of a routed net's pin: there the marker's held signal nets are released and routed with the ECO's own in the next try (in run R11 two keep-outs beside a gate input of net8766 blocked its pin, and the round failed); held clock-rule wires are widened by their rule's extra spacing in the scratch session. A round of threshold swaps alone changes no pin and is spliced without a route. The stage writes no database unless its check, timing, slew and the clock wires pass, and the final stage takes it (``ECO ?= 1``). Extraction runs in a session of its own and its SPEF is read into each corner, and the final report does the same through a wrapper of the extraction command, so that both time the routed block as sign-off does (runs T1 and E1).

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis uses LVT cells, and SLVT cells are brought in only where timing repair needs them. SLVT cells may be at most 28% of all cells, counted by instance after repair. The share is not yet measured.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of 0.63 V, 18.9 mV, on each rail. The block is one level of hierarchy, so the whole 3% is its own, measured from the M9 supply pins.

.. list-table::
   :header-rows: 1

   * - Macros
     - Count
     - Draw each (mW)
     - Draw (mW)
   * - 256x64, 256x128 and 64x256
     - 12
     - 2.5
     - 30.0
   * - 256x32 and the two register files
     - 10
     - 1.2
     - 12.0
   * - Total
     - 22
     -
     - 42.0

The macros draw 42.0 mW, 66.7 mA at 0.63 V, with 4.0 mA through each of the larger macros and 1.9 mA through each of the smaller. The logic and clock power come from the activity of the workload run and are not yet measured.

Port budgets
~~~~~~~~~~~~

The external delays are the specification's locked limits. Every clock has 30 ps of setup and 8 ps of hold uncertainty, and 5% OCV is applied. Setup is closed at SS in all three modes, and hold at SS and FF. The minimum external delay of every port is 0 ps. Ports are driven by BUFx2_ASAP7_75t_R and loaded with 4 fF. The last column is the clock period less the external delay and the setup uncertainty, left for the path inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input (ps)
     - Output (ps)
     - Left inside, in / out (ps)
   * - ``miss_*``
     - func, bist
     - ``clk_core``
     - 400
     - 450
     - 570 / 520
   * - ``rsp_*``
     - func, bist
     - ``clk_core``
     - 400
     - 450
     - 570 / 520
   * - ``m_axi_ar*``
     - func, bist
     - ``clk_core``
     - 550
     - 500
     - 420 / 470
   * - ``m_axi_r*``
     - func, bist
     - ``clk_core``
     - 550
     - 500
     - 420 / 470
   * - ``s_axil_*``
     - func, bist
     - ``clk_ctrl``
     - 1,000
     - 1,000
     - 970 / 970
   * - ``scan_*``
     - shift
     - 10 ns
     - 4,000
     - 4,000
     - 5,970 / 5,970

The budgets follow the direction a signal travels, so ``rsp_ready`` and ``m_axi_arready`` get the input delays and ``miss_ready`` and ``m_axi_rready`` the output delays of their groups. The BIST pins are not in the locked limits, and we constrain them like the register port, at 1.0 ns on ``clk_ctrl``.

Every input budget has a minimum input delay of 0 against the mean clock arrival of the port registers. The requirements give no hold figure for the ports, so we assume that the hub, the host interface and the chip test controller launch on the same clock with a minimum clock-to-output of 0. Hold repair pays for that assumption on the input paths (run K1: 1,354 of the tree stage's 3,557 hold buffers end on them). A larger minimum clock-to-output from the hub can be entered as the minimum input delay, and those buffers then fall away.

Decisions from the protocol models and the second review
--------------------------------------------------------

The walk, join, fill and command rules were model-checked before the walk table's RTL was written. The four rules below were settled from the results and reviewed again. What the models found is in *Protocol model findings*.

1. After a core reset, ``miss_ready`` stays low until LOAD has reloaded the core's settings. When software has issued LOAD since the last ``rst_ctrl_n``, the control side issues that LOAD by itself once it sees ``loaded`` low with the handshake idle, and it loads what ``CTX_BASE`` and ``AXI_ATTR`` hold then. The record is set when the control side takes a LOAD written to ``CMD`` and is cleared only by ``rst_ctrl_n``. Settings written but not loaded are never loaded by a core reset, and after a control reset software must write the settings and issue LOAD again.
2. At release the head of the walk's waiter list moves to the replay queue and the walk entry is freed. A new miss is admitted only with a walk entry and a waiter slot reserved for it. Replays go ahead of new misses, and fills are never blocked.
3. BIST, FLUSH and INVALIDATE share one idle condition: no miss in the intake or the lookup pipeline, no walk, no waiter, an empty replay queue, no fill waiting, no host read outstanding and no response waiting.
4. Every miss and response carries the hub's 12-bit tag, and responses leave in any order. A waiter word holds VA[47:12], the region, the tag and a 7-bit link to the next waiter (36 + 9 + 12 + 7 = 64 bits).
