Clock and reset unit
~~~~~~~~~~~~~~~~~~~~

``mtl_clkgen`` holds the scan clock muxes at the three tree roots, the divide-by-2 and divide-by-4 flops, the divider sequencer and the reset registers of every domain.
Every flop in it has a synchronous reset or none.

Clock muxes
^^^^^^^^^^^

Each root is an ``mtl_clock_mux``, built from kit cells so that the constraints can find it by name.
The select drives an ``INVx1_ASAP7_75t_R`` (``u_select_inv``), and an ``AO22x2_ASAP7_75t_R`` (``u_out``) passes ``clk_func`` while the select is low and ``clk_scan`` while it is high.

.. list-table::
   :header-rows: 1

   * - instance
     - functional input
     - output
   * - ``u_mux_core``
     - ``clk_core``
     - ``clk_core_root``
   * - ``u_mux_div2``
     - ``u_div2_flop``
     - ``clk_div2_root``
   * - ``u_mux_div4``
     - ``u_div4_flop``
     - ``clk_div4_root``

All three muxes select on ``scan_mode``, so in shift mode every flop runs on ``scan_clk``, the divider flops included.
``scan_en`` has no function in the unit.

Divider flops
^^^^^^^^^^^^^

Each divider flop is an ``mtl_divider_flop`` clocked by ``clk_core_root``, which holds one ``DFFHQNx1_ASAP7_75t_R`` (``u_dff``) in the RTL. The clock-tree stage resizes it to ``DFFHQNx3_ASAP7_75t_SL``, so that it drives its mux with the slew of the tree's own cells.
The cell stores the inverted next value of the clock, so its ``QN`` is the divided clock and drives the mux with no inverter between them.
As kit cells they pass synthesis unchanged and are never joined with the phase register, and their names (``u_clkgen.u_div2_flop.u_dff`` and ``u_clkgen.u_div4_flop.u_dff``) stay fixed for the constraints and the clock-tree stage.
In function each drives nothing but its mux, since the generated clocks are defined on the mux outputs.
The scan swap leaves them as they are and they are on no scan chain, because their outputs are clocks that ``scan_mode`` replaces with ``scan_clk`` in both test modes, so they launch and capture no test data.
On a chain, a divider's ``QN`` also drove the next flop's scan input or a scan output port from a clock pin that the tree reaches 172 ps ahead of the mean arrival that the port budgets follow, which failed hold and the port-register skew of the sign-off (run ``signoff_first``, run 1).
In shift mode they still run on ``scan_clk`` like every other flop.

Dividers
^^^^^^^^

A 2-bit phase register counts the core cycles of a ``clk_div4`` period and is the ``div_phase`` output.
The divider flops load the inverted bits of the next phase, so both divided clocks rise on the core edge that starts phase 0, ``clk_div2`` rises again on the edge that starts phase 2, and both fall on core edges.

The sequencer keeps the last three samples of ``rst_div_n`` and a stopped flag, and has no reset.
While the latest sample is low, the phase counts and the divider flops follow it, so the divided clocks run through the whole of ``rst_div_n`` and both divided domains are clocked while it is held.
On the edge after the first high sample, the divider flops and the phase are loaded with 0 and the flag is set, which stops both clocks low for one core cycle.
On the next edge the flag is cleared and both clocks rise in phase 0.
Every release therefore restarts the clocks in the same phase, and a ``rst_div_n`` pulse of any length, one core cycle included, resets the block.

No decision of the sequencer depends on a register that only the past can have set.
From any power-up state, the first core edge samples ``rst_div_n`` low, and from the second edge on the sequencer counts the phase as it does during any assertion.
An earlier design stopped the clocks eight cycles into the reset and needed a power-up mark to tell a power-up from a long reset, which left one power-up state in 65,536 with the divided domains unreset (see the design review, I1).

Reset registers
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - output
     - clock
     - high while
   * - ``core_reset``
     - core
     - ``rst_div_n`` is low or the clocks are stopped, until the end of the first ``clk_div4`` period after a restart, and for four cycles from each low sample of ``rst_core_n``
   * - ``div2_reset``
     - clk_div2
     - the block reset or ``rst_div_n`` low, sampled on ``clk_div2``
   * - ``div4_reset``
     - clk_div4
     - the block reset or ``rst_div_n`` low, sampled on ``clk_div4``
   * - ``fab_reset_div4``
     - clk_div4
     - the block reset, ``rst_div_n`` low or ``fab_rst_n`` low, sampled on ``clk_div4``
   * - ``fab_reset_core``
     - core
     - ``core_reset``, or ``fab_rst_n`` as registered on ``clk_div4``
   * - ``axil_reset``
     - clk_div2
     - the divider reset, ``rst_div_n`` low or ``axil_aresetn`` low, sampled on ``clk_div2``
   * - ``core_in_reset_div2``
     - clk_div2
     - ``core_reset``, sampled on ``clk_div2``

