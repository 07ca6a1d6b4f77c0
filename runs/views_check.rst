Hand-off views against the final layout
=======================================

The LEF abstract, the pin order and the Liberty views of ``make handoff`` had never been compared with the layout they describe.
Run ``views_check_1`` ran ``make check-views check-pins`` on commit 707d6bc against the final layout of ``signoff_third`` run 2 (final DEF with SHA-256 ``2a55c258...``), its hand-off views and the parasitics of its sign-off, at four threads.
The build tree then held an older layout, whose netlist the sign-off's parasitics did not fit, so ``BUILD`` pointed at a copy of run 2's build.
The whole run took 8.1 minutes, about 2.5 minutes for each corner's flat timing, 15 s for each view and 19 s for the failing case.

.. code-block:: text

   check_pins: pass, 1748 signal pins agree in name, direction, layer, edge and centre, and VDD 18 straps, VSS 18 straps, in the DEF, the LEF abstract and the pin order
   view_timing moonstone_tl_ss.lib against flat SS: FAIL, 4 of 16 group checks miss (fab_in setup -23.2 ps; fab_in hold -16.9 ps; axil_in setup -33.4 ps; axil_in hold -19.6 ps)
   view_timing moonstone_tl_tt.lib against flat TT: FAIL, 5 of 16 group checks miss (ll_in setup -12.9 ps; fab_in setup -18.4 ps; fab_in hold -10.9 ps; axil_in setup -23.9 ps; axil_in hold -13.8 ps)
   view_timing moonstone_tl_ff.lib against flat FF: FAIL, 4 of 16 group checks miss (ll_in setup -10.6 ps; fab_in setup -16.0 ps; axil_in setup -19.3 ps; axil_in hold -10.3 ps)
   case views_fast_against_slow: ok, exit 1 in 19.0 s: view_timing moonstone_tl_ff.lib against flat SS: FAIL, 16 of 16 group checks miss (ll_in setup +79.9 ps; ...
   case pins_moved: ok, exit 1 in 1.0 s: FAIL pin ll_rx_valid: centre (190.261, 122.736) um in the pin order, (190.261, 121.936) um in the DEF
   case pins_other_layer: ok, exit 1 in 0.8 s: FAIL pin rst_div_n: the LEF abstract has M5 92.096 0 92.128 0.07, the DEF M7 92.096 0 92.128 0.07
   case pins_cut_def: ok, exit 2 in 0.1 s: check_pins: FAIL, cannot read .../cut.def: no UNITS, DIEAREA or PINS section

The flat timing agrees with the sign-off: its worst setup slack over the port groups at SS, +114.7 ps from ``rst_div_n``, is the block's worst path of the sign-off's slack check (+114 ps).
The agreement table is in ``doc/integration.rst`` (*Hand-off views*).

Wrapper constraints
-------------------

Two faults of the first wrapper constraints were found on the way and mended before this run.
The port budgets of ``constraints/func.sdc`` count from a reference register inside the block, and the flat timing takes that register's late arrival for every setup budget and its early arrival for every hold budget, at outputs as at inputs.
The first wrapper had taken them the other way round at the outputs, which moved the output slacks by the difference of the two arrivals (40 ps for ``clk_core`` at SS).
The first wrapper also carried no derates.
The clock-to-output arcs match the flat paths without derates and on the flow's own extraction instead (466.9 ps from ``clk_core`` to ``ll_tx_head[0]`` in the view, 466.6 ps flat), so the views carry none, and the wrapper now derates the block's cell by 5% as a top derates its own cells.

.. list-table::
   :header-rows: 1

   * - output group and check at SS
     - view less flat, wrapper without derates
     - with the block's derates
   * - ``ll_`` setup, hold
     - +36.7, +13.8 ps
     - +12.9, -4.4 ps
   * - ``fab_`` setup, hold
     - +33.2, +20.4 ps
     - -1.4, -1.5 ps
   * - ``axil_`` setup, hold
     - +30.5, +25.4 ps
     - -1.4, +2.4 ps
   * - ``div_phase`` setup, hold
     - +19.4, +18.9 ps
     - -1.3, -0.2 ps

The inputs moved by less than 2 ps with the derates, because a derate of cell delays leaves the view's setup and hold arcs as they are.

Misses
------

All 13 misses are at inputs, with the view the more pessimistic.
On the divided clocks the flat path takes back the clock pessimism of the tree that the reference register shares with the capturing register, from the ``clk_core`` port through the divider flop and its root mux (23.6, 16.9 and 13.4 ps at SS, TT and FF).
The wrapper's input delays are numbers at a port, so no such credit exists there, and at a top none exists either, because the top's register does not share that path.
At ``ll_rx_valid`` the view's setup arc from ``clk_core`` is 154.4 ps at SS where the flat path gives 140.4 ps (data 338.6 ps, capture clock 214.1 ps, setup 15.9 ps), and this difference was not traced further.
It stays within the bound at SS and misses by 1.3 and 0.6 ps at TT and FF.
The misses stand in ``signoff/pending`` under ``check-views``.

Not checked
-----------

The shift mode's timing views were not compared, since the views are written for the func mode only.
The hand-off SPEF and SDC files were not compared with anything.
The check's own failure to run on a netlist that the parasitics do not fit was seen once, with the older netlist of the build tree against run 2's parasitics (``FAIL, flat: the parasitics do not fit the netlist``, exit 2), but it has no case in make.

``rst_div_n`` by the clocks of its registers
--------------------------------------------

The own checks of ``signoff_fourth`` runs 1 and 2 timed both resets as one group against ``clk_core``, and the view came out 30.7 and 39.0 ps more optimistic than the flat timing for the setup at TT and FF.
Since the redesign of the clock unit, ``rst_div_n`` reaches the ``clk_core`` synchroniser and, directly, the reset registers of ``clk_div2`` and ``clk_div4``, so the group's premise that one clock drives the registers behind its ports no longer held: the flat side took its worst path over all clocks, to the ``clk_div4`` register ``fab_reset_div4`` under that clock's 120 ps setup uncertainty, and the view side only the ``clk_core`` edge.

A probe (run ``views_probe``, on the working tree that became commit ffe8349, on a rebuild of the same final layout whose DEF has the same checksum, ``8a7536...``, with the flow's own SPEF of the hand-off views at all three corners in place of the sign-off's parasitics, so its figures are not the record's) split the group.
``rst_core_n`` stays a group of its own against ``clk_core``, and ``rst_div_n`` gets one row for each of its three clocks, with both the view and the flat timing kept to that clock.
The ``rst_div_core`` setup rows agreed to within 0.1 ps, which shows that the view's one setup arc for the pin is the synchroniser's.
Against ``clk_div2`` and ``clk_div4`` the view is 50 to 119 ps more pessimistic than the flat timing, because it cannot tell that the divided reset registers see their clocks later than the synchroniser sees ``clk_core``.
A first version of the split, with the view timed against all three clocks and the flat timing over all, gave the view 50 to 79 ps pessimistic on one row and hid which register set which figure, so it was not kept.

``make check-views`` with the split ran among the own checks of ``signoff_fourth`` run 3 on the sign-off's parasitics; its table is in ``doc/integration.rst`` (*Hand-off views*).
It misses at 19 of 66 group checks, all with the view more pessimistic: the twelve divided-clock inputs as before, six ``rst_div_n`` setups at the divided reset registers (51 to 123 ps), and the ``rst_div_n`` hold at the ``clk_core`` register ``divider_reset`` at FF (10.8 ps against 10 allowed), where the view's one hold arc lies within 4.0 ps of the tightest register, ``axil_reset``.
The failing case, the FF view against the SS flat timing, now misses at 22 of 22 group checks.
