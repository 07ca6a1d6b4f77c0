Failing cases of the own checks
===============================

Three gaps were closed. First, the four-state run checked from cycle 16 after the release, although the block leaves reset on edge *r* + 6, which begins testbench cycle 7. The window now starts at cycle 7.
Second, a bad case passed on its exit status alone. A script that crashes also exits 1, so a crash or a missing input counted as the intended failure. Each case now also needs the verdict line that names its reason (``tests/cases/expect_verdict.py``). Cases at FF were added for the skew check, and a DEF with a scan chain across two clock trees was added for the floorplan check.
Third, the equivalence case that must differ passed on an undecided verdict, so the checker had never refuted anything. It now passes only on a refutation with a difference in the report.

The netlist cases used the placed netlist of run 4 (``8_placed.v``), the four-state run its final netlist (``final.v``), and the equivalence case its placed netlist and synthesis stages.
The netlist cases and the timing cases ran with ``make own-check-cases own-check-cases-timing``, which took 3 min 12 s. The floorplan cases ran through ``tests/cases/expect_verdict.py`` directly, not through make.

.. code-block:: text

   fourstate: PASS, every control output known in cycles 7 to 406 after reset release on the netlist and the rtl
   case skew_late_ff: ok, exit 1 in 13.6 s: clock_skew FF: FAIL, 3 misses (clk_div4 skew 149.5 ps; clk_core to clk_div4 skew 155.3 ps; ...
   case floorplan_crossed_chain: ok, exit 1 in 0.1 s: FAIL scan: chain 0 spans clock trees ['core', 'div2']
   equiv: NOT equivalent, as expected, at ll_tx_valid in frame 33

Bad cases
---------

.. list-table::
   :header-rows: 1

   * - check
     - case
     - exit
     - failure line (shortened)
     - time
   * - scan shift
     - ``scan_cut``
     - 1
     - ``scan shift: FAIL, chain 3 is broken after u_bufmgr_rx.buffer_hopid[42]$_DFFE_PP_ (660 cells traced)``
     - 6 s
   * - scan shift
     - ``scan_cross``
     - 1
     - ``scan shift: FAIL, chain 4 ends at scan_out[5] after 1322 cells (1 more above)``
     - 5 s
   * - scan shift
     - ``scan_swap``
     - 1
     - ``scan shift: FAIL, 1 of 19939 scan flops lie on no chain, first u_bufmgr_tx.u_lists.window[276]$_DFFE_PP_``
     - 6 s
   * - scan shift
     - ``scan_enable_low``
     - 1
     - ``scan shift: FAIL, 1 of 16 chains corrupt or misplace the shifted data (above)``
     - 10 s
   * - four-state
     - ``hold_ll_rx_ready``
     - 1
     - ``fourstate: FAIL, netlist: ll_rx_ready unknown in 400 cycles from cycle 7``
     - 5 s
   * - four-state
     - ``hold_axil_bvalid``
     - 1
     - ``fourstate: FAIL, netlist: axil_bvalid unknown in 400 cycles from cycle 7, ...``
     - 5 s
   * - latency
     - ``latency_extra_stages``
     - 1
     - ``packer_latency: FAIL, 8 cycles from the bank read of a packet's first segment ...``
     - 0.9 s
   * - latency
     - ``latency_timeout``
     - 2
     - ``packer_latency: FAIL, the bench ended with a time-out after 0.05 s and no clean result``
     - 0.2 s
   * - SLVT share
     - ``slvt_renamed``
     - 1
     - ``slvt_share: FAIL, 33.79% SLVT (49 of 145 standard cells; ...``
     - 0.2 s
   * - SLVT share
     - ``slvt_cut``
     - 2
     - ``slvt_share: FAIL, cannot read .../cut.def: no COMPONENTS section``
     - 0.2 s
   * - utilization
     - ``utilization_shrunk_core``
     - 1
     - ``utilization: FAIL, 70.21% of the core ...``
     - 0.3 s
   * - utilization
     - ``utilization_cut``
     - 2
     - ``utilization: FAIL, cannot read .../cut.def: no ROW statements or no COMPONENTS section``
     - 0.3 s
   * - clock skew
     - ``skew_late_ss``
     - 1
     - ``clock_skew SS: FAIL, 4 misses (clk_div4 insertion 527.8 ps; clk_div4 skew 299.9 ps; ...``
     - 14.4 s
   * - clock skew
     - ``skew_late_ff``
     - 1
     - ``clock_skew FF: FAIL, 3 misses (clk_div4 skew 149.5 ps; clk_core to clk_div4 skew 155.3 ps; ...``
     - 13.6 s
   * - clock skew
     - ``skew_tight_ss``
     - 1
     - ``clock_skew SS: FAIL, 5 misses (clk_core insertion 209.1 ps; ...``
     - 12.4 s
   * - clock skew
     - ``skew_slow_branch_ss``
     - 1
     - ``clock_skew SS: FAIL, 4 misses (clk_div4 insertion 493.8 ps; ... clk_core to clk_div4 skew 214.4 ps; ...``
     - 13.6 s
   * - clock skew
     - ``skew_slow_branch_ff``
     - 1
     - ``clock_skew FF: FAIL, 3 misses (clk_div4 skew 184.4 ps; clk_core to clk_div4 skew 194.5 ps; ...``
     - 13.2 s
   * - clock skew
     - ``skew_cut_ss``
     - 2
     - ``clock_skew SS: FAIL, the timing run ended with exit status 1 before its last figure ...``
     - 12.9 s
   * - floorplan
     - ``floorplan_moved_macro``
     - 1
     - ``FAIL macro g_tx_bank[1].u_bank.u_macro: top edge 217.510 um is not flush with the core's north edge 219.510 um``
     - 0.2 s
   * - floorplan
     - ``floorplan_crossed_chain``
     - 1
     - ``FAIL scan: chain 0 spans clock trees ['core', 'div2']``
     - 0.1 s
   * - equivalence
     - ``ll_tx_valid`` inverted
     - 1
     - ``equiv: NOT equivalent`` (refuted, exit 1) in 220 s
     - 3 min 42 s

Good inputs
-----------

.. list-table::
   :header-rows: 1

   * - input
     - result
     - time
   * - final netlist, four-state run with the RTL
     - every control output known in cycles 7 to 406, known from cycle 5
     - 8 s
   * - placed netlist, scan shift and four-state run
     - both pass
     - 9 s and 5 s
   * - ``slvt/good.v``, ``utilization/good.def``
     - 3.45% SLVT, 56.17%
     - 0.3 s and 0.4 s
   * - ``clock_skew/good.def`` at SS, at FF, and with ``nominal.spef``
     - all pass
     - 12.7 s, 12.6 s and 11.3 s
   * - ``floorplan/good.def``
     - pass
     - 0.2 s

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - four-state window
     - cycles 16 to 415
     - cycles 7 to 406
   * - a bad case is accepted on
     - its exit status
     - its exit status and its verdict line, with no crash
   * - skew bad cases at FF
     - none
     - late register, slow branch
   * - floorplan bad cases
     - moved macro
     - moved macro, scan chain across two trees
   * - equivalence case that must differ
     - passes on an undecided verdict (240 s, with the stages)
     - passes only on a refutation (220 s, without the stages)
   * - failing cases in ``make signoff``
     - not run
     - run after the own checks

Failed and unchecked
--------------------

``expect_verdict.py`` was seen to fail on a missing DEF, where the floorplan check crashed with exit 1. With a budget of 10 s the equivalence case ended undecided and ``equiv.py`` failed it.
The flow's ``check-floorplan-cases`` target still negates the exit status, so a crash there still passes. The crossed-chain case is not yet in that target.
The equivalence case ran with the command that ``make equiv-cases`` gives, outside make, because that target depends on placement. The proof of the unswapped placed netlist was not repeated.
The failing cases are not in CI, since both sets together take over 3 minutes. ``make signoff`` with the new own checks was not run end to end.
