Packer
~~~~~~

The packer (``mtl_packer``) takes granted packets from the transmit buffer manager, reads their descriptors and payload segments, and lays them into one 16-byte slot per core cycle for the logical layer.
A packet is its header, with HEC, followed at once by its payload dwords.
Fill goes only between packets, and credit-grant packets from the scheduler go where fill would otherwise go, or beside data when they are urgent.
The unit runs on ``clk_core`` and is reset by the core reset alone.

Each payload segment is read once, in the plan cycle of the slot in which its first dword lands, and passes through a fixed pipeline to the slot output register.
Packets alternate between two read streams, so a slot can take the end of one packet from one stream and the start of the next from the other.
Each stream rotates its segments by the dword offset at which its packet started, and the merge picks every dword of the slot from one of the two streams, the grant words, or fill.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``pkt_valid``, ``pkt_desc``
     - in
     - 1, 7
     - granted packet, in the cycle after the scheduler's grant
   * - ``pkt_room``
     - out
     - 1
     - registered, high when a grant may follow in the next cycle
   * - ``dq_re``, ``dq_raddr``
     - out
     - 1, 7
     - descriptor read, driven straight from ``pkt_valid`` and ``pkt_desc``
   * - ``dq_rdata``
     - in
     - 64
     - descriptor, valid in the cycle after the read
   * - ``bank_rd_en``, ``bank_rd_addr``
     - out
     - 4, 4 x 8
     - registered, one segment read per bank, served by the buffer manager ahead of its writes, and ``bank_rd_addr`` is valid only with ``bank_rd_en``
   * - ``bank_rdata``
     - in
     - 4 x 128
     - read data, valid in the cycle after the read only
   * - ``free_valid``, ``free_desc``, ``free_path``, ``free_cost``, ``free_nblocks``, ``free_blocks``
     - out
     - 1, 7, 6, 2, 3, 4 x 8
     - registered, one packet whose segments are all read and captured
   * - ``gpkt_valid``, ``gpkt_urgent``, ``gpkt_data``
     - in
     - 1, 1, 96
     - grant packet on offer, header in bits 31:0
   * - ``gpkt_take``
     - out
     - 1
     - the offer is taken in this cycle, combinational from the slot plan
   * - ``ll_tx_data``, ``ll_tx_fill``, ``ll_tx_head``, ``ll_tx_valid``
     - out
     - 128, 4, 4, 1
     - registered, the slot on offer
   * - ``ll_tx_ready``
     - in
     - 1
     - feeds only the slot output and skid registers

Pipeline
^^^^^^^^

The table follows one slot.
Cycle 1 is the plan cycle of the slot, and each row names the registers that load at the end of the cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - loads at the end of the cycle
   * - 0
     - next packet
     - header with HEC, first bank, segment count and the dwords left for each start dword
   * - 1
     - slot plan
     - offset state, ``bank_rd_en`` and ``bank_rd_addr``, the grant words taken, dword sources of the slot
   * - 2
     - bank access
     - stream and bank of each read
   * - 3
     - capture
     - read data, selected by bank, into the holding entry of its stream
   * - 4
     - rotate
     - each stream's current and previous segment, rotated to slot position, with the header inserted, and the grant words
   * - 5
     - merge
     - slot output register, or the skid register while the port stalls

The plan, rotate and merge stages move together while the skid register is empty.
Bank access and capture run on whether or not they move, because the bank output is valid for one cycle only.

Slot plan
^^^^^^^^^

The plan keeps the number of dwords of the packet in progress that still have to be placed, and whether that packet is a grant.
If four or more are left, the slot belongs to that packet and nothing starts.
Otherwise the slot is free from the first dword after them, and the plan decides by these rules, in this order.

#. A grant packet on offer is taken when it is urgent or when no data packet is waiting. It is placed first, at the first free dword.
#. The next data packet starts at the first free dword, or after the grant if the grant started at dword 0. Otherwise it waits for the next slot.
#. A new data packet whose first segment shares a bank with the last segment of the packet before it starts at dword 3 instead, so that its first segment is read one slot later.

At most one data packet and one grant packet start in a slot.
The next packet's dwords left for the following slots, for each of the four start dwords, are registered a cycle ahead from its length, so the loop itself is a 4:1 select and a 5-bit decrement.
Whether the next slot is free is kept in a register of its own, selected from compares on the registered counts, so every decision of the plan starts from a register.
The next packet's bank and segment count after its first read are registered as well, and the late read decision only selects them.

