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

The sequencer keeps the last nine samples of ``rst_div_n``.
Once all nine are low, the divider flops and the phase are held at 0, so the divided clocks keep running for the eight core edges after the edge that first samples ``rst_div_n`` low and stop low from the ninth.
When the stopped sequencer sees two high samples, it restarts both clocks at phase 0.
``rst_div_n`` must be held low for at least nine core cycles at power-up, and a shorter pulse resets the block with the clocks running.

The sequencer has no reset, and nothing in its registers tells a power-up from a long ``rst_div_n``.
A 16-bit mark register, loaded with ``16'h6b2d`` on every core edge, tells them apart.
While the mark reads any other value, the sequencer drops its older samples of ``rst_div_n`` and starts both clocks in phase 0, so the first core edge after power-up is handled as in *Power-up* below.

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
     - the block reset, sampled on ``clk_div2``
   * - ``div4_reset``
     - clk_div4
     - the block reset, sampled on ``clk_div4``
   * - ``fab_reset_div4``
     - clk_div4
     - the block reset or ``fab_rst_n`` low, sampled on ``clk_div4``
   * - ``fab_reset_core``
     - core
     - ``core_reset``, or ``fab_rst_n`` as registered on ``clk_div4``
   * - ``axil_reset``
     - clk_div2
     - the divider reset or ``axil_aresetn`` low, sampled on ``clk_div2``
   * - ``core_in_reset_div2``
     - clk_div2
     - ``core_reset``, sampled on ``clk_div2``

The block reset is ``core_reset`` without the last lap after a restart, so the divided domains leave reset one ``clk_div4`` period before the core domain.
``axil_reset`` leaves out the core reset, because the control port must stay up to answer SLVERR while the core domain is in reset.

The block reset, the divider reset and the copy of ``core_reset`` that ``core_in_reset_div2`` samples are registers that change only on core edges into phase 1 or 3, where no divided clock rises.
Each divided flop therefore sees them stable for a whole core cycle around its edge.
Whether a zero-delay simulation gives a flop on a divided clock the old or the new value of a core register that changes on the same edge depends on how it models the divider cell, so this rule also keeps every simulation equal to the silicon.
In a four-state simulation the unknown mark also starts the clocks, so every reset register is known by the end of the power-up run.

Release of ``rst_div_n``
^^^^^^^^^^^^^^^^^^^^^^^^

Cycle *n* begins with core edge *r* + *n*, where edge *r* is the first to sample ``rst_div_n`` high after the clocks have stopped.
A value in the table is the one that holds during the cycle.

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
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
   * - ``clk_div2``
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
   * - ``div_phase``
     - 0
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
The divided clocks run on unchanged through edge *a* + 8 and are low from edge *a* + 9, with ``div_phase`` 0.
Edges *a* + 1 to *a* + 8 hold exactly two ``clk_div4`` edges and four ``clk_div2`` edges, all after the block reset rises, so the first raises each divided reset and the second resets the registers behind it before the clocks stop.

Power-up
^^^^^^^^

The mark holds its value in one power-up state in 65,536.
In every other state the first core edge (edge 1) finds the mark wrong, starts both clocks in phase 0 and keeps only its own sample of ``rst_div_n``.
With ``rst_div_n`` low, edge 1 is edge *a* of the assertion above: ``div_phase`` is 0, 1, 2, 3, 0, 1, 2, 3, 0 in the cycles that edges 1 to 9 begin, and the divided clocks are low from edge 10.
Both divided domains are therefore reset before the stop, whatever state the sequencer powered up in.

A power-up state that holds the mark is taken as it stands.
If that state is also a stopped sequencer with nine low samples, the divided clocks do not run during ``rst_div_n``, and the divided domains keep their power-up state until the release resets them as the release table shows.

Core reset
^^^^^^^^^^

One low sample of ``rst_core_n`` at edge *c* holds ``core_reset`` high in cycles *c* to *c* + 3, and a longer one holds it for three cycles after the last low sample.
The block reset is high for four cycles too, starting at edge *c* or *c* + 1, so at least one ``clk_div4`` edge and two ``clk_div2`` edges sample it and the divided domains drop their valid, ready and credit outputs on their next edge.
The divided clocks keep running through ``rst_core_n``, ``fab_rst_n`` and ``axil_aresetn``.

Verification
^^^^^^^^^^^^

``make unit-clkgen`` runs the testbench ``clkgen_tb``.
It starts the sequencer as stopped with nine low samples and phase 0, the state in which the running cycles look finished, and checks the power-up run cycle by cycle, the divided resets held and the divided outputs dropped before the stop.
It then checks the release table cycle by cycle, after power-up and after an assertion of ``rst_div_n`` in each of the four phases, the eight running cycles and the stop, one-cycle ``rst_core_n`` pulses in each phase, ``fab_rst_n`` and ``axil_aresetn`` alone, and the roots and dividers in shift mode.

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

The fault was planted in a scratch copy of the RTL at commit 36c61e9, and the testbench passed on the unmodified RTL.
