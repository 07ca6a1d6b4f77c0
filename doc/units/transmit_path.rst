Transmit gearbox and buffer manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit gearbox (``mtl_gearbox_tx``) registers each 512-bit fabric beat with its lane sideband on ``clk_div4`` and hands it to the core as four 128-bit lanes, one a core cycle.
It also carries the fabric credit returns of the buffer manager to the ``fab_tx_credit_*`` registers.
The transmit buffer manager (``mtl_bufmgr_tx``) maps each packet's HopID to its path, splits the dword-packed lane stream into packets, realigns each payload to its blocks, writes the segments into the four transmit banks and the descriptor into the descriptor queue, and keeps a list of stored packets for every path.
It serves the scheduler's grants, takes back blocks and descriptors from the packer, and decides the fabric credit returns.
The buffer manager runs on ``clk_core`` with ``core_reset`` and ``fab_reset_core``.

Gearbox
^^^^^^^

An accepted beat is loaded into the beat register through a clock gate on ``clk_div4``, with the four lanes' start, offset, HopID, length and PDF beside the data.
The core side copies one lane a cycle from the beat register into a lane FIFO of six entries.
Each FIFO entry loads through its own clock gate, and its input is a 4:1 lane select of the beat register, so the crossing is a register-to-register transfer with no other logic.
``div_phase`` qualifies the capture: in the phase 0 cycle a new beat sets four lanes pending, and lanes are copied in order while the FIFO has room.
The FIFO head, selected by a one-hot read pointer, drives the ``lane_*`` outputs, and a lane is taken when ``lane_valid`` and ``lane_ready`` are both high.

``fab_tx_ready`` is the output of a ``clk_div4`` register, gated low while ``div4_reset`` or ``fab_reset_div4`` is asserted.
The register samples the core state of the phase 3 cycle, which is copied at the end of phase 2 into a register that does not change on the ``clk_div4`` edge.
The divided clocks come from flops on the core clock, so in a zero-delay simulation a ``clk_div4`` flop would otherwise see the new value of a core register that changes on the edge they share, while the silicon sees the old one.
A beat accepted at the next edge overwrites the beat register one fabric cycle later, so every lane that is then in the beat register must have been copied by that edge even if the buffer manager takes nothing.
With *n* entries in the FIFO and *p* lanes of the beat register not yet copied in the phase 3 cycle, ready is raised for the next fabric cycle when

*n* + *p* + 4 *a* <= 6

where *a* is 1 if a beat is accepted at this edge.
At full rate the phase 3 cycle holds one lane in the FIFO and one lane pending, which gives the depth of six.
No beat is ever lost, and a stall of the buffer manager only lowers ``fab_tx_ready``.

The credit returns are copied at the end of phase 2 into core registers that hold them across the ``clk_div4`` edge, and loaded into ``fab_tx_credit_*`` on that edge, so each return is valid for exactly one fabric cycle.
``credit_take`` is high in the phase 2 cycle while the core side is out of reset and ``div4_reset`` is low, and the buffer manager commits exactly the set that is copied at its end.
After a core reset the core side leaves reset up to one ``clk_div4`` period before the fabric side, and the set waits in the buffer manager until then, because a return masked at the port would not be returned again.
A return loaded at the edge on which a fabric reset starts is masked at the port, and the reset returns that credit again.

Lane interface
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - description
   * - ``lane_valid``
     - gearbox to buffer manager
     - 1
     - a lane is offered
   * - ``lane_data``
     - gearbox to buffer manager
     - 128
     - four dwords of the fabric stream
   * - ``lane_start``, ``lane_offset``, ``lane_hopid``, ``lane_length``, ``lane_pdf``
     - gearbox to buffer manager
     - 1, 2, 11, 9, 4
     - the lane's packet start and its fields, as on the fabric port
   * - ``lane_ready``
     - buffer manager to gearbox
     - 1
     - the lane is taken in this cycle
   * - ``credit_valid``, ``credit_hopid``, ``credit_count``
     - buffer manager to gearbox
     - 4, 4 x 11, 4 x 8
     - return set, held until it is taken
   * - ``credit_take``
     - gearbox to buffer manager
     - 1
     - the set is copied toward the fabric registers at the end of this cycle

Packet splitting
^^^^^^^^^^^^^^^^

A lane taken from the gearbox is held in the lane register.
The HopID of a starting packet is compared with every enabled ``path_hopid`` as the lane is taken, so ``path_enable`` is read when the packet's first lane arrives.
The match vector is registered with the lane, and the lowest matching path is encoded behind the register.
A packet without a match is followed through the stream but stores nothing, and ``fab_drop`` is asserted for one cycle.