A packet of *w* payload dwords that starts on dword *x* uses dwords *x* to *x* + *w* of the stream, so its payload segments are rotated by (*x* + 1) mod 4.
Its segment *i* lands in the slot that follows the start slot by *i*, or by *i* + 1 when *x* is 3.
The stream takes one segment in each of those slots.

Reads and bank conflicts
^^^^^^^^^^^^^^^^^^^^^^^^

Payload segment *i* of a packet is read from bank (start bank + *i*) mod 4 at the address of block *i*/4.
A header-only packet reads nothing.
Up to two segments are read in a plan cycle, in different banks:

#. the next segment of the packet in progress,
#. the first segment of a packet that starts in the slot with its first payload dword.

The second read is the read-ahead of the next packet.
It comes in the same plan cycle as the last segment of the packet before, which is the only segment that can share a slot with it.
When both segments lie in one bank, the older packet's read is issued, and the rule above moves the new header to dword 3.
The newer packet's first segment is then read one slot later, when no other segment of that slot needs a bank.
A clash therefore costs at most two fill dwords.
It cannot occur when each packet starts in the bank after the last segment of the packet before it, because its first bank then follows that segment's bank.

No segment is read before the plan cycle of its slot, so the latency below holds for every segment and the two spare cycles of the limit are left for timing.

Stalls
^^^^^^

``ll_tx_ready`` is registered into the skid state, and the pipeline moves only while the skid register is empty.
A slot made while the port stalls is held in the skid register, and the slot output register takes it when the slot on offer is taken, so no slot is lost or repeated.
When the pipeline stops, the reads of the two plan cycles before are still on their way from the banks.
Each stream therefore holds three read segments: the one waiting at the rotate stage and the two that arrive after the stop.

Descriptors and room
^^^^^^^^^^^^^^^^^^^^

``dq_re`` and ``dq_raddr`` follow ``pkt_valid`` and ``pkt_desc`` in the same cycle, and the descriptor is written into a six-entry queue in the next cycle, straight from the macro output.
The queue head is registered, and the next-packet register takes its header and sizes from it.

The unit holds at most eight packets, counted from ``pkt_valid`` until the plan starts them: six in the queue, the head and the next packet.
``pkt_room`` is low in cycle *t* + 1 when fewer than four of the eight places are left after the edge at the end of cycle *t*.
A packet's ``pkt_valid`` comes three cycles after the ``pkt_room`` that allowed it, because the scheduler registers the room, picks in the next cycle and registers its grant, and the transmit buffer manager registers the descriptor.
Up to four packets can therefore arrive that the count does not yet hold (those allowed by ``pkt_room`` in cycles *t* - 2 to *t* + 1), so the queue never overflows.
A margin of three, as first built, let the queue overflow during a run of short packets in the top-level testbench.
A packet is held for four cycles from its ``pkt_valid`` to its start, and with one packet a cycle the count stays at four, so ``pkt_room`` stays high.

Free reports
^^^^^^^^^^^^

A packet is done when the plan issues its last read, or when it starts if it reads nothing.
Up to two packets can finish in one plan cycle, the packet in progress and a short one that starts, and they enter a four-entry queue in packet order.
The two entries after the last record are written in every cycle and only the write pointer follows the finishing packets.
With three records waiting the second of these entries holds the oldest record, which is then ready and leaves on the same edge, because at most two records arrived on the edge before.
A record leaves the queue two cycles after its last read was issued, once the read data is in a holding entry, and ``free_valid`` is high in the cycle after that, one record a cycle.
In any run of *n* cycles at most *n* + 1 packets finish, so at most three records wait at once.

Latency
^^^^^^^

Latency is counted in clock edges, from the edge that raises ``bank_rd_en`` for a segment to the edge that loads its first dword into the slot output register, both included.
Edges at which the pipeline stands still are not counted.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1
     - end of the plan cycle, ``bank_rd_en`` rises
   * - 2
     - the bank samples the address
   * - 3
     - the read data is captured in the stream's holding entry
   * - 4
     - the rotated segment is loaded into the stream's current word
   * - 5
     - the merged slot is loaded into the slot output register

The latency is five for every segment, against the specification's limit of seven.

Throughput
^^^^^^^^^^