The block reset is ``core_reset`` without the last lap after a restart, so the divided domains leave reset one ``clk_div4`` period before the core domain.
``axil_reset`` leaves out the core reset, because the control port must stay up to answer SLVERR while the core domain is in reset.

The block reset, the divider reset and the copy of ``core_reset`` that ``core_in_reset_div2`` samples are registers that change only on core edges into phase 1 or 3, where no divided clock rises.
Each divided flop therefore sees them stable for a whole core cycle around its edge.
Whether a zero-delay simulation gives a flop on a divided clock the old or the new value of a core register that changes on the same edge depends on how it models the divider cell, so this rule also keeps every simulation equal to the silicon.
In a four-state simulation from an unknown start, the phase and the divided clocks stay unknown while ``rst_div_n`` is held, because a counter with no reset cannot leave an unknown state there. The release loads them with 0, so every reset register is known from the restart on.

Release of ``rst_div_n``
^^^^^^^^^^^^^^^^^^^^^^^^

Cycle *n* begins with core edge *r* + *n*, where edge *r* is the first to sample ``rst_div_n`` high.
A value in the table is the one that holds during the cycle.
In cycle 0 the divided clocks and ``div_phase`` still follow the count that ran during the reset, shown as a dash.
The table holds for a ``rst_div_n`` that was sampled low on at least four core edges. After a shorter pulse, a divided reset register that no edge of its clock sampled during the pulse is still low in cycles 0 and 1, and the first divided edges of the restart, at *r* + 2, set it from the block reset.

.. list-table::
   :header-rows: 1

   * - cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``clk_div4``
     - –
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
   * - ``clk_div2``
     - –
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
   * - ``div_phase``
     - –
     - 0
     - 0
     - 1
     - 2
     - 3
     - 0
     - 1
     - 2
   * - block reset (internal)
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``div2_reset``, ``axil_reset``
     - 1
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``div4_reset``, ``fab_reset_div4``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
   * - ``core_reset``, ``fab_reset_core``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
   * - ``core_in_reset_div2``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0

Both divided clocks first rise at edge *r* + 2, in the cycle with ``div_phase`` 0.
The ``clk_div2`` domain leaves reset on its second edge (*r* + 4) and the ``clk_div4`` domain on its second edge (*r* + 6).
The core domain leaves reset with the ``clk_div4`` domain, so the first core cycle out of reset opens a fabric beat.
The control port answers SLVERR until ``core_in_reset_div2`` falls at *r* + 8.
The values assume ``fab_rst_n`` and ``axil_aresetn`` high.

Assertion of ``rst_div_n``
^^^^^^^^^^^^^^^^^^^^^^^^^^

Let edge *a* be the first to sample ``rst_div_n`` low.
``core_reset`` is high from cycle *a*, and the block reset from cycle *a* or *a* + 1.
The divided clocks run on, and ``div_phase`` keeps counting.
``rst_div_n`` reaches the divided reset registers directly as well as through the block reset, so ``div2_reset`` and ``axil_reset`` are set by the first ``clk_div2`` edge at or after edge *a* (*a* or *a* + 1), and ``div4_reset`` and ``fab_reset_div4`` by the first ``clk_div4`` edge at or after it (*a* to *a* + 3), provided that ``rst_div_n`` is still held then. A shorter pulse is caught by the first divided edges of the restart instead.
The port outputs that these registers gate fall with them, and the next edge of each divided clock resets the registers behind it.

Power-up
^^^^^^^^

With ``rst_div_n`` low from power-up, edge 1 is edge *a*.
On edge 1 the sequencer stops, restarts or counts, as its power-up state decides, and from edge 2 on it counts.
The first ``clk_div2`` edge therefore comes on core edge 3 at the latest and the first ``clk_div4`` edge on core edge 5 at the latest, and each sets its domain's resets whatever the other registers of the unit hold.
A divided clock can also rise on edge 1 itself.
On its first edge after power-up, a divided domain's registers, its port and its reset registers still hold their power-up values, as every register does before its first edge, so that edge is the only one on which the port could take a transfer during ``rst_div_n``.
From the next edge of that clock until the release, the port accepts nothing.

Core reset
^^^^^^^^^^

One low sample of ``rst_core_n`` at edge *c* holds ``core_reset`` high in cycles *c* to *c* + 3, and a longer one holds it for three cycles after the last low sample.
The block reset is high for four cycles too, starting at edge *c* or *c* + 1, so at least one ``clk_div4`` edge and two ``clk_div2`` edges sample it and the divided domains drop their valid, ready and credit outputs on their next edge.
The divided clocks keep running through ``rst_core_n``, ``fab_rst_n`` and ``axil_aresetn``.

