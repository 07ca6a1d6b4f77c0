Clock gating trial: release 1.1 layouts 1 to 3
==============================================

The workload run of release 1.0 drew 39.0 mW in standard cells at TT, 82% of it in flops and the clock tree, while 14,648 of the 19,919 registers held through a feedback multiplexer.
That report lifted the RTL freeze for a power release.
The RTL was not changed in the end: synthesis infers the gates from the registers' own load enables (``doc/spec.rst``, *Clock gating*).
This record covers the trial layouts, built in folders outside the repository from the working tree (run ``gating_trial``), which found the faults that the release run then no longer had.

Synthesis
---------

Trial syntheses with ``set_clock_gating`` at a smallest group of 1, 2 and 4 bits, and with a weight on power, all gated between 73.8% and 74.1% of the registers (``make clock-gating`` on each netlist):

.. list-table::
   :header-rows: 1

   * - setting
     - cells
     - gates
     - registers behind a live gate
   * - none (release 1.0)
     - 84,414
     - 8
     - 2,170 (10.9%)
   * - 4 bits
     - 69,023
     - 1,009
     - 14,701 (73.8%)
   * - 2 bits
     - 68,390
     - 1,023
     - 14,732 (74.0%)
   * - 1 bit
     - 68,962
     - 1,041
     - 14,768 (74.1%)
   * - 4 bits, weight on power
     - 69,023
     - 1,008
     - 14,699 (73.8%)

Four bits was kept (the smallest group in the specification).
Synthesis reports that it left 383 bits with a late enable and 102 bits in sets under four bits (SEQ-011).
The rest of the ungated registers load every cycle: the receive gearbox's holding and skid registers (824 bits), the receive segment and unpacker queue data (512), the transmit credit counts and their returnable credit (600), the scheduler's counts (384) and the free maps of the three pools (640), which set and clear single bits under one-bit conditions.
A trial that wrote word enables into the free maps, the credit counts and the scheduler's counts, in a scratch copy of the RTL, gated only the scheduler's grant counts (192 bits, 74.8% in all), because synthesis still found the other enables late or took the per-bit conditions.
It was not taken up, and the gated share stays listed under ``clock-gating`` in ``signoff/pending``.

Layout 1
--------

The first gated layout (design rules not yet in the constraints) met setup and hold in both modes at every corner in the sign-off's slack check (36 of 36 items), and its final netlist passed the scan shift through all 16 chains and the four-state run after reset.
The placed netlist was proved equal to the RTL in 48 s.
The sign-off's power check then failed on its workload run:

.. code-block:: text

   ERROR power        0 of 1 items passed, 910 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL: 5201 errors in test workload,
           after: ERROR cycle 817 [tx_cycles_per_packet_256]: ll_tx path 0 packet 115: payload dword 8 is 0x00000000,
           expected 0xeead264e (it matches no awaited packet)

The same bench in the simulator failed on the final netlist in the same way, passed on the gated netlist of synthesis and passed on the final netlist of release 1.0, so the fault lay in the layout after placement.
The tree step hangs each macro clock pin on the nearest leaf buffer of the core tree, and with gating about half of the leaves stand behind a gate: in layout 1 six of the eight banks hung on gated leaves (``9_cts.log``), and missed every read and write while their gate was closed.
The proof of the placed netlist could not see it, because the macros are hung after placement.
The tree step now walks each candidate leaf up to the root and takes only leaves that no gate stands in front of (review row C9).

Layout 2
--------

The second layout added the design rules (fanout 32, clock transition 90 ps) to both modes.
Synthesis then gave 70,179 cells with the ten macros (70,169 standard cells), with more buffers on nets over the fanout limit.
Its tree step predates the fix, and five banks and the receive queue hung on gated leaves.

Layout 3
--------

