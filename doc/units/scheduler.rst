Scheduler
~~~~~~~~~

``mtl_scheduler`` keeps the link credit of both directions, grants whole packets to the packer in round robin, makes the credit-grant packets and holds the registers.
It runs on ``clk_core`` with ``core_reset``.
Its submodules are ``mtl_scheduler_arbiter``, a round-robin pick over a request vector, and ``mtl_scheduler_grants``, which offers grant packets to the packer.

Transmit credit
^^^^^^^^^^^^^^^

Each path has its spent count *U* and its last received count *G*, both 8 bits and modulo 256.
A received grant of group *g* (``rgrant_valid``) overwrites *G* of paths 4\ *g* to 4\ *g* + 3 on the next edge, and counts of paths at or above NUM_PATHS are ignored.

The grant takes two cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - per path, *G* - *U* is compared with the head cost and registered as ``eligible``, together with two flags that say whether one more packet of cost 1 or 2 would still fit after this one
   * - 1
     - the pick: the round-robin arbiter chooses one path among the eligible ones when ``pkt_room`` was high in cycle 0, and the registered outputs ``sched_grant`` and ``sched_path`` load on the edge that ends the cycle, together with the path and cost of the grant
   * - 2
     - *U* of the granted path grows by the cost of the grant

A path is eligible when ``head_valid``, its enable bit and CTRL bit 0 are set and (*G* - *U*) mod 256 is at least ``head_cost``.
One path can be granted in consecutive cycles, so the path granted on the last edge bypasses its stale ``eligible`` bit.
The transmit buffer manager pops a granted path on the edge that ends the cycle in which ``sched_grant`` is high, so in that cycle the packet after the granted one is its second entry (``head2_valid``, ``head2_cost``).
For the path granted last the pick uses that second entry with the fit flags registered in cycle 0, which already allow for the cost just granted, and the eligibility register uses it too.
Because *U* takes the cost one edge after the pick, the eligibility compare of the path granted last subtracts the cost of that grant as well.
Apart from that, a head changes only when ``head_valid`` rises.

The arbiter keeps a mask of the requesters above the last one served, takes the lowest masked request, and the lowest request of all when no masked one is left.
Both searches are log-depth prefix ORs, and the mask for the next cycle falls out of the same prefix.
The path granted last is therefore served again only when no other path requests.
It is left out of the arbiter, and its own request, which needs ``head2_valid`` of the same cycle, only decides whether it is granted when the arbiter finds no other path.
With every path eligible the grants rotate through the paths in order, and a path alone with credit is granted once a cycle.

Receive credit
^^^^^^^^^^^^^^

Each path has its own granted count *G* (8 bits, modulo 256) and its outstanding count *O*, and a register holds the sum of *O* over all paths.
A free from the receive buffer manager is registered, and lowers *O* of its path and the sum one edge later.

The grant engine gives one credit a cycle.
Per path, ``O < rx_alloc`` and ``O + 1 < rx_alloc`` are registered, and the second is used for the path that was served on the last edge, for the same reason as on the transmit side.
A second round-robin arbiter picks one path among those below their allocation while the sum is below 128, and *G* and *O* of that path and the sum grow by one on the edge after the pick.
Until then the credit in flight is added in the want flags of its path, in the limit of 128 and in the credit that a count reset takes off the sum.
A lower allocation is therefore met by withholding freed credit, a higher one at once from credit that no path holds and otherwise as other paths free credit, and the sum never exceeds the pool.
One credit a cycle matches the fastest rate at which the link can free credit (one short packet a cycle).
After reset the engine grants every path its allocation, 128 credits in 128 cycles at the reset allocations.

Grant packets
^^^^^^^^^^^^^

A group is dirty when any of its four counts has stepped since its last urgent offer was loaded.
Each group has a recent age and a send age, and both count only cycles with ``ll_tx_ready`` high, because no grant packet can leave in the others.
A group is recent for at least 4,096 and at most 4,352 such cycles after its last step, counted in ticks of 256.

The groups are kept in the order in which they were last taken, in a register of one bit for each pair.
A group that steps while not recent also moves to the newest place and its send age restarts, because its resends count from its first grant packet; groups that move at the same edge are ordered by index.
A recent group that is not in the offer register waits for its resend.
Behind 256-byte packets a grant packet can start only between two data packets, one start in every 17 cycles, so a waiting group with *r* - 1 older waiting groups is taken within 17 x (*r* + 1) cycles, the offer register's packet included.
It is due once its send age reaches 256 - 8 - 17 x (*r* + 1): 214 for the oldest, 27 for the twelfth at 48 paths, and the 8 cycles are left to the pipeline and the packer.
While any group is due, the oldest waiting group is asked for.
A group is due exactly when, for some *k*, *k* waiting groups have reached the age for rank *k*, so the unit counts groups at each of those ages and needs no ranks.
Behind short packets with still counts the resends thus spread one start apart and each group goes about once in 214 cycles, while behind 256-byte packets the twelfth group can still wait for every other one.

