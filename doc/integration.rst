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
In run ``signoff_eighth`` (release 1.4) the block dropped 1.76% on VDD and 1.73% on VSS, which leaves the top 1.24% and 1.27%.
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
Its one setup arc in the view is set by the ``clk_core`` synchroniser ``core_reset_cross``, and the view gives the flat slack of the pin at the ``clk_core`` registers to within 10.8 ps (the ``rst_div_core`` setup rows).
Against the edges of ``clk_div2`` and ``clk_div4`` and their larger setup uncertainty, the same arc is 81 to 181 ps more pessimistic than the flat paths to ``axil_reset`` and ``fab_reset_div4``, since the view cannot tell that those registers see their clocks later than the synchroniser sees ``clk_core``.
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
     - 276.5, 231.7 ps
     - 208.9, 177.0 ps
     - 172.6, 147.8 ps
   * - ``clk_div2``
     - 283.3, 242.1 ps
     - 216.0, 186.2 ps
     - 179.5, 155.3 ps
   * - ``clk_div4``
     - 334.8, 286.3 ps
     - 254.2, 219.5 ps
     - 211.1, 182.9 ps

The own checks of run ``signoff_eighth``, run 1 (commit 980d589, whose layout release 1.4 keeps), checked the views of the final layout against the run's parasitics. The arrivals above and the table below are that run's.
The LEF abstract and the pin order agreed with the final DEF in all 1,748 signal pins and both supply nets.
The timing views gave the slacks below, where the difference is the view's slack less the flat slack and the allowed difference is the larger of 10 ps and 5% of the arc, all in ps.

============  =====  ======  ==========  ==========  ==========  =======  =========
group         check  corner  view        flat        difference  allowed  agreement
============  =====  ======  ==========  ==========  ==========  =======  =========
ll_in         setup  SS      111.0       111.4       -0.4        17.2     agrees
ll_in         setup  TT      235.7       236.6       -0.9        12.1     agrees
ll_in         setup  FF      299.0       300.0       -1.1        10.0     agrees
ll_in         hold   SS      74.9        73.3        +1.7        10.0     agrees
ll_in         hold   TT      42.0        44.1        -2.1        10.0     agrees
ll_in         hold   FF      23.7        21.7        +2.0        10.0     agrees
ll_out        setup  SS      318.7       316.6       +2.1        26.5     agrees
ll_out        setup  TT      403.5       402.0       +1.6        18.8     agrees
ll_out        setup  FF      451.6       449.8       +1.9        14.6     agrees
ll_out        hold   SS      121.8       121.7       +0.0        18.2     agrees
ll_out        hold   TT      78.9        79.5        -0.6        13.3     agrees
ll_out        hold   FF      53.9        54.7        -0.9        10.6     agrees
fab_in        setup  SS      1431.1      1461.4      -30.3       18.6     misses
fab_in        setup  TT      1580.1      1601.9      -21.8       12.2     misses
fab_in        setup  FF      1657.1      1675.2      -18.1       10.0     misses
fab_in        hold   SS      45.7        65.7        -20.0       10.0     misses
fab_in        hold   TT      28.3        42.4        -14.1       10.0     misses
fab_in        hold   FF      14.3        25.2        -10.9       10.0     misses
fab_out       setup  SS      1484.8      1485.5      -0.7        36.5     agrees
fab_out       setup  TT      1621.8      1621.8      +0.0        25.6     agrees
fab_out       setup  FF      1700.4      1699.3      +1.2        19.6     agrees
fab_out       hold   SS      123.9       125.6       -1.7        21.1     agrees
fab_out       hold   TT      77.6        78.6        -0.9        15.4     agrees
fab_out       hold   FF      48.7        50.2        -1.6        12.2     agrees
axil_in       setup  SS      656.7       684.6       -27.9       15.1     misses
axil_in       setup  TT      783.9       803.7       -19.8       10.1     misses
axil_in       setup  FF      850.9       866.8       -15.9       10.0     misses
axil_in       hold   SS      51.6        73.7        -22.0       10.0     misses
axil_in       hold   TT      24.6        40.1        -15.4       10.0     misses
axil_in       hold   FF      12.2        24.4        -12.2       10.0     misses
axil_out      setup  SS      706.9       708.3       -1.4        30.7     agrees
axil_out      setup  TT      819.4       820.4       -1.0        21.8     agrees
axil_out      setup  FF      881.4       881.4       -0.0        16.9     agrees
axil_out      hold   SS      174.2       171.9       +2.4        21.2     agrees
axil_out      hold   TT      112.5       111.7       +0.8        15.4     agrees
axil_out      hold   FF      77.2        77.4        -0.2        12.1     agrees
rst_core      setup  SS      102.2       116.1       -13.9       17.0     agrees
rst_core      setup  TT      229.8       240.9       -11.1       11.9     agrees
rst_core      setup  FF      303.7       312.4       -8.7        10.0     agrees
rst_core      hold   SS      85.2        78.3        +6.9        10.0     agrees
rst_core      hold   TT      49.5        43.7        +5.8        10.0     agrees
rst_core      hold   FF      28.1        23.1        +4.9        10.0     agrees
rst_div_core  setup  SS      94.4        105.2       -10.8       16.7     agrees
rst_div_core  setup  TT      224.4       232.2       -7.8        11.8     agrees
rst_div_core  setup  FF      298.6       304.5       -5.9        10.0     agrees
rst_div_core  hold   SS      64.0        74.4        -10.4       10.0     misses
rst_div_core  hold   TT      42.2        43.7        -1.6        10.0     agrees
rst_div_core  hold   FF      27.7        26.1        +1.6        10.0     agrees
rst_div_div2  setup  SS      64.4        245.2       -180.8      10.0     misses
rst_div_div2  setup  TT      194.4       326.2       -131.8      10.0     misses
rst_div_div2  setup  FF      268.6       369.3       -100.7      10.0     misses
rst_div_div2  hold   SS      64.0        97.0        -33.0       10.0     misses
rst_div_div2  hold   TT      42.2        56.9        -14.7       10.0     misses
rst_div_div2  hold   FF      27.7        34.3        -6.6        10.0     agrees
rst_div_div4  setup  SS      4.4         178.5       -174.1      10.8     misses
rst_div_div4  setup  TT      134.4       251.9       -117.4      10.0     misses
rst_div_div4  setup  FF      208.6       289.9       -81.3       10.0     misses
rst_div_div4  hold   SS      64.0        59.2        +4.8        10.0     agrees
rst_div_div4  hold   TT      42.2        38.7        +3.4        10.0     agrees
rst_div_div4  hold   FF      27.7        27.8        -0.1        10.0     agrees
div_phase     setup  SS      185.0       186.1       -1.1        33.0     agrees
div_phase     setup  TT      290.9       290.7       +0.2        24.4     agrees
div_phase     setup  FF      349.5       348.1       +1.4        19.7     agrees
div_phase     hold   SS      169.9       169.9       -0.1        20.6     agrees
div_phase     hold   TT      114.4       115.2       -0.8        15.1     agrees
div_phase     hold   FF      81.6        83.2        -1.5        12.0     agrees
============  =====  ======  ==========  ==========  ==========  =======  =========

