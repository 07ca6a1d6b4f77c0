Seventh sign-off: ranked grant resends, release 1.3
===================================================

Built at 48 paths, release 1.2 (commit 5fa8ed3) sent short packets about a quarter slower for up to 4,352 cycles after its own counts changed, because every recent grant group was resent at a fixed age sized for 256-byte packets.
The fault, the repair and its tests are in ``runs/grant_resends.rst``; this record is the sign-off of the result.

Changes since release 1.2
-------------------------

* ``mtl_scheduler_grants`` keeps the groups in the order of their last grant packet (a group whose count changes after rule 2 has stopped covering it counts as sent at that change), serves pending groups and resends oldest first, and makes a waiting group due at a send age of 256 - 8 - 17 x (*r* + 1) for its rank *r*; the scheduler's fixed refresh age and the unit's parameter for it are gone.
* The top-level bench's run ``short`` has a last phase ``short_refresh`` (12-byte packets measured after the start-up grants and after received traffic, at most 1.04 cycles a packet at 24 paths and 1.08 at 48), which fails at 48 paths on the RTL of 5fa8ed3; its short mix may take up to 24 rounds.
* A new unit bench, ``grant_refresh_tb``, drives the grant unit at 24 and 48 paths.
* ``doc/interface.rst`` gives the cycle of a drop of ``ll_rx_ready`` for header errors (the seventh after the slot); the RTL of the unpacker is unchanged.

No ECO or metal-change script falls out of use: the routed repair stages of the flow (``flow/eco.tcl``, ``flow/eco_fast.tcl``, ``flow/eco_shift.tcl``) ran in this layout as in release 1.2, and no hand patch was made to either layout.

Runs
----

Run 1: one ``make signoff`` from a clean clone of commit ``37f6294`` in a folder with no locked limits beside it, with ``build/`` linked to an empty folder, rebuilt the layout from the sources and passed every check it could judge, in about 35 minutes from the start of the sign-off command:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  bench        15 of 15 items passed, 107 s
   PASS  slack        36 of 36 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 929 s
   PASS  clocks       16 of 16 items passed, 2074 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 152 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every figure stayed within the record's 2% of release 1.2, so ``runs/signoff.csv`` was not renewed.
