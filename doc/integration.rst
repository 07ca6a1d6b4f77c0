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
The block's fabric and control ports are timed against its own divided clocks at their mean arrival at the port registers, so the top's tree for those clocks must be balanced to that arrival (given under *Hand-off views*).

Resets
------

All four resets are synchronous and active low, and the reset table of the interface document gives their effects.
At power-up the top holds ``rst_div_n`` low in all three ports while ``clk_core`` runs, for at least ten core cycles, which covers the latest first ``clk_div4`` edge (core edge 5) and the edge after it that resets the fabric side.
It then releases ``rst_div_n`` of all three ports on one core edge, so that their divided clocks share a phase, and holds ``rst_core_n``, ``fab_rst_n`` and ``axil_aresetn`` as its own logic needs.
The fabric and control-port logic of the top comes out of its own reset on its own divided clock, no earlier than the release table of the interface document lets the block's ports rise.
``rst_core_n`` clears every credit count of the block, so it must be asserted together with a reset of the link partner's transport layer (a link reset) and with a clearing of the fabric's credit counts for this port.
The block then returns each path's transmit allocation to the fabric and grants each path's receive allocation to the partner from zero.
The fabric clears its credit count for this port on the first ``clk_div4`` edge after the edge that samples ``rst_core_n`` low, and does not add a return that ends on that edge.
It also drops the transmit packet that it has begun to send.
``fab_rst_n`` alone needs nothing more, because the block returns the credit that the fabric lost.

Credit configuration
--------------------

After reset every path holds floor(128/NUM_PATHS) credits in each direction.
A path that must reach full rate alone needs the allocation that the specification derives from the credit round trip of 80 + 2 *L* cycles, 12 credits with 256-byte packets and a link delay of 8 cycles each way, and 20 credits at 40 cycles.
Software moves allocation with the PATH_ALLOC registers, keeping each field's sum at or below 128, and the block applies a change as credit is freed.
A path that lost credit to HEC errors is recovered with the count-reset procedure of the interface document, at both ends.

Open residues
-------------

Two open cases of the design review depend on the traffic that the top and the link carry.

M4: if every one of the 16 resends of a changed receive count is lost and the link then carries no fill slot, the credit stays outstanding and can hold back other paths through the pool term until the next fill slot.
A top that keeps the link busy without pause for long stretches should leave it an idle slot now and then, for example by limiting a path's burst, so that a lost count is always resent.

I7: after the count-reset procedure of the interface document, the sending end learns its count only from a grant sent in place of fill, so on a link without fill the path waits for the first idle slot.
Software should run the procedure while the link has idle slots, which the 10 us waits of the procedure normally give.

Physical
--------

The block's supply pins are its vertical M7 straps, 18 for each of VDD and VSS at a 10.8 um pitch, and the top joins them from above.
The top must join every strap at least every 21.6 um along its length, as with horizontal M8 straps at that pitch.
The sign-off's IR check feeds the block at exactly those crossings (198 points a net, ``scripts/power_sources.py``), with 6 mW for each bank and 3 mW for each descriptor queue.
The specification allows 3% static drop per rail for the whole chip, and the block's own drop counts against it, so the top's budget is 3% less the block's figure in the hand-off report.
In run ``signoff_sixth`` (release 1.2) the block dropped 1.77% on VDD and 1.72% on VSS, which leaves the top 1.23% and 1.28%.
Pins are on the edges the interface groups name, in the block's own order.
That order is written from the final database to ``moonstone_tl_pins.csv`` with the edge, the place along it counted from its lower end, the layer and the pin centre in um.
Hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, the SDC of both modes and the pin order) are built by ``make handoff`` into ``build/flow`` and ``build/flow/views``.
The SDC of each mode is written back by the timing engine from the final database, so the port budgets stand as numbers against their reference pins, in ps and fF, and the file needs none of the sign-off's procedures that ``constraints/`` sources.
The Liberty views are written from constraints without the ports' driving cell, which a view would otherwise count into every arc.
The banks and queues are abstracts with no layout, so the GDS holds each of them as an empty cell of its macro's name, and the top must merge the memories' own layouts under those names.
Their timing views are typical only, so the block's timing and power figures that involve them are estimates.

Hand-off views
--------------

