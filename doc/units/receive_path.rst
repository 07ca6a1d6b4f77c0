Receive buffer manager and gearbox
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive buffer manager (``mtl_bufmgr_rx``) owns the receive pool and its descriptor queue.
It offers free blocks to the unpacker, keeps the descriptors of stored packets in arrival order, reads each packet's payload from the banks and packs it into 128-bit fabric lanes, one lane a core cycle.
The receive gearbox (``mtl_gearbox_rx``) collects four lanes into a 512-bit holding register, which the fabric side captures on a ``clk_div4`` edge into the ``fab_rx_*`` output registers.
The buffer manager runs on ``clk_core`` with ``core_reset``.
The gearbox has a core side on ``clk_core`` and a fabric side on ``clk_div4``.

Receive pool
^^^^^^^^^^^^

The pool is 256 blocks of 64 bytes, and block *b* is address *b* in all four banks.
A 256-bit free map in flops marks every block that is free and not yet offered, and it is all ones after reset.
Each cycle the lowest set bit is moved to a staging register, and from there to a four-entry offer queue.
The first two entries of the queue are the offers ``blk_avail[k]`` and ``blk_id[k]``, and both come straight from registers.
The unpacker takes offer 0 before offer 1, and the queue shows the next offers in the following cycle.
The queue, its count and ``free_blocks_count`` are each prepared for none, one and two takes, and ``blk_take`` only selects among them, because it arrives late in the cycle from the unpacker's stall.

One block a cycle leaves the map.
This is enough because every packet of one block or more takes at least one core cycle on the link, and the queue absorbs the two takes of a cycle in which a packet's blocks come together.
A block returns to the map once its last segment has been read, and a truncated packet's blocks return one a cycle.
``free_blocks_count`` counts the free blocks, offered and staged ones included, and is 256 after reset and whenever the pool is idle.

Descriptor queue
^^^^^^^^^^^^^^^^

The descriptor queue macro is used as a circular queue of 128 entries.
``desc_push`` writes ``desc_data`` at the write pointer in the same cycle (``dq_we``, ``dq_waddr`` and ``dq_wdata`` are wired through), and the entry can be read from the next cycle on, since the macro returns the old word for a read of the word being written.
Entries are read in order into a prefetch queue of four descriptors.
A read is issued when the queue holds an entry and the prefetch queue with the read in flight holds at most two, which sustains one descriptor a cycle.
``desc_room`` is a register and is high when at most 126 entries are pushed and not yet read, so two pushes can follow a sampled ``desc_room``.

A descriptor whose path is NUM_PATHS or more delivers nothing and returns no credit.
The unpacker writes path 6'h3F for a truncated packet, with a length that covers exactly the blocks it took.
Every descriptor frees ceil(length/64) blocks, the blocks of a truncated one without reading them.

Drain pipeline
^^^^^^^^^^^^^^

The plan stage holds one packet at a time and issues one item a cycle.
An item is up to two consecutive segments of the packet (eight dwords), which always lie in different banks and in the same block.
Segment *i* is read from bank (start bank + *i*) mod 4 at the address of block *i*/4.
A packet of *n* payload dwords therefore takes ceil(*n*/8) cycles, and a 0-length packet takes one item with no read.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - plan
     - 0
     - stream position of the item, buffer room check, bank addresses
   * - read
     - 1
     - ``bank_rd_en`` and ``bank_rd_addr`` registers drive the banks, and the unpacker's mux gives them priority
   * - data
     - 2
     - ``bank_rdata`` is captured, selected by bank, and the item's block (if it completes one) returns to the free map
   * - write
     - 3
     - the two segments are rotated by the packet's start dword and written into the lane buffer
   * - lane
     - 4
     - the oldest complete lane is loaded into the lane output register

The lane buffer is a ring of eight lanes with their sideband.
A lane is complete when the stream position written so far has passed its end, and the lane output register takes one complete lane a cycle while ``lane_ready`` allows.
The plan stage issues an item only while the lane that holds the next free dword is at most five lanes ahead of the oldest lane not yet loaded.
An item reaches at most two lanes past that lane, so the ring never overflows.
Eight lanes also cover the five-cycle loop from the load of a lane, through the plan stage, to the load of the data planned in its place, so the lane output does not wait on the banks while the plan stage has items.

Lane packing
^^^^^^^^^^^^

The plan stage keeps the stream position of the next free dword and whether its lane already holds a start.
A packet starts at that position if its lane has no start, and at dword 0 of the next lane otherwise.
After a packet of *n* dwords the position moves on by *n*, and the lane counts as started when the packet ended in its own start lane, a 0-length packet included.
Packets are contiguous in stream order and may span lanes, and every lane starts at most one packet.

