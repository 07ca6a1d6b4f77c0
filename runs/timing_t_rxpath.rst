Placed timing of the unpacker and the receive buffer manager
============================================================

The full design (NUM_PATHS 24, LVT library first) was taken through detailed placement with
``make place FLOW_THREADS=3 SYNTH_THREADS=3`` at the slow corner in mode ``func``, with ideal
clocks, placement parasitics, 5% derates and the specification's uncertainty. Each unit must reach
a worst placed endpoint slack of +30 ps on its own paths. Paths were read with ``report_checks``
in the router's shell on the placed database of each run.

The other units' RTL was changing in the same tree while these runs were made, so every run also
placed different RTL for them. Their cells move the receive units around, and a path that crosses
from the write stage to the input queue changed by up to 240 ps between runs with no change to it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - build folder
     - receive RTL
   * - base
     - ``build/t_rxpath``
     - commit 6f0116f
   * - 1
     - ``build/t_rxpath/run1``
     - changes 1 and 2
   * - 2
     - ``build/t_rxpath/run2``
     - changes 1 to 8
   * - 3
     - ``build/t_rxpath/run3``
     - changes 1 to 10
   * - 4
     - ``build/t_rxpath/run4``
     - changes 1 to 11

The receive RTL of each run is kept beside its reports in ``rtl/`` of the build folder.

Changes
-------

1. Path match. In the base run the worst path ran from ``u_front.pass_n_pos[0]`` to
   ``u_store.q_n_match`` at -192.4 ps through 12 cells: a 4:1 select of the data start's header,
   24 compares of 11 bits and the priority of the lowest path, all in the cycle before the write
   stage. The match is now made for every dword of the slot in the decode stage, next to the HEC
   check, and the four results ride through the parse and pass registers. The write stage only
   selects the result of the data start's dword. ``path_enable`` and ``path_hopid`` are read in the
   cycle in which the header's HEC is checked, as the interface specification already states.

2. Write decisions. ``ctx_acc[14]`` (-131.2 ps, 23 cells), ``u_freelist.offer[10]`` (-97.7 ps),
   ``u_freelist.free_count[7]`` (-97.2 ps), the bank queues' ``head_data`` (-34.2 ps) and
   ``table_desc`` (-23.3 ps) all started at ``u_store.q_c_end[1]``. The fill sum, segment writes,
   new blocks and banks of a pass were computed in the write stage itself, and the stall built on
   them fanned out to every enable of the write stage, the parse and input queue, and the offer
   queue. These decisions are now made as the pass is loaded, from the open packet's state as the
   pass will find it, which does not depend on the stall because the stage loads only when empty
   or advancing. The state after each pass is registered with it, so the look-ahead is a 2:1 select.

3. Bank queue full. Run 1 moved the worst path to ``u_bufmgr_rx.bank_rd_en[0]`` to
   ``u_front.queue_data[98]`` at -200.3 ps, through ``wr_full``. A bank queue now counts as full
   while it holds two writes, even in a cycle in which it issues one. The unit testbench's
   throughput figures did not change.

4. Grant check. ``grant_q_word0[2]`` to ``check_remainder[2]`` was a serial chain of 23 XOR cells
   at -60.4 ps. Each remainder bit is now the parity of a fixed set of payload bits, with the sets
   derived at elaboration from the same CRC step.

5. Free-map clear. ``free_map[172]`` to itself (-59.2 ps, 19 cells) decoded the encoded pick
   against all 256 bits. The map is now cleared from a one-hot form of the lowest set bit.

6. Offer queue and counts. The queue, its count and ``free_blocks_count`` are built for none, one
   and two takes from registers, and ``blk_take`` selects among them. ``blk_avail`` comes from
   registers. The port behaviour is unchanged.

7. Descriptor queue room. ``queued`` and ``desc_room`` used two ripple adders in series (run 1,
   ``desc_room`` at -172.3 ps). The next count is now an increment or decrement, and ``desc_room``
   is decided by compares of ``queued`` against 125, 126 and 127.

8. Credit release and lane output. ``handed`` to ``credit_count[3]`` (-49.0 ps) compared
   ``handed`` with all 16 entries. The head entry's lane is now selected first, so one subtractor
   remains. ``out_lane[2]`` to ``lane_data[91]`` (-11.1 ps) now selects the lane with a one-hot
   copy of ``out_lane[2:0]``.

9. Descriptor table head. Run 2 showed ``table_head[1]`` to ``table_count[2]`` at -12.8 ps and to
   ``desc_data`` at -9.3 ps, through a decode of ``table_head`` with a fanout of 68. The entry
   selects now use a one-hot copy of the head pointer.

10. Slot parse. ``d1_head[2]`` to ``s1_parse[72]`` was -44.1 ps (24 cells) in the base run and
    +5.1 ps in run 2. The first header at or after each dword and the next mark after each dword
    depend on the marks alone, so they are now found in the decode stage and registered. Run 2 had
    also shown ``u_freelist.stage_block`` at -0.2 ps, and the pick is now encoded from the one-hot
    form of change 5.

