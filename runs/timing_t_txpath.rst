Transmit path placed timing
===========================

Every figure below comes from ``make place BUILD=build/t_txpath`` with three threads, at the slow
corner in mode ``func``, with ideal clocks and placement parasitics. The first run used the
transmit buffer manager and transmit gearbox of commit 6f0116f. Each later run used the RTL of
the working tree, and the other units in that tree were being edited at the same time, so their
figures and part of the synthesis result moved between runs for reasons outside these two units.
The aim is a worst endpoint slack of +30 ps or better on every register of both units.

Causes and changes
------------------

The worst endpoint of the first run was ``publish_wait[21]`` at -237.1 ps. Its path started at
``s1_offset[0]`` and ran through 21 stages. It went through the packet-fit compare, the segment
count, ``need_block``, ``pass``, the write-queue push and the queue's count adder into the publish
queue::

    u_bufmgr_tx.publish_wait[21]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  937.29 1174.37 -237.08 (VIOLATED)

The same pass logic, with a fanout of more than 1,500 enables, also ended the paths into the write
queues' data (436 endpoints, -151.3 ps) and, through the stored-packet update, the credit counts.
The changes to the splitter are as follows:

* The lane register also holds whether the packet fits the lane, whether it writes a segment and
  the dword mask of that segment.
* The open packet's registers hold the setup of its next pass (end of packet, dwords taken, one or
  two segments, block needed, both dword masks, blocks used). The setup is computed for a continued
  and for a started packet from registers, and the pass selects one of them.
* The segment selects come from registers, so the pass reaches a write queue only as its push
  enable. The free tail entry is loaded whenever a segment is due, and the push only moves the
  tail.
* A publish entry takes its counts from the queue count after retirement plus the segments
  due in this pass, with no dependence on the pass.
* The stored-packet update reaches the credit counts one cycle late, as a one-hot path vector.
  The stored credit is read only under a fabric reset, during which no packet finishes.

In the path lists the link write (896 ``next_desc`` endpoints, -107.0 ps) decoded
``tail[append_path]`` in the same cycle. The link is now written one cycle after its append,
which is still before the first fetch that can read it. The link read (``window``, -134.6 ps)
decoded a binary fetch index with a fanout of 1,024. The index is now held as two one-hot fields,
and the fill of each path is a registered flag. The pools' 256-entry prefix OR (-103.4 ps) became
a search in two levels of 16. In the credit unit the sum of the return slots, the pool room, the
set membership of each path and the round-robin pointer are now registers or masks, and the pick
is one-hot. The HopID lookup registers its match vector and encodes the path behind the register.
The gearbox's lane FIFO uses a one-hot read pointer.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL of these units
     - WNS of the design
     - failing endpoints, design
     - failing endpoints, these units
     - endpoints below +30 ps, these units
   * - first
     - commit 6f0116f
     - -237.1 ps
     - 3,053
     - 2,163
     - 2,461
   * - second
     - registered fit and end flags, lookup, publish counts, stored credit, link write, fetch index, pools, credit unit, gearbox
     - -220.1 ps
     - 1,084
     - 985
     - 1,172
   * - third
     - as second, with registered dword masks, one-hot stored path and the free count split at the take
     - -228.8 ps
     - 1,093
     - 1,035
     - 1,294
   * - fourth
     - as third, with both setups selected by the pass, register-only segment selects and the tail load of due segments
     - -338.9 ps
     - 743
     - 629
     - 930
   * - fifth
     - as fourth, with a registered write flag of the open packet
     - -222.5 ps
     - 553
     - 359
     - 561

The worst endpoint slack of each register group, first run against fifth run, is listed below.
A dash means that the group had no endpoint below +30 ps.

.. list-table::
   :header-rows: 1

   * - register group
     - first run
     - fifth run
   * - ``publish_wait``
     - -237.1 ps
     - \-
   * - ``free_blocks_count``
     - -213.7 ps
     - -215.9 ps
   * - ``u_credit.outstanding``
     - -177.1 ps
     - -222.5 ps
   * - ``u_credit.stored``
     - -165.6 ps
     - -7.5 ps
   * - ``u_credit.credit_hopid``
     - -161.3 ps
     - -14.2 ps
   * - ``g_bank[].u_queue.data``
     - -151.3 ps
     - \-
   * - ``u_lists.window``
     - -134.6 ps
     - -5.4 ps
   * - ``u_lists.next_desc``
     - -107.0 ps
     - \-
   * - ``u_block_pool.ready_index``
     - -103.4 ps
     - -42.4 ps
   * - ``u_block_pool.free_map``
     - +10.1 ps
     - -70.9 ps
   * - ``s1_match``, ``s1_wide``, ``s1_fits``
     - -77.0 ps
     - -116.9 ps
   * - ``u_lists.fetch_high``, ``fetch_low``
     - -90.7 ps (``fetch_index``)
     - -62.4 ps
   * - ``u_credit.room``
     - -130.3 ps (``outstanding_sum``)
     - -55.4 ps
   * - ``u_gearbox_tx.phase3_level``
     - +9.4 ps
     - -71.8 ps

Lines from the endpoint report of the fifth run::

    u_bufmgr_tx.u_credit.outstanding[87]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  928.01 1150.50 -222.49 (VIOLATED)
    u_bufmgr_tx.free_blocks_count[8]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)  925.56 1141.42 -215.87 (VIOLATED)
    u_gearbox_tx.phase3_level[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  937.60 1009.34  -71.75 (VIOLATED)

Remaining misses
----------------

The target is not met. In the fifth run 359 endpoints of the buffer manager and 3 of the
gearbox fail, and 561 are below +30 ps. The worst ``outstanding`` path starts at
``u_clkgen.core_reset`` and runs through ``credit_take`` and the selection of the credit given
into the 8-bit adder (20 stages). The ``free_blocks_count`` path starts at
``u_clkgen.fab_reset_core`` and runs through the abort and the pass into the count adder (17
stages). Both adders were built as ripple chains of full adders. A ``credit_take`` registered one
cycle ahead in the gearbox and a registered abort count are the next changes to try. The lane
register (``s1_match``, ``s1_wide``) still takes the 6:1 FIFO select and the 32-way HopID
compare in one cycle. The block pool's ``free_map`` waits for the take, and that take is the pass
with a fanout of 256.

Checks
------

``make unit-bufmgr_tx`` passes with the same throughput as before (16.244 core cycles a packet
for 256-byte packets and 1.000 for 12-byte packets, with no fabric stall). Every port of both
units was traced each core cycle through the unit testbench, once with the RTL of commit 6f0116f
and once with the RTL of the fifth run. The two traces were equal, with bank write data compared
only while ``bank_we`` is high and bank addresses only while ``bank_ce`` is high. After the fifth
run some signals and comments were renamed, and the trace was equal again. The testbench
failed on a dropped link write, a wrong pool group, a pool room one too high, a stuck gearbox read
pointer, and a dropped packet that was still written. It passed with a publish count that leaves
out the packet's own segments, so that fault is not caught. The testbench was not run under
Verilator, and the fast corner and the shift mode were not timed.