Its mutant check caught 27 of 30 and 19 of 20 in control logic.
A new survivor lay in the grant unit (``oldest_waiting[g] = 1'b0`` held at 1, mutant 6); the unit bench ``grant_refresh_tb`` was tightened to catch it in commit ca7a713 (``runs/grant_resends.rst``).

Its own checks then ran on the same build and ended with 12 passed, 0 failed and 2 open (``clock-gating`` and ``check-views``, both renewed in ``signoff/pending`` with this run's figures):

.. code-block:: text

   utilization: pass, 57.05% of the core (14456 um2 of standard cells with taps and 11798 um2 of macros ...)
   slvt_share: pass, 4.91% SLVT (4815 of 98086 standard cells; LVT 6278, RVT 86993), limit 28%
   packer_latency: pass, 6 cycles from the bank read of a packet's first segment to its slot register ...
   clock_gating: FAIL, 73.9% gated (15442 of 20893 registers behind 1045 gates with a live enable), below 80.0%
   scan shift: PASS, 16 chains of 113 to 1390 cells shift 2812 bits with their traced length and parity
   fourstate: PASS, every control output known in cycles 7 to 406 after reset release on the netlist and the rtl
   clock_skew SS: pass, insertion/skew clk_core 302/46, clk_div2 288/8, clk_div4 338/14, clk_core>clk_div2 27,
     clk_div2>clk_core 24, clk_core>clk_div4 64, clk_div4>clk_core 61 ps, SPEF
   clock_skew FF: pass, insertion/skew clk_core 191/34, clk_div2 180/5, clk_div4 215/17, clk_core>clk_div2 19,
     clk_div2>clk_core 12, clk_core>clk_div4 42, clk_div4>clk_core 37 ps, SPEF
   core 188.136 x 244.620 um, utilization 55.70%, 10 macros, 1748 pins, 20891 scan flops in 16 of 16 chains
   view_timing: 7 of 22 group checks miss at SS, 6 at TT, 5 at FF, all with the view more pessimistic
   own checks: 12 passed, 0 failed, 2 open

Run 2, the release: ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit ``eb33eaa``, in a folder beside the locked limits, which adds to ``37f6294`` the unit bench's tighter resend bound and documents, ended SIGNOFF PASS; the make command took 54 minutes with the layout and the own checks, beside a CI dry run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed, 974 s
           all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
           control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  clocks       16 of 16 items passed, 2290 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 156 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its final DEF has the same checksum as run 1's, every figure of the sign-off's report equals run 1's but the RTL check's time, and its own checks printed the same verdict lines as run 1's: 12 passed, 0 failed and 2 open.
The survivors are the same four: mutant 6 in the grant unit and mutant 12 in the receive free list and 32 in the receive lane register, each caught by a unit bench, and control mutant 104, proved equivalent (``doc/verification.rst``, *Mutants and coverage*).
In the sign-off's bench, built with Verilator at 24 paths, the phase ``short_refresh`` printed 1.021 and 1.022 cycles a packet with 67 and 70 grant packets, as in the project's simulator.

Before and after
----------------

Release 1.2 is run 2 of ``signoff_sixth`` on commit ``5fa8ed3``; release 1.3 is run 2 of this record.
Power is at TT on the sign-off's workload, and the macros' figure includes the 6 mW and 3 mW that the specification states for each bank and queue.
Timing, insertion and skew come from the sign-off's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - standard-cell power (goal at most 30 mW)
     - 26.9 mW
     - 26.6 mW
   * - sequential, clock network, combinational
     - 12.1, 8.0, 6.9 mW
     - 12.2, 7.8, 6.7 mW
   * - macros, total
     - 88.2 mW, 115.1 mW
     - 88.4 mW, 115.0 mW
   * - registers behind a gate with a live enable (``make clock-gating``)
     - 15,448 of 20,884 (74.0%) behind 1,045 gates
     - 15,442 of 20,893 (73.9%) behind 1,045 gates
   * - standard cells after synthesis, in the final layout
     - 76,488, 98,873
     - 76,423, 98,086
   * - standard-cell area of the final layout
     - 15,563 um2
     - 15,522 um2
   * - utilization entering placement, after placement, final
     - 55.65%, 56.87%, 60.01%
     - 55.70%, 57.05%, 59.92%
   * - worst setup, func, SS / TT / FF
     - +64.7 / +209.2 / +281.7 ps
     - +67.4 / +220.4 / +289.3 ps
   * - worst setup, shift, SS / TT / FF
     - +5.12 / +5.65 / +5.95 ns
     - +5.22 / +5.71 / +5.99 ns
   * - worst hold, func and shift, SS / TT / FF
     - +31.7 / +22.6 / +11.1 ps
     - +31.0 / +21.1 / +13.1 ps
   * - insertion at SS, clk_core / clk_div2 / clk_div4 (350, 420, 420 ps)
     - 322 / 296 / 327 ps
     - 302 / 288 / 338 ps
   * - insertion at FF
     - 209 / 187 / 212 ps
     - 191 / 180 / 215 ps
   * - skew within each domain, SS (FF), 80 ps
     - 62 (48), 6 (3), 7 (7) ps
     - 46 (34), 8 (5), 14 (17) ps
   * - skew at the clk_core and clk_div2 crossing registers, SS (FF), 80 ps
     - 22 (14) ps
     - 27 (19) ps
   * - skew at the clk_core and clk_div4 crossing registers, SS (FF), 80 ps
     - 56 (39) ps
     - 64 (42) ps
   * - worst clock pin slew at TT (60 ps)
     - 35.3 ps
     - 59.4 ps, at ``u_bufmgr_tx.carry[61]``
   * - static IR drop, VDD / VSS (3%)
     - 1.77% / 1.72%
     - 1.76% / 1.73%
   * - signal wire length, vias
     - 780,775 um, 1,039,510
     - 794,296 um, 1,044,588
   * - 12-byte packets on every path after a count change, 24 paths (bench ``short``, phase ``short_refresh``)
     - 1.033 cycles a packet, 108 grant packets (project's simulator, bench of 8f1317a on the RTL of 5fa8ed3)
     - 1.021 and 1.022, 67 and 70 grant packets
   * - the same at 48 paths (``make bench-paths48``)
     - 1.347 and 1.346, 859 and 857 grant packets
     - 1.043 and 1.043, 139 and 138 grant packets
   * - fill share while packets wait, mix of short and medium packets (bench ``short``)
     - 2.41%
     - 1.96%
   * - lines and branches covered
     - 99.3%, 98.6%
     - 99.3%, 98.7%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - SLVT share of the final netlist
     - 5.10% of 98,873
     - 4.91% of 98,086
   * - registers whose next state the RTL check leaves to random runs
     - 13
     - 14
   * - timing views against the flat timing, misses of 66 (all pessimistic)
     - 16
     - 18
   * - layout picture
     - ``runs/layout_release_1_2.png``
     - ``doc/layout_final.png``

The grant unit's order register and rank test replace the rotation and the fixed age at about the same cell count (76,423 against 76,488 cells after synthesis), and nothing on the worst paths moved into the grant unit: the worst setup path at SS still runs into the receive buffer manager.
The worst clock pin transition at TT rose from 35.3 to 59.4 ps, inside the sign-off's 60 ps; why this layout's tree drives that pin so slowly was not investigated, and the flow's 80 ps design rule holds.
The 48-path figures come from the project's simulator only, since the sign-off builds 24 paths.

Not met or not run
------------------

* The gated share is 73.9% against the aim of 80% (``signoff/pending``, ``runs/clock_gating.rst``).
* The timing views' agreement with the flat timing misses at 18 of 66 group checks, all with the view the more pessimistic, and stays open (``signoff/pending``, ``doc/integration.rst``).
* Four mutants survive the top-level runs; three are answered by unit testbenches and one is proved equivalent (``doc/verification.rst``, *Mutants and coverage*).
* The gate-level runs are zero-delay. No simulation with cell or wire delays and no ATPG were run.

CI
--

``.ci/run`` from a fresh clone of commit ``eb33eaa`` with an empty HOME and eight CI cores (``CI_JOBS=8``), beside run 2, passed all 15 steps in 619 s (10.3 minutes), 624 s with the package step.
