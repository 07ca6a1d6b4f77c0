Full RTL through detailed placement
===================================

The RTL of commit 10cc0a0, with every unit present, was taken from synthesis through detailed
placement with ``make place``. The timing below is at the slow corner (SS, 0.63 V, 100 C) in
mode ``func``, with the scan flops and the RTL's clock gates in the netlist, 5% derates (10% on
the macros), the specification's uncertainty and ideal clocks. Parasitics are placement
estimates. The log lines of synthesis and of each layout stage are kept in
``tools/logs/full_rtl_placement.txt``.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 87,968
   * - flops
     - 20,310
   * - area after synthesis, macros included
     - 24,202 um2
   * - standard-cell area after synthesis
     - 12,404 um2
   * - SLVT cells
     - 1,698 (1.9%)
   * - core
     - 189.702 x 246.510 um
   * - die
     - 191.862 x 248.670 um
   * - utilization entering global placement
     - 55.99%
   * - area after detailed placement, macros included
     - 26,444 um2 (57%)

The standard-cell area is 46% above the 8,500 um2 of the floorplan estimate, so the outline grew
from about 166 x 216 um to 190 x 247 um at the same 56% utilization. The cell count is within the
limit of 100,000, but well above the planned 50,000.

Timing by clock
---------------

.. list-table::
   :header-rows: 1

   * - capture clock
     - worst setup slack
     - failing endpoints
     - worst hold slack
   * - clk_core
     - -535 ps
     - 4,313
     - -5 ps
   * - clk_div2
     - +255 ps
     - 0
     - +10 ps
   * - clk_div4
     - +372 ps
     - 0
     - -7 ps

Total negative setup slack is -554.9 ns. The hold misses are port paths (``scan_in[0]`` and the
fabric inputs) with a minimum input delay of 0 and a hold uncertainty of 10 ps, which hold repair
after the clock tree is expected to pad.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - unit of the endpoint
     - worst path
     - slack
     - stages
     - failing endpoints
   * - transmit buffer manager
     - ``u_scheduler.sched_path[3]`` to ``u_lists.second[215]``
     - -535 ps
     - 19
     - 2,512
   * - packer
     - ``active_bank[0]`` to ``u_free.queue[192]``
     - -377 ps
     - 14
     - 243
   * - scheduler
     - ``access_addr[9]`` to ``outstanding_total[7]``
     - -287 ps
     - 24
     - 397
   * - receive buffer manager
     - ``queued[3]`` to ``desc_room``
     - -217 ps
     - 19
     - 333
   * - unpacker
     - ``u_store.ctx_fill[0]`` to ``g_bank[0].u_queue.head_data[98]``
     - -186 ps
     - 21
     - 823
   * - transmit gearbox
     - ``u_bufmgr_tx.open`` to ``phase3_level[2]``
     - -80 ps
     - 15
     - 3
   * - clock unit
     - input ``rst_div_n`` to ``core_reset_cross``
     - -65 ps
     - 7
     - 2
   * - control port (clk_div2)
     - ``u_scheduler.reg_ack`` to ``state[1]``
     - +255 ps
     - 12
     - 0
   * - receive gearbox (clk_div4)
     - input ``scan_in[15]`` to the scan input of ``fab_rx_data[35]``
     - +372 ps
     - 0
     - 0
   * - transmit gearbox (clk_div4)
     - ``phase3_level[2]`` to ``ready_q``
     - +533 ps
     - 6
     - 0

The worst path runs from the scheduler's grant register into the per-path descriptor lists of the
transmit buffer manager, and that unit holds 2,512 of the 4,313 failing endpoints. The worst path
of synthesis was in the unpacker (``u_store.q_n_pos[0]`` to ``u_front.queue_data[86]``, -424 ps by
ideal clocks). Because synthesis aims at what is in reach once the clock is missed, every clk_core
path was built only to that missed period, which is why so many endpoints across five units fail
by similar amounts. The one failing port path is ``rst_div_n``, which spends its 550 ps after the
450 ps input budget in seven stages. The divided clocks meet with margin. Their worst paths start
on clk_core and are timed over one core cycle, with the setup uncertainty of the capturing clock.

Lines from the endpoint report::

    u_bufmgr_tx.u_lists.second[215]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  ...  -535.44 (VIOLATED)
    u_packer.u_free.queue[192]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  ...  -377.02 (VIOLATED)

Before and after
----------------

Two full runs preceded this one while units were still landing. Between the first and the second
the M5 straps of the bank grid were moved 0.7 um east, which removed 872 warnings of M5 straps
that crossed a bank's east edge without a via to its M4 supply pins. The RTL changed between all
three runs, so the slack moved with the RTL and not with the flow.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS
     - TNS
     - grid warnings
   * - first
     - 88,072
     - -448 ps
     - -439.8 ns
     - 872
   * - second
     - 87,870
     - -406 ps
     - -409.4 ns
     - 2
   * - this run
     - 87,968
     - -535 ps
     - -554.9 ns
     - 2

The two warnings that remain say that two rail pieces beside the descriptor queues have no via up
within two strap pitches.

Layout checks
-------------

``scripts/check_floorplan.py`` passed on the placed DEF: 10 macros in place, 1,748 pins on their
edges, and 20,310 scan flops in 16 chains (14 of 1,347 to 1,348 flops on the core tree, one of
113 on clk_div2 and one of 1,327 on clk_div4). Every shape of VDD and VSS was connected at the
floorplan. The early sign-off run (``--early``) on this run's placed DEF passed lock, taps,
constrained, exceptions and sdc in both modes at all three corners, with 85,568 timed endpoints
and 4 exceptions, and ended SIGNOFF PARTIAL as an early run does.

Earlier placement
-----------------

The row ``partial_rtl_placement`` of ``runs/runs.csv`` is a placement with the same flow on an RTL in which not every unit was complete (27,312 um2, clk_core -424 ps at SS).
It showed only that the flow ran to detailed placement, no record of it was written at the time, and its netlist was not kept.

Not run
-------

No timing repair runs before the clock tree, so the figures above are those of synthesis after
placement and design-rule repair alone. The clock tree, routing, DRC and parasitic extraction were
not run, the shift mode was not timed here, and the fast corner was not timed.