Every cycle a candidate is registered: the oldest of the dirty groups and the group asked for, offered urgent, where a group in the offer register that is dirty again counts as the newest; or else the next group of a free-running rotation, offered non-urgent.
The offer register (``gpkt_valid``, ``gpkt_urgent`` and ``gpkt_data``) loads the candidate when it is empty, when its packet is taken, or when it holds a non-urgent packet.
The counts are read and the check code is computed as the candidate is loaded.
An urgent offer is held until the packer takes it, and a non-urgent one can change in any cycle, so the packer must use the data of the cycle in which it raises ``gpkt_take``.
``gpkt_valid`` is high in every cycle from the second after reset.

.. list-table::
   :header-rows: 1

   * - bits of ``gpkt_data``
     - contents
   * - 31:0
     - header, PDF 0, HopID 0x7FF, length 8
   * - 63:32
     - counts of paths 4\ *g* to 4\ *g* + 3, path 4\ *g* in bits 7:0, zero for paths at or above NUM_PATHS
   * - 71:64
     - group *g*
   * - 87:72
     - zero
   * - 95:88
     - check code over bits 87:32

Registers
^^^^^^^^^

The control port makes one request at a time with a four-phase handshake.
It raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the scheduler raises ``reg_ack`` with ``reg_rdata`` and ``reg_decerr`` stable, the control port drops ``reg_req``, and the scheduler drops ``reg_ack``.
The control port raises a new request only while ``reg_ack`` is low.
The scheduler takes a request only after it has seen ``reg_req`` low once since its own reset, so a request left open across a core reset is never served.
Both clocks are synchronous, and the handshake is timed as ordinary paths.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - ``reg_req`` seen, request registered
   * - 1
     - address decode, write strobes and path row of PATH_CFG, PATH_ALLOC and PATH_LINK registered
   * - 2
     - write to the register, read data and DECERR registered
   * - 3
     - ``reg_ack`` high

Bits 1:0 of the address are ignored.
Writes to ID, PARAM, POOL and PATH_LINK are answered OKAY and change nothing.
A write to HEC_ERRORS, GRANT_ERRORS or DROPS clears the counter, and an event in the same cycle is counted after the clear.
The counters stop at 0xFFFF.

Both engines pause in the cycle in which a write lands and in the next one, so no pick uses an enable, an allocation or a count from before the write.
A count reset (PATH_CFG bit 17) clears *U*, both *G* and *O* of its path on the same edge as the write, ignores a free of that path in that cycle, and takes the cleared *O* off the sum one cycle later.

Control port
^^^^^^^^^^^^

``mtl_axil_slave`` runs on ``clk_div2`` with ``axil_reset`` and serves one access at a time.
Write address, write data and read address each have a holding register, and each ready is high while the slave is idle and its holding register is empty, so the readies depend on no input.
A write goes ahead once both of its halves are held, and a read goes ahead only while neither half of a write is held, so a read and a write that arrive together are served write first.
The slave then opens a register request, or answers SLVERR without one while ``core_in_reset`` is high.
It also answers SLVERR and withdraws the request if ``core_in_reset`` rises while it waits for ``reg_ack``.
The response is DECERR when ``reg_decerr`` is set and OKAY otherwise, and it is held until taken.
``axil_reset`` clears the holding registers, the request and any response, so an access in progress gets no answer, and the next request waits until ``reg_ack`` has fallen.
A write that reached the scheduler before the reset may still take effect.
``axil_wstrb`` is not used.

``make unit-axil`` runs ``axil_tb``, in which the slave drives the scheduler's registers.
It covers reads and writes with address and data in either order and with stalled responses, a read arriving with a whole or a half write, DECERR, SLVERR with no request in core reset, a core reset while a read waits, a control-port reset in the middle of a write followed by a read offered in the first cycle after it, and 40 random write and read-back pairs.

Verification
^^^^^^^^^^^^

