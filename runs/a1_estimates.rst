A1: the flow's estimates against R6's extraction
=================================================

Run R6 read setup at SS as +1.2 ps at global route and -59.0 ps once routed and extracted, and the global route read ``clk_core`` 44 ps later than the extraction. This run compares the two net by net on R6's own databases, sets the estimate figures from the comparison and measures the margins that the repair stages need. No detailed route was run.

Method
------

``scripts/rc_compare.tcl`` loads ``7_1_groute.odb`` of R6, whose stored routes the estimate uses, and writes the global-route estimate as SPEF, the endpoint slacks at SS and FF and the clock report for both the estimate and R6's extracted ``final.spef``. ``scripts/rc_lengths.tcl`` writes each net's routed length per layer from ``7_route.odb``. ``scripts/rc_compare.py`` matches the nets (all 64,367 of them, and it exits non-zero if one is missing: a truncated SPEF gave ``30221 of 64367 routed nets are not in the extracted file``), sums R and C by class and fits each layer's R and C per um by least squares on 35,236 signal nets longer than 1 um.

What differs
------------

Extracted over estimated, per class of net, with the figures of R6's ``flow/load.tcl``:

.. code-block:: text

  group              nets   C est fF   C ext fF C ext/est R est kohm R ext kohm R ext/est
  signal            63691   128315.1   123030.6     0.959    30912.8    28382.5     0.918
  clock               633     3326.4     2850.3     0.857     1282.9     1106.0     0.862
  clock NDR            43      181.2      110.7     0.611       30.1       25.7     0.853

* The global route puts 68% more length on M2 than the detailed route does (194,339 against 115,412 um) and 22% more on M3, and the platform's M2 resistance is 46.2 ohm/um where the extraction fits 29.9. Per layer the fitted figures are within 10% of the platform's elsewhere, with M4, M6 and M7 capacitance 7 to 22% higher.
* The clock rules keep each layer's width and double its spacing. OpenROAD's estimate divides resistance by the rule's width ratio (here 1) and takes the layer's capacitance as it is, so the trunk, feed and delay nets read 1.6 times their extracted capacitance. No command sets capacitance by rule or by net. The port buffer's net reads 42.9 fF against 28.9 extracted and the trunk 26.3 against 17.0, and most of the clock's 44 ps lies in those first three stages.
* Setup: over the worst 200 extracted endpoints the capture clock arrives 50.0 ps earlier extracted (the late clock estimate) and the data arrival 4.5 ps earlier, so the data paths are about 45 ps slower once routed. 195 of the 200 end in the walk table's merge logic, and 48 ps of the worst path is one arc: the far sink of ``net7017``, the beat select's 26-pin, 256 um net, which the detailed route reaches by a longer way than the global route. No per-layer figure fixes that (run S1 buffers the branch).

The change
----------

``flow/load.tcl`` now sets each layer's R and C for M1 to M7: the platform's figure scaled by the ratio of two fits on global-route length per layer, extracted over estimated, so that the global router's extra M2 length is allowed for. The placement estimates come from the placement estimate of the same routes against the same extraction: signal 38.4 ohm/um and 0.208 fF/um (9% more C, 8% more R on nets over 10 um) and clock 29.6 ohm/um and 0.159 fF/um in place of M5, since the leaf nets run on M2 and M3.

.. list-table:: R6's global route timed again (ps)
   :header-rows: 1

   * - Figure
     - Estimate, R6's figures
     - Estimate, new figures
     - Extracted
   * - ``clk_core`` mean, SS / FF
     - 373.7 / 246.3
     - 376.8 / 248.1
     - 330.1 / 214.1
   * - ``clk_ctrl`` mean, SS / FF
     - 400.9 / 227.5
     - 401.0 / 227.4
     - 349.8 / 203.1
   * - Setup WNS / TNS at SS
     - +1.2 / 0
     - -9.1 / -32.7
     - -59.0 / -2,639.7
   * - Hold WNS at FF
     - +9.9
     - +8.4
     - -1.9

The new figures bring signal nets over 30 um within 1 to 3% of the extraction and hold at FF within 10.3 ps, but the clock means stay 47 to 51 ps late and setup 50 ps optimistic. A trial that scaled only the clock nets of the estimate by the ratios above (written as SPEF and read back) brought ``clk_core`` within 10 ps at both corners and ``clk_ctrl`` within 14 ps, which confirms that the clock's gap is the rule nets' capacitance. It is not in the flow: reading a SPEF replaces the resizer's own estimate of every net, and the repair stages were not tried with it. Review row C2 therefore stays open.

Margins
-------

The difference between global-route and extracted slack per endpoint, with the new figures:

.. code-block:: text

  setup SS, worst 1,000 extracted endpoints   median 13.4  p90 50.1  max 68.8
    walk table (608)                          median 21.8  p90 52.2  max 60.2
    all others (392)                          median  1.4  p90 29.0  max 68.8
  hold FF, worst 200 extracted endpoints      median  1.1  p90  4.0  max  9.4  (worst endpoint 10.3)

The walk table's share is the beat-select detour that placement now buffers (run S1). The global-route stage therefore repairs setup to 30 ps and hold to 12 ps (``flow/groute.tcl``). The tree stage keeps its 50 ps on placement estimates, and placement, with ideal clocks, keeps 0.
