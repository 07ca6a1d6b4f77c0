Packer
~~~~~~

The packer (``mtl_packer``) takes granted packets from the transmit buffer manager, reads their descriptors and payload segments, and lays them into one 16-byte slot per core cycle for the logical layer.
A packet is its header, with HEC, followed at once by its payload dwords.
Fill goes only between packets, and credit-grant packets from the scheduler go where fill would otherwise go, or beside data when they are urgent.
The unit runs on ``clk_core`` and is reset by the core reset alone.

Packets follow each other in the slot stream with no gap: a packet starts in the dword after the one before, so a slot can end one packet, hold short ones and start another.
The unit keeps a window of the next packets' descriptors, and for each slot it plans where every dword comes from: the dwords left over from the slot before, the next segment of the packet in progress, a grant packet, and the headers and first segments of as many new packets as start in the slot.
Each payload segment is read once, in the plan cycle of the slot in which its first dword lands, or one slot early for the first segment of the next packet when its bank may clash.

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
     - registered, one packet whose segments are all read and captured, in packet order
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
     - descriptor
     - window entry: header with HEC, first bank and block, size of the first write, segment count, dwords of the last segment and the free record
   * - 1
     - slot plan
     - ``bank_rd_en`` and ``bank_rd_addr``, the packet in progress, the leftover count, and the source of each of eight dwords with the headers placed
   * - 2
     - bank access
     - bank of each read and whether it was an early read
   * - 3
     - capture
     - read data into the capture queue of its bank, or into the early queue
   * - 4
     - slot assembly
     - slot output register (or the skid register while the port stalls) from dwords 0 to 3, and the leftover register from dwords 4 to 7

The plan and the slot pipeline move together while the skid register is empty.
Bank access and capture run on whether or not they move, because the bank output is valid for one cycle only.

Slot plan
^^^^^^^^^

The plan builds up to eight dwords for each slot, in this order, and stops adding packets once four are placed.

#. The dwords left over from the slot before, at most four. With four left over the slot is theirs, and nothing else is added.
#. The next segment of the packet in progress: four dwords, or the dwords of its last segment.
#. A grant packet on offer, when it is urgent or when the next data packet cannot start. It is never placed ahead of a packet whose first segment was read early.
#. The next packets from the window, each as its header and up to four payload dwords of its first segment, while fewer than four dwords are placed, the packet before was not one that goes on past its first segment, and its first bank is free in this cycle or its first segment was read early.

New packets are taken only in a slot that the packet in progress leaves, that is when it has no segment left to read or reads its last one.
A packet that goes on becomes the packet in progress, and its later segments are read one a slot, from the bank after the one before.
Dwords beyond the fourth are kept in the leftover register for the next slot, so at most four are left over.
Up to four new packets start in a slot (header-only packets), and every slot carries four packet dwords while packets wait.

Each dword's source is registered as a 5-bit code (leftover dword, header or grant word, dword of a bank's read, dword of the early read), and the slot assembly selects each of the eight dwords by its code.
The window is read through a one-hot select of its oldest entry, and each bank's address is the block of the packet in progress or of the first packet in view that reads that bank, so neither waits for the plan's decisions.

Reads and bank conflicts
^^^^^^^^^^^^^^^^^^^^^^^^

Payload segment *i* of a packet is read from bank (start bank + *i*) mod 4 at the address of block *i*/4.
A header-only packet reads nothing.
In a plan cycle the packet in progress reads at most one segment and each new packet its first, all in different banks.
A new packet whose first bank is taken waits for the next slot, and the dwords before it are still placed.

The first segment of the next packet can clash with the last segment of the packet in progress, which lies in the bank before.
So when the packet in progress reads its last segment in the next slot and that slot has room for a new packet, the next packet's first segment is read in this cycle if its bank is free, and the data waits in the early queue.
Consecutive segments lie in consecutive banks, so one of the two cycles always has the bank free, and packets of 13 bytes or more follow each other with no fill.
No early read is made while an urgent grant waits, so a grant is held back by one slot at most.

