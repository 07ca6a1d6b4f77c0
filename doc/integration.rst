Integration notes
=================

These notes are for the router top that instantiates three copies of ``moonstone_tl``, one for each USB4 port.

Clocks
------

Each copy takes ``clk_core`` from the router PLL through one pin and makes its own ``clk_div2`` and ``clk_div4``.
The fabric logic and the control-port master of that port must run on clocks of the same frequency that rise on the same ``clk_core`` edges as the block's divided clocks.
The block gives their phase on ``div_phase``, which is 0 in the core cycle that begins with a ``clk_div4`` rising edge.
After ``rst_div_n`` ends, the first divided edges come two core edges after the edge that samples it high, so a top that releases the dividers of all ports on one edge gets the same phase in every port.
While ``rst_div_n`` is held the divided clocks run and ``div_phase`` counts, but their phase is not known until the release, so the top must derive its own divided clocks from ``div_phase`` only after it.
The block's fabric and control ports are timed against its own divided clocks at their mean arrival at the port registers, so the top's tree for those clocks must be balanced to that arrival (given in the timing views).

Resets
------

All four resets are synchronous and active low, and the reset table of the interface document gives their effects.
At power-up the top holds ``rst_div_n`` low in all three ports while ``clk_core`` runs, for at least ten core cycles, which covers the latest first ``clk_div4`` edge (core edge 5) and the edge after it that resets the fabric side.
It then releases ``rst_div_n`` of all three ports on one core edge, so that their divided clocks share a phase, and holds ``rst_core_n``, ``fab_rst_n`` and ``axil_aresetn`` as its own logic needs.
The fabric and control-port logic of the top comes out of its own reset on its own divided clock, no earlier than the release table of the interface document lets the block's ports rise.
``rst_core_n`` clears every credit count of the block, so it must be asserted together with a reset of the link partner's transport layer (a link reset) and with a clearing of the fabric's credit counts for this port.
The block then returns each path's transmit allocation to the fabric and grants each path's receive allocation to the partner from zero.
``fab_rst_n`` alone needs nothing more, because the block returns the credit that the fabric lost.

Credit configuration
--------------------

After reset every path holds floor(128/NUM_PATHS) credits in each direction.
A path that must reach full rate alone needs the allocation that the specification derives from the credit round trip, 20 credits with 256-byte packets and a link delay of 40 cycles each way.
Software moves allocation with the PATH_ALLOC registers, keeping each field's sum at or below 128, and the block applies a change as credit is freed.
A path that lost credit to HEC errors is recovered with the count-reset procedure of the interface document, at both ends.

Physical
--------

The block's supply pins are its vertical M7 straps, 18 for each of VDD and VSS at a 10.8 um pitch, and the top joins them from above.
The top must join every strap at least every 21.6 um along its length, as with horizontal M8 straps at that pitch.
The sign-off's IR check feeds the block at exactly those crossings (198 points a net, ``scripts/power_sources.py``), with 6 mW for each bank and 3 mW for each descriptor queue.
The specification allows 3% static drop per rail for the whole chip, and the block's own drop counts against it, so the top's budget is 3% less the block's figure in the hand-off report.
Pins are on the edges the interface groups name, in the block's own order.
That order is written from the final database to ``moonstone_tl_pins.csv`` with the edge, the place along it counted from its lower end, the layer and the pin centre in um.
Hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, the SDC of both modes and the pin order) are built by ``make handoff`` into ``build/flow`` and ``build/flow/views``.
The SDC of each mode is written back by the timing engine from the final database, so the port budgets stand as numbers against their reference pins, in ps and fF, and the file needs none of the sign-off's procedures that ``constraints/`` sources.
The Liberty views are written from constraints without the ports' driving cell, which a view would otherwise count into every arc.
The banks and queues are abstracts with no layout, so the GDS holds each of them as an empty cell of its macro's name, and the top must merge the memories' own layouts under those names.
Their timing views are typical only, so the block's timing and power figures that involve them are estimates.

Test
----

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` and shift on ``scan_clk`` with ``scan_mode`` and ``scan_en`` high.
``scan_en`` reaches the scan flops, the clock gates and the gates that hold the bank and queue enables off through one buffer tree of its own, built by the placement's design repair and described in ``build/flow/reports/scan_enable.rpt`` from ``make handoff``.
The shift mode times ``scan_en`` like any other input, under a port budget of 0 to 3.0 ns after the mean ``scan_clk`` arrival at the registers, so a change of ``scan_en`` both after the last shift edge and before the capture edge is timed at every corner: the scan enable pins, the functional D paths, the clock gate enables and the bank and queue enable gates.
A tester must therefore change ``scan_en`` between 0 and 3.0 ns after a ``scan_clk`` edge, with ``scan_clk`` at a period of 10 ns or longer.
The figures of the timing against that bound are in the table of targets in the README.
