P2: placement with the port paths fixed
=======================================

Run P2 repeats run P1 (``make place``) with the core reset's input budget cut to 250 ps and the RTL of the bench fixes of run B2. It was made from the working tree between commits fe3b0f7 and 9b6155e. Commit 51fed24 differs from that tree in ``ptw.sv`` (the BIST pins are driven straight from the core again, see below) and in ``ptw_core_cmd.sv`` (a BIST intake hold added and then taken out), so its placement is still to be run. The BIST pins' output budget was lowered to 0.5 ns after this run (see below), so P2 still times them at 1.0 ns against the BIST results registered again on ``clk_ctrl``.

.. code-block:: text

   worst slack max 11.6
   tns max 0.0
   worst slack min 10.1
   Cells (taps and macros excluded): 52751
     L    52749  100.0%
     SL       2    0.0%
   Floorplan: cells 7258.4 um2, macros 14863.0 um2, core 286.200 x 143.100 um, utilization 54.01%

Placed timing meets at SS with 11.6 ps to spare, inside the 50 ps target of this stage. Only two cells are SLVT. The reset paths to ``miss_ready`` and ``m_axi_rready`` now meet.

Registering the BIST pins on ``clk_ctrl`` made ``bist_done`` rise up to two core cycles after ``miss_ready``, which the bench's BIST run caught. That register was taken out again, and the pins are driven by the core's flops with an output budget of 0.5 ns on ``clk_ctrl`` (the project's own entry). That change has not been placed yet; it is in the next run.

Left unchecked here: clock trees, global and detailed routing, scan stitching, and timing with extracted parasitics. The thinnest internal paths of run P1 were the lookup address into the 18 walk-cache and context macros (+13.1 ps placed, about -30 ps in a global-route check by hand) and the walk table's merge compare (+14.3 ps placed, about -35 ps at global route). Both will need work before routing.