The timing views missed the agreement at 21 of 66 group checks, in every case with the view more pessimistic than the flat timing.
Twelve are at the ``fab_`` and ``axil_`` inputs: setup and hold at every corner.
There the flat timing takes back the clock pessimism of the path that the reference register shares with the capturing register inside the block (23.9 to 24.1, 16.8 to 17.0 and 13.4 to 13.6 ps at SS, TT and FF).
A view cannot carry that credit, and a top's own register shares none of that path.
Six are the setup of ``rst_div_n`` at the divided reset registers, 81 to 181 ps pessimistic for the reason given above.
Three are its hold: at the ``clk_div2`` register ``axil_reset`` at SS and TT, 33.0 and 14.7 ps pessimistic, and at the ``clk_core`` register ``div_low_history[0]`` at SS, 10.4 ps against an allowance of 10 ps, because the view gives the pin one hold arc (64.0 ps at SS) for registers whose flat slacks at SS are 74.4, 97.0 and 59.2 ps at ``clk_core``, ``clk_div2`` and ``clk_div4``.
No port group misses on the optimistic side; the most optimistic view arc is the ``rst_core_n`` hold at SS, 6.9 ps above the flat slack, inside its allowance of 10 ps.
The block's own worst hold at FF is +11.2 ps in the func mode and +8.3 ps in the shift mode (run ``signoff_eighth``), against the 12 ps that its routed repair aims at on the flow's extraction, so a top whose flat timing reads hold inside the block 4 to 6 ps worse than the block alone should expect about +5 to +7 ps in func and +2 to +4 ps in shift there.
In release 1.3 (run ``signoff_seventh``) 18 checks missed, the same groups without the ``fab_`` hold at FF and with the ``rst_div_n`` hold at ``clk_div4`` in place of those at ``clk_div2`` and ``clk_core``; in release 1.2 (run ``signoff_sixth``) 16, in release 1.1 (run ``signoff_fifth``) 20, and in release 1.0 (run ``signoff_fourth``) 19.
The misses stand in ``signoff/pending``.

Test
----

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` and shift on ``scan_clk`` with ``scan_mode`` and ``scan_en`` high.
``scan_en`` reaches the scan flops, the clock gates and the gates that hold the bank and queue enables off through one buffer tree of its own, built by the placement's design repair and described in ``build/flow/reports/scan_enable.rpt`` from ``make handoff``.
The shift mode times ``scan_en`` like any other input, under a port budget of 0 to 3.0 ns after the mean ``scan_clk`` arrival at the registers, so a change of ``scan_en`` both after the last shift edge and before the capture edge is timed at every corner: the scan enable pins, the functional D paths, the clock gate enables and the bank and queue enable gates.
A tester must therefore change ``scan_en`` between 0 and 3.0 ns after a ``scan_clk`` edge, with ``scan_clk`` at a period of 10 ns or longer.
The figures of the timing against that bound are in the table of targets in the README.