The splitter keeps one open packet, with its remaining dwords, its dword alignment (the offset of its start) and the previous lane as a carry.
Payload segment *i* is built from the carry and the current lane as dwords *a* to 3 of the earlier lane and 0 to *a*-1 of the later one, where *a* is the alignment, so payload dword 0 is dword 0 of segment 0.
Dwords past the end of the payload are written as zero.
A pass over one lane writes at most two segments, which are consecutive segments of one packet and so go to different banks, and finishes at most one packet.
A lane in which one packet ends and a second one starts and also ends takes two passes, and the lane stays in the lane register for the second.
The streams of interest (256-byte packets and packets of at most 16 bytes) never need a second pass.

The start bank of a packet is the bank after the last segment of the previous stored packet, so consecutive packets start in different banks.
A block is taken from the block pool when segment 4 *k* is written, one block at most a pass.
A pass waits while a bank's write queue is full, while the publish queue is full or while it needs a block and none is offered.
The open packet's registers also hold the setup of its next pass (whether the lane ends it, how many dwords it takes, one or two segments, whether a block is needed and the dword masks of both segments).
The setup is computed for a continued packet and for a starting one from registers alone, and the pass only selects between them.

Bank writes
^^^^^^^^^^^

Each bank has a write queue of two segments.
The free tail entry is loaded whenever the splitter has a segment due for that bank, and a push, which needs the pass, only advances the tail.
``bank_rd_en`` and ``bank_rd_addr`` come from registers in the packer, and a bank with a read in a cycle performs that read.
Otherwise the bank writes the head of its queue.
Up to four segment writes retire in one cycle, one a bank, against the 4/3 a cycle that back-to-back 20-byte packets need.

Descriptors and path lists
^^^^^^^^^^^^^^^^^^^^^^^^^^

A finished packet enters a publish queue of four entries with its descriptor word and, for each bank, the number of writes queued for that bank at that moment.
Each count falls as its bank retires a write.
The head entry is published when all four counts are zero, so every segment of the packet is in the bank before the packet can be granted.
Publishing takes a descriptor index from the descriptor pool and writes the word into the descriptor queue (``dq_we``, ``dq_waddr`` and ``dq_wdata`` are registers).
In the next cycle the index is appended to its path's list.

Every descriptor has a link register holding the next descriptor of its list and whether that one costs two credits.
A link is written in the cycle after its append, which is still before the first fetch that can read it.
Every path keeps its packet count, its first two descriptors with their costs, and its tail.
``head_valid`` is a nonzero count and ``head_cost`` is the cost of the first descriptor.
``head2_valid`` (two or more packets) and ``head2_cost`` give the second descriptor in the same way.
A grant is served on the edge that ends the cycle in which ``sched_grant`` is high: the first descriptor is registered on ``pkt_valid`` and ``pkt_desc``, the second one moves up, and the link of the second one, read in that same cycle, becomes the new second.
All four head outputs are therefore registers, and the scheduler uses the second entry for the path it granted on the last edge, so a path can be granted on every cycle with one link lookup a cycle.
The fetch index is held as two one-hot fields (groups of eight descriptors, and the descriptor in its group), because the link read and the next index form a loop through one register.

Pools
^^^^^

Blocks (256) and descriptors (128) each have a free map in flops.
The lowest free entry is found in two levels, the lowest entry of every group of 16 side by side with the lowest group that has one, and moved into a two-entry prefetch queue, one a cycle.
Freed entries return through the packer's free interface, and the blocks of a packet dropped by a fabric reset return through a second set of four ports.
``free_blocks_count`` counts the free blocks, prefetched ones included.

Fabric credit
^^^^^^^^^^^^^

For every path the buffer manager keeps the outstanding credit *O* (returned to the fabric and not yet freed) and the stored credit *S* (finished packets not yet freed), with their sums.
A finished packet adds its cost to *S* one cycle after it finishes, and a free from the packer takes it from both.
*S* is read only while a fabric reset is asserted, and no packet finishes then, so the delay is never visible.
Each path may receive ``tx_alloc`` minus *O*, provided the sum of *O* over all paths stays at or below 128.
The same rule returns every allocation after reset, withholds freed credit from a path whose allocation has been lowered, and returns a raised allocation at once from credit that no path holds, and otherwise as other paths free credit.

A return set of four slots is built one slot a cycle.
Each cycle one path with credit to return is picked in round-robin order from the paths that are not in the set, and its slot gets the smaller of its returnable credit and what the pool limit leaves after the slots already built.
That remainder (128 less *O* and the set) is kept in a register, together with a flag for every path in the set and the round-robin pointer as a mask of the paths at or above it, and the pick is one-hot.
The returnable credit is registered a cycle behind *O*, so the paths of the set just taken are left out for one cycle.
On ``credit_take`` the set is added to *O* and cleared.

