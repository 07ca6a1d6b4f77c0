Fifth sign-off: clock gating, release 1.1
=========================================

The workload run of release 1.0 drew 39.0 mW in standard cells at TT, and 14,648 of its 19,919 registers held through a feedback multiplexer on a clock that never stopped.
That report lifted the RTL freeze for this job.
The RTL did not change in the end: synthesis infers a clock gate for every load enable shared by four register bits or more, the layout ties every gate's test enable to ``scan_en``, and both modes carry the block's design rules (``doc/spec.rst``, *Clock gating* and *Design rules*).
The trial layouts that led here are in ``runs/clock_gating.rst``.

Changes
-------

* Synthesis infers clock gates (``set_clock_gating -min_bits 4``, RVT ICG cells).
* The scan swap moves the test enable of every gate to ``scan_en``.
* The tree step hangs the macro clock pins only on leaves that no gate stands in front of (review row C9).
* Both modes set a fanout limit of 32 and a clock transition limit of 80 ps, which placement, global routing and the routed repair meet.
* Placement gives a buffer of its own to a load that fanout repair leaves on a buffered input port's net.
* The floorplan check holds utilization at the frozen outline to at most the sizing target.
* ``make clock-gating`` measures the share of registers behind a gate with a live enable, with its cases.
* The standard-cell power at TT is a goal of at most 30 mW, and the record was renewed from the whole run of the trial's layout 3.

Run
---

One ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit ``44f1513`` in a folder beside the project rebuilt the layout, whose final DEF has the same checksum as the trial's layout 8, and passed every check, in 100 minutes from the start of the sign-off command:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2071 s
   PASS  slack        36 of 36 items passed, 2091 s
   PASS  power        3 of 3 items passed, 2306 s
   PASS  goals        6 of 6 items passed, 0 s
           cell_power_mw pass 26.439 (at most 30)
   PASS  faults       3 of 3 items passed, 206 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks then ran on the same build and ended with 12 passed, 0 failed and 2 open (``clock-gating`` and ``check-views``, both in ``signoff/pending``):

.. code-block:: text

   utilization: pass, 54.52% of the core (13293 um2 of standard cells with taps and 11798 um2 of macros ...)
   slvt_share: pass, 3.83% SLVT (3507 of 91544 standard cells; LVT 4111, RVT 83926), limit 28%
   packer_latency: pass, 5 cycles from the bank read of a packet's first segment to its slot register ...
   clock_gating: FAIL, 73.8% gated (14701 of 19919 registers behind 1009 gates with a live enable), below 80.0%
   scan shift: PASS, 16 chains of 113 to 1327 cells shift 2686 bits with their traced length and parity
   fourstate: PASS, every control output known in cycles 7 to 406 after reset release on the netlist and the rtl
   clock_skew SS: pass, insertion/skew clk_core 316/45, clk_div2 285/5, clk_div4 339/8, clk_core>clk_div2 12,
     clk_div2>clk_core 17, clk_core>clk_div4 63, clk_div4>clk_core 59 ps, SPEF
   clock_skew FF: pass, insertion/skew clk_core 194/29, clk_div2 178/5, clk_div4 215/9, clk_core>clk_div2 10,
     clk_div2>clk_core 14, clk_core>clk_div4 41, clk_div4>clk_core 35 ps, SPEF
   core 188.136 x 244.620 um, utilization 53.49%, 10 macros, 1748 pins, 19917 scan flops in 16 of 16 chains

Before and after
----------------