A lane that a packet has part-filled is closed only when nothing can follow it: no descriptor is pending in the queue, in flight or in the plan stage, and every earlier lane has been loaded.
The plan stage then moves the position to the next lane, and the unused dwords are sent as they are.
A packet's remaining lanes are always in the ring or in flight when its first lane is loaded, so a packet never waits between two of its own lanes while ``lane_ready`` is high.

Lane interface
^^^^^^^^^^^^^^

A lane transfers in a core cycle with ``lane_valid`` and ``lane_ready`` high.
Both are registers, and ``lane_ready`` does not depend on ``lane_valid``.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``lane_valid``
     - 1
     - a lane is offered
   * - ``lane_data``
     - 128
     - four dwords in stream order, dword 0 in bits 31:0
   * - ``lane_start``
     - 1
     - a packet starts in this lane
   * - ``lane_offset``
     - 2
     - the dword of the start
   * - ``lane_hopid``, ``lane_length``, ``lane_pdf``
     - 11, 9, 4
     - the starting packet's fields, as in the fabric sideband
   * - ``lane_ready``
     - 1
     - the gearbox takes a lane in this cycle

Credit and block release
^^^^^^^^^^^^^^^^^^^^^^^^

A packet's blocks return to the free map from the data stage, one with each item that completes a block, because the data is in flops from then on.
Its credit is returned when the lane that holds its last dword (its start lane for a 0-length packet) has been handed to the gearbox.
A queue of sixteen entries holds the path, the cost (``credit_cost`` of the length) and the end lane of each planned packet.
The oldest entry is released as an ``rfree_valid`` pulse two cycles after the cycle in which its end lane is handed over, or later while earlier returns wait, at most one a cycle and in packet order.
The plan stage starts no packet's last item while the queue holds more than twelve entries.

Gearbox
^^^^^^^

The core side holds four lane slots, the holding register, and a skid of two lanes.
The holding register is written only in the cycles with ``div_phase`` 0, 1 and 2, so it is stable across the ``clk_div4`` edge that ends phase 3.
A lane that arrives in phase 3, or finds no slot, waits in the skid, and the skid's first lane moves to the holding register ahead of any new lane.

The fabric side loads the output registers from the holding register on a ``clk_div4`` edge when its beat has been taken or there is none, and the holding register is ready to send.
The output registers have no logic in front of them and run on a clock gate (``mtl_clock_gate``, test enable ``scan_en``) enabled by that load.
A one-bit register on ``clk_div4`` records the load, and the core side reads it in phase 0 to empty the holding register.
An offered beat is held unchanged until ``fab_rx_valid`` and ``fab_rx_ready`` are both high on a ``clk_div4`` edge.

The holding register is ready to send when it holds four lanes, or when it holds at least one and the packet that covers the last dword of its last lane ends there.
A beat with unused lanes therefore ends between packets, and its unused lanes carry no start.
The gearbox tracks the packet left open by each lane from the lane's start, offset and length.

``lane_ready`` for the next cycle is high when the holding register and the skid will hold at most five lanes together, and for a phase 3 cycle when the skid will hold at most one.
Both rules assume that the beat is not taken, so a lane offered with ``lane_ready`` high always finds room.
With the fabric ready, four lanes arrive in the four cycles before each ``clk_div4`` edge and every beat is full.

Resets
^^^^^^

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_reset``
     - The buffer manager returns to its reset state: every block free, no descriptor queued, no lane offered. The gearbox's core side is emptied and ``lane_ready`` is low.
   * - ``div4_reset``
     - The fabric side drops its beat, and ``fab_rx_valid`` and ``fab_rx_start`` are low.
   * - ``fab_reset_div4``
     - ``fab_rx_valid`` is low. A beat not yet taken stays in the output registers and is offered again after the reset.
   * - ``fab_reset_core``
     - ``lane_ready`` is low, so the buffer manager holds its lanes. The pool, the queue and the credit returns are untouched.

A fabric reset alone loses no complete packet.
The packet that the fabric had begun to take is dropped by the fabric with its own reset, and its remaining lanes follow after the reset with no start, so the fabric ignores them as dwords outside any packet.
Its blocks and its credit are freed as for any packet.
Complete packets in the gearbox, in the lane buffer and in the pool are delivered after the reset.

