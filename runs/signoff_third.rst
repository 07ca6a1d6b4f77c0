Third sign-off: clock root at the gap, frozen outline, layout hooks
===================================================================

A read of the repository against the plan after ``signoff_second`` found the clock root muxes and the dividers at the middle of the core, about 38 um above the top of the clock gap between the south bank pairs where the plan puts them.
It also found layout scripts that called commands and options of the router that OpenROAD lacks, an outline that the floorplan recomputed from each synthesis although the specification calls it fixed at RTL freeze, and a scan enable figure that came from the worst-slack path only.

Changes
-------

* The clock-tree stage places the three root muxes, their select inverters and the two divider flops in a column at the top of the clock gap, one row above the receive banks' halo, and holds them there (``flow/cts.tcl``).
  In the first trial the tree builder moved the core root mux 40 um north, towards the middle of its sinks and away from the dividers on its output, so the cells are now held in place before the tree is built.
* The floorplan check on the final layout holds these eight cells within 10 um above the gap (``--clock-root``), and every layout's core to the frozen outline, each with a failing case (the outline case was added after run 2's commit).
  On the layout of ``signoff_second`` it reports all eight cells out of place.
* The core outline is read from ``core_width`` and ``core_height`` in ``flow/settings.tcl`` (188.136 x 244.620 um), and the floorplan log prints what the netlist at 56% would give beside it.
* The routed extraction, the skew-bounded tree build, the timed detailed route, the route check and the routed repair are called through hook procedures (``tools/pnr_hooks.tcl``), with the same commands as before.
* The scan enable report gives the latest arrival over all 19,959 timed loads.
* The placement's constraint check is a procedure of its own with a failing case, the link-layer outputs left without their output delays (``make check-flow-cases``).

The trial layouts also showed a gap in the project's own checks.
In the first trial, before the root cells were held, the routed repair had put a clock inverter (CKINVDCx20) on ``scan_in[12]``, and the floorplan check, which stepped only through cells named BUF, INV or HB, reported that chain broken.
In the second, an inverter on chain 13 that the tree stage had left as INVx5 was resized to CKINVDCx20 after the tree, and the check reported chain 13 broken.
The check and the scan enable report now step through CKINVDC cells too.

Trial
-----

A trial build from synthesis to the hand-off views took 7.5 minutes, and the rebuild from the clock tree with the held root 5.3 minutes.
The flow's own figures on its extraction:

.. code-block:: text

   clock root cells at (90.440, 86.454) um, above the gap from 81.800 to 99.080 um
   clock_skew SS: pass, insertion/skew clk_core 302/61, clk_div2 258/4, clk_div4 333/11, clk_core>clk_div2 10, clk_div2>clk_core 12, clk_core>clk_div4 52, clk_div4>clk_core 68 ps, SPEF
   clock_skew FF: pass, insertion/skew clk_core 192/38, clk_div2 163/4, clk_div4 212/13, clk_core>clk_div2 6, clk_div2>clk_core 7, clk_core>clk_div4 33, clk_div4>clk_core 42 ps, SPEF
   scan_en latest arrival: 2079.5 at u_bufmgr_tx.u_block_pool.free_map[191]$_SDFF_PP1_/SE, over 19959 timed loads

Run 1
-----

One ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit ``5007531`` rebuilt the layout, whose final DEF has the same checksum as the trial's, and ran the sign-off in 69 minutes, beside a CI run on the same machine.
Every check passed but the record, because setup slack had grown beyond the record's 20 ps:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.11431, recorded as 0.053048 (within 0.02)
   SIGNOFF FAIL moonstone_tl (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 10 passed, 1 failed, 0 open

The worst setup path at SS is now ``rst_div_n`` to ``u_clkgen.fab_reset_core`` at +114 ps, where ``signoff_second`` had +65 ps.
The failed own check was the scan shift, whose chain tracer knew no clock inverter either and reported chain 13 broken after ``u_bufmgr_tx.s1_offset[0]``, at that CKINVDCx20.
The tracer now takes CKINVDC cells as inverters, and on the same final netlist the check passed with 16 chains of 113 to 1,327 flops.
The slack figures were renewed with ``signoff run --only slack --record`` on the same build and ``runs/signoff.csv`` committed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_second`` run 2
     - run 1
   * - setup slack, worst of both modes and three corners
     - +65 ps (func, SS)
     - +114 ps (func, SS)
   * - hold slack, worst
     - +14.0 ps (func, FF)
     - +12.8 ps (func, FF)
   * - placed cells
     - 103,119
     - 102,944
   * - standard-cell area
     - 15,318 um2
     - 15,316 um2
   * - wire length
     - 691,964 um
     - 699,036 um
   * - power, workload at TT
     - 127.1 mW
     - 127.2 mW
   * - static IR drop, VDD and VSS
     - 1.78%, 1.74%
     - 1.78%, 1.74%
   * - clock insertion at SS (clk_core, clk_div2, clk_div4)
     - 306, 278, 337 ps
     - 303, 261, 338 ps
   * - skew in clk_core, and clk_core against clk_div2 and clk_div4 at the crossing registers, SS
     - 50, 20, 67 ps
     - 58, 11, 69 ps
   * - the same at FF
     - 32, 14, 43 ps
     - 38, 7, 43 ps
   * - scan_en tree, latest arrival at SS
     - 1,227 cells in 26 levels, 1.88 ns (worst-slack path)
     - 1,231 cells in 26 levels, 2.08 ns (over all loads)

CI
--

CI (``.ci/run`` from a fresh clone of commit ``5007531`` with an empty HOME) passed all 13 steps in 34.6 minutes, beside run 1 on the same machine, so every step ran slower than it would alone.
Alone, on commit ``f475bb5``, it had taken 26.8 minutes (``runs/signoff_second.rst``).
Either way it is above the 20 minutes that CI aims at, and the mutant step and the early sign-off take most of it.

.. list-table::
   :header-rows: 1

   * - step
     - time, beside run 1
   * - ``model-tests``, ``unit``
     - 2 s, 13 s
   * - ``bench``
     - 125 s
   * - ``mutants``
     - 714 s
   * - ``coverage``
     - 167 s
   * - ``place`` (synthesis to detailed placement)
     - 125 s
   * - ``check-sdc``, ``check-flow-cases``
     - 13 s, 14 s
   * - ``equiv`` (placed netlist, then the case that must be refuted)
     - 270 s
   * - ``early``
     - 535 s
   * - ``check-floorplan``, ``check-floorplan-cases``
     - 12 s, 3 s
   * - ``own-check-cases``
     - 69 s

DRC
---

A second draw of the DRC deck (``signoff run --only drc --seed 2``) on the GDS of run 1 passed too, with 51,058 markers in 13 rules that stock blocks break too.
With the first draw of run 1, at most 200 of the 500 windows of this layout have been checked, and the rest were not.

Run 2
-----

One ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit ``993006c``, which carries the renewed slack record and the mended scan shift tracer, rebuilt the same layout (its final DEF has the same checksum as run 1's) and the hand-off views in 6 minutes, ran the sign-off with the release bars in 69 minutes, beside a CI run on the same machine, and then the own checks with their failing cases in 13 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 1466 s
   PASS  drc          3 of 3 items passed, 1701 s
           note: the deck ran on 100 of the die's 500 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2793 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moonstone_tl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 11 passed, 0 failed, 0 open

Every figure equals run 1's.
The outline case of the floorplan check and the stage hashes of the supply and constraint checks were added after commit ``993006c``, and ``make check-floorplan-cases`` with the new case passed on its own.

CI on commit ``01858d0``, beside run 2, passed all 13 steps in 33.5 minutes, with mutants 753 s, early 457 s, equiv 244 s, coverage 202 s, bench 115 s and place 105 s.