The views are written from the final layout by ``make handoff``, or ``make views`` for the views alone, each timing view in a session of its own corner.
Both checks below run among the own checks after a sign-off (``make own-checks``).

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - path under ``build/``
     - corner or mode
     - checked with
   * - GDS
     - ``make gds``
     - ``flow/final.gds``
     - none
     - the sign-off's DRC and LVS
   * - final DEF and netlist
     - ``make final``
     - ``flow/final.def``, ``flow/final.v``
     - none
     - the sign-off on the DEF, ``make scan-shift`` and ``make fourstate`` on the netlist
   * - LEF abstract
     - ``make views``
     - ``flow/views/moonstone_tl.lef``
     - none
     - ``make check-pins``: outline, and every pin's name, direction, layer and shapes, supply straps included, against the final DEF
   * - Liberty
     - ``make views``
     - ``flow/views/moonstone_tl_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - SS, TT, FF, func mode
     - ``make check-views``: port timing in a wrapper against the flat timing of the final layout at the same corner
   * - SPEF
     - ``make views``
     - ``flow/views/moonstone_tl.spef``
     - the flow's own extraction, one RC corner
     - not checked
   * - SDC
     - ``make views``
     - ``flow/views/moonstone_tl_func.sdc``, ``moonstone_tl_shift.sdc``
     - func, shift
     - not checked as written; their sources in ``constraints/`` by ``make check-sdc``
   * - pin order
     - ``make views``
     - ``flow/views/moonstone_tl_pins.csv``
     - none
     - ``make check-pins``: every signal pin's edge, place along it, direction, layer and centre against the final DEF
   * - scan enable report
     - ``make handoff``
     - ``flow/reports/scan_enable.rpt``
     - SS
     - not checked

Timing views
~~~~~~~~~~~~

Each Liberty view gives the block's port timing to within 10 ps or 5% of the arc, whichever is larger, of the flat timing of the routed block at its corner.
The arc is the data delay of the flat path inside the block.
For an input it runs from the port to the data pin of the capturing register, and for an output from the ``clk_core`` edge at the clock port through the launching register to the port.
``make check-views`` compares the worst setup and hold slack of each port group in the func mode at SS, TT and FF.
The groups are the ``ll_``, ``fab_`` and ``axil_`` inputs and outputs, ``rst_core_n``, ``rst_div_n`` once for each clock of the registers that it reaches (``rst_div_core``, ``rst_div_div2`` and ``rst_div_div4``), and ``div_phase``.
Each ``rst_div_n`` row keeps both sides to its one clock, so that the view and the flat timing compare the same registers.
The flat timing reads the final netlist, the sign-off's parasitics of the corner and ``constraints/func.sdc`` with propagated clocks into OpenSTA.
The view is read with the LEF abstract into OpenROAD as the one cell of a wrapper top, under ``constraints/func_wrapper.sdc``.
The table of all three corners is written to ``build/ownchecks/views/view_timing.rpt``, and the fast view timed against the slow flat timing must fail.

The view has one clock pin, ``clk_core``, and its arcs for the fabric and control ports hold the latency of the divided clocks from that pin.
A top must therefore time the fabric ports against ``clk_div4`` and the control ports against ``clk_div2`` at that pin, as the wrapper does by generating both clocks on ``clk_core`` and keeping each port group to its own clock.
Timed against ``clk_core`` alone, these ports would get one core period in place of four or two.
``rst_div_n`` reaches the ``clk_core`` synchroniser and, directly, the reset registers of both divided domains, so a top must time it against all three clocks at that pin, as the wrapper does.
Its one setup arc in the view is set by the ``clk_core`` synchroniser ``core_reset_cross``, whose flat slack the view gives to within 3 ps (the ``rst_div_core`` setup rows).
Against the edges of ``clk_div2`` and ``clk_div4`` and their larger setup uncertainty, the same arc is 85 to 182 ps more pessimistic than the flat paths to ``axil_reset`` and ``fab_reset_div4``, since the view cannot tell that those registers see their clocks later than the synchroniser sees ``clk_core``.
Timed against ``clk_core`` alone, as the wrapper of ``signoff_fourth`` runs 1 and 2 timed both resets, the view showed the synchroniser's slack and missed the flat timing's worst ``rst_div_n`` path, to ``fab_reset_div4`` under the 120 ps setup uncertainty of ``clk_div4``, which looked like an optimism of 31 and 39 ps at TT and FF.
The arcs are written without the block's derates, so the top must derate the block's cell as it derates its own cells (5% early and late on cell and net delay).
Without that derate the clock-to-output arcs at SS came out 14 to 37 ps optimistic.

