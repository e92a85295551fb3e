Wickerel-PTW interface
======================

Wickerel-PTW translates region virtual addresses for the translation hub. The hub sends a miss on the south edge, the walker looks it up in its region context cache and its two-level walk cache, reads the missing table levels from host memory over an AXI4 read port, and returns the physical address, page size, rights and a fault code with the miss's own tag. Software controls it through an AXI4-Lite register port on the west edge. This note gives everything that is visible at the ports and registers, and is the reference for the testbench and the reference model.

All bit numbers are little-endian, bit 0 is the least significant, and every multi-byte value in host memory is little-endian.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk_core``
     - 1.0 GHz. Walker, host read port, hub ports, BIST controller.
   * - ``clk_ctrl``
     - 500 MHz, divided 2:1 from ``clk_core`` and edge-aligned with it at the clock generator. Register port and BIST pins.
   * - ``rst_core_n``
     - Active low, synchronous to ``clk_core``. At least 4 ``clk_core`` cycles long.
   * - ``rst_ctrl_n``
     - Active low, synchronous to ``clk_ctrl``. At least 2 ``clk_ctrl`` cycles long.

The two clocks are related, so nothing between them is synchronized. Each reset may be asserted alone or together with the other, at any time.

``rst_core_n`` resets the miss intake, the lookup pipeline, all walks and waiters, the host read engine, the response path, the BIST controller and its results, the event counters and the core's copies of the settings. The host read port shares this reset, as ``ARESETn`` does, so the host must end every outstanding read when it sees it. No read is outstanding after a core reset. ``miss_ready`` and ``m_axi_rready`` are low in every cycle in which ``rst_core_n`` is low, so no miss or beat is taken at the edge that resets the logic behind it. ``rsp_valid`` and ``m_axi_arvalid`` are low from the first ``clk_core`` edge at which ``rst_core_n`` is low. The register port keeps working, and ``STATUS.loaded`` reads 0.

After ``rst_core_n`` rises, the init sweep clears every valid bit of the context cache and of both walk-cache levels in 256 cycles. ``miss_ready`` then rises only when the core's settings have been loaded by a LOAD command (see `Commands`_). If software has issued LOAD since the last ``rst_ctrl_n``, the control side reissues LOAD by itself, so software does nothing. The reissued LOAD loads what ``CTX_BASE`` and ``AXI_ATTR`` hold at that time. Otherwise, as at power-up, ``STATUS.loaded`` and ``STATUS.cmd_busy`` stay 0 and ``miss_ready`` stays low until software writes the settings and issues LOAD. Settings that were written but not loaded since the last ``rst_ctrl_n`` are not loaded by a core reset.

``rst_ctrl_n`` resets the register port, the register values (``CTX_BASE``, ``AXI_ATTR``) and the control side of the command handshake. It also clears the record that software has issued LOAD, so a core reset after it leaves ``miss_ready`` low until software writes the settings and issues LOAD again. The walker goes on with its own copies of the settings, so live walks and new misses are translated as before. A command that the core is running when ``rst_ctrl_n`` falls is completed but not acknowledged, and the next command starts only when the core is idle again. While ``rst_ctrl_n`` is low the register port accepts nothing: ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low in every cycle in which it is low, and ``s_axil_bvalid`` and ``s_axil_rvalid`` are low from the first ``clk_ctrl`` edge at which it is low. ``bist_start`` is ignored, and a ``bist_start`` level that is high when ``rst_ctrl_n`` rises is not a rising edge. ``bist_done`` and ``bist_fail`` keep following the core's result, which ``rst_ctrl_n`` does not reset.

A register access offered in the first ``clk_ctrl`` cycle after ``rst_ctrl_n`` rises is taken, at the latest one cycle later. A miss offered in the first cycle after ``rst_core_n`` rises waits, because ``miss_ready`` stays low for the init sweep and until the settings are loaded. It is then taken and answered.

Ports
-----

