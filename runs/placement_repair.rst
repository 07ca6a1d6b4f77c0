Placement after the RTL timing changes
======================================

The RTL after the first timing changes of every unit (transmit path, receive path, scheduler and packer, each with its own run record) and NUM_PATHS of 24 was taken through detailed placement twice: once with the stages as they were (``build/eq``), and once with a setup repair added to the placement stage (``build/rt``).
Timing is at SS in mode ``func`` with ideal clocks, placement parasitics, 5% derates, the specification's uncertainty, scan flops and clock gates.

Without repair the worst clk_core endpoints were spread over four units, each a few gates too deep for the period after placement, and synthesis had built the adders of the remaining paths as ripple chains.

.. code-block:: text

   u_bufmgr_tx  557 endpoints  -127.78  u_bufmgr_tx.g_bank[3].u_queue.data[207]
   u_unpacker    57 endpoints  -126.34  u_unpacker.u_store.q_bank_next[1]
   u_bufmgr_rx   35 endpoints   -67.89  u_bufmgr_rx.u_freelist.free_map[191]
   u_scheduler   36 endpoints   -64.84  u_scheduler.u_rx_arbiter.mask[23]

The placement stage now runs ``repair_timing -setup`` after ``repair_design`` with a margin of 20 ps, because the clock tree and routing take some slack back, and legalizes again.
The repair resized 5,416 cells, inserted 2,053 buffers and removed 1,304, and met every endpoint.

.. code-block:: text

   [INFO RSZ-0094] Found 1022 endpoints with setup violations.
   [INFO RSZ-0051] Resized 5416 instances: 5416 up, 0 up match, 0 down, 0 VT
   wns max 0.00
   u_bufmgr_tx.u_block_pool.ready_index[3]$_DFFE_PP_/D  936.99  895.41  41.59 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - without repair (``build/eq``)
     - with repair (``build/rt``)
   * - clk_core worst setup slack
     - -128 ps
     - +41.6 ps
   * - clk_core total negative slack
     - -26.3 ns
     - 0
   * - failing endpoints
     - 686
     - 0
   * - clk_div2, clk_div4 worst setup slack
     - met
     - +369 ps, +382 ps
   * - worst hold slack (port paths, before the tree)
     - -7.4 ps
     - -7.4 ps
   * - cells after synthesis
     - 84,496
     - 84,496
   * - area after synthesis, macros included (standard cells alone)
     - 23,790 um2 (11,992 um2)
     - 23,790 um2 (11,992 um2)
   * - area after placement, macros included
     - 25,691 um2
     - 26,150 um2

The floorplan check passed on the repaired placement (core 188.136 x 244.620 um, utilization 55.93% entering global placement, 16 chains).
The fast corner, the shift mode and hold after a clock tree were not run at this stage.