Release 1.0 is run ``signoff_fourth``, run 4, on commit ``ffe8349``; release 1.1 is this run.
Power is at TT on the sign-off's workload, with leakage counted inside each group, and the macros' figure includes the 6 mW and 3 mW that the specification states for each bank and queue.
Timing, insertion and skew come from the sign-off's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - standard-cell power (goal at most 30 mW)
     - 39.0 mW
     - 26.4 mW
   * - sequential, clock network, combinational
     - 23.1, 9.1, 6.8 mW
     - 12.1, 7.9, 6.4 mW
   * - leakage, inside the groups
     - 1.36 mW
     - 1.38 mW
   * - macros, total
     - 88.1 mW, 127.1 mW
     - 88.1 mW, 114.5 mW
   * - registers behind a gate with a live enable (``make clock-gating``)
     - 2,170 of 19,919 (10.9%)
     - 14,701 of 19,919 (73.8%)
   * - clock gates
     - 8
     - 1,009
   * - standard cells after synthesis, in the final layout
     - 84,414, 103,463
     - 70,169, 91,544
   * - standard-cell area of the final layout
     - 15,405 um2
     - 14,442 um2
   * - utilization entering placement, after placement, final
     - 55.93%, 57.12%, 59.67%
     - 53.49%, 54.52%, 57.58%
   * - worst setup, func, SS / TT / FF
     - +99.5 / +233.5 / +301.4 ps
     - +99.8 / +229.5 / +296.3 ps
   * - worst setup, shift, SS / TT / FF
     - +4.88 / +5.46 / +5.78 ns
     - +5.11 / +5.66 / +5.95 ns
   * - worst hold, func, SS / TT / FF
     - +35.0 / +22.5 / +13.4 ps
     - +30.5 / +20.3 / +8.4 ps
   * - worst hold, shift, SS / TT / FF
     - +35.0 / +22.5 / +13.8 ps
     - +30.5 / +20.3 / +12.3 ps
   * - insertion at SS, clk_core / clk_div2 / clk_div4 (350, 420, 420 ps)
     - 287 / 262 / 330 ps
     - 316 / 285 / 339 ps
   * - insertion at FF
     - 181 / 169 / 211 ps
     - 194 / 178 / 215 ps
   * - skew within each domain, SS (FF), 80 ps
     - 40 (24), 2 (3), 8 (6) ps
     - 45 (29), 5 (5), 8 (9) ps
   * - skew at the clk_core and clk_div2 crossing registers, SS (FF), 80 ps
     - 7 (6) ps
     - 17 (14) ps
   * - skew at the clk_core and clk_div4 crossing registers, SS (FF), 80 ps
     - 71 (45) ps
     - 63 (41) ps
   * - worst clock pin slew at TT (60 ps)
     - 46.6 ps
     - 37.9 ps
   * - static IR drop, VDD / VSS (3%)
     - 1.79% / 1.74%
     - 1.76% / 1.73%
   * - signal wire length, vias
     - 702,669 um, 1,055,887
     - 688,093 um, 924,401
   * - layout picture
     - ``runs/layout_release_1_0.png``
     - ``doc/layout_final.png``

The sequential group fell by half: a gated register takes no clock edge while its gate is closed, and its feedback multiplexer is gone.
The gates themselves draw 1.4 mW, and a gated register draws 0.36 uW on average against 1.32 uW for one on a free clock (the sign-off's power by instance).
The clock network fell less, because the tree down to the gates still switches every cycle and the gates' clock pins load it.
Insertion on clk_core rose by 29 ps at SS, since the gates and the subtrees behind them add a level to about three quarters of the core tree, and stays 34 ps inside its limit.
The worst hold at FF fell from +13.4 ps to +8.4 ps, below the 12 ps that the routed repair aims at, so a top whose flat timing reads hold 4 to 6 ps worse than the block alone would see about +2 to +4 ps there (``doc/integration.rst``).

Not met or not run
------------------

* The gated share is 73.8% against the aim of 80% (``signoff/pending``, ``runs/clock_gating.rst``).
* The timing views' agreement with the flat timing misses at 20 of 66 group checks, all with the view the more pessimistic (19 in release 1.0), and stays open (``signoff/pending``, ``doc/integration.rst``).
* The gate-level runs are zero-delay. No simulation with cell or wire delays and no ATPG were run.

CI
--

``.ci/run`` from a fresh clone of commit ``44f1513`` with an empty HOME, beside this run, passed all 14 steps in 840 s (14.0 minutes).
On commit ``df0463e``, which adds only documents, run records and pending rows to ``44f1513``, the same dry run passed all 14 steps in 758 s (12.6 minutes) alone on the machine.
