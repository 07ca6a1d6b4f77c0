Divider reset from every power-up state, and scan_en timed
==========================================================

Two changes were made on the signed-off design of run ``signoff_third``, each for a finding that its sign-off had left open.

Clock unit (review row I1)
--------------------------

The divider sequencer of ``signoff_third`` stopped both divided clocks eight core cycles into ``rst_div_n``, and told a power-up from a long reset by a 16-bit mark register.
In the one power-up state in 65,536 that already held the mark, a stopped sequencer with nine low samples kept the divided clocks low through the whole reset, so neither divided domain was reset and the control port answered while ``rst_div_n`` was held.

The sequencer now depends on no remembered state (commit 94d9315).
While the latest sample of ``rst_div_n`` is low, the phase counts and the divider flops follow it, so the divided clocks run through the reset.
The edge after the first high sample stops both clocks low for one cycle, and the next edge restarts them in phase 0, which keeps the release table of the interface as it was from edge 2 on.
``rst_div_n`` also reaches the four divided reset registers directly, so that the first edge of each divided clock sets its domain's resets whatever the core registers hold.
The mark, the nine-sample history and the running count are gone, and the unit holds 22 flops.

The clock unit's start-state case (``make clkgen-start-states``) loads each of the 4,194,304 states of those flops in turn, holds ``rst_div_n`` low from power-up and releases it on core edge 12.
Every state passes, with these latest edges over all of them.

.. list-table::
   :header-rows: 1

   * - event
     - latest core edge
   * - first ``clk_div2`` rise
     - 3
   * - first ``clk_div4`` rise
     - 5
   * - ``div2_reset``, ``axil_reset`` high until the release
     - 3
   * - ``div4_reset``, ``fab_reset_div4`` high until the release
     - 5

The same case fails in every state on the earlier design, in 393,216 states with the direct term taken out of ``axil_reset``, and in 229,376 states with it taken out of ``div4_reset`` and ``fab_reset_div4``.
The unit bench's directed cases and the top-level bench were brought to the new assertion timing (``div_phase`` counts during ``rst_div_n``), and all twelve bench runs pass.
The top-level bench does not catch the missing ``clk_div4`` term, since none of its runs asserts ``rst_div_n`` in the phase that shows it.

One limit stays, and the interface states it.
On the first rising edge of a divided clock after power-up, that domain's registers, port and reset registers still hold their power-up values, as any register does before its first edge, so a port could take a transfer on that edge alone.
Excluding it would need the ports' ready outputs gated by the ``rst_div_n`` pin itself, a path from a ``clk_core`` input to ``clk_div2`` and ``clk_div4`` outputs that the port budgets cannot meet.

scan_en in the shift mode
-------------------------

The shift mode held ``scan_en`` at 1 by case analysis, so no change of it was timed.
It is now an input of ``scan_clk`` under the mode's 0 to 3.0 ns port budget (commit ac76e37), which times the scan enable pins, the functional D paths, the clock gate enables and the bank and queue enable gates at ``scan_clk``.
The flow's shift-mode hold repair at FF now also covers the capture paths.

Layout
------

The layout was rebuilt from synthesis with both changes (``make handoff``, 10.8 minutes on a loaded machine) and checked with the sign-off's checks other than DRC, bench, mutants, coverage and faults (output folder ``partial11a``) and with the own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_third``
     - rebuilt
   * - hold buffers at FF, func and shift
     - 4,521 and 473
     - 5,050 and 979
   * - standard cells in the final netlist
     - 102,944
     - 103,463
   * - ``scan_en`` tree
     - 1,231 cells in 26 levels, latest 2.08 ns
     - 880 cells in 17 levels, latest 1.67 ns
   * - insertion at SS, clk_core, clk_div2, clk_div4
     - 303, 261, 338 ps
     - 287, 262, 330 ps
   * - skew at SS within each domain
     - 58, 4, 11 ps
     - 40, 2, 8 ps
   * - skew at SS at the clk_core to clk_div4 crossing
     - 69 ps
     - 71 ps
   * - setup slack, func SS
     - +114 ps
     - +99.5 ps
   * - setup slack, shift SS, worst path
     - +6.19 ns
     - +4.88 ns, ``scan_en`` to a clock gate enable
   * - hold slack, func FF and shift FF
     - +12.8, +13.9 ps
     - +13.8, +13.8 ps

The root muxes and divider flops stayed at the top of the clock gap (``make check-floorplan-final`` passed), and the scan shift, four-state, utilization, SLVT and latency checks passed on the rebuilt netlist.
The figures of the release run on this layout are in ``runs/signoff_fourth.rst``.
