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
In run ``signoff_seventh`` (release 1.3) the block dropped 1.76% on VDD and 1.73% on VSS, which leaves the top 1.24% and 1.27%.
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
Its one setup arc in the view is set by the ``clk_core`` synchroniser ``core_reset_cross``, and the view gives the flat slack of the pin at the ``clk_core`` registers to within 6.5 ps (the ``rst_div_core`` setup rows).
Against the edges of ``clk_div2`` and ``clk_div4`` and their larger setup uncertainty, the same arc is 90 to 192 ps more pessimistic than the flat paths to ``axil_reset`` and ``fab_reset_div4``, since the view cannot tell that those registers see their clocks later than the synchroniser sees ``clk_core``.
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
     - 276.2, 232.2 ps
     - 209.6, 176.5 ps
     - 173.4, 147.3 ps
   * - ``clk_div2``
     - 282.8, 241.8 ps
     - 215.8, 185.7 ps
     - 179.0, 154.9 ps
   * - ``clk_div4``
     - 334.2, 285.9 ps
     - 254.0, 219.2 ps
     - 211.1, 182.7 ps

The own checks of run ``signoff_seventh``, run 2 (commit eb33eaa, release 1.3; run 1 on 37f6294 gave the same lines), checked the views of the final layout against the run's parasitics. The arrivals above and the table below are that run's.
The LEF abstract and the pin order agreed with the final DEF in all 1,748 signal pins and both supply nets.
The timing views gave the slacks below, where the difference is the view's slack less the flat slack and the allowed difference is the larger of 10 ps and 5% of the arc, all in ps.

============  =====  ======  ==========  ==========  ==========  =======  =========
group         check  corner  view        flat        difference  allowed  agreement
============  =====  ======  ==========  ==========  ==========  =======  =========
ll_in         setup  SS      76.1        80.9        -4.8        19.1     agrees
ll_in         setup  TT      215.6       219.9       -4.2        13.2     agrees
ll_in         setup  FF      290.2       293.8       -3.7        10.0     agrees
ll_in         hold   SS      62.1        60.6        +1.4        10.0     agrees
ll_in         hold   TT      40.6        38.7        +1.9        10.0     agrees
ll_in         hold   FF      20.9        18.4        +2.5        10.0     agrees
ll_out        setup  SS      335.6       333.8       +1.8        25.6     agrees
ll_out        setup  TT      416.3       414.2       +2.1        18.3     agrees
ll_out        setup  FF      461.1       458.6       +2.4        14.2     agrees
ll_out        hold   SS      114.3       115.0       -0.6        17.9     agrees
ll_out        hold   TT      75.6        76.8        -1.2        13.2     agrees
ll_out        hold   FF      52.4        53.9        -1.4        10.6     agrees
fab_in        setup  SS      1405.8      1438.2      -32.4       19.7     misses
fab_in        setup  TT      1562.4      1585.5      -23.1       13.0     misses
fab_in        setup  FF      1645.4      1664.6      -19.1       10.0     misses
fab_in        hold   SS      56.4        73.0        -16.7       10.0     misses
fab_in        hold   TT      29.7        42.6        -12.9       10.0     misses
fab_in        hold   FF      15.5        25.3        -9.9        10.0     agrees
fab_out       setup  SS      1450.5      1454.6      -4.1        38.0     agrees
fab_out       setup  TT      1596.6      1600.1      -3.5        26.7     agrees
fab_out       setup  FF      1675.3      1677.0      -1.7        20.7     agrees
fab_out       hold   SS      131.0       132.7       -1.7        21.4     agrees
fab_out       hold   TT      82.4        84.9        -2.5        15.7     agrees
fab_out       hold   FF      54.8        57.6        -2.8        12.5     agrees
axil_in       setup  SS      661.3       688.4       -27.1       14.9     misses
axil_in       setup  TT      786.6       806.0       -19.4       10.0     misses
axil_in       setup  FF      852.7       868.5       -15.7       10.0     misses
axil_in       hold   SS      51.8        69.8        -18.0       10.0     misses
axil_in       hold   TT      24.5        39.9        -15.4       10.0     misses
axil_in       hold   FF      12.1        23.8        -11.7       10.0     misses
axil_out      setup  SS      659.0       660.0       -1.0        33.1     agrees
axil_out      setup  TT      788.9       789.3       -0.4        23.3     agrees
axil_out      setup  FF      860.6       860.4       +0.3        17.9     agrees
axil_out      hold   SS      194.0       190.8       +3.2        22.1     agrees
axil_out      hold   TT      125.8       124.4       +1.4        16.0     agrees
axil_out      hold   FF      86.9        86.6        +0.3        12.6     agrees
rst_core      setup  SS      111.9       117.9       -6.0        16.5     agrees
rst_core      setup  TT      226.0       230.8       -4.8        11.8     agrees
rst_core      setup  FF      290.3       294.6       -4.3        10.0     agrees
rst_core      hold   SS      90.5        88.4        +2.1        10.0     agrees
rst_core      hold   TT      51.9        49.5        +2.4        10.0     agrees
rst_core      hold   FF      32.6        29.7        +2.9        10.0     agrees
rst_div_core  setup  SS      122.8       129.3       -6.5        15.9     agrees
rst_div_core  setup  TT      229.2       234.0       -4.8        11.6     agrees
rst_div_core  setup  FF      289.3       293.2       -3.9        10.0     agrees
rst_div_core  hold   SS      65.2        69.6        -4.4        10.0     agrees
rst_div_core  hold   TT      39.4        37.6        +1.8        10.0     agrees
rst_div_core  hold   FF      22.3        19.4        +2.9        10.0     agrees
rst_div_div2  setup  SS      92.8        285.1       -192.4      10.0     misses
rst_div_div2  setup  TT      199.2       349.8       -150.7      10.0     misses
rst_div_div2  setup  FF      259.3       383.9       -124.6      10.0     misses
rst_div_div2  hold   SS      65.2        60.8        +4.4        10.0     agrees
rst_div_div2  hold   TT      39.4        36.2        +3.2        10.0     agrees
rst_div_div2  hold   FF      22.3        20.7        +1.6        10.0     agrees
rst_div_div4  setup  SS      32.8        179.2       -146.5      11.2     misses
rst_div_div4  setup  TT      139.2       249.6       -110.4      10.0     misses
rst_div_div4  setup  FF      199.3       289.3       -90.0       10.0     misses
rst_div_div4  hold   SS      65.2        78.6        -13.4       10.0     misses
rst_div_div4  hold   TT      39.4        48.4        -9.0        10.0     agrees
rst_div_div4  hold   FF      22.3        31.6        -9.2        10.0     agrees
div_phase     setup  SS      199.9       204.8       -4.9        32.1     agrees
div_phase     setup  TT      306.6       309.2       -2.6        23.5     agrees
div_phase     setup  FF      364.2       365.0       -0.7        18.9     agrees
div_phase     hold   SS      174.9       171.4       +3.5        20.7     agrees
div_phase     hold   TT      119.9       118.2       +1.7        15.2     agrees
div_phase     hold   FF      86.4        86.5        -0.1        12.2     agrees
============  =====  ======  ==========  ==========  ==========  =======  =========