In simulation ``clk_div4`` rises after the core flops have taken their new values, because a core-domain flop makes it.
No core register that the fabric side reads changes on the edge that ends phase 3, so simulation and hardware take the same beats.

Throughput
^^^^^^^^^^

A 256-byte packet is 64 dwords, exactly 16 lanes, and starts and ends on lane boundaries, so the drain needs 16 cycles a packet against 16.25 on the link.
A 12-byte packet fills one lane with its start, and the drain moves one packet a cycle.
In general a packet that ends in its own start lane costs at most one lane, which the unpacker's limit of one data packet a cycle matches, and any other packet costs no more lanes than its dwords fill, so the drain never needs more lanes than the link takes cycles.

Verification
^^^^^^^^^^^^

The unit testbench (``make unit-bufmgr_rx``) runs both units with four bank models behind a read-priority mux, the descriptor queue model, an unpacker model and a fabric model on a ``clk_div4`` made by a flop on the core clock.
It checks every delivered packet's payload, HopID, length and PDF in order, the packing rule of each start, that an offered beat holds until taken, that ``fab_rx_valid`` is low in reset, that each credit return follows its packet across the lane interface with the right path and cost, that no block is offered while unread segments or an unpushed packet hold it, and that ``free_blocks_count`` returns to 256.
It also checks that a complete lane enters an empty lane register in the next cycle, whether or not ``lane_ready`` is high.
At the lane interface it follows the stream position and the lane of the last start, and checks that every packet starts exactly where the lane packing rule puts it.
The only other start it accepts is dword 0 of the next lane after a part-filled lane, which the plan stage may close between packets.
The runs are a mixed stream of 700 packets of 0 to 256 bytes with 5% truncated and random fabric stalls, seven fabric resets in traffic (one with a 256-byte packet partly delivered), streams of 1,100 packets of 256, of 12 and of 16 bytes with the fabric always ready, and a pass that takes all 256 offered blocks and returns them through truncated descriptors.
The same testbench runs under Verilator, and it passed with 40 seeds of the simulator.

.. list-table::
   :header-rows: 1

   * - stream
     - packets measured
     - cycles a packet
     - limit
   * - 256-byte packets
     - 1,000
     - 16.000
     - 16.25
   * - 12-byte packets
     - 1,000
     - 1.000
     - 1.00
   * - 16-byte packets
     - 1,000
     - 1.000
     - 1.00

``make unit-rx_freelist`` drives the free list alone.
With every other block held it frees each single block and each pair within a group of sixteen, behind five blocks that fill the offer queue so that the pattern waits in the free map, and then 300 random sets.
It checks that exactly the freed blocks are offered back, none while it is held, and that ``free_count`` follows.

A core reset in traffic is not run by the unit testbench and is left to the top-level testbench.

Planted faults
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - testbench
     - fault
     - first failing line
   * - ``bufmgr_rx_tb``
     - ``rtl/mtl_bufmgr_rx.sv``, a packet that ends on the last dword of its start lane also marks the next lane as started, so the next packet starts one lane later
     - none (missed) by the first testbench, and ``packet of 14 bytes starts at lane 43 dword 0, the packing rule places it at lane 42 dword 0`` by the present one
   * - ``rx_freelist_tb``
     - ``rtl/mtl_bufmgr_rx_freelist.sv``, the group search looks at only the lower 15 bits of each group of 16, so the top block of a group is never offered while it is the only free one of the group
     - ``16 blocks never offered``

The faults were planted in scratch copies of the RTL at commit 36c61e9, and each testbench passed on the unmodified RTL.

The first ``bufmgr_rx_tb`` passed with its fault.
Over the whole run 82 of the 3,207 packets drained ended on the last dword of their start lane, and each of them cost the drain one lane more than the packing rule allows.
That testbench accepted a start at dword 0 of any lane, and it measured the rate only on 256-byte and 12-byte packets, which never end that way.

The present testbench has the placement check and the 16-byte stream, and both follow from the rules above.
The packet after one that fills its start lane must start at dword 0 of the next lane, and a 16-byte packet that starts at dword 0 ends in its own start lane, so it costs one lane.
It was run on copies of commit 736da09, whose RTL is that of 36c61e9, with and without the fault.
With the fault ``make unit-bufmgr_rx`` failed and reported 1,176 of 4,308 starts one lane later than the rule, 77 of them before the 16-byte stream, and that stream took 2.000 cycles a packet against the limit of 1.00.
Without the fault the same run passed, with 1.000 cycles a packet on the 16-byte stream.
With 40 seeds of the simulator it failed on the fault every time and passed on the unmodified RTL every time.