The port budgets count from the clock's arrival at a reference register inside the block, the register nearest the mean arrival of its clock.
These are the arrivals to which the top balances its trees for the port registers of each interface (see *Clocks*).
The wrapper takes the late arrival for the setup budgets and the early one for the hold budgets, as the flat timing does.

.. list-table::
   :header-rows: 1

   * - clock
     - SS, late and early
     - TT
     - FF
   * - ``clk_core``
     - 277.0, 234.3 ps
     - 210.2, 179.3 ps
     - 173.2, 150.7 ps
   * - ``clk_div2``
     - 294.1, 251.7 ps
     - 224.1, 193.3 ps
     - 186.0, 161.1 ps
   * - ``clk_div4``
     - 324.7, 277.0 ps
     - 249.4, 214.2 ps
     - 208.7, 180.1 ps

The own checks of run ``signoff_sixth``, run 2 (commit 5fa8ed3, release 1.2; run 1 on 7a0992e gave the same lines), checked the views of the final layout against the run's parasitics. The arrivals above and the table below are that run's.
The LEF abstract and the pin order agreed with the final DEF in all 1,748 signal pins and both supply nets.
The timing views gave the slacks below, where the difference is the view's slack less the flat slack and the allowed difference is the larger of 10 ps and 5% of the arc, all in ps.

============  =====  ======  ==========  ==========  ==========  =======  =========
group         check  corner  view        flat        difference  allowed  agreement
============  =====  ======  ==========  ==========  ==========  =======  =========
ll_in         setup  SS      64.1        65.8        -1.6        19.8     agrees
ll_in         setup  TT      205.7       208.7       -3.0        13.2     agrees
ll_in         setup  FF      280.0       283.0       -3.0        10.0     agrees
ll_in         hold   SS      78.7        78.4        +0.3        10.0     agrees
ll_in         hold   TT      45.9        45.0        +0.9        10.0     agrees
ll_in         hold   FF      27.0        24.3        +2.7        10.0     agrees
ll_out        setup  SS      234.4       241.5       -7.1        30.3     agrees
ll_out        setup  TT      345.8       349.7       -3.8        21.5     agrees
ll_out        setup  FF      408.2       409.9       -1.6        16.7     agrees
ll_out        hold   SS      125.6       129.2       -3.6        18.7     agrees
ll_out        hold   TT      81.5        84.6        -3.1        13.7     agrees
ll_out        hold   FF      55.0        57.9        -2.9        10.9     agrees
fab_in        setup  SS      1412.8      1448.6      -35.8       19.1     misses
fab_in        setup  TT      1566.7      1592.6      -25.9       12.6     misses
fab_in        setup  FF      1652.8      1673.5      -20.8       10.0     misses
fab_in        hold   SS      55.2        73.2        -18.1       10.0     misses
fab_in        hold   TT      27.9        40.3        -12.3       10.0     misses
fab_in        hold   FF      15.4        24.9        -9.6        10.0     agrees
fab_out       setup  SS      1448.6      1444.9      +3.8        38.0     agrees
fab_out       setup  TT      1595.5      1591.5      +4.0        26.9     agrees
fab_out       setup  FF      1677.5      1673.4      +4.1        20.8     agrees
fab_out       hold   SS      132.3       131.9       +0.4        20.9     agrees
fab_out       hold   TT      84.3        85.5        -1.2        15.5     agrees
fab_out       hold   FF      56.1        57.9        -1.8        12.4     agrees
axil_in       setup  SS      625.4       657.4       -32.0       16.7     misses
axil_in       setup  TT      760.0       783.5       -23.5       11.2     misses
axil_in       setup  FF      830.4       849.2       -18.8       10.0     misses
axil_in       hold   SS      57.0        77.3        -20.3       10.0     misses
axil_in       hold   TT      29.2        42.9        -13.7       10.0     misses
axil_in       hold   FF      14.2        24.1        -9.9        10.0     agrees
axil_out      setup  SS      683.0       679.7       +3.3        32.7     agrees
axil_out      setup  TT      805.0       801.7       +3.3        23.1     agrees
axil_out      setup  FF      872.5       869.2       +3.4        17.8     agrees
axil_out      hold   SS      177.9       176.2       +1.7        21.9     agrees
axil_out      hold   TT      113.5       113.7       -0.2        15.9     agrees
axil_out      hold   FF      76.8        78.2        -1.4        12.5     agrees
rst_core      setup  SS      110.0       114.6       -4.6        17.2     agrees
rst_core      setup  TT      237.4       241.3       -3.9        11.8     agrees
rst_core      setup  FF      309.7       313.1       -3.5        10.0     agrees
rst_core      hold   SS      103.5       97.7        +5.8        10.0     agrees
rst_core      hold   TT      60.0        55.3        +4.7        10.0     agrees
rst_core      hold   FF      36.2        31.8        +4.4        10.0     agrees
rst_div_core  setup  SS      124.5       121.9       +2.6        16.7     agrees
rst_div_core  setup  TT      239.7       237.9       +1.8        11.9     agrees
rst_div_core  setup  FF      304.3       303.3       +1.0        10.0     agrees
rst_div_core  hold   SS      66.5        64.1        +2.4        10.0     agrees
rst_div_core  hold   TT      41.9        40.1        +1.8        10.0     agrees
rst_div_core  hold   FF      25.5        27.0        -1.5        10.0     agrees
rst_div_div2  setup  SS      94.5        276.4       -181.9      10.0     misses
rst_div_div2  setup  TT      209.7       346.0       -136.3      10.0     misses
rst_div_div2  setup  FF      274.3       383.6       -109.3      10.0     misses
rst_div_div2  hold   SS      66.5        70.6        -4.1        10.0     agrees
rst_div_div2  hold   TT      41.9        39.6        +2.2        10.0     agrees
rst_div_div2  hold   FF      25.5        22.9        +2.7        10.0     agrees
rst_div_div4  setup  SS      34.5        184.5       -149.9      10.2     misses
rst_div_div4  setup  TT      149.7       258.1       -108.4      10.0     misses
rst_div_div4  setup  FF      214.3       298.8       -84.5       10.0     misses
rst_div_div4  hold   SS      66.5        67.8        -1.3        10.0     agrees
rst_div_div4  hold   TT      41.9        44.9        -3.0        10.0     agrees
rst_div_div4  hold   FF      25.5        28.0        -2.5        10.0     agrees
div_phase     setup  SS      297.6       299.9       -2.3        27.4     agrees
div_phase     setup  TT      384.4       384.6       -0.3        19.8     agrees
div_phase     setup  FF      431.4       430.3       +1.1        15.6     agrees
div_phase     hold   SS      160.6       158.2       +2.4        20.1     agrees
div_phase     hold   TT      108.5       108.0       +0.5        14.9     agrees
div_phase     hold   FF      77.7        78.3        -0.6        12.0     agrees
============  =====  ======  ==========  ==========  ==========  =======  =========