Data packets follow each other with no fill while the next one is waiting, unless a clash moves a header or an urgent grant goes between them.
A stream of 256-byte packets (65 dwords each) therefore takes 16.25 cycles a packet.
A packet of four dwords or fewer (12 payload bytes or fewer) takes one slot, since only one data packet starts in a slot.

Registers
^^^^^^^^^

The unit has no registers that software can read or write.
Its state is listed below, with the registers that have a reset.

.. list-table::
   :header-rows: 1

   * - state
     - size
     - reset
     - contents
   * - descriptor queue
     - 6 x 71
     - pointers and count
     - raw descriptors with their indices
   * - queue head
     - 71
     - valid
     - the oldest descriptor not yet in the next-packet register
   * - next packet
     - 128
     - valid
     - header with HEC, first bank and the bank after it, segment count and the count after the first read, payload dwords up to three, dwords left for each start dword, blocks, index, path, cost and block count
   * - custody count, ``pkt_room``
     - 4, 1
     - yes
     - packets held, counted from ``pkt_valid``
   * - offset state
     - 7, 1, 1
     - yes
     - dwords left of the packet in progress, whether the slot is free, and whether the packet is a grant
   * - packet in progress
     - 14, 50
     - control fields
     - stream, rotation, next segment and its bank, segments left, and the blocks and fields of its free record
   * - plan pipeline
     - 551
     - control fields
     - stream loads, rotations, header and grant words, dword sources, fill and header marks
   * - bank reads
     - 4, 4 x 8, 12
     - ``bank_rd_en`` and valid bits
     - ``bank_rd_en``, ``bank_rd_addr``, and the stream and bank of each read in the access and capture cycles
   * - stream holding entries
     - 2 x 3 x 128
     - pointers
     - read segments waiting for the rotate stage
   * - stream words
     - 2 x (96 + 128)
     - none
     - previous segment (dwords 0 to 2) and current segment of each stream
   * - grant words
     - 64 + 128
     - none
     - previous grant tail (dwords 0 and 1) and current grant
   * - slot output and skid registers
     - 2 x 136
     - valid, fill marks
     - slot on offer and slot held during a stall
   * - free queue and output
     - 4 x 50, 50
     - pointers, ``free_valid``
     - records of finished packets

Verification
^^^^^^^^^^^^

The unit testbench (``make unit-packer``) drives the packer with the project's bank and descriptor-queue macro models, where a read wins over the testbench's own writes in each bank.
A scheduler model grants only after ``pkt_room`` and reuses blocks and descriptors as soon as they are freed.
The testbench parses the slot stream back into packets and checks every header, HEC and payload dword, the packet order, the grant packets, the fill and header marks, the starts per slot, the hold rule of the port and every free record.
It also checks that each segment is read exactly once, from a block its packet still holds, and that it is captured before its packet is freed.

.. list-table::
   :header-rows: 1

   * - run
     - packets
     - result
   * - 256-byte packets, rotating start banks, no stalls
     - 60
     - 16.25 cycles a packet, no fill between packets
   * - 256-byte packets, random start banks, no stalls
     - 60
     - 16.25 cycles a packet, no fill between packets
   * - 16 to 256 bytes, rotating start banks, no stalls
     - 60
     - no fill between packets
   * - 12-byte packets, rotating start banks, no stalls
     - 120
     - 1.00 cycle a packet
   * - 0 to 12 bytes, random start banks, no stalls
     - 120
     - 1.00 cycle a packet
   * - 0 to 256 bytes, random banks, grants and stalls
     - 1,500
     - all packets and grants intact
   * - 0 to 40 bytes, random banks, grants and stalls
     - 2,500
     - all packets and grants intact
   * - 0 to 24 bytes, grants on offer in most cycles
     - 1,500
     - all packets and grants intact
   * - latency, all runs
     - 
     - at most 5 cycles (``FIGURE packer_latency_cycles``)

The testbench runs in the simulator and in Verilator.
A reset in mid-traffic is not exercised at the unit level, and the top-level testbench covers it.

Planted faults
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - testbench
     - fault
     - first failing line
   * - ``packer_tb``
     - ``rtl/mtl_packer.sv``, the bank clash is left out of the start position, so a new packet whose first segment shares a bank with the last segment before it starts at the first free dword and both segments are read from that bank in one cycle
     - ``packet 443 payload dword 0 is 168e13a9, expected e5525f44``

The fault was planted in a scratch copy of the RTL at commit 36c61e9, and the testbench passed on the unmodified RTL.