``make unit-scheduler`` runs ``scheduler_tb`` with 32 paths.
A model of the transmit buffer manager pops a head in the cycle of its grant, and a model of the packer takes every urgent offer at once and non-urgent ones at random.
Every grant is checked against the model's credit, enable, head and room, every step of a granted count against the allocation, every cycle the sum of *O* against 128, and every grant packet for its header, reserved bits, check code and counts.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - costs 1, 2, 2 on five credits, then two more credits
     - three grants in consecutive cycles, none on the sixth credit, then the last two
   * - two packets of cost 2 on three credits
     - one grant
   * - one path with 120 packets of cost 1
     - 120 grants in 120 consecutive cycles
   * - every path eligible, 960 cycles
     - 958 grants, in strict rotation, 29 or 30 a path
   * - one path frees two credits
     - exactly two credits granted back
   * - one path alone with its allocation raised by three and room in the pool
     - exactly three credits granted, in consecutive cycles
   * - random traffic, credit, enables and allocations (up to 128 a path), 30 rounds
     - about 3,200 grants, peak of 128 credits outstanding, every invariant held
   * - count reset
     - PATH_LINK reads 0, PATH_CFG bit 17 reads 0
   * - 5,200 quiet cycles with no fill taken
     - longest gap between grant packets of a recent group 200 cycles, no urgent offer after the recent time
   * - nothing pending, every non-urgent offer taken
     - groups taken in rotation
   * - registers
     - reset values, read-back of PATH_CFG, PATH_ALLOC with unequal halves and CTRL, DECERR at five unmapped addresses, counters, clear and saturation

``make unit-grant_rotation`` drives the grant engine alone with 24 paths.
While groups 0 and 1 step in every cycle and every offer is taken, and then under random steps and takes, every pending group must be sent within eight urgent grant packets, one for each group and two in the pipeline.
Over seeds 1 to 10 the longest wait was four packets in the first part and six in the second.

``make unit-grant_refresh`` drives two grant engines, at 24 and at 48 paths, with a packer model that takes urgent offers at once (short packets) or only at a start that comes in every 17th cycle with ``ll_tx_ready`` high (256-byte packets), and never a non-urgent one.
After a step of every count behind short packets it counts the resends over 2,500 still cycles, at most one a group in 200 cycles, since the oldest group is due only at 214; then it drives steps of every count behind long packets, short and long packets in turn, and random steps under stalls.
A changed group must be taken again within 250 cycles with ``ll_tx_ready`` high while its last change is less than 3,796 such cycles old: the interface's 256 less the unit's 8, plus the cycle that registers the candidate and the cycle that loads it.
Over seeds 1 to 12 the longest gap was 249 cycles at 48 paths and 249 at 24, and the resends came once in 214 cycles a group at 24 paths and 217 at 48.

A trial synthesis of the scheduler alone at the slow corner, made while the unit was written and not kept as a run record, gave about 14,000 cells, 2,622 of them flops, and met 1.0 GHz by an estimate without layout, with the path from ``head_valid`` through the pick to *U* among the longest.
The testbench was run with 32 paths only.

Planted faults
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - testbench
     - fault
     - first failing line
   * - ``scheduler_tb``
     - ``rtl/mtl_scheduler.sv``, the pool limit of the receive grant engine allows a grant while the sum of *O* and the credit in flight is 128, not only below it
     - ``cycle 65926: 129 credits outstanding``
   * - ``grant_rotation_tb``
     - ``rtl/mtl_scheduler_grants.sv``, a group taken keeps its place in the order, so a group that steps again is picked again ahead of the others
     - ``group 3 pending for 9 urgent grant packets``
   * - ``grant_refresh_tb``
     - ``rtl/mtl_scheduler_grants.sv``, the due age leaves out the offer in flight, 256 - 8 - 17 x *r*
     - ``group 2 changed 2043 ready cycles before its last grant packet and was not sent again for 251`` (48 paths)
   * - ``grant_refresh_tb``
     - ``rtl/mtl_scheduler_grants.sv``, every rank is given the due age of the lowest
     - ``114 resends in 2,500 cycles behind short packets, more than one a group in 200 cycles`` (24 paths; 999 at 48)
   * - ``grant_refresh_tb``
     - ``rtl/mtl_scheduler_grants.sv``, a group in the offer register that is dirty again keeps its place in the order
     - ``group 8 changed 82 ready cycles before its last grant packet and was not sent again for 251`` (48 paths)
   * - ``grant_refresh_tb``
     - ``rtl/mtl_scheduler_grants.sv``, every waiting group counts as the oldest, so in the cycle that loads a resend the next one is asked for too (a mutant that survived the top-level runs)
     - ``76 resends in 2,500 cycles behind short packets, more than one a group in 200 cycles`` (24 paths; 160 at 48)
   * - ``axil_tb``
     - ``rtl/mtl_axil_slave.sv``, a read starts without waiting for a held write half, so a read that arrives with a whole write starts beside it and is never answered
     - ``watchdog: axil_tb did not finish``

The faults of ``scheduler_tb`` and ``axil_tb`` were planted in scratch copies of the RTL at commit 36c61e9, and those of ``grant_rotation_tb`` and ``grant_refresh_tb`` at commit 37f6294; each testbench passed on the unmodified RTL.
The last fault of ``grant_refresh_tb`` gave gaps of 255 cycles, within the interface's 256, which is why that bench holds the unit to its own 250.