Resets
^^^^^^

``core_reset`` clears the whole unit: pools, lists, credits, queues and the gearbox's core side.
``fab_reset_core`` flushes the gearbox's lane FIFO and the lane register and drops the open packet, whose blocks go back to the pool.
Packets that the splitter has finished stay and are sent.
Lanes still in the gearbox when the fabric reset reaches the core are discarded, so a packet counts as arrived once its last lane has passed the splitter.
While the fabric reset is asserted *O* follows *S*, and no return is built until a cycle after it ends.
Each path then receives its allocation less the credit of its stored packets.

Timing
^^^^^^

The path lookup is a 32-way compare of 11 bits before the lane register.
The splitter's pass depends only on registered flags of the lane and of the open packet, and the segment selects and masks come from registers, so the pass reaches the write queues only as a push enable.
The publish queue builds each entry's write counts from the segments the pass is to write, without the pass itself.
``lane_ready`` is combinational from the splitter's state and the registered room flags, and it ends at the gearbox's read pointer.
The pools' search is a prefix OR of four levels over each group of 16 and over the groups.
The path-list pop is a 32:1 select of the granted path's third entry into the predecoded fetch index, and the link read is a two-level one-hot select.

Unit testbench
^^^^^^^^^^^^^^

``make unit-bufmgr_tx`` runs ``tests/unit/bufmgr_tx_tb.sv`` with both units, a clock-unit stand-in (``clk_div4`` made by a flop on every fourth core edge, as the clock unit makes it, with ``div_phase``), four bank models and the descriptor queue.
The fabric model sends random packets of 0 to 256 bytes on several paths, only with credit, with random gaps and offsets and some packets of unknown or disabled HopIDs.
A packer model reads each granted descriptor and its segments back, checks them against what was sent, and frees them.
Random scheduler gaps and reads on all banks stall the writes.
The testbench checks every returned credit against the allocation and the pool, the allocations after reset, withholding and raising an allocation in traffic, the start bank rotation, each path's head cost, the drop count, and the pool and credit state after each quiet period.
It checks at every descriptor write that each segment of the packet has been written into its bank since the packer model last freed the segment's block, because a packet is published only when its writes have retired.
In one run extra reads take every bank in 80% of cycles and grants follow as fast as the link model takes them, so segment writes wait while their packets are granted and read.
A fabric reset is applied alone while a packet is half sent and other packets are stored.

The sustained runs were measured with the simulator, with the packer model draining one slot a cycle.

.. list-table::
   :header-rows: 1

   * - stream
     - packets
     - core cycles a packet
     - ``fab_tx_ready`` low with a beat offered
   * - 256-byte packets on 8 paths
     - 1,000
     - 16.245
     - 0
   * - 12-byte packets on 30 paths
     - 1,200
     - 1.000
     - 0

The testbench also builds and passes under Verilator with ``--binary --timing``.
Core reset in traffic, scan shift and the gate-level netlist were not simulated here.

Planted faults
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - testbench
     - fault
     - first failing line
   * - ``bufmgr_tx_tb``
     - ``rtl/mtl_bufmgr_tx.sv``, a publish queue entry counts only the writes already queued and not the segments of the pass that finishes its packet, so a packet can be published before its last segments are in the banks
     - none (missed) by the first testbench, and ``234: descriptor 0 written before segment 12 of its packet is in bank 0 block 3`` by the present one

The fault was planted in a scratch copy of the RTL at commit 36c61e9, and the testbench passed on the unmodified RTL.

The first testbench passed with the fault.
In the faulty run 3,590 of 7,981 packets were published before their own last writes, but every such write reached its bank before the packer model read the segment.
The model's extra reads took a bank in at most 30% of cycles, at random, so a write was seldom held for long, and a granted packet was read several cycles after it was published.

The present testbench has the check at the descriptor write and the run with heavy bank contention.
It was run on copies of commit 736da09, whose RTL is that of 36c61e9, with and without the fault.
With the fault ``make unit-bufmgr_tx`` failed, with 1,311 of 8,401 descriptors written before a segment of their packet was in its bank, in each of its eleven runs.
In the contention run the packer model also read 100 packets back with old data, the first as ``path 6 packet of 42 bytes differs from the one sent (42 bytes)``.
Without the fault the same run passed, with 8,371 descriptors checked and 16.246 and 1.000 cycles a packet on the two sustained streams.
With 40 seeds of the simulator it failed on the fault every time and passed on the unmodified RTL every time.
