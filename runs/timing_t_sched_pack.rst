Placed timing of the scheduler, the packer and the reset input
===============================================================

The full design was placed five times with ``make place BUILD=build/t_sched_pack FLOW_THREADS=3 SYNTH_THREADS=3``, at the slow corner in mode ``func`` with ideal clocks, placement parasitics, 5% derates and 30 ps of setup uncertainty on ``clk_core``.
Every run took the RTL of all units as it stood in the tree, so the other units' RTL differed between runs.
The baseline run used the scheduler, packer and clock unit as committed, and the runs 1 to 4 used the versions after each step below.
The goal for each unit is a worst placed endpoint slack of +30 ps or more on its own paths.

Baseline
--------

::

   wns max -237.08
   u_scheduler.u_grants.gpkt_data[92]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  928.11 1110.93 -182.83 (VIOLATED)
   u_packer.u_free.queue[58]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  935.43 1102.47 -167.05 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - endpoint group
     - start
     - cells
     - slack (ps)
     - cause
   * - ``u_grants.gpkt_data[95:88]``
     - ``u_grants.cand_group[1]``
     - 19
     - -182.8
     - encoded group select with a fanout of 34 ahead of the check code, which was built as a chain of 14 XOR gates
   * - ``cleared_credit``, ``outstanding``, ``outstanding_total``, ``spent``
     - ``access_addr[10]``
     - 15 to 22
     - -153.5
     - the address decode and the count reset shared one cycle with the counters of every path
   * - ``granted``, ``u_grants.recent_age``
     - ``wants_two[2]``
     - 22
     - -58.7
     - receive arbiter followed by the 8-bit increment, which was mapped with the pick at the head of the carry chain
   * - ``u_tx_arbiter.mask``, ``sched_path``
     - ``u_bufmgr_tx.u_lists.count[14]``
     - 23
     - -31.9
     - ``head2_valid`` from the buffer manager went through the whole transmit arbiter
   * - ``u_free.queue``
     - ``remaining[2]``
     - 18
     - -167.0
     - the late start decision chose and enabled the 50-bit free record on all four entries
   * - ``bank_rd_addr``, ``u_desc.queue_count``
     - ``remaining[2]``, ``remaining[0]``
     - 16, 15
     - -110.8
     - the slot-free compare on ``remaining`` came first in every plan decision, and the read request enabled the address

Changes
-------

The check code of a grant packet is now the parity of a fixed mask of the data bits for each of its eight bits, and the candidate group is also kept one-hot, so the counts are chosen by an AND-OR and the check is a balanced tree.
The packet contents are unchanged.

Register writes are decoded into strobes at the end of the decode stage and land one edge later, in cycle 2 of an access together with the read data.
The path of a request is registered one-hot with the request, and the row reads use it.
Both engines still pause in the cycle in which the write lands and in the next one, and ``reg_ack`` still rises in cycle 3.

In both arbiters the path served last is left out of the request vector.
The mask already starts above that path, so it was served again only when no other path requested, and its own request now only decides the pick when the arbiter finds no other path.
This takes ``head2_valid`` out of the transmit arbiter.

The counters take a pick one edge later, from ``tx_last`` and ``rx_last``.
The eligibility compare of the path granted last subtracts the cost of that grant, which is held in one register.
The want flags, the limit of 128 credits and the credit taken off the sum by a count reset add the receive credit in flight.
The grant-packet logic gets ``rx_last`` as the paths whose count steps at the edge, so it no longer waits for the pick either.
The freed path is registered one-hot, and *O* changes by a single sum of the free and the credit in flight.
``cleared_credit`` has no reset of its own, because it was reached by the core reset after 420 ps of buffering (run 1, -71.0 ps).

In the packer, whether the slot is free is kept in its own register, worked out from compares on the registered counts.
``bank_rd_addr`` loads on every move of the pipeline, because it is used only with ``bank_rd_en``.
The free queue writes the two entries after its last record in every cycle, and only the write pointer follows the finishing packets.
The next packet's bank and segment count after its first read are registered with the next packet (run 2, ``active_left`` -86.2 ps through the late read flag and a 5-bit subtract).

In the clock unit the reset pins are ORed with the terms held in registers in the last gate of each reset (run 1, ``rst_div_n`` to ``core_reset_cross`` -31.5 ps, seven cells).

