Unpacker
~~~~~~~~

``mtl_unpacker`` takes receive slots from the logical layer, finds the packets in them, checks each header, hands credit grants to the scheduler and writes data packets into the receive banks for the receive buffer manager.
It runs on ``clk_core`` with ``core_reset``.
``mtl_unpacker_front`` holds the input queue, the header decode and the boundary loop, ``mtl_unpacker_store`` holds the path match, the realignment, block allocation, descriptors and grants, and four ``mtl_unpacker_bankq`` hold the write queue and port multiplexer of one bank each.

Pipeline
^^^^^^^^

Cycle 0 is the cycle in which a slot is taken with ``ll_rx_valid`` and ``ll_rx_ready`` high.
Each stage holds while the stage after it is full and stalled, so the cycles below are the earliest ones.

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded at the end of the cycle
     - work
   * - 0
     - input queue, two slots
     - slot taken from the port
   * - 1
     - decoded slot
     - HEC and length check of every dword, grant HopID compare, path match of every dword, payload end of each header
   * - 2
     - parsed slot
     - the slot parsed from each of its four dword positions with no packet open
   * - 3
     - pass register
     - boundary loop
   * - 4
     - write stage
     - path of the data start, bank, block and descriptor needs of the pass
   * - 5
     - bank queues, descriptor table, grant queue
     - realignment, block take, segment writes, descriptor fields
   * - 6
     - grant remainder, ``desc_push``
     - write issued at the bank, descriptor chosen for push
   * - 7
     - ``rgrant_valid``, ``grant_error``
     - grant check

A stored packet whose last segment is written at once has its ``desc_push`` in cycle 7 after its last slot is taken, and a grant is reported in cycle 8.
``rx_drop`` is asserted in cycle 6 and ``hec_error`` in cycle 7 or later.

Input queue and ready
^^^^^^^^^^^^^^^^^^^^^

``ll_rx_valid`` and ``ll_rx_data`` feed only registers, and ``ll_rx_ready`` is a register.
It is high in the next cycle when the queue will hold at most one slot at the end of this one, so a slot that arrives in the cycle after a stall always finds room.
A slot offered while ``ll_rx_ready`` is low is not taken.
Every stall of the unit therefore shows at the port as ``ll_rx_ready`` low for the cycles that the stall lasts, with one cycle of delay.

While ``rx_enable`` is low the boundary loop finishes the open packet and starts no new one.
``ll_rx_ready`` is then raised only while a packet is open and every stage before the loop is empty, so no more slots are taken than the packet needs.
Note that up to four slots taken before ``rx_enable`` fell wait in the unit until it rises again.
``ll_rx_ready`` falls one cycle after ``reset`` rises, so a slot taken in that first cycle is discarded.

Boundary tracking
^^^^^^^^^^^^^^^^^

The loop keeps the payload dwords still expected of the open packet (0 to 64) and the dword at which the current slot continues (0 to 3).
Each cycle it makes one pass over the current slot, which covers the rest of the open packet and then at most one data-packet start and one grant-packet start.
A second start of the same kind ends the pass, the slot is held and the next pass begins at that header.
A header carrying HopID 0x7FF counts as a grant start and any other header as a data start, whether or not its HEC is good.
Short packets therefore move at one data packet a cycle, and a slot with two data starts costs one cycle of ``ll_rx_ready``.

The outcome of parsing the slot from each dword position with no packet open is computed a cycle ahead in the parsed-slot register.
The loop only finds where the open packet ends in this slot (its expected end or the first marked dword before it) and selects the parse from that position, which is a compare of a few bits and a 4:1 select of the next count.

.. list-table::
   :header-rows: 1

   * - dword
     - no packet open
     - payload expected
   * - header mark, good HEC and length 0 to 256
     - packet starts
     - open packet ends truncated, packet starts
   * - header mark, failed HEC or length 257 to 511
     - header dropped, dwords skipped up to the next header mark
     - open packet ends truncated, header dropped
   * - fill mark
     - stripped
     - open packet ends truncated, fill stripped
   * - no mark
     - skipped
     - payload of the open packet

A dword with both marks is taken as a header.
Because a failed header leaves no packet open, the unit resynchronises at the next header mark, and under full traffic that is the next packet.

Events
^^^^^^

.. list-table::
   :header-rows: 1

   * - event
     - output
   * - header with a failed HEC or an illegal length
     - one ``hec_error``
   * - truncated packet, data or grant
     - one ``hec_error``
   * - data packet whose HopID matches no enabled path
     - one ``rx_drop``, payload skipped
   * - grant packet of length other than 8, or whose check code fails
     - one ``grant_error``
   * - good grant packet
     - one ``rgrant_valid`` with ``rgrant_group`` (payload dword 1 bits 7:0) and ``rgrant_counts`` (payload dword 0)

