Sixth sign-off: the port-fault repairs, release 1.2
===================================================

Release 1.1 (commit 44f1513) showed five faults when it was driven at its ports: fabric credit lost after a core reset released in ``div_phase`` 0, grant resends used up by a stall of ``ll_tx_ready``, received grant groups of 16 and up taken for low paths, fill while packets wait, and one data start a slot.
Their causes, tests and the rebuilt packer are in ``runs/port_faults.rst``; this record is the release run of the result.

Changes since release 1.1
-------------------------

* ``mtl_gearbox_tx`` takes a fabric credit return only while the ``clk_div4`` side is out of reset.
* ``mtl_scheduler_grants`` counts its grant ages only in cycles with ``ll_tx_ready`` high.
* The unpacker's store keeps the whole 8-bit received grant group, and groups at or above NUM_PATHS / 4 are ignored.
* The packer is rebuilt: a 12-entry descriptor window and up to four packet starts a slot, back to back after the leftover dwords and the segment in progress, with a capture queue for each bank and the next first segment read a slot early where it could clash. Latency is 6 cycles from a bank read to the slot register (limit 7).
* Five bench tests, each the first phase of an existing run, fail on the RTL of 44f1513 and pass now; the planted packer fault was moved to the new slot plan.
* Three bench defects seen only at 48 paths were mended, and ``make bench-paths48`` runs the twelve runs at 48 paths in CI.
* The floorplan check traces a clock through up to 16 cells, and the latency check's failing case expects 9 cycles.
* After run 1, the short run's first phase also requires a slot that starts four header-only packets after a stall of ``ll_tx_ready``, which catches the control mutant that survived run 1 (commit 5fa8ed3).

No ECO or metal-change script of release 1.1 falls out of use: the routed repair stages of the flow (``flow/eco.tcl``, ``flow/eco_fast.tcl``, ``flow/eco_shift.tcl``) ran in this layout as in release 1.1, and no hand patch was made to either layout.

Runs
----

Run 1: one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit ``7a0992e``, with ``build/`` linked to an empty folder, rebuilt the layout from the sources and passed every check, in 36 minutes from the start of the sign-off command:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 667 s
   PASS  gatesim      24 of 24 items passed, 810 s
   PASS  rtl          7 of 7 items passed, 829 s
   PASS  ir           2 of 2 items passed, 1385 s
   PASS  routing      6 of 6 items passed, 1459 s
   PASS  clocks       16 of 16 items passed, 2012 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 143 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its final DEF has the same checksum as that of a release run of commit 74347a3, whose bench lacked the 48-path mends; that run also ended SIGNOFF PASS with 30 checks, but its own checks were stopped and it is not the release.
The figures equal those of the trial run ``port_faults`` on the working tree of 1edad76 within the record's 2%, most of them exactly.
Its mutant check caught 28 of 30 and 18 of 20 in control logic; the control survivor 102, the packer's room test for a further start in a slot held at 0, was caught by ``packer_tb`` alone, so the bench gained the check for four starts in a slot (``doc/verification.rst``, *Mutants and coverage*).