The timing views missed the agreement at 18 of 66 group checks, in every case with the view more pessimistic than the flat timing.
Eleven are at the ``fab_`` and ``axil_`` inputs: setup at every corner, hold at SS and TT, and the ``axil_`` hold at FF as well.
There the flat timing takes back the clock pessimism of the path that the reference register shares with the capturing register inside the block (23.8 to 24.1, 16.8 to 17.0 and 13.4 to 13.6 ps at SS, TT and FF).
A view cannot carry that credit, and a top's own register shares none of that path.
Six are the setup of ``rst_div_n`` at the divided reset registers, 90 to 192 ps pessimistic for the reason given above, and one its hold at the ``clk_div4`` register ``div4_reset`` at SS, 13.4 ps pessimistic, because the view's one hold arc for the pin is also the ``clk_core`` synchroniser's.
No port group misses on the optimistic side; the most optimistic view arc is the ``rst_div_n`` hold at the ``clk_div2`` register at SS, 4.4 ps above the flat slack, inside its allowance of 10 ps.
The block's own worst hold at FF is +13.1 ps in the func mode (run ``signoff_seventh``), just above the 12 ps that its routed repair aims at, so a top whose flat timing reads hold inside the block 4 to 6 ps worse than the block alone should expect about +7 to +9 ps there.
In release 1.2 (run ``signoff_sixth``) 16 checks missed, the same groups without the ``axil_`` hold at FF and the ``rst_div_n`` hold at ``clk_div4``; in release 1.1 (run ``signoff_fifth``) 20, and in release 1.0 (run ``signoff_fourth``) 19.
The misses stand in ``signoff/pending``.

Test
----

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` and shift on ``scan_clk`` with ``scan_mode`` and ``scan_en`` high.
``scan_en`` reaches the scan flops, the clock gates and the gates that hold the bank and queue enables off through one buffer tree of its own, built by the placement's design repair and described in ``build/flow/reports/scan_enable.rpt`` from ``make handoff``.
The shift mode times ``scan_en`` like any other input, under a port budget of 0 to 3.0 ns after the mean ``scan_clk`` arrival at the registers, so a change of ``scan_en`` both after the last shift edge and before the capture edge is timed at every corner: the scan enable pins, the functional D paths, the clock gate enables and the bank and queue enable gates.
A tester must therefore change ``scan_en`` between 0 and 3.0 ns after a ``scan_clk`` edge, with ``scan_clk`` at a period of 10 ns or longer.
The figures of the timing against that bound are in the table of targets in the README.
