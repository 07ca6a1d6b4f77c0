First routed sign-offs
======================

The layout was taken through every stage to GDS (``make gds``) and the whole sign-off was run on it, ``signoff run signoff/moonstone_tl.toml`` with every check, both modes and the corners SS, TT and FF.
Each run started from a clean clone of the commit named, with its own ``build/``.

Run 1: routed, before the routed repair
----------------------------------------

Commit ``3d523af`` (clock trees with the crossing delays, port buffers, shift-mode hold, RTL with the power-up mark).
The sign-off ended ``SIGNOFF FAIL`` with 23 checks passed and these misses:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst _106508_/A1 0.3551 ns (at most 0.32), _106481_/B 0.3551 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed
           fail hold/func/FF: -0.013555 ns (at least 0), u_scheduler.granted[134]$_SDFF_PP0_/QN to u_packer.u_desc.next_remaining[22]$_DFFE_PP_/SI; 26 of 41137 endpoints miss, by 0.1536 ns in all
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.17171 ns (at most 0.05), u_clkgen.u_div4_flop.u_dff/CLK at 0.07585, mean 0.2476; 1 of 451 port registers over
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row moonstone_tl:gatesim: remove the row
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for moonstone_tl: run once with --record, and commit it

Bench, coverage (99.2% of lines, 98.5% of branches), mutants (28 of 30, 18 of 20 in control logic), equivalence, the RTL match, crossings, placement, grid, routing (no router marker), DRC, LVS, power (127 mW) and IR drop (1.87% with the block fed over its whole M7 pins) passed.

Diagnosis and fixes:

- One net of the routed design, driven by ``_106480_``, was longer than its global route and broke the 320 ps slew limit. A repair stage on the extracted routed database (``flow/eco.tcl``) now mends limits, setup and hold at SS and reroutes.
- Hold was repaired at FF on placement estimates only, and routing took up to 13.6 ps of it on 26 scan and data paths. A second routed repair at FF, in a session of its own (``flow/eco_fast.tcl``), now follows; on this database it took the routed FF hold slack from -8.4 ps to +10.4 ps.
- The divider flop that ended the last core scan chain drove the ``scan_out`` port, so the sign-off took it for a port register, 172 ps ahead of the mean arrival that the port budgets follow. The divider flops are now on no chain (``flow/scan_stitch.tcl``), where ``runs/clock_trees.rst`` had them end the last core chain.
- The divider power-up fault is gone in gate-level simulation from every start, so its pending row went.
- The sign-off's figures are recorded with ``--record`` on the next run.

Run 2: with the routed repair
-----------------------------