The timing views missed the agreement at 16 of 66 group checks, in every case with the view more pessimistic than the flat timing.
Ten are at the ``fab_`` and ``axil_`` inputs: setup at every corner and hold at SS and TT.
There the flat timing takes back the clock pessimism of the path that the reference register shares with the capturing register inside the block (23.6, 16.9 and 13.5 ps at SS, TT and FF).
A view cannot carry that credit, and a top's own register shares none of that path.
Six are the setup of ``rst_div_n`` at the divided reset registers, 85 to 182 ps pessimistic for the reason given above.
No port group misses on the optimistic side; the most optimistic view arc is the ``rst_core_n`` hold at SS, 5.8 ps above the flat slack, inside its allowance of 10 ps.
The block's own worst hold at FF is +11.1 ps in the func mode (run ``signoff_sixth``), below the 12 ps that its routed repair aims at, so a top whose flat timing reads hold inside the block 4 to 6 ps worse than the block alone should expect about +5 to +7 ps there.
In release 1.1 (run ``signoff_fifth``) 20 checks missed, the same groups and the ``rst_div_n`` hold at the ``clk_core`` register ``divider_reset`` at SS and TT, and in release 1.0 (run ``signoff_fourth``) 19.
The misses stand in ``signoff/pending``.

Test
----

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` and shift on ``scan_clk`` with ``scan_mode`` and ``scan_en`` high.
``scan_en`` reaches the scan flops, the clock gates and the gates that hold the bank and queue enables off through one buffer tree of its own, built by the placement's design repair and described in ``build/flow/reports/scan_enable.rpt`` from ``make handoff``.
The shift mode times ``scan_en`` like any other input, under a port budget of 0 to 3.0 ns after the mean ``scan_clk`` arrival at the registers, so a change of ``scan_en`` both after the last shift edge and before the capture edge is timed at every corner: the scan enable pins, the functional D paths, the clock gate enables and the bank and queue enable gates.
A tester must therefore change ``scan_en`` between 0 and 3.0 ns after a ``scan_clk`` edge, with ``scan_clk`` at a period of 10 ns or longer.
The figures of the timing against that bound are in the table of targets in the README.