An unmatched data packet that is then truncated gives both ``rx_drop`` and ``hec_error``.
A pass can end three packets in error, and ``hec_error`` is a pulse of one cycle, so the errors wait in a counter and leave at one a cycle.
The loop holds while two or more wait, which bounds the counter at seven.
A pass can end two grants, and a grant queue of two entries keeps their order, which it never overflows because a pass starts at most one grant.
The check code is tested as a zero CRC remainder over all eight payload bytes, which equals the check of the seven bytes against the eighth.

Allocation and bank writes
^^^^^^^^^^^^^^^^^^^^^^^^^^

The path match compares the HopID field of every dword of a slot with every enabled ``path_hopid`` entry as the slot is decoded, and the lowest matching path wins.
A data start takes the result of its own dword, so ``path_enable`` and ``path_hopid`` are read in the cycle in which its HEC is checked.
Payload segment *i* of a stored packet goes to bank (*s* + *i*) mod 4 at the address of its block *i*/4.
The start bank *s* is the bank after the last segment written by the unit, so consecutive packets start in rotating banks.
A segment is written when its four dwords have arrived, or at the packet's end with the unused dwords zero.
A block is taken from the buffer manager's offer in the cycle in which segment 0, 4, 8 or 12 is written, so a packet takes one block for each started 64 bytes and a header-only packet takes none.
In a cycle the open packet takes at most one block (offer 0) and a new packet at most one (offer 1 if the open packet takes one, else offer 0).

A pass writes at most three segments (two of the open packet and the first of a new one), always to different banks.
Each bank has a queue of two writes.
A bank serves the buffer manager's read in every cycle with ``bank_rd_en`` high and otherwise the oldest queued write, so up to four writes retire in a cycle.
The write stage stalls, and the stall reaches ``ll_rx_ready``, when an offer that it needs is missing, when a bank queue it writes is full, or when a new data packet finds ``desc_room`` low or the descriptor table full.
A bank queue counts as full while it holds two writes, even in a cycle in which it issues one, so the stall does not wait on ``bank_rd_en``.

The banks, blocks and descriptor entry that a pass needs are decided as the pass is loaded into the write stage, from the open packet's state as the pass will find it.
That state does not depend on the stall, because the write stage is loaded only when it is empty or advancing.
The stall is therefore formed from registers, the offers, the bank queues and ``desc_room``.

Descriptors
^^^^^^^^^^^

Each stored packet takes one of four descriptor-table entries when its header passes the write stage.
Descriptors are pushed in arrival order, at most one a cycle, in the cycle after the last of the packet's queued writes is issued.
The table size bounds the packets between the check of ``desc_room`` and their ``desc_push`` at four.

A stored packet that is truncated writes nothing more.
If it had written segments, its descriptor is pushed with path 63 and its length cut to 16 bytes times the segments written, so that the buffer manager frees exactly its blocks.
If it had written none, it took no block and nothing is pushed.

Measured throughput
^^^^^^^^^^^^^^^^^^^

The unit testbench (``make unit-unpacker``) offers a slot in every cycle, with one bank read a cycle in rotation and the block offer never empty.

.. list-table::
   :header-rows: 1

   * - stream
     - packets
     - slots taken
     - cycles
     - cycles a packet
   * - 256-byte packets
     - 400
     - 6,500
     - 6,500
     - 16.25
   * - 256-byte packets, each with a grant packet
     - 200
     - 3,400
     - 3,400
     - 17.00
   * - 24-byte packets, two paths alternating
     - 1,000
     - 1,750
     - 1,750
     - 1.75
   * - 16-byte packets
     - 800
     - 1,000
     - 1,000
     - 1.25
   * - 12-byte packets
     - 1,000
     - 1,000
     - 1,000
     - 1.00
   * - 4-byte packets, two starts a slot
     - 1,000
     - 500
     - 996
     - 1.00

``ll_rx_ready`` stayed high through every stream of 12 bytes or more.
The random runs of the same testbench, with random read traffic, gaps in the offers and a pool held to 12 blocks, check every descriptor, bank word, grant and event but do not measure rate.
One of them withholds ``desc_room`` four times for 300 cycles and fails if a descriptor is pushed after it has been low for 64 cycles, which is longer than the four table entries can take to finish.

Planted faults
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - testbench
     - fault
     - first failing line
   * - ``unpacker_tb``
     - ``rtl/mtl_unpacker_store.sv``, ``desc_room`` is left out of the table stall, so descriptors are pushed while ``desc_room`` is low
     - ``descriptor pushed after desc_room was low for 74 cycles``

The fault was planted in a scratch copy of the RTL at commit 36c61e9, and the testbench passed on the unmodified RTL.
