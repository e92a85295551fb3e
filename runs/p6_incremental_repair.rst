P6: global-route repair of the frozen RTL without buffer removal
================================================================

Runs P4 and P5 left the frozen RTL without a repaired global route. Both failing repairs had removed buffers (``[INFO RSZ-0059] Removed 59 buffers`` in run P4) before incremental routing stopped with an edge usage of 65535 or 65534. This run repeats the repair with incremental routing on run P5's tree, with the clock nets' non-default rules taken off and with ``repair_timing -skip_buffer_removal -skip_gate_cloning``. It ran to the end without an error (commit of this record, stage ``flow/groute.tcl``).

.. code-block:: text

   GRT: non-default rule taken off 10 nets
   0* | -186.013 | 1436 | u_regs.write_strb\[0\]$_DFFE_PP_/SE
   final |  0.009 | 0 | u_core.u_walk_table.lower_1\[41\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 24 hold buffers.
   worst slack max -90.8
   tns max -1682.8
   worst slack min -29.7

.. list-table::
   :header-rows: 1

   * - Global route of the frozen RTL
     - WNS / TNS
     - Hold
   * - P4, full second route after repair
     - -242.5 / -108,656 ps
     - -119.4 ps
   * - P5, no repair
     - -199.6 / -96,497 ps
     - -68.6 ps
   * - P6, incremental repair without buffer removal
     - -90.8 / -1,683 ps
     - -29.7 ps

The repair met setup on the first route's parasitics (+0.009 ps), and the incremental reroute of the repaired nets then cost 91 ps on the worst path. The register tree still spreads by 197 ps at global route, and 84 pins break the slew limit (the worst a collar select into a context macro, 535 ps against 320 ps). Detailed routing of this database did not fit into the session and is the next run; the ECO stage then repairs on extracted parasitics.
