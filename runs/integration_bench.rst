First runs of the top-level testbench
=====================================

The top-level testbench was run on the whole RTL in the simulator, one run at a time, with the bench of the tree at each point.
Three faults of the RTL showed only there, because each unit testbench had modelled its neighbours as the unit's author read the interface.

Credit returns lost at the clk_div4 edge
----------------------------------------

The divided clocks come from flops on the core clock, so in a zero-delay simulation a clk_div4 flop sees the new value of a core register that changes on the edge they share.
The transmit gearbox loaded its credit-return register from the buffer manager's return set on the edge on which the buffer manager cleared that set, so the fabric received no credit and every transmit run stalled (``traffic did not drain``).
The silicon would have seen the old value and worked.
The gearbox now copies the set and the ready level at the end of phase 2 into registers that hold over the clk_div4 edge, and the unit testbench makes clk_div4 with a flop (commit "Hold the transmit gearbox's core-to-fabric words across the clk_div4 edge").

Packer descriptor queue overflow
--------------------------------

With credit flowing, runs with short packets showed packets out of order on ``ll_tx``:

.. code-block:: text

   ERROR cycle 2106 [transmit bank mix]: ll_tx path 0 packet 266: payload dword 0 is 0x1236473e, expected 0xb23f5d26

A trace of the descriptor pool showed descriptor 7 freed twice after one grant, and a count in the packer showed nine packets held in eight places.
The scheduler registers ``pkt_room``, picks in the next cycle and registers its grant, and the buffer manager registers the descriptor, so a packet arrives three cycles after the room that allowed it.
The packer had allowed for two.
Its margin is now four places, and its unit testbench models the three cycles and fails with the old margin.

Grant refresh late behind data
------------------------------

.. code-block:: text

   ERROR cycle 1073 [tx_cycles_per_packet_256]: grant group 3 changed 909 cycles ago and was not sent for 273 cycles

In a stream of 256-byte packets a grant packet can start only where a data packet ends, about once in 17 cycles, so refreshes that fall due together leave one after another.
The refresh age is now 256 cycles less 18 for each group and a pipeline allowance, 132 cycles at 24 paths.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - workload
     - 6,020 errors
     - pass
   * - sizes
     - 3 errors
     - pass
   * - stalls
     - 477 errors
     - pass
   * - banks
     - 528 errors
     - pass
   * - grants
     - 2 errors
     - pass
   * - fab_reset
     - 2 errors
     - pass

These figures are from the simulator with the bench as it stood then.
The runs resets, hec, axil and realloc then failed on checks of the bench itself, which were corrected in the bench.
With the bench of the commit "Bench: every run passes" the sign-off's bench check passes all eleven runs in Verilator, with the figures below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   figures: bench_tx_cycles_per_packet_256=16.25 bench_rx_cycles_per_packet_256=16.25 bench_tx_cycles_per_packet_short=1 bench_rx_cycles_per_packet_short=1