Stalls
^^^^^^

``ll_tx_ready`` is registered into the skid state, and the pipeline moves only while the skid register is empty.
A slot made while the port stalls is held in the skid register, and the slot output register takes it when the slot on offer is taken, so no slot is lost or repeated.
When the pipeline stops, the reads of the plan cycles before are still on their way from the banks.
Each capture queue therefore holds three segments, one for each slot between the plan and the assembly.

Descriptors and room
^^^^^^^^^^^^^^^^^^^^

``dq_re`` and ``dq_raddr`` follow ``pkt_valid`` and ``pkt_desc`` in the same cycle, and in the next cycle the descriptor is turned into a window entry straight from the macro output.
The window holds twelve entries.
They are taken by the plan in order and freed in order after the last read of their packet, late enough that the read data is captured before the blocks can be written again.
The packet in progress holds its entry until its last read.

The unit holds at most twelve packets, counted from ``pkt_valid`` until they are freed.
``pkt_room`` is low in cycle *t* + 1 when fewer than four of the twelve places are left after the edge at the end of cycle *t*.
A packet's ``pkt_valid`` comes three cycles after the ``pkt_room`` that allowed it, because the scheduler registers the room, picks in the next cycle and registers its grant, and the transmit buffer manager registers the descriptor.
Up to four packets can therefore arrive that the count does not yet hold (those allowed by ``pkt_room`` in cycles *t* - 2 to *t* + 1), so the window never overflows.
A short packet is held about five cycles from its ``pkt_valid`` to its free, so at one packet a cycle the count stays near five and ``pkt_room`` stays high.

Free reports
^^^^^^^^^^^^

The oldest taken entry of the window is freed in the second cycle after the plan cycle of its packet's last read, or later while older entries wait, one entry a cycle, and ``free_valid`` is high in the cycle after that.
Free reports therefore come in packet order, at most one a cycle.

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
     - the read data is captured in its queue
   * - 4
     - the slot is loaded into the slot output register

A segment whose first dword is left over for the next slot takes one edge more, and an early read one more again, so the latency is at most six, against the specification's limit of seven.

Throughput
^^^^^^^^^^

Every slot carries four packet dwords while a packet is ready, so a stream of 256-byte packets (65 dwords each) takes 16.25 cycles a packet and one of 16-byte packets (five dwords) 1.25 cycles.
The scheduler grants at most one packet a cycle, so short packets go at one a cycle, and fill goes into a slot only when the window holds no packet that can start in it.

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
   * - descriptor window
     - 12 x 96
     - pointers and counts
     - header with HEC, first bank, blocks, size of the first write, segment count, dwords of the last segment, index, path, cost and block count
   * - custody count, ``pkt_room``
     - 5, 1
     - yes
     - packets held, counted from ``pkt_valid``
   * - plan state
     - 3, 1
     - yes
     - leftover count, and whether the next packet's first segment was read early
   * - packet in progress
     - 4, 5, 4, 2, 3
     - segments left
     - window entry, segments left, next segment and its bank, dwords of the last segment
   * - plan pipeline
     - 3 x (40 + 128 + 4 + 4 + 4 + 1)
     - control fields
     - dword sources, headers and grant words with their header marks, dwords placed, banks and early queue used
   * - bank reads
     - 4, 4 x 8, 12
     - ``bank_rd_en`` and valid bits
     - ``bank_rd_en``, ``bank_rd_addr``, and the early flag of each read in the access and capture cycles
   * - capture queues
     - 5 x 3 x 128
     - pointers
     - read segments of each bank and of early reads, waiting for the slot assembly
   * - leftover register
     - 4 x 33
     - none
     - dwords 4 to 7 of the last slot with their header marks
   * - slot output and skid registers
     - 2 x 136
     - valid, fill marks
     - slot on offer and slot held during a stall
   * - free output
     - 50
     - ``free_valid``
     - record of the freed packet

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
