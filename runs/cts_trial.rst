First clock trees and global route
==================================

The clock-tree stage (``flow/cts.tcl``) and the global-route stage (``flow/route_global.tcl``) were run once each on a fresh placed database (``build/cts_trial``), after one failed first build of the trees.
Timing is at SS in mode ``func`` with propagated clocks, placement parasitics after the tree and global-route parasitics after routing, 5% derates and the specification's uncertainty.
The fast corner was not loaded, so hold is judged at SS only.

Trees
-----

The trees are built from the outputs of the three root muxes in ``u_clkgen``, with clock wires estimated on M5.
The macro clock pins (12 on 10 macros) are taken off the core root before the tree is built and each is joined afterwards to the nearest buffered leaf of the core tree, 1.6 to 8.1 um away.
The divider flops are moved from their leaf to the core root, so that the divided trees start as early as possible.

The first build listed only the three roots.
The eight nets behind the gearboxes' clock gates then got no tree, their registers saw slews of up to 6.4 ns, and the builder padded the rest of each tree to match them.
The builder reported latencies of 866.5 ps to 936.3 ps with a largest register slew of 1,827.5 ps on one tree, and 2,170.5 ps to 2,896.1 ps with 6,369.1 ps on another (the tool's lines are in ``tools/logs/clock_trees.txt``).

Every gated clock net is now listed beside the roots.
The core root then has a tree of six levels and 1,149 buffers, and each gated net a small tree of its own (1,301 clock buffers in all).
The core root net has 17,561 sinks, and its tree reached them in 218.0 ps to 235.1 ps with 17.1 ps of skew, a largest register slew of 36.1 ps and 23,176 um of clock wire.

Results
-------

Insertion delay is the late rising arrival at the register clock pins, from the clk_core pin.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - insertion (min, mean, max)
     - spread
     - limit
   * - clk_core
     - 18,495
     - 148, 349, 465 ps
     - 317 ps
     - 350 ps insertion, 80 ps skew
   * - clk_div2
     - 113
     - 468, 469, 471 ps
     - 3 ps
     - 420 ps insertion, 80 ps skew
   * - clk_div4
     - 1,327
     - 431, 565, 580 ps
     - 149 ps
     - 420 ps insertion, 80 ps skew

Skew between domains is the capturing register's arrival less the launching register's, over every path between the two clocks.

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - paths
     - skew (min, max)
   * - clk_core
     - clk_div2
     - 43
     - +130, +135 ps
   * - clk_div2
     - clk_core
     - 58
     - -134, -103 ps
   * - clk_core
     - clk_div4
     - 706
     - +87, +238 ps
   * - clk_div4
     - clk_core
     - 1,891
     - -224, +33 ps

.. list-table::
   :header-rows: 1

   * - figure
     - placed, ideal clocks
     - after the tree and repair
     - global route
   * - worst setup slack
     - +45.1 ps
     - +30.9 ps
     - +17.3 ps
   * - worst hold slack
     - -8.6 ps
     - -96.2 ps (clk_core, 2 ends, -191 ps total)
     - -132.7 ps
   * - design area, macros included
     - 26,142 um2
     - 27,014 um2
     - 27,014 um2
   * - max slew misses
     - not reported
     - not reported
     - 4, worst -16 ps

Hold repair found 2,162 failing ends after the tree, most of them on the gearboxes' fabric registers, and inserted 9,300 buffers.
It left two ends.

.. code-block:: text

   [INFO RSZ-0046] Found 2162 endpoints with hold violations.
       0 | ... | -285.359 | -177960.007 | u_gearbox_rx.fab_rx_data\[6\]$_DFF_P_/SI
   final | ... |  -96.247 |    -190.967 | u_bufmgr_tx.u_credit.outstanding\[21\]$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Both ends start at a divider flop (``u_clkgen.div4_clock``, ``u_clkgen.div2_clock``).
Synthesis has joined the divider flops with the phase register, so they also drive data into the core domain, and on the core root they launch well before the core registers capture.

Global route used M2 to M7 with the adjustments in the settings and ended without overflow against the full capacity.
The router reported 198 gcell edges over the adjusted capacity by 217 tracks in all, each with free tracks left.

Diagnosis
---------

Every divided clock passes the core root, a divider flop and its mux (about 300 ps at SS) before its own tree, so clk_div2 and clk_div4 miss the 420 ps limit even with short trees.
The core tree itself arrives at 218 to 235 ps, but the registers behind the gearboxes' clock gates arrive up to 465 ps, because gated nets listed on their own are not balanced against the root.
That gated branch also gives the 317 ps spread in clk_core.
The clk_div4 spread comes from the same cause on its own gated nets.

Next run
--------

- Balance the gated nets against the core root, by building their parent nets as one tree or by taking the clock gates' own arrival into the root tree, and bring the gearbox lanes under 350 ps.
- Keep the divider flops from being joined with the phase register in synthesis, so that they drive only their muxes. Only then can they stay on the core root.
- Shorten the path from the clk_core pin to the root buffer (103 to 129 ps before the first tree cell), and delay the core tree at the gearbox and control-port registers by the divider's clock-to-output and mux delay, to reach the 30 ps working target between domains.
- Load the fast corner for hold repair, and repair the four slew misses after global route.

Not run or not checked
----------------------

The fast corner, the shift mode, scan_clk, clock slew at typical and pulse width were not checked.
Hold after global route was not repaired.
The inter-domain skew was measured only on paths between two registers with a pin named CLK, so paths from or to ports and macros are not counted.
The stages were run by hand with the make variables' environment, not through ``make cts`` and ``make grt``, because the new settings change the hash of every earlier stage.
Detailed routing was not started.
