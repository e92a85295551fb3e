S1: the beat-select path and the collar slew
=============================================

R6's worst setup paths and most of its slew misses lie on a few long nets beside the completion buffer pair. This run reads their cones and placement on R6's databases, and times a placement, tree and global route with a fix at placement. Detailed routing was not run.

The beat-select path
--------------------

``data_beat_q`` selects the read-back beat (``rdback_data = data_beat_q ? capture_1_q : capture_0_q`` in the host read unit). The walk engine takes a word of it, and ``present``, ``page_2m`` and ``update_end`` of that word set ``join_on_lower`` on every walk in the same cycle. In R6's final database the select net ``net7017`` is driven by ``place7018`` (``BUFx5`` at 196.8, 14.0 um) with 25 loads, 24 of them within 15 um. The 25th is ``_54002_``, an ``OA211x2`` at (261.8, 2.4) um whose other inputs are two-pin nets from ``capture_1_q[193]`` and ``capture_1_q[129]``, the capture registers on the macro's read pins. Its output goes back west to an ``OR3x1`` at (196.1, 14.0) um. Sign-off's lines:

.. code-block:: text

   25   62.2  115.1   81.1  547.8 v place7018/Y (BUFx5_ASAP7_75t_L)
    1   31.7  154.7  267.2  815.1 v _54002_/Y (OA211x2_ASAP7_75t_SL)
   _54002_/B   320.00  354.68  -34.68 (VIOLATED)      [max slew]

The placer put the gate beside its two data registers, which is as good a place as any: moving it west only swaps which nets cross. The path had +129.3 ps at placement with ideal clocks, so timing-driven placement gave it no weight. The fault is that both 65 um crossings run beside the macro pair on small drivers, and the placement estimate sees neither crossing's real load (select 31.7 fF estimated, 62.2 extracted; the gate's output 15.3 and 31.7 fF). The cone fits in one cycle once they are buffered, so the RTL is unchanged.

``flow/select_branches.tcl``, sourced by placement after electrical repair, follows the select's fan-out through buffers and inverters. Each load more than 25 um from its driver moves to a ``BUFx4f`` placed at the driver, and each such gate whose own loads lie more than 25 um away gets one at the gate. On R6's scan database it added 37 buffers.

.. list-table:: Worst path from ``data_beat_q`` (ps; R6's databases timed again with the same script)
   :header-rows: 1

   * - Stage
     - R6
     - With branch buffers
   * - Placement, ideal clocks
     - +93.2
     - +157.9
   * - Tree, propagated clocks, placement estimate
     - +78.1
     - +143.0
   * - Global route, stored routes
     - +2.9
     - +54.5

Slew on the collar inputs
-------------------------

Of R6's 95 pins over 320 ps at SS, most are inputs of the completion buffer's collar multiplexers: ``A1`` (``beat_data_q``) and the test selects such as ``test_odd``, which come from per-collar registers. None of these nets is a constant under the functional constraints, and none is do-not-touch. They are long nets across or beside the macros, and their extracted capacitance is a median 1.42 times the placement estimate (0.99 to 2.47 over 93 nets). ``net6931`` reads 18.8 fF at placement and 45.5 fF extracted, and ``test_odd`` (16 loads from y = 4 to 70 um) 33.1 and 47.0 fF. At placement the 95 pins read a median 223 ps, so no repair stage saw them. ``repair_design`` on R6's final database with the extracted SPEF removes 90 of them:

.. list-table::
   :header-rows: 1

   * - Repair on R6's final database and SPEF
     - Buffers
     - Slew misses left
   * - ``repair_design``
     - 38 in 36 nets
     - 5
   * - ``repair_design -slew_margin 20``
     - 201 in 166 nets
     - 1 (``_54002_/B``, which the branch buffers remove)

A slew margin of 20% at every stage touched only 20 of the 95 pins on placement estimates, and a run with it read -106.9 ps at global route on an unrelated collar address path (``u_lookup.fill_busy`` into ``u_upper_tag_ram_1``, an ``AO22`` at 216.7 ps behind a ``BUFx12f``). That run was not traced further and the margin was dropped. The stage that sees these nets' load is the ECO stage, which repairs on the extracted route (run E2).
