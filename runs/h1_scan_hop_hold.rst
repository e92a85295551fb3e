H1: hold on scan hops between clock branches
============================================

Run R7 missed hold on three scan hops at SS and two at TT and FF, into the ``SI`` pins of ``u_host_read.skid_id_q[1][5]`` (from ``m_axi_arvalid``), ``skid_id_q[1][4]`` (from ``m_axi_arid[4]``) and ``u_rsp_format.u_queue.entry[2][20]`` (from ``skid_id_q[0][3]``). Sign-off read -18.2 ps at SS, -10.9 ps at TT and -7.3 ps at FF. The global-route repair had left these endpoints above its 12 ps margin. This run reads the same endpoints on R7's tree, global-route and routed databases, finds which part of the slack moves, and sets the fix at global route.

Where the slack moves
---------------------

Each database was timed with the shift constraints, two corners loaded: the tree stage's database on the placement estimate, the global-route database on its own routes, and the final database with its extracted SPEF read for each corner.

.. list-table:: Hold slack of the four worst scan hops on R7 (ps)
   :header-rows: 1

   * - Endpoint (``SI``)
     - Tree SS / FF
     - Global route SS / FF
     - Extracted SS / FF
   * - ``skid_id_q[1][5]``
     - 15.1 / 18.2
     - 14.2 / 14.7
     - -18.2 / -7.3
   * - ``u_rsp_format.u_queue.entry[2][20]``
     - 19.9 / 21.7
     - 21.8 / 21.3
     - -3.5 / 3.1
   * - ``skid_id_q[1][4]``
     - 22.9 / 22.8
     - 25.1 / 22.4
     - -0.5 / 3.8
   * - ``skid_id_q[0][0]``
     - 27.1 / 26.7
     - 24.7 / 22.2
     - 0.1 / 4.3

.. list-table:: Clock arrivals of ``skid_id_q[1][5]`` at SS (ps)
   :header-rows: 1

   * - Database
     - Launch clock (east branch)
     - Capture clock (south branch)
     - Capture minus launch
     - Launch clock to ``SI``
   * - Tree stage
     - 347.9
     - 408.8
     - 60.9
     - 84.1
   * - Global route
     - 350.5
     - 413.5
     - 63.0
     - 85.2
   * - Extracted
     - 297.6
     - 384.0
     - 86.4
     - 76.9

The launching registers hang on a leaf of the east branch and the capturing ones on a leaf of the south branch. From global route to extraction the east leaf comes 52.9 ps earlier and the south leaf 29.5 ps earlier, so the skew between them grows by 23.4 ps. The data wire reads 8.3 ps faster once extracted. Together they take the 32.4 ps. The margin did not move, and the capture leaf's own estimate was not the cause: the south branch runs through the cell-dominated delay stages and is estimated closely, while the east branch runs through the trunk and its feed, the nets with the clock rule whose capacitance the global-route estimate overstates (review row C2).

All 10,715 scan hops on R7 were sorted by the clock branch of their launching and capturing registers (walking back through hold buffers to the launching register):

.. list-table:: Hold lost from global route to extraction on R7's scan hops (ps, worst of each class)
   :header-rows: 1

   * - Class
     - Hops
     - SS
     - FF
   * - Same branch
     - 10,647
     - 11.5
     - 12.1
   * - East to south
     - 7
     - 32.4
     - 22.0
   * - East to north
     - 5
     - 15.6
     - 11.3
   * - Chain heads, from ``scan_in``
     - 16
     - 28.6
     - 13.4
   * - Other pairs of branches
     - 40
     - 4.8
     - 2.9 (some gain up to 17.1)

The 12 ps margin covers the hops inside one branch, to within 0.1 ps at FF. Only hops between branches, and the chain heads, whose launch is the port's budget against the mean arrival, lose more.

The fix
-------

The stitcher orders chains by location at placement, before the branches exist, so a hop crosses a branch boundary wherever a chain does. We left the order alone and gave these hops their own margin: the global-route stage's shift-mode hold pass sets a hold uncertainty of 36 ps (8 ps plus 28 ps) on the capture clock pins of every hop between branches and of every chain head, which makes their margin 40 ps, the worst measured loss of 32.4 ps with 8 ps to spare. A scan hop has the 10 ns shift period for setup, and in the functional mode its ``SI`` path is one register to the next with most of the cycle to spare, so the buffers cost only area. The margin applies to 68 hops on R7's tree (52 between branches and 16 chain heads).

On R7's tree database the global-route stage with the fix (``flow/groute.tcl``, first trial) put 180 buffers into the shift-mode pass, which had started at -15.6 ps on ``lower_data_capture[2][23]``.

Result
------

Run R8 is the first full run with the margin. At its global route the stage gave the margin to the same 68 hops, and all of them read at least 49.8 ps at SS and 40.4 ps at FF on the stage's own routes. Timed again on R8's extraction, with the same scripts as above:

.. list-table:: The 68 hops with the larger margin on R8 (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Worst at global route
     - 49.8
     - 40.4
   * - Worst extracted
     - 25.0 (``upper_data_capture[3][16]``)
     - 21.6 (``u_queue.entry[2][20]``)
   * - Largest loss from global route to extraction
     - 27.1
     - 23.5 (``skid_id_q[1][5]``)

Global route and extraction now agree on these endpoints within the 40 ps margin, and the largest loss is 5 ps under R7's. The worst scan hop of all at FF is a hop inside the east branch (``u_host_read.queue_q[49][1]``, +4.9 ps extracted), and sign-off's ten worst hold paths of R8 hold no scan hop in any mode or corner (run R8).

Not done
--------

The clock estimate itself is still high on the rule nets (review row C2), so hops between branches keep a margin larger than the rest. A chain order that never crosses from the east branch into a later one would remove the cause for scan hops, but it was not tried.