The packer's and the clock unit's ports behave as before, and so do ``sched_grant``, ``sched_path``, ``reg_ack`` and the offer handshake of the scheduler.
Two things at the scheduler's ports move by one cycle.
The configuration outputs (``path_hopid``, ``path_enable``, ``tx_alloc``, ``tx_enable``, ``rx_enable``) take a register write at the end of cycle 2 of the access instead of cycle 1, which is still before ``reg_ack`` rises.
The counts in ``gpkt_data`` and the urgent offer of a group follow a receive grant one cycle later.
The control port waits for ``reg_ack``, and the buffer managers, the unpacker and the packer use these values in whatever cycle they arrive, so no other unit depends on either cycle.
Inside the scheduler *U*, *G*, *O* and their sum follow a pick one cycle later, which the unit document now states.

Results
-------

.. list-table::
   :header-rows: 1

   * - unit
     - baseline: failing, below +30, worst (ps)
     - run 4: failing, below +30, worst (ps)
   * - ``u_scheduler``
     - 165, 214, -182.8
     - 36, 53, -64.8
   * - ``u_packer``
     - 236, 248, -167.1
     - 0, 1, +2.9
   * - ``u_clkgen``
     - 0, 0, +43.8
     - 0, 0, +105.9

.. list-table::
   :header-rows: 1

   * - endpoint group, worst slack (ps)
     - run 1
     - run 2
     - run 3
     - run 4
   * - ``u_grants.gpkt_data``
     - 123.4
     - 38.9
     - 112.9
     - 176.3
   * - ``outstanding``
     - -75.7
     - -5.0
     - -30.2
     - -8.9
   * - ``spent``
     - 11.5
     - -24.5
     - 304.1
     - 300.4
   * - ``granted``
     - -16.1
     - -1.6
     - 235.1
     - 260.3
   * - ``u_rx_arbiter.mask``
     - 210.7
     - 178.5
     - 54.7
     - -64.8
   * - ``u_tx_arbiter.mask``
     - 148.9
     - 180.7
     - 118.2
     - 40.8
   * - ``u_free.queue``
     - 46.6
     - 8.8
     - 376.7
     - 305.5
   * - ``active_left``
     - 160.9
     - -86.3
     - 81.5
     - 146.0
   * - ``u_free.write_ptr``
     - 112.2
     - 24.6
     - 77.5
     - 2.9
   * - ``u_clkgen.core_reset_cross``
     - -31.5
     - 61.3
     - 27.5
     - 140.6

The same RTL of a unit moved by up to 120 ps between runs (``u_rx_arbiter.mask`` between runs 3 and 4, ``core_reset_cross`` between the baseline and run 1), so a single run does not show a margin.

Remaining misses
----------------

In run 4 the scheduler misses on 36 endpoints:

::

   u_scheduler.u_rx_arbiter.mask[23]$_SDFFE_PP0P_/D ... -64.84 (VIOLATED)
   u_scheduler.rx_last ... -52.14
   u_scheduler.last_cost_two ... -12.7
   u_scheduler.outstanding[151]$_SDFF_PP0_/D ... -8.85 (VIOLATED)

The receive arbiter path starts at ``rx_last`` and passes 17 cells, because the prefix ORs of the arbiter are mapped as chains of AND and OR gates.
``last_cost_two`` follows the transmit pick, and *O* still sums the free and the credit in flight through an 8-bit ripple adder.
The next step is a two-level arbiter over groups of paths with the group requests registered, and a one-hot free cost.
The packer's worst endpoint, ``u_free.write_ptr[0]`` at +2.9 ps, comes through the bank-clash term of the slot plan and is below the +30 ps goal.

Unit tests
----------

``make unit-scheduler``, ``make unit-packer`` and ``make unit-clkgen`` pass in the simulator, and the three benches also pass in Verilator.
The packer figures are unchanged: ``FIGURE packer_latency_cycles 5``, ``FIGURE packer_cycles_per_packet_256 16.25`` and ``FIGURE packer_cycles_per_packet_12 1.00``.
The scheduler bench gained two cases: a path alone with its allocation raised by three, which must get exactly three credits, and a read-back of PATH_ALLOC with unequal halves.
Faults were placed one at a time in a copy of the RTL.
Of 27 in the new RTL, 25 fail the benches.
The two that pass are a count reset that drops the receive credit in flight, because the bench never resets the counts of a path while credit is granted to it, and a divider reset that rises one cycle late, whose cycle the clock bench does not check.
Of 9 similar faults in the committed RTL, the committed benches caught 7, including the same reset pin left out of the divider and block resets.
A swap of the PATH_ALLOC halves passed them and now fails the extended bench, and a write pause of one cycle passes in the committed RTL only.
The committed scheduler passes the extended bench.
Hold, the clock tree and routing were not run.