Commit ``b7a6f8b`` (routed repair at SS and FF, divider flops off the chains, macro clocks on leaf buffers of their own), built with ``make gds views`` and signed off with ``signoff run signoff/moonstone_tl.toml --record``, then the project's own checks, which is what ``make signoff`` runs.
The sign-off ended ``SIGNOFF FAIL`` with one miss:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2835 s
           fail drop/VSS: 3.7124 % (at most 3), 26 mV at g_rx_bank[3].u_bank.u_macro (141.44, 43.008)
           note: static, with ideal supplies: VDD at the 198 points of power.sources; VSS at the 198 points of power.sources
   PASS  slack        36 of 36 items passed, 1554 s
   PASS  electrical   13 of 13 items passed, 1544 s
   PASS  clocks       16 of 16 items passed, 3932 s
   SIGNOFF FAIL moonstone_tl (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone where the run was made, and CI runs it in the project.
``runs/signoff.csv`` holds the recorded figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - worst setup slack (func SS)
     - +71 ps
     - +53 ps
   * - worst hold slack (FF)
     - -13.6 ps
     - +8.5 ps (shift), +10.2 ps (func)
   * - slew and capacitance misses
     - 3 pins
     - 0
   * - port-register skew, clk_core at SS
     - 172 ps
     - 69 ps (within its limit)
   * - static IR drop, VDD and VSS
     - 1.87% (fed over the whole M7 pins)
     - 2.44%, 3.71% (fed every 21.6 um)
   * - power
     - 127.2 mW
     - 128.1 mW
   * - placed cells, cell area
     - 97,210, 14,892 um2
     - 100,488, 15,229 um2
   * - wire length, router markers
     - 722,163 um, 0
     - 724,419 um, 0

The IR miss comes from the feed, not from the layout: run 1 fed each rail over all 18 of its M7 straps, and run 2 only where a top-level M8 strap every 21.6 um crosses them, which is how the integration notes ask the top to join the block.
The drop is worst at the banks' supply pins (1.3% to 3.7% on VSS), while no standard cell drops more than 1.2%.
Each bank draws its 6 mW through the M5 straps over it and M6 straps every 21.6 um, so the next change is M6 straps every 10.8 um over the banks.

Own checks on the same layout, with the sign-off's parasitics for the skew check:

.. code-block:: text

   utilization: pass, 57.17% of the core (14512 um2 of standard cells with taps and 11798 um2 of macros over 188.136 x 244.620 um), bound 60%, 0 fill and decap cells not counted
   slvt_share: pass, 6.56% SLVT (6595 of 100488 standard cells; LVT 5464, RVT 88429), limit 28%, 0 tap, fill and decap cells and 10 macros not counted
   packer_latency: pass, 5 cycles from the bank read of a packet's first segment to its slot register over 709 packets (594 under load), 5 over all 5594 segments, limit 7 (single 5, one_path 5, four_paths 5, load 5)
   scan shift: PASS, 16 chains of 113 to 1327 cells shift 2686 bits with their traced length and parity
   fourstate: PASS, every control output known in cycles 16 to 415 after reset release on the netlist and the rtl
   clock_skew SS: pass, insertion/skew clk_core 305/64, clk_div2 279/1, clk_div4 335/9, clk_core>clk_div2 28, clk_div2>clk_core 27, clk_core>clk_div4 59, clk_div4>clk_core 53 ps, SPEF
   clock_skew FF: pass, insertion/skew clk_core 202/48, clk_div2 179/1, clk_div4 217/7, clk_core>clk_div2 16, clk_div2>clk_core 16, clk_core>clk_div4 42, clk_div4>clk_core 38 ps, SPEF

Run 3: M6 straps every 10.8 um over the banks
---------------------------------------------

Commit ``7ed1830`` changes only the banks' M6 strap pitch, from 21.6 um to 10.8 um, and empties ``signoff/pending``.
It was run as one ``make signoff`` from a clean clone: the layout from the sources to GDS and the views, the whole sign-off, then ``make own-checks``.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3310 s
   PASS  slack        36 of 36 items passed, 1624 s
   PASS  clocks       16 of 16 items passed, 4325 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - static IR drop, VDD and VSS
     - 2.44%, 3.71%
     - 1.79%, 1.74%
   * - worst setup slack (func SS)
     - +53 ps
     - +72 ps
   * - worst hold slack (FF)
     - +8.5 ps
     - +9.7 ps
   * - power
     - 128.1 mW
     - 128.1 mW
   * - placed cells, cell area
     - 100,488, 15,229 um2
     - 100,476, 15,231 um2
   * - wire length, router markers
     - 724,419 um, 0
     - 727,076 um, 0

The recorded figures of run 2 held within 2% (the ``record`` check), so ``runs/signoff.csv`` stays as run 2 wrote it.
The own checks passed: utilization 57.17%, SLVT 6.56%, packer latency 5 cycles, every scan chain shifts, no control output unknown, and clock skew and insertion at SS and FF as the README gives them.

Run 4: the release candidate beside the locked limits
-----------------------------------------------------

Commit ``7c055d4`` adds the pin order and the SDC of both modes to the hand-off views and changes no design input, so the layout is that of run 3.
It was run as one ``make signoff`` from a clean clone placed where the sign-off finds the locked limits, so the lock comparison ran too.
The layout took 6 minutes from the sources to the GDS and views, the sign-off 59 minutes and the own checks 9 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1428 s
   PASS  ir           2 of 2 items passed, 2584 s
   PASS  clocks       16 of 16 items passed, 3539 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 7 passed, 0 failed, 0 open

Every figure equals run 3's: setup +72 ps (func, SS), hold +9.7 ps (FF), IR drop 1.79% on VDD and 1.74% on VSS, 128.1 mW, 100,476 placed cells, 727,076 um of wire and no router marker.
The own checks printed the same lines as in run 3, the skew check included.
So the flow repeats exactly from a clean checkout with its thread counts pinned.

The scan enable's tree was read on the same layout, in a session with the final database, the shift constraints with ``scan_en`` released from case analysis and given a zero input delay on ``scan_clk``, and the sign-off's SS parasitics.
A walk from the pin through buffers and inverters found 894 of them in 20 levels ahead of 19,939 SE pins, 8 clock-gate pins and 12 enable gates, and the latest arrival was 1,627 ps (``report_checks -from scan_en``).

Run 5: the release bars
-----------------------

The same build, with the clone brought to commit ``b7cfc4d`` (documents only), was judged again with ``signoff run --release`` into a folder of its own.
A release allows no open item and counts no extra bench, and the project has neither.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1440 s
   PASS  ir           2 of 2 items passed, 2712 s
   PASS  clocks       16 of 16 items passed, 3812 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 4's. The own checks were not run again, because their inputs did not change.

Not run
-------

Runs 1 and 2 ran the two halves of ``make signoff`` in turn on one clean clone; runs 3 and 4 ran it as one command, and only runs 4 and 5 compared the locked limits.
The bank and queue figures rest on their typical-only Liberty views and on the stated macro power, so timing at the macros and the IR drop are estimates.
DRC ran on 100 of the die's 500 windows, as the sign-off chooses them.
