Integration notes
=================

These notes are for the router top that instantiates three copies of ``moonstone_tl``, one for each USB4 port.

Clocks
------

Each copy takes ``clk_core`` from the router PLL through one pin and makes its own ``clk_div2`` and ``clk_div4``.
The fabric logic and the control-port master of that port must run on clocks of the same frequency that rise on the same ``clk_core`` edges as the block's divided clocks.
The block gives their phase on ``div_phase``, which is 0 in the core cycle that begins with a ``clk_div4`` rising edge.
After ``rst_div_n`` ends, the first divided edges come two core edges after the edge that samples it high, so a top that releases the dividers of all ports on one edge gets the same phase in every port.
The block's fabric and control ports are timed against its own divided clocks at their mean arrival at the port registers, so the top's tree for those clocks must be balanced to that arrival (given in the timing views).

Resets
------

All four resets are synchronous and active low, and the reset table of the interface document gives their effects.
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
``scan_en`` reaches the 19,939 scan flops, the 8 clock gates and the 12 gates that hold the bank and queue enables off through one buffer tree of its own, 1,231 buffers and inverters in 26 levels built by the placement's design repair (``build/flow/reports/scan_enable.rpt`` from ``make handoff``, run ``signoff_third``).
Its latest arrival at SS over all 19,959 timed loads is 2.08 ns after the pin on the flow's own extraction, so a tester must change ``scan_en`` at least 2.5 ns ahead of the next ``scan_clk`` edge.
Neither mode times a change of ``scan_en``, because each holds it constant, so this figure is the only bound given for it.