11. Bank queue data. Run 3 showed ``u_store.q_valid`` to ``g_bank[0].u_queue.head_data[127]`` at
    -40.3 ps, because the stall reached the enables of the 128-bit queue registers. The store stage
    now also gives each bank queue the write it offers before the stall is known (``wr_offer``).
    The data registers take it wherever it would land if that place is free, and only the valid
    bits wait for the stall.

Results
-------

Endpoints of each unit, as counted from ``placed_endpoints.rpt``:

.. list-table::
   :header-rows: 1

   * - run
     - unpacker below 0 / below +30 / worst (ps)
     - buffer manager below 0 / below +30 / worst (ps)
     - receive gearbox worst (ps)
     - design WNS (ps)
   * - base
     - 213 / 589 / -192.4
     - 276 / 323 / -97.7
     - +150.1
     - -237.1
   * - 1
     - 471 / 733 / -200.3
     - 300 / 306 / -173.2
     - +190.4
     - -300.3
   * - 2
     - 6 / 63 / -12.8
     - 1 / 15 / -0.2
     - +161.6
     - -153.0
   * - 3
     - 62 / 154 / -40.3
     - 1 / 132 / -26.5
     - +176.5
     - -192.0
   * - 4
     - 131 / 165 / -164.0
     - 34 / 224 / -57.9
     - +208.0
     - -222.5

The endpoints named above, base run against run 4:

.. list-table::
   :header-rows: 1

   * - endpoint
     - base (ps)
     - run 4 (ps)
   * - ``u_unpacker.u_store.q_n_match``
     - -192.4
     - +377.4
   * - ``u_unpacker.u_store.ctx_acc[14]``
     - -131.2
     - +99.7
   * - ``u_bufmgr_rx.u_freelist.offer[10]``
     - -97.7
     - +117.0
   * - ``u_bufmgr_rx.u_freelist.free_count[7]``
     - -97.2
     - +111.0
   * - ``u_unpacker.u_store.check_remainder[2]``
     - -60.4
     - +141.1
   * - ``u_bufmgr_rx.credit_count[3]``
     - -49.0
     - +47.8
   * - ``u_unpacker.g_bank[0].u_queue.head_data[17]``
     - -34.2
     - +156.5
   * - ``u_unpacker.u_store.table_desc[85]``
     - -23.3
     - +115.5
   * - ``u_bufmgr_rx.lane_data[91]``
     - -11.1
     - +174.1
   * - ``u_bufmgr_rx.u_freelist.free_map[172]``
     - -59.2
     - +26.8
   * - ``u_unpacker.u_front.s1_parse[72]``
     - -44.1
     - -1.6
   * - ``u_unpacker.u_front.queue_data[85]``
     - -8.0
     - -132.5

Open paths
----------

Neither unit meets +30 ps in run 4. Three groups remain:

* ``u_store.q_bank_n[1]`` to ``u_front.queue_data[102]`` (-164.0 ps, 19 cells). The stall is now
  formed from registers, but it still passes through the write stage's take, the boundary loop's
  go, the parse and decode loads and the input queue's move before it reaches 137 enables of the
  input queue near the east edge. The same path measured +75.4 ps in run 2. A registered take
  between the boundary loop and the write stage (a second pass register) would remove it, at the
  cost of one pass of storage. It was not tried.

* ``u_freelist.free_map[34]`` to ``stage_block[2]`` (-57.9 ps) and to ``free_map[191]``
  (-47.1 ps). Synthesis built the 16-bit lowest-bit prefixes as chains of OR cells. An explicit
  two-level tree, or a search over the previous cycle's map, was not tried.

* ``u_front.d1_ok[0]`` to ``s1_parse[7]`` (-10.8 ps, 21 cells), the rest of the slot parse.

Checks
------

``make unit-unpacker`` and ``make unit-bufmgr_rx`` pass on the final RTL with the throughput
figures of the unit documents unchanged (16.25, 17.00, 1.75, 1.25, 1.00 and 0.996 cycles a packet
on the unpacker, 16.000 and 1.000 on the drain), and both pass with seeds 1 to 8. ``make lint`` gives no warning. Faults put by
hand into a copy of the changed logic were each caught by the unit testbenches: ``wr_full`` held
low, one remainder bit inverted, the look-ahead of the fill or the bank left out, no second block
taken, the head select held, a wrong path number, a wrong first header, one block never cleared,
a second take counted as one, ``desc_room`` raised at 127, a wrong lane rotation and the
bank-queue guard of change 11 removed. A credit-release compare narrowed from 16 to 15 lanes was
not caught, and that compare was already in the base RTL. The testbenches were not run under
Verilator, and the top-level testbench was not run.
