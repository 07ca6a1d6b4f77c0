Clock trees balanced at the crossings
=====================================

The clock-tree stage was rebuilt after the first trial (``cts_trial``) and run on the placed database of each RTL version in turn.
All figures are at SS in mode ``func``, with placement parasitics after the tree, clock wires estimated on M5, 5% derates and the specification's uncertainty.
Insertion delay is the late rising arrival at the register clock pins from the ``clk_core`` pin; the crossing skew is the capturing register's arrival less the launching register's, over every register-to-register path between the two clocks.

Trees traced from the constraints
---------------------------------

The trial listed the root nets and every gated net to the tree builder, which then balanced no gated branch against its root.
Without a net list the builder traces the trees from the clocks of the constraints, and it balanced the gearboxes' gated branches against the rest of each tree (run A).
The spread inside clk_core fell from 317 ps to 73 ps, but the divided clocks still arrived far after the core tree, because their divider flops sat at leaves of the core tree.
The tree builder warned that clk_core reached a clock gate or divider 94.6 ps before its last register, and gave the core tree a latency of 266.4 ps to 282.4 ps with 16.1 ps of skew, a largest register slew of 44.6 ps and 25,210 um of clock wire (the tool's lines are in ``tools/logs/clock_trees.txt``).

The divided path of run A, from the report of one clk_div4 register:

.. code-block:: text

   248.3 ^ u_clkgen.div4_clock$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   331.4 v u_clkgen.div4_clock$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   349.5 ^ _092707_/Y (INVx1_ASAP7_75t_R)
   385.0 ^ u_clkgen.u_mux_div4.u_out/Y (AO22x2_ASAP7_75t_R)
   548.8 ^ u_gearbox_tx.beat_new$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)

Four changes followed, each read off such a path:

- The divider flops hang on the core root net after the tree is built, and they, the root muxes and the clock gates are set to fast cells (SDFHx4, AO22x2 and ICGx4 in SLVT).
  The clk_div4 latency fell from 639 ps to 389 ps (run C).
- The divider flops became kit cells in the RTL, whose QN is the clock, so no inverter stands between a divider and its mux.
  The scan stitch also put a divider's output on the scan input of the next flop in its chain, which loaded the clock path and gave the 96 ps to 152 ps hold misses of the trial; the divider flops now end the last core chain.
- The clock cells of the clock unit (three root muxes, their select inverters, two divider flops) are placed together at the middle of the core before the tree is built.
  Placed by the pins, the core root mux drove the divider flops over 57 um, which took its output to a 142 ps slew, and the select inverter of the core mux, placed beside the ``scan_mode`` pin, drove a wire across half the die whose 0.33 ns slew broke the 0.32 ns limit in the sign-off.
- Macro clock pins hang one level above the nearest leaf buffer, because a macro pin loads a leaf like a dozen registers and arrived 30 ps to 60 ps late.

With the new RTL the trees then reached the registers as follows, before any register was delayed:

.. code-block:: text

   clock         sinks      min     mean      max   spread
   clk_core      18511     87.4    276.8    335.9    248.5
   clk_div2        113    284.5    284.9    285.1      0.6
   clk_div4       1327    358.2    359.5    361.4      3.2

The core minimum of 87 ps is the two divider flops.
The clk_div4 tree is 74 ps later than the core tree on average, so the registers that pass data between them saw up to 92 ps of skew.

Crossing registers delayed
--------------------------

The tree builder's own option for late inputs changed nothing here, so the stage delays the crossing registers itself.
Core registers and macros whose data goes to or comes from a divided register are found by tracing fanout and fanin from that clock's registers.
Those that arrive more than 62 ps before the divided tree's mean arrival get a BUFx2 (SLVT) in front of them on their leaf net, and the step repeats while any is still early.
A single BUFx2 in RVT added about 40 ps and pushed some registers to 344 ps, which opened the core spread to 86 ps; the SLVT buffer adds about 25 ps a step.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - trial
     - run A
     - new RTL, no delay
     - crossing registers delayed
   * - clk_core insertion, latest register
     - 350 ps
     - 465 ps
     - 352 ps
     - 336 ps
     - 334 ps
   * - clk_core spread (divider flops left out)
     - 80 ps
     - 317 ps
     - 73 ps
     - 78 ps
     - 76 ps
   * - clk_div2 insertion
     - 420 ps
     - 471 ps
     - 575 ps
     - 285 ps
     - 283 ps
   * - clk_div4 insertion
     - 420 ps
     - 580 ps
     - 643 ps
     - 361 ps
     - 360 ps
   * - skew clk_core to clk_div4 (min, max)
     - 80 ps
     - +87, +238 ps
     - +224, +356 ps
     - -18, +92 ps
     - +45, +61 ps
   * - skew clk_div4 to clk_core (min, max)
     - 80 ps
     - -224, +33 ps
     - -440, -340 ps
     - -163, -53 ps
     - -58, -42 ps
   * - skew with clk_div2 (worst)
     - 80 ps
     - 135 ps
     - 290 ps
     - 17 ps
     - 17 ps
   * - delay buffers at the crossings
     -
     -
     -
     -
     - 126 on 2,057 registers

The -163 ps of the undelayed column is the enable of a clock gate and an output port, which the report counted then and leaves out now.
A clock gate's enable is timed against the gate's own clock pin, and an output port against no register of its own.

Not checked
-----------

These are placement estimates at SS.
The figures after routing, and at FF, come from the project's skew check on the sign-off's parasitics (``make clock-skew-ss``, ``make clock-skew-ff``), recorded with the first sign-off.
The core spread of 76 ps leaves only 4 ps to the limit; routing can take it.
