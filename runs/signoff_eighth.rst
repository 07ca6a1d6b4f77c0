Eighth sign-off: scan_clk root buffer, release 1.4
==================================================

Release 1.3 (commit eb33eaa, and 1a3bb02, which adds documents only) broke the clock-path limit of its own shift constraints, 80 ps (``set_max_transition 80 -clock_path``), at four pins in mode shift at SS.
The sign-off command passed it: its electrical check judges slew against the Liberty's 320 ps in both modes, and its clocks check judges the registers' and macros' clock pins against 60 ps at TT, so neither reads the 80 ps.
This record is the diagnosis, the repair and the sign-off of the result.

Finding
-------

The release 1.3 layout, rebuilt from commit 1a3bb02 in this session, read on extracted wires at SS with ``constraints/shift.sdc`` (a probe session on ``final.odb``, not a committed script):

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_clkgen.u_mux_div4.u_out/B1           80.00   97.70  -17.70 (VIOLATED)
   u_clkgen.u_mux_div2.u_out/B1           80.00   97.69  -17.69 (VIOLATED)
   u_clkgen.u_mux_core.u_out/B1           80.00   97.67  -17.67 (VIOLATED)
   input808/Y                             80.00   92.50  -12.50 (VIOLATED)

No other pin of a clock path was over the limit in that session.

Diagnosis
---------

In mode shift the root muxes pass ``scan_clk`` to every tree, and their scan inputs (pin B1 of each ``AO22``) hang on one net that no tree stands on.
``scan_clk`` is no clock in mode func, so placement gives its pin the port buffer of a data input (``buffer_ports``), and that buffer sits by the pin on the south edge while the muxes sit at the top of the clock gap, about 85 um up: 15.0 fF of wire and 1.2 to 1.6 fF of pins.
The repairs that follow time mode func at SS, where no path runs through the buffer, and mode shift only at FF.
They size it for area with the cells of paths that meet: in release 1.3 it was an SLVT BUFx3 after placement and an RVT BUFx3 from the clock stage on.

The same probe session swapped the buffer's cell on the routed release 1.3 database and read the slew at the muxes' scan inputs again, with the wires as they were:

.. list-table::
   :header-rows: 1

   * - buffer
     - at its output
     - at the muxes
   * - BUFx3 (as routed)
     - 92.5 ps
     - 97.7 ps
   * - BUFx6f
     - 35.9 ps
     - 47.7 ps
   * - BUFx12f
     - 22.5 ps
     - 38.3 ps
   * - BUFx16f
     - 19.8 ps
     - 36.8 ps
   * - BUFx24
     - 18.7 ps
     - 36.2 ps

The drive of the buffer decides the edge; the wire adds 5 to 18 ps.

Repair
------