South edge, in this order from west to east, each bus from bit 0 at its west end:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``miss_valid``, ``miss_ready``
     - in, out
     - 1, 1
     - Miss request handshake (``clk_core``)
   * - ``miss_data``
     - in
     - 96
     - Miss word, see `Miss word`_
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - Response handshake (``clk_core``)
   * - ``rsp_data``
     - out
     - 96
     - Response word, see `Response word`_
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - AXI4 read address handshake (``clk_core``)
   * - ``m_axi_araddr``
     - out
     - 64
     - Line address, 64-byte aligned
   * - ``m_axi_arid``
     - out
     - 6
     - Read ID
   * - ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``
     - out
     - 8, 3, 2
     - Always 1, 5 and INCR (two beats of 32 bytes)
   * - ``m_axi_arcache``, ``m_axi_arprot``
     - out
     - 4, 3
     - From ``AXI_ATTR``
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - AXI4 read data handshake
   * - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 6, 256, 2, 1
     - Read data

West edge, clocks, resets and the AXI4-Lite slave (``clk_ctrl``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``clk_ctrl``
     - in, in
     - 1, 1
     - Clocks, see `Clocks and resets`_
   * - ``rst_core_n``, ``rst_ctrl_n``
     - in, in
     - 1, 1
     - Resets, see `Clocks and resets`_
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - Write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - Write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - Write response, always OKAY
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 12
     - Read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - Read data, always OKAY

North edge, from the chip test controller:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``, ``scan_mode``
     - in, in
     - 1, 1
     - Scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Chain inputs and outputs, used in shift mode only (both clocks at 10 ns). ``scan_out`` is 0 while ``scan_en`` is 0.
   * - ``bist_start``
     - in
     - 1
     - A rising edge, sampled on ``clk_ctrl``, starts a memory test (see `Memory test`_)
   * - ``bist_done``, ``bist_fail``
     - out, out
     - 1, 1
     - Result of the last memory test, launched on ``clk_ctrl``

The east edge has no pins.

Every port is registered inside the block. The only paths from an input to an output are the resets to the ready outputs named above, each through one AND gate, so that no port accepts a transfer while the logic behind it is in reset.

Miss word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 35:0
     - ``vpn``
     - Virtual address bits 47:12
   * - 44:36
     - ``region``
     - Region number, 0 to 511
   * - 56:45
     - ``tag``
     - Hub tag, returned unchanged in the response
   * - 95:57
     - reserved
     - Ignored

The walker does not interpret the tag. The hub keeps the tags of its outstanding misses distinct.

Response word
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - ``ppn``
     - Physical address bits 51:12. For a 2 MB page, bits 20:12 are the miss's virtual address bits 20:12.
   * - 40
     - ``page_2m``
     - 1 for a 2 MB page, 0 for a 4 KB page
   * - 42:41
     - ``rights``
     - Bit 41 read, bit 42 write: the region's rights ANDed with the leaf entry's
   * - 45:43
     - ``fault``
     - See the table below
   * - 57:46
     - ``tag``
     - The miss's tag
   * - 95:58
     - reserved
     - Zero

On a fault, ``ppn``, ``page_2m`` and ``rights`` are zero.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - OK
     - Translation found
   * - 1
     - REGION_INVALID
     - The region's context has its valid bit clear
   * - 2
     - NOT_PRESENT
     - A table entry on the walk has its present bit clear
   * - 3
     - HOST_ERROR
     - A read of the walk returned ``RRESP`` other than OKAY, or a line that did not end with ``RLAST`` on its second beat
   * - 4
     - RANGE
     - A three-level region and virtual address bits 47:39 not zero

Responses leave in any order. Every accepted miss gets exactly one response, and the hub matches them by tag. The one exception is ``rst_core_n``: it discards every accepted miss without a response, so the hub drops its outstanding tags when it resets the walker. ``rsp_valid`` stays high with ``rsp_data`` unchanged until ``rsp_ready`` is high.

Region tables
-------------

Each region has a 16-byte context in a table in host memory at ``CTX_BASE + 16 * region``. Only its first eight bytes are read:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - Region is set up
   * - 1
     - ``page_2m``
     - The region maps 2 MB pages; else 4 KB pages
   * - 2, 3
     - ``read``, ``write``
     - Region rights
   * - 4
     - ``levels3``
     - The root is a level-3 table; else a level-4 table
   * - 51:12
     - ``root``
     - Physical address bits 51:12 of the root table
   * - others
     - reserved
     - Ignored

Each table has 512 eight-byte entries and is 4 KB aligned:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``present``
     - Entry is valid
   * - 1, 2
     - ``read``, ``write``
     - Rights, used in the leaf entry only
   * - 51:12
     - ``address``
     - Next table, or the page for a leaf (bits 20:12 are ignored in a 2 MB leaf)
   * - others
     - reserved
     - Ignored

A walk of virtual address ``va`` in region ``r`` reads, in order:

1. The context at ``CTX_BASE + 16 * r``, unless cached. If ``valid`` is 0 the fault is REGION_INVALID. If ``levels3`` is 1 and ``va[47:39]`` is not 0, the fault is RANGE.
2. Level 4 (four-level regions only): ``root + 8 * va[47:39]``, giving the level-3 table.
3. Level 3: ``table + 8 * va[38:30]``, giving the level-2 table. The upper walk-cache level keeps this pointer, keyed by region and ``va[47:30]``, so steps 2 and 3 are skipped on an upper hit.
4. Level 2: ``table + 8 * va[29:21]``. In a 2 MB region this is the leaf. In a 4 KB region it gives the level-1 table, which the lower level keeps, keyed by region and ``va[47:21]``. A lower-level hit is used only together with an upper hit.
5. Level 1 (4 KB regions only): ``table + 8 * va[20:12]``, the leaf.

An entry with ``present`` 0 ends the walk with NOT_PRESENT. Every read is of the whole 64-byte line that holds the entry or context (``ARLEN`` 1, ``ARSIZE`` 5, INCR, ``m_axi_araddr`` = byte address with bits 5:0 cleared and bits 63:52 zero).

What is cached: valid contexts, and present level-3 and level-2 pointers. Invalid contexts, non-present entries, leaf entries and any line with a host error are never cached, so a leaf read always goes to the host. After software changes a context or a non-leaf entry that may be cached, it must run INVALIDATE for that region or FLUSH.

Walk cache
----------

Each walk-cache level has 256 sets of four ways. Way ``w`` of a level is held in the level's tag macro and data macro of way ``w`` (see the BIST index table in `Memory test`_), and set ``s`` is word ``s`` of each of them. The set index of a key is folded from its region ``r`` and virtual address ``va``:

.. list-table::
   :header-rows: 1

   * - Level
     - Key
     - Set index
   * - Upper
     - ``r``, ``va[47:30]``
     - ``va[37:30] XOR va[45:38] XOR r[7:0]``
   * - Lower
     - ``r``, ``va[47:21]``
     - ``va[28:21] XOR va[36:29] XOR r[7:0]``

A fill writes the way that already holds its key, else an invalid way, else a way chosen by the block. A set therefore keeps up to four keys until FLUSH, INVALIDATE, BIST or a core reset, and a fifth key in the same set evicts one of them. The choice of victim is free. Keys in different sets never evict each other. A faulty word ``s`` in a level's tag macros affects only the keys of set ``s``.

Host read port
--------------

The read ID is the index of the walk that issues it, so at most ``WALKS`` reads are outstanding and each ID has at most one. ``m_axi_arvalid`` stays high with the request unchanged until ``m_axi_arready``. ``m_axi_rready`` is high from the first ``clk_core`` edge that samples ``rst_core_n`` high, so the block never stalls R. Beats of different IDs may interleave. A line is complete at the beat with ``RLAST`` set. It is good when it had exactly two beats, both with ``RRESP`` OKAY. A beat for an ID with no read outstanding is dropped and counted in ``STRAY_BEATS``.

Walk sharing and ordering
-------------------------

Misses can meet on one walk, one cache set or one host line. The outcomes are fixed as follows.

* Joins. A miss that needs host reads above the leaf shares the walk already doing them. A miss joins a live walk of its region when the walk is fetching the region's context, or when the walk reads the upper levels for the same 1 GB span (2 MB regions, key region and ``va[47:30]``) or for the same 2 MB span (4 KB regions, key region and ``va[47:21]``). Misses still in the lookup pipeline count as walks for this. A miss that hits both cache levels, or hits the upper level of a 2 MB region, never joins. So a burst of misses to one cold span issues one read of each level above the leaf, unless a FLUSH, INVALIDATE or BIST waits, and each miss issues its own leaf read.
* A joined miss is answered from its own leaf read, after its walk has filled the cache. If the walk ends with a fault before it fills, or ends without a fill while a command waits, each joined miss is walked again on its own.
* Fills. A walk that reads a level-3 or level-2 pointer writes it into the cache. Two walks that fill the same key leave it in one way, and a later lookup hits it once.
* Responses are returned in any order. Two misses with the same region and page give the same translation.
* Capacity. A miss enters the lookup only when a walk entry and a waiter slot are free for it. Up to two more accepted misses wait in the intake, and ``miss_ready`` falls. ``miss_ready`` also falls while reads wait for ``m_axi_arready``. Joined misses that are ready to run again go ahead of new misses. No miss waits on another miss forever.
* FLUSH, INVALIDATE and BIST stop intake (``miss_ready`` low), then wait until the block is idle: no miss in the intake or the lookup pipeline, no walk, no waiter, no fill queued or between its tag read and its write, no read outstanding and no response waiting. Every miss accepted before that point is answered. Walks that end while a FLUSH, INVALIDATE or BIST waits do not fill the cache. Only then does the command clear or test the memories. Misses accepted after the command ends see none of the cleared entries.
* A miss accepted before a FLUSH or INVALIDATE may be translated with entries cached before it. A miss accepted after the command reports done is translated only from host memory and entries read after the command.

Performance
-----------

* One miss can be accepted in every cycle.
* For a miss whose context and both cache levels hit, with no other traffic, ``m_axi_arvalid`` of its leaf read is first sampled high at the 5th ``clk_core`` edge after the edge that accepted the miss. The requirement is 7.
* With the 192-cycle host latency of the testbench and misses that hit both levels, the block issues at least 250 leaf reads per 1,000 cycles.

Registers
---------

The register port is an AXI4-Lite slave with 32-bit data and 12-bit addresses. It takes one write and one read at a time, honours the byte strobes, and always answers OKAY. Address bits 1:0 are ignored. Unlisted addresses and unlisted bits read 0 and ignore writes.

In the table, RO fields ignore writes, WO fields read 0, and a W1C field is cleared by writing 1 to it. The reset column gives the value after a reset of the domain that holds the field: ``ctrl`` fields are reset by ``rst_ctrl_n`` and ``core`` fields by ``rst_core_n``, so ``rst_ctrl_n`` alone leaves every ``core`` field as it was.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Reset by
     - Meaning
   * - 0x000
     - ``ID``
     - 7:0
     - ``WALKS``
     - RO
     - 0x40
     -
     - Number of concurrent walks of this build
   * -
     -
     - 15:8
     - ``VERSION``
     - RO
     - 0x01
     -
     -
   * - 0x008
     - ``CMD``
     - 2:0
     - ``op``
     - WO
     -
     -
     - 1 LOAD, 2 FLUSH, 3 INVALIDATE, 4 BIST, see `Commands`_
   * -
     -
     - 24:16
     - ``region``
     - WO
     -
     -
     - Region of an INVALIDATE
   * - 0x00C
     - ``STATUS``
     - 0
     - ``cmd_busy``
     - RO
     - 0
     - ctrl
     - A command is written or started by ``bist_start`` and not yet finished, or the LOAD that the control side reissues after a core reset is due
   * -
     -
     - 1
     - ``loaded``
     - RO
     - 0
     - core
     - The core holds settings loaded since its last reset
   * -
     -
     - 2
     - ``intake_open``
     - RO
     - 0
     - core
     - The core may raise ``miss_ready``: loaded, not in reset, no sweep and no command running
   * -
     -
     - 3
     - ``bist_running``
     - RO
     - 0
     - core
     - As ``BIST_STATUS.running``
   * -
     -
     - 4
     - ``bist_done``
     - RO
     - 0
     - core
     - As ``BIST_STATUS.done``
   * -
     -
     - 5
     - ``bist_fail``
     - RO
     - 0
     - core
     - As ``BIST_STATUS.fail``
   * -
     -
     - 8
     - ``cmd_overrun``
     - W1C
     - 0
     - ctrl
     - A ``CMD`` write was dropped, see `Commands`_
   * - 0x010
     - ``CTX_BASE_LO``
     - 31:4
     - ``base_lo``
     - RW
     - 0
     - ctrl
     - Context table base, bits 31:4
   * - 0x014
     - ``CTX_BASE_HI``
     - 19:0
     - ``base_hi``
     - RW
     - 0
     - ctrl
     - Context table base, bits 51:32
   * - 0x018
     - ``AXI_ATTR``
     - 3:0
     - ``arcache``
     - RW
     - 0x3
     - ctrl
     - ``ARCACHE`` of every read
   * -
     -
     - 6:4
     - ``arprot``
     - RW
     - 0x0
     - ctrl
     - ``ARPROT`` of every read
   * - 0x020
     - ``BIST_STATUS``
     - 0
     - ``running``
     - RO
     - 0
     - core
     - From the core taking a BIST command until its run ends
   * -
     -
     - 1
     - ``done``
     - RO
     - 0
     - core
     - From the end of a run until the next run is taken
   * -
     -
     - 2
     - ``fail``
     - RO
     - 0
     - core
     - OR of ``BIST_FAIL_MAP``, set at the end of a run
   * - 0x024
     - ``BIST_FAIL_MAP``
     - 21:0
     - ``fail``
     - RO
     - 0
     - core
     - Fail bit of each macro, by BIST index
   * - 0x028
     - ``BIST_CYCLES``
     - 15:0
     - ``cycles``
     - RO
     - 0
     - core
     - ``clk_core`` cycles from the core taking the BIST command to done, wraps at 2^16
   * - 0x040 + 4i
     - ``BIST_SIG[i]``
     - 31:0
     - ``signature``
     - RO
     - 0
     - core
     - Signature of macro i, i = 0 to 21 (up to 0x094)
   * - 0x100
     - ``MISSES``
     - 31:0
     - ``count``
     - RO
     - 0
     - core
     - Misses accepted
   * - 0x104
     - ``RESPONSES``
     - 31:0
     - ``count``
     - RO
     - 0
     - core
     - Responses sent
   * - 0x108
     - ``JOINS``
     - 31:0
     - ``count``
     - RO
     - 0
     - core
     - Misses that joined a walk
   * - 0x10C
     - ``HOST_READS``
     - 31:0
     - ``count``
     - RO
     - 0
     - core
     - Reads taken on AR (counted at the handshake)
   * - 0x110
     - ``FAULTS``
     - 31:0
     - ``count``
     - RO
     - 0
     - core
     - Responses with a fault
   * - 0x114
     - ``STRAY_BEATS``
     - 31:0
     - ``count``
     - RO
     - 0
     - core
     - R beats dropped for an ID with no read outstanding

Writes that meet on one register are resolved as follows.

* A ``CMD`` write is taken only with ``s_axil_wstrb[0]`` set. A ``CMD`` write without ``s_axil_wstrb[0]`` is ignored and never sets ``cmd_overrun``. A ``region`` byte whose strobe is clear is taken as 0.
* A ``CMD`` write whose ``op`` is not 1 to 4 is ignored. It sets ``cmd_overrun`` only when ``cmd_busy`` is 1, as every ``CMD`` write does then.
* ``cmd_overrun`` is cleared by a write with ``s_axil_wstrb[1]`` set and bit 8 set.
* When a ``CMD`` write is taken in the ``clk_ctrl`` cycle of a rising edge on ``bist_start``, the write starts its command and the memory test starts once that command has finished.

The counters are 32 bits wide and wrap. ``BIST_FAIL_MAP`` and ``BIST_SIG`` are cleared when the march starts, after the quiesce, and not when the command is taken. They hold the previous run's results until then and change during the march, so they are read while ``BIST_STATUS.done`` is 1.

Commands
--------

A write to ``CMD`` starts a command when ``STATUS.cmd_busy`` is 0. A write while it is 1 is ignored and sets ``STATUS.cmd_overrun``. ``cmd_busy`` rises with the write and falls when the core has finished the command. A rising edge on ``bist_start`` (sampled on ``clk_ctrl``) starts BIST as a write of BIST to ``CMD`` does, and it is not dropped when the block is busy. An edge that comes while ``cmd_busy`` is 1 (a software command, a BIST run, or the LOAD reissued after a core reset), or in the ``clk_ctrl`` cycle in which a ``CMD`` write is taken, is held, and the memory test starts as soon as that command has finished. A ``CMD`` write taken in the cycle in which the block becomes free goes first, and the held edge then waits for its command. Further edges while one is held start no second run. A held edge shows no status of its own, since ``cmd_busy`` is 1 while it waits, and only ``rst_ctrl_n`` drops it. A ``bist_start`` edge never sets ``cmd_overrun``.

.. list-table::
   :header-rows: 1

   * - Op
     - Command
     - Effect
   * - 1
     - LOAD
     - Copies ``CTX_BASE`` and ``AXI_ATTR`` into the core and sets ``loaded``. It does not wait for idle: misses accepted after it ends use the new values, and the plan is to load once before traffic.
   * - 2
     - FLUSH
     - Quiesces (see above), then clears every context and walk-cache entry (256 cycles).
   * - 3
     - INVALIDATE
     - Quiesces, then clears the context of the region and every walk-cache entry of that region (512 cycles).
   * - 4
     - BIST
     - Quiesces, runs the memory test, clears the walk and waiter state, then runs the init sweep. ``miss_ready`` stays low throughout.

Inside the block, the command crosses to the core by a level request and an acknowledge. The control side raises a request only when the core's busy and acknowledge are both low. The core acknowledges only a request that stayed high for the whole command. A control reset during a command therefore loses that command but never completes a later one early. A core reset during a command ends it, and the core runs it again after its reset and sweep if the request is still high. That is harmless for every command.

Memory test
-----------

The BIST runs March C- on all 22 macros at once at 1.0 GHz, once with a solid background and once with a checkerboard. For background ``D0`` and its inverse ``D1``, the elements are: ascending write ``D0``; ascending read ``D0``, write ``D1``; ascending read ``D1``, write ``D0``; descending read ``D0``, write ``D1``; descending read ``D1``, write ``D0``; ascending read ``D0``. Each read and each write takes one cycle. All macros step through addresses 0 to 255 together, and a macro with fewer words takes part only at its own addresses. The solid background ``D0`` is all zeros. The checkerboard ``D0`` has bit ``b`` of the word at address ``a`` equal to ``b[0] XOR a[0]``. The march takes 5,120 cycles. A run started on an idle block, with the sweep after it, takes under 5,500 cycles. On a busy block the quiesce before the march adds the time to answer every accepted miss. Misses joined to a walk that ends while the command waits walk again on their own, so a burst of misses to one cold span lengthens the quiesce. With 120 misses joined to one cold walk in a four-level 4 KB region with nothing cached, at the testbench's 192-cycle host latency, the quiesce takes about 3,300 cycles at 64 walks and about 4,000 at 56, and ``bist_done`` rises about 8,640 or 9,400 cycles after the ``CMD`` write, within the 20,000 allowed for the whole run.

Each macro has a fail bit, set by any read that differs from the expected word, and a 32-bit signature. The signature starts at 0 and takes every read word of the run in order. A word of ``n`` 32-bit slices enters as ``n`` symbols in the read's cycle, highest slice first: for ``s`` from ``n - 1`` down to 0, ``sig = {sig[30:0], 0} XOR (sig[31] ? 0x0040_0007 : 0) XOR word[32s+31:32s]``. This is a one-stage multiple-input signature register over GF(2^32) with the primitive polynomial x^32 + x^22 + x^2 + x + 1, as in "On the Use of an Algebraic Signature Analyzer for Mixed-Signal Systems Testing", section 2, and its aliasing is about 2^-32. Entering the slices one by one, rather than XORing them first, keeps the equal slices of the test words from cancelling, so a good wide macro does not share its signature with one that reads all zeros.

The pins ``bist_done`` and ``bist_fail`` are launched from ``clk_ctrl`` flops that take the core's result (``BIST_STATUS.done`` and ``fail``) at every ``clk_ctrl`` edge, so they change only at ``clk_ctrl`` rising edges. ``bist_done`` rises at the first ``clk_ctrl`` edge after a run ends and stays high until the next run starts. ``bist_fail`` is the OR of the fail bits and is valid whenever ``bist_done`` is high. After ``rst_core_n`` falls, both pins read 0 from the first ``clk_ctrl`` edge that follows the clearing of the core's result, the second or third ``clk_core`` edge of the reset.

BIST index of each macro:

.. list-table::
   :header-rows: 1

   * - Index
     - Macro
     - Words x bits
   * - 0
     - Walk table
     - 64 x 64
   * - 1
     - Waiter list
     - 128 x 64
   * - 2, 3
     - Region context, banks 0 and 1
     - 256 x 128
   * - 4 to 7
     - Upper walk cache tags, ways 0 to 3
     - 256 x 32
   * - 8 to 11
     - Upper walk cache data, ways 0 to 3
     - 256 x 64
   * - 12 to 15
     - Lower walk cache tags, ways 0 to 3
     - 256 x 32
   * - 16 to 19
     - Lower walk cache data, ways 0 to 3
     - 256 x 64
   * - 20, 21
     - Completion buffer, beats 0 and 1
     - 64 x 256

Running the memory test
~~~~~~~~~~~~~~~~~~~~~~~

Software starts a run and reads its results as follows. The chip test controller does the same with ``bist_start``, ``bist_done`` and ``bist_fail`` alone and leaves out step 1. A controller with only the pins can raise ``bist_start`` at any time, and the run starts once a running command has finished.

1. Read ``STATUS`` until ``cmd_busy`` is 0, since a ``CMD`` write while it is 1 is dropped.
2. Write 0x0000_0004 to ``CMD`` with ``s_axil_wstrb[0]`` set, or drive ``bist_start`` low for at least one ``clk_ctrl`` edge and then high for at least one.
3. The block lowers ``miss_ready`` and answers every miss that it has accepted. ``BIST_STATUS.running`` reads 1 from the cycle in which the core takes the command, and ``done`` and ``fail`` read 0 from then on.
4. Read ``BIST_STATUS`` until ``done`` is 1, or wait for ``bist_done``. A run started on an idle block ends within 5,500 ``clk_core`` cycles.
5. Read ``BIST_STATUS.fail``, then ``BIST_FAIL_MAP`` for the failing macros, ``BIST_SIG[0]`` to ``BIST_SIG[21]`` and ``BIST_CYCLES``.
6. ``STATUS.cmd_busy`` falls once the command has been acknowledged. The context cache and both walk-cache levels are then empty, the settings stay loaded, and ``miss_ready`` rises again.

A good macro has its fail bit clear and the signature that the algorithm above gives for its words and bits with no read error.
These are the good signatures of a March C- run, computed from the algorithm above by scripts/bist_gate/march_model.py. Macros of one size share a value.

.. list-table::
   :header-rows: 1

   * - BIST index
     - Words x bits
     - Good signature
   * - 0
     - 64 x 64
     - 0x5C82_595C
   * - 1
     - 128 x 64
     - 0x0C6E_0B16
   * - 2, 3
     - 256 x 128
     - 0x6D7B_D3E3
   * - 4 to 7, 12 to 15
     - 256 x 32
     - 0x81C0_6EFF
   * - 8 to 11, 16 to 19
     - 256 x 64
     - 0x0145_C779
   * - 20, 21
     - 64 x 256
     - 0x99AF_E887