Verification
^^^^^^^^^^^^

``make unit-clkgen`` runs the testbench ``clkgen_tb``.
It powers the sequencer up stopped, with every sample of ``rst_div_n`` low and phase 0, the state in which the earlier design's running cycles looked finished.
From there it checks the power-up run cycle by cycle: the count from edge 1, each divided domain's resets from its first edge and its output register low from the next.
It checks the release table cycle by cycle after power-up, and after an assertion of ``rst_div_n`` and a one-cycle pulse in each of the four phases, together with the count through the reset and the edges on which the reset registers and the output registers change, as *Assertion of* ``rst_div_n`` gives them.
After a one-cycle pulse, ``div4_reset`` and ``fab_reset_div4`` in two phases and ``core_in_reset_div2`` in two others are still low in cycles 0 and 1, because no edge of their clock samples the reset before the restart, so those cycles are left out of the table comparison.
It also checks one-cycle ``rst_core_n`` pulses in each phase, ``fab_rst_n`` and ``axil_aresetn`` alone, and the roots and dividers in shift mode.

``make clkgen-start-states``, a step of ``make ci``, runs the same testbench with the start-state case, which takes over a minute and is therefore kept out of ``make unit``.
The case loads each of the 4,194,304 states of the unit's 22 flops in turn: the three samples of ``rst_div_n``, the stopped and first-lap flags, the phase, the two divider flops, the stretch count, the ten reset registers and the registered ``fab_rst_n``.
With ``rst_div_n`` low from power-up and released on core edge 12, it checks that ``clk_div2`` first rises by core edge 3 and ``clk_div4`` by core edge 5, that each domain's resets are high from that edge until the release and its output register is low from the next edge, that the phase counts from edge 2, that the release table holds through cycle 12, and that every run ends in the same state.
Runs that reach the same state after edge 1 go on identically, because the inputs are the same, so each of these 9,184 states is run to the end once and its result reused.
With ``+start_states_full`` every state is run to the end, which gives the same results.
The latest edges over all start states are these.

.. list-table::
   :header-rows: 1

   * - clock or register
     - first rise, or high until the release from, at the latest
   * - ``clk_div2``
     - core edge 3
   * - ``clk_div4``
     - core edge 5
   * - ``core_reset``, ``fab_reset_core``
     - core edge 1
   * - block reset, divider reset, copy of ``core_reset`` for ``clk_div2``
     - core edge 2
   * - ``div2_reset``, ``axil_reset``, ``core_in_reset_div2``
     - core edge 3
   * - ``div4_reset``, ``fab_reset_div4``
     - core edge 5

Planted faults
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - testbench
     - fault
     - first failing line
   * - ``clkgen_tb``
     - ``rtl/mtl_clkgen.sv``, the stretch count is loaded with 2 in place of 3, so one low sample of ``rst_core_n`` holds ``core_reset`` for three cycles
     - ``phase 0: core_reset low in stretch cycle 3``
   * - ``clkgen_tb``
     - ``rtl/mtl_clkgen.sv``, ``axil_reset`` without its direct ``rst_div_n`` term
     - ``assertion in phase 1, cycle 94: axil_reset 0``
   * - ``clkgen_tb``, start-state case
     - the same fault, which fails in 393,216 of the 4,194,304 states
     - ``start state 008000: axil_reset low in cycle 2, after the first clk_div2 edge``
   * - ``clkgen_tb``, start-state case
     - ``rtl/mtl_clkgen.sv`` of commit d3906ae, the earlier design with the power-up mark, which fails in every state
     - ``start state 000000: cycle 10: div_phase 0 after 1, clk_div2 0, clk_div4 0``
   * - ``clkgen_tb``
     - ``rtl/mtl_clkgen.sv``, ``div4_reset`` and ``fab_reset_div4`` without their direct ``rst_div_n`` term
     - ``assertion in phase 3, cycle 173: div4_reset 0``
   * - ``clkgen_tb``, start-state case
     - the same fault, which fails in 229,376 of the 4,194,304 states
     - ``start state 018000: div4_reset low in cycle 4, after the first clk_div4 edge``

Each fault was planted in a scratch copy of the RTL at commit 94d9315, on which both runs pass.
The top-level testbench does not catch the last fault, because none of its runs asserts ``rst_div_n`` in the phase that shows it.
The testbench does not load the earlier design's mark, which holds its value from the first edge of the first state on, so every later state is one that the earlier design trusts.
A state that powers up stopped with a low sample of ``rst_div_n`` (``0c0000``, for one) then keeps both divided clocks low until the release, and neither divided domain is reset before it.