The clock tree stage (``flow/cts.tcl``) finds the buffer as the one driver of the three scan inputs, fails if it is not a buffer fed by the ``scan_clk`` pin, sets it to the trees' root buffer, BUFx12f, and keeps it from sizing (``set_dont_touch``).
A first trial without the last step ended with the buffer at an RVT BUFx2 and 146.3 ps at the muxes (the flow's report), because the clock stage's setup repair sizes every cell together, for slack and area.
A new report-only stage (``flow/final_shift.tcl``) writes mode shift at SS on the final layout, slack and the violators of every limit of the shift constraints, into ``reports/final_shift_summary.rpt``.

A routed repair was tried instead, on the routed release 1.3 database: the flow's routed repair (``repair_routed_design``) run in mode shift at SS, as a trial stage after ``flow/eco_shift.tcl``.
It ended with the same four pins over, most likely because its slew repair leaves clock nets alone and this net is a clock net in mode shift, which was not looked into further; the trial stage was not kept.

Runs
----

Run 1: one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit ``980d589`` in a folder beside the locked limits, with ``build/`` linked to an empty folder, rebuilt the layout and ended SIGNOFF FAIL on the record check alone, in 64 minutes with the own checks:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 848 s
   PASS  slack        36 of 36 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 1173 s
   PASS  clocks       16 of 16 items passed, 2589 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       17 of 19 items passed, 0 s
   SIGNOFF FAIL moonstone_tl (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The record still held the figures of release 1.2, and two of them moved beyond its 2%:

.. code-block:: text

   setup_slack_ns   fail  0.040677, recorded as 0.064699 (within 0.02)
   wire_length_um   fail  8.1044e+05, recorded as 7.8078e+05 (within 1.56e+04)

The changed cell at the clock stage changes what every later repair sees, so the whole layout moved: the worst setup path at SS, ``u_packer.u_desc.take_select[8]`` to ``u_packer.u_desc.waiting[3]``, is a packer path that the buffer does not touch, and the wiring is 2.0% longer than release 1.3's.
Every target stayed met, so ``runs/signoff.csv`` was renewed from run 1's report by ``scripts/record_figures.py`` (commit 936ee66), which also carries run 1's figures into the two open rows of ``signoff/pending``.

Its own checks ended with 12 passed, 0 failed and 2 open:

.. code-block:: text

   utilization: pass, 57.05% of the core (14456 um2 of standard cells with taps and 11798 um2 of macros ...)
   slvt_share: pass, 5.13% SLVT (4922 of 95956 standard cells; LVT 5662, RVT 85372), limit 28%
   packer_latency: pass, 6 cycles from the bank read of a packet's first segment to its slot register ...
   clock_gating: FAIL, 73.9% gated (15442 of 20893 registers behind 1045 gates with a live enable), below 80.0%
   scan shift: PASS, 16 chains of 113 to 1390 cells shift 2812 bits with their traced length and parity
   fourstate: PASS, every control output known in cycles 7 to 406 after reset release on the netlist and the rtl
   clock_skew SS: pass, insertion/skew clk_core 302/48, clk_div2 289/8, clk_div4 338/15, clk_core>clk_div2 27,
     clk_div2>clk_core 24, clk_core>clk_div4 64, clk_div4>clk_core 60 ps, SPEF
   clock_skew FF: pass, insertion/skew clk_core 192/35, clk_div2 181/5, clk_div4 215/18, clk_core>clk_div2 18,
     clk_div2>clk_core 11, clk_core>clk_div4 42, clk_div4>clk_core 36 ps, SPEF
   view_timing: 8 of 22 group checks miss at SS, 7 at TT, 6 at FF, all with the view more pessimistic
   own checks: 12 passed, 0 failed, 2 open

Run 2, the release: ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit ``936ee66``, in a folder beside the locked limits, which adds to ``980d589`` the renewed record and the renewed rows of ``signoff/pending``, ended SIGNOFF PASS; the make command took 65 minutes with the layout and the own checks, beside a CI dry run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 905 s
   PASS  slack        36 of 36 items passed, 924 s
   PASS  mutants      2 of 2 items passed, 1375 s
           all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
           control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  clocks       16 of 16 items passed, 2770 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 176 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its final DEF has the same checksum as run 1's, every figure of the sign-off's report equals run 1's but the RTL simulation's time, and its own checks printed the same verdict lines as run 1's: 12 passed, 0 failed and 2 open.
The survivors are the same four as in release 1.3 (``doc/verification.rst``, *Mutants and coverage*).

The scan_clk edge
-----------------

The flow's report of run 1 (``reports/final_shift_summary.rpt``, the flow's own extraction at SS) lists no violator of any limit of the shift constraints, and gives the edge at the muxes:

.. code-block:: text

   scan_clk from its port buffer to the root muxes, slow corner
     u_clkgen.u_mux_core.u_out/B1       39.3 ps
     u_clkgen.u_mux_div2.u_out/B1       39.4 ps
     u_clkgen.u_mux_div4.u_out/B1       39.4 ps

OpenSTA, reading run 1's final netlist with the sign-off's parasitics of each corner and ``constraints/shift.sdc`` (a probe session, not a committed script), gave 44.4 to 44.5 ps at SS, 40.4 to 40.5 ps at TT and 38.9 to 39.0 ps at FF at the three scan inputs, and no pin over a limit of the shift constraints at any of the three corners; with ``constraints/func.sdc`` at SS it gave none either.

Before and after
----------------

Release 1.3 is run 2 of ``signoff_seventh`` on commit ``eb33eaa``; release 1.4 is run 2 of this record.
Power is at TT on the sign-off's workload, and the macros' figure includes the 6 mW and 3 mW that the specification states for each bank and queue.
Timing, insertion and skew come from the sign-off's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - scan_clk at the root muxes' scan inputs, shift, SS (80 ps)
     - 97.7 ps (flow's extraction)
     - 39.3 to 39.4 ps (flow's extraction), 44.4 to 44.5 ps (sign-off's SS parasitics)
   * - standard-cell power (goal at most 30 mW)
     - 26.6 mW
     - 26.7 mW
   * - sequential, clock network, combinational
     - 12.2, 7.8, 6.7 mW
     - 12.1, 7.8, 6.8 mW
   * - macros, total
     - 88.4 mW, 115.0 mW
     - 88.4 mW, 115.0 mW
   * - standard cells after synthesis, in the final layout
     - 76,423, 98,086
     - 76,423, 95,956
   * - standard-cell area of the final layout
     - 15,522 um2
     - 15,374 um2
   * - utilization entering placement, after placement, final
     - 55.70%, 57.05%, 59.92%
     - 55.70%, 57.05%, 59.60%
   * - worst setup, func, SS / TT / FF
     - +67.4 / +220.4 / +289.3 ps
     - +40.7 / +232.3 / +289.2 ps
   * - worst setup, shift, SS / TT / FF
     - +5.22 / +5.71 / +5.99 ns
     - +5.21 / +5.71 / +5.98 ns
   * - worst hold, func, SS / TT / FF
     - +31.0 / +21.1 / +13.1 ps
     - +27.6 / +18.7 / +11.2 ps
   * - worst hold, shift, SS / TT / FF
     - +31.0 / +21.1 / +13.1 ps
     - +27.6 / +18.7 / +8.3 ps
   * - insertion at SS, clk_core / clk_div2 / clk_div4 (350, 420, 420 ps)
     - 302 / 288 / 338 ps
     - 302 / 289 / 338 ps
   * - insertion at FF
     - 191 / 180 / 215 ps
     - 192 / 181 / 215 ps
   * - skew within each domain, SS (FF), 80 ps
     - 46 (34), 8 (5), 14 (17) ps
     - 48 (35), 8 (5), 15 (18) ps
   * - skew at the clk_core and clk_div2 crossing registers, SS (FF), 80 ps
     - 27 (19) ps
     - 27 (18) ps
   * - skew at the clk_core and clk_div4 crossing registers, SS (FF), 80 ps
     - 64 (42) ps
     - 64 (42) ps
   * - worst clock pin slew at TT (60 ps)
     - 59.4 ps, at ``u_bufmgr_tx.carry[61]``
     - 45.0 ps, at ``u_gearbox_rx.skid[55]``
   * - static IR drop, VDD / VSS (3%)
     - 1.76% / 1.73%
     - 1.76% / 1.73%
   * - signal wire length, vias
     - 794,296 um, 1,044,588
     - 810,440 um, 1,047,688
   * - lines and branches covered
     - 99.3%, 98.7%
     - 99.3%, 98.7%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - SLVT share of the final netlist
     - 4.91% of 98,086
     - 5.13% of 95,956
   * - registers whose next state the RTL check leaves to random runs
     - 14
     - 12
   * - timing views against the flat timing, misses of 66 (all pessimistic)
     - 18
     - 21
   * - layout picture
     - ``runs/layout_release_1_3.png``
     - ``doc/layout_final.png``

The worst hold in mode shift at FF, +8.3 ps, runs from ``u_axil_slave.reg_req`` on the clk_div2 tree to ``u_scheduler.access_armed`` on the clk_core tree: in mode shift the divided trees start at their mux with no divider in front, and on this path the launching register's clock arrives 64 ps before the capturing register's at FF. The routed repair of mode shift at FF aims at 12 ps on the flow's extraction, and the sign-off's parasitics read 8.3 ps.
It is under the 10 ps that the flow's settings keep for a top's flat timing (``flow/settings.tcl``), and it meets the specification's hold target.
The worst clock pin transition at TT fell from 59.4 to 45.0 ps with the new layout; nothing was changed for it.

Not met or not run
------------------

* The gated share is 73.9% against the aim of 80% (``signoff/pending``, ``runs/clock_gating.rst``).
* The timing views' agreement with the flat timing misses at 21 of 66 group checks, all with the view the more pessimistic, and stays open (``signoff/pending``, ``doc/integration.rst``).
* Four mutants survive the top-level runs; three are answered by unit testbenches and one is proved equivalent (``doc/verification.rst``, *Mutants and coverage*).
* The sign-off command does not judge the constraints' 80 ps on clock paths; the flow's reports stand in for mode func at SS (``reports/final_summary.rpt``) and mode shift at SS (``reports/final_shift_summary.rpt``), and no report of the flow covers TT or FF. The OpenSTA readings above at TT and FF were a probe.
* The gate-level runs are zero-delay. No simulation with cell or wire delays and no ATPG were run.

CI
--

``.ci/run`` from a fresh clone of commit ``980d589`` with an empty HOME passed all 15 steps in 487 s on 15 cores, beside run 1, and from a fresh clone of commit ``936ee66`` with eight CI cores (``CI_JOBS=8``), beside run 2, in 731 s (12.2 minutes), 738 s with the package step.