The own checks of run 1 then ran on the same build and ended with 12 passed, 0 failed and 2 open (``clock-gating`` and ``check-views``, both in ``signoff/pending`` with this run's figures):

.. code-block:: text

   utilization: pass, 56.87% of the core (14374 um2 of standard cells with taps and 11798 um2 of macros ...)
   slvt_share: pass, 5.10% SLVT (5040 of 98873 standard cells; LVT 5415, RVT 88418), limit 28%
   packer_latency: pass, 6 cycles from the bank read of a packet's first segment to its slot register ...
   clock_gating: FAIL, 74.0% gated (15448 of 20884 registers behind 1045 gates with a live enable), below 80.0%
   scan shift: PASS, 16 chains of 113 to 1389 cells shift 2810 bits with their traced length and parity
   fourstate: PASS, every control output known in cycles 7 to 406 after reset release on the netlist and the rtl
   clock_skew SS: pass, insertion/skew clk_core 322/62, clk_div2 296/6, clk_div4 327/7, clk_core>clk_div2 17,
     clk_div2>clk_core 22, clk_core>clk_div4 56, clk_div4>clk_core 55 ps, SPEF
   clock_skew FF: pass, insertion/skew clk_core 209/48, clk_div2 187/3, clk_div4 212/7, clk_core>clk_div2 14,
     clk_div2>clk_core 12, clk_core>clk_div4 39, clk_div4>clk_core 37 ps, SPEF
   core 188.136 x 244.620 um, utilization 55.65%, 10 macros, 1748 pins, 20882 scan flops in 16 of 16 chains
   view_timing: 6 of 22 group checks miss at SS, 6 at TT, 4 at FF, all with the view more pessimistic
   own checks: 12 passed, 0 failed, 2 open

Run 2, the release: the same command from a clean clone of commit ``5fa8ed3``, which adds to ``7a0992e`` only the bench's check for four starts in a slot, ended SIGNOFF PASS with the same 30 checks in about 36 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
           control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 685 s
   PASS  slack        36 of 36 items passed, 715 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its final DEF has the same checksum as run 1's, and every figure of the sign-off's report line equals run 1's.
Its own checks then printed the same verdict lines as run 1's, word for word: 12 passed, 0 failed and 2 open.

Before and after
----------------

Release 1.1 is run ``signoff_fifth`` on commit ``44f1513``; release 1.2 is run 2 of this record, whose figures equal run 1's but for the control mutants.
Power is at TT on the sign-off's workload, and the macros' figure includes the 6 mW and 3 mW that the specification states for each bank and queue.
Timing, insertion and skew come from the sign-off's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - standard-cell power (goal at most 30 mW)
     - 26.4 mW
     - 26.9 mW
   * - sequential, clock network, combinational
     - 12.1, 7.9, 6.4 mW
     - 12.1, 8.0, 6.9 mW
   * - macros, total
     - 88.1 mW, 114.5 mW
     - 88.2 mW, 115.1 mW
   * - registers behind a gate with a live enable (``make clock-gating``)
     - 14,701 of 19,919 (73.8%) behind 1,009 gates
     - 15,448 of 20,884 (74.0%) behind 1,045 gates
   * - standard cells after synthesis, in the final layout
     - 70,169, 91,544
     - 76,488, 98,873
   * - standard-cell area of the final layout
     - 14,442 um2
     - 15,563 um2
   * - utilization entering placement, after placement, final
     - 53.49%, 54.52%, 57.58%
     - 55.65%, 56.87%, 60.01%
   * - worst setup, func, SS / TT / FF
     - +99.8 / +229.5 / +296.3 ps
     - +64.7 / +209.2 / +281.7 ps
   * - worst setup, shift, SS / TT / FF
     - +5.11 / +5.66 / +5.95 ns
     - +5.12 / +5.65 / +5.95 ns
   * - worst hold, func, SS / TT / FF
     - +30.5 / +20.3 / +8.4 ps
     - +31.7 / +22.6 / +11.1 ps
   * - worst hold, shift, SS / TT / FF
     - +30.5 / +20.3 / +12.3 ps
     - +31.7 / +22.6 / +11.1 ps
   * - insertion at SS, clk_core / clk_div2 / clk_div4 (350, 420, 420 ps)
     - 316 / 285 / 339 ps
     - 322 / 296 / 327 ps
   * - insertion at FF
     - 194 / 178 / 215 ps
     - 209 / 187 / 212 ps
   * - skew within each domain, SS (FF), 80 ps
     - 45 (29), 5 (5), 8 (9) ps
     - 62 (48), 6 (3), 7 (7) ps
   * - skew at the clk_core and clk_div2 crossing registers, SS (FF), 80 ps
     - 17 (14) ps
     - 22 (14) ps
   * - skew at the clk_core and clk_div4 crossing registers, SS (FF), 80 ps
     - 63 (41) ps
     - 56 (39) ps
   * - worst clock pin slew at TT (60 ps)
     - 37.9 ps
     - 35.3 ps
   * - static IR drop, VDD / VSS (3%)
     - 1.76% / 1.73%
     - 1.77% / 1.72%
   * - signal wire length, vias
     - 688,093 um, 924,401
     - 780,775 um, 1,039,510
   * - packer latency (limit 7 cycles)
     - 5 cycles
     - 6 cycles
   * - 16-byte packets on every path, 2,000 slots (bench ``banks``)
     - 1,500 packets (1.333 cycles a packet), 125 grant packets and 125 fill dwords in place of waiting data
     - 1,600 packets (1.250 cycles a packet), no fill and no grant packet
   * - fill share of the dwords while packets wait, mix of 0- to 4-byte and 13- to 40-byte packets (bench ``short``)
     - not measured on that RTL; its first failing line is a header moved behind fill (``runs/port_faults.rst``)
     - 2.41%, 1,551 packets in 2,000 slots
   * - lines and branches covered
     - 99.2%, 98.5%
     - 99.3%, 98.6%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20 (run 1: 18 of 20)
   * - SLVT share of the final netlist
     - 3.83% of 91,544
     - 5.10% of 98,873
   * - timing views against the flat timing, misses of 66 (all pessimistic)
     - 20
     - 16
   * - layout picture
     - ``runs/layout_release_1_1.png`` (``doc/layout_final.png`` of commit ``a077c6b``)
     - ``doc/layout_final.png``

The repairs, nearly all of them the rebuilt packer, add 6,319 cells after synthesis and 965 registers, and the worst setup slack at SS fell by 35 ps to +64.7 ps; its path runs from the ``ll_rx_valid`` port into the unpacker's receive queue (``u_unpacker.u_front.queue_data[214]``).
Signal wire grew by 13.5%; how much of it the packer takes was not measured.
The clk_core skew within the domain rose from 45 to 62 ps at SS, inside the 80 ps limit; its latest sink is a transmit bank's clock pin (``g_tx_bank[0].u_bank.u_macro``).
Standard-cell power rose by 0.5 mW, in the combinational group, and the sequential group stayed at 12.1 mW.
The packet figures come from the bench's own lines: release 1.2's from this run, release 1.1's 16-byte figure from the committed bench run on the RTL of 44f1513 in the simulator.

Not met or not run
------------------

* The gated share is 74.0% against the aim of 80% (``signoff/pending``, ``runs/clock_gating.rst``).
* The timing views' agreement with the flat timing misses at 16 of 66 group checks, all with the view the more pessimistic, and stays open (``signoff/pending``, ``doc/integration.rst``).
* Three mutants survive the top-level runs of run 2; two are answered by unit testbenches and one is proved equivalent (``doc/verification.rst``, *Mutants and coverage*).
* The gate-level runs are zero-delay. No simulation with cell or wire delays and no ATPG were run.

CI
--

``.ci/run`` from a fresh clone of commit ``1ba4e0d``, which adds only documents to ``7a0992e``, with an empty HOME and eight CI cores (``CI_JOBS=8``), beside run 1, passed all 15 steps in 494 s (8.2 minutes).
From a fresh clone of commit ``5c8e7a9``, which adds only documents to ``5fa8ed3``, with an empty HOME and the default 15 CI cores, alone on the machine, it passed all 15 steps in 398 s (6.6 minutes); the mutant step, the longest, took 394 s.