Layout 3 is layout 2 rebuilt from the tree step with the fix.
Every macro clock pin hangs on an ungated leaf (5,047 candidate leaves, 4,943 behind gates left out), and the bench passes on the final netlist in the simulator.
The floorplan check failed on its utilization rule: the netlist that enters placement fills 53.49% of the frozen core, against the sizing target of 56% within one point.
The outline is frozen and the gated netlist is smaller, so the rule now holds utilization to at most the target plus one point, with a failing case above it (``floorplan_overfull``).

Own checks on layout 3, with the parasitics of its sign-off run:

.. code-block:: text

   clock_skew SS: pass, insertion/skew clk_core 311/40, clk_div2 299/7, clk_div4 343/12, clk_core>clk_div2 10,
     clk_div2>clk_core 16, clk_core>clk_div4 61, clk_div4>clk_core 60 ps, SPEF
   clock_skew FF: pass, insertion/skew clk_core 195/29, clk_div2 188/4, clk_div4 217/13, clk_core>clk_div2 10,
     clk_div2>clk_core 10, clk_core>clk_div4 36, clk_div4>clk_core 35 ps, SPEF
   clock_gating: FAIL, 73.8% gated (14701 of 19919 registers behind 1009 gates with a live enable), below 80.0%

Only the two written beat gates stand on clk_div4, and three inferred gates on clk_div2, so gating leaves the divided crossing registers as balanced as before (review row C1).

The clock transition limit was derived from the slow-to-typical ratio of one data pin (1.53).
On layout 3 with the sign-off's parasitics, the worst clock pin slew is 56.5 ps at SS and 41.2 ps at TT (ratio 1.37), and the worst gate clock pin 66.2 ps at SS and 52.1 ps at TT (review row C6).

The sign-off run of layout 3 (the whole command, not in release mode, output ``cg3_full``) passed lock, design, size, structure, bench, coverage, placement, equiv, crossings, lvs, grid, macros, corners and slack, and failed the electrical check on one item and the record check, whose figures had not yet been renewed for the gated design (they were renewed from this run's report afterwards, ``scripts/record_figures.py``):

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 2465 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

With the fanout limit, placement's repair split the 21,000 loads of ``scan_en`` into new buffer trees and left one scan enable pin (``u_clkgen.core_in_reset_div2``) on the port's own net.
Placement now gives any load that repair leaves on an input port's net a buffer of its own, after the repairs and before legalization.

Layouts 4 to 8
--------------

Scaled by the clock pins' own ratio of 1.37, 60 ps at TT stands for 82 ps at SS, so layout 4 took a clock transition limit of 80 ps.
Up to the scan stitch it was identical to layout 3, because the limit does not reach synthesis or global placement, and it was stopped in detailed routing once the port buffer fault was known.
Layout 5 carried both the 80 ps limit and the port buffer step, and its core tree came out slower from the root: the divider flops' clock pin, next to the root, moved from 64.7 ps to 91.8 ps, and the latest clk_core pin from 307.6 ps to 341.9 ps, in the flow's extracted timing at SS, against the insertion limit of 350 ps.
Layout 6, at 90 ps with the port buffer step, was as slow (89.0 ps and 334.9 ps), so the cause was the step and not the limit: it had also put a buffer between the ``clk_core`` pin and the core root mux, and one on ``scan_mode`` in front of the three root muxes.
The step now takes only ports whose net already carries a buffer, which leaves the clock pins and ``scan_mode`` as they were in release 1.0, and it then buffered ``scan_en`` alone.

.. code-block:: text

                          flow's extracted timing, SS         tree step's estimate, clk_core
                          divider clock pin  latest clk_core  mean    max     spread
   layout 3 (90 ps)       64.7               307.6            310.1   327.1   36.2
   layout 5 (80 ps, step) 91.8               341.9            333.7   359.4   43.1
   layout 7 (90 ps, step fixed)                               310.5   328.3   36.7
   layout 8 (80 ps, step fixed)                               305.7   331.6   43.7

Layouts 7 and 8 agree within a few ps, so the derived 80 ps was kept (review row C6), and layout 8 is the release configuration.
