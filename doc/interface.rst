Moonstone-TL interface
======================

Moonstone-TL connects one USB4 logical layer (east edge) to the router's switch fabric (west edge).
Every port, format and register that a user or a testbench can see is defined here.
Times are in core cycles (1.0 ns) unless a clock is named.

Clocks and phase
----------------

The block receives ``clk_core`` and makes ``clk_div2`` and ``clk_div4`` itself.
Both divided clocks rise on ``clk_core`` rising edges.
The integrator's fabric and control-port logic run on clocks of the same frequency and phase, which it derives from ``div_phase``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     - 
     - 1.0 GHz core clock
   * - ``rst_div_n``
     - in
     - 1
     - clk_core
     - divider reset, active low, synchronous
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - core reset, active low, synchronous
   * - ``div_phase``
     - out
     - 2
     - clk_core
     - 0 in the core cycle that begins with a ``clk_div4`` rising edge, then 1, 2 and 3

``clk_div2`` rises at the start of the cycles with ``div_phase`` 0 and 2.
``clk_div4`` rises at the start of the cycles with ``div_phase`` 0.
A fabric-side or control-side model in a testbench therefore clocks itself on the ``clk_core`` edges that end a cycle with ``div_phase`` 3 (fabric) or with ``div_phase`` 1 or 3 (control port).

Logical-layer ports
-------------------

Both directions move one 16-byte slot per transfer.
A transfer happens on a ``clk_core`` rising edge with valid and ready high.
Dword *i* of a slot is ``data[32*i+31:32*i]``, and dword 0 is first in stream order.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``ll_tx_data``
     - out
     - 128
     - transmit slot
   * - ``ll_tx_fill``
     - out
     - 4
     - bit *i* high: dword *i* is fill and its data is zero
   * - ``ll_tx_head``
     - out
     - 4
     - bit *i* high: dword *i* is a packet header
   * - ``ll_tx_valid``
     - out
     - 1
     - a slot is offered
   * - ``ll_tx_ready``
     - in
     - 1
     - the logical layer takes the slot
   * - ``ll_rx_data``
     - in
     - 128
     - receive slot
   * - ``ll_rx_fill``
     - in
     - 4
     - fill marks, as for transmit
   * - ``ll_rx_head``
     - in
     - 4
     - header marks, as for transmit
   * - ``ll_rx_valid``
     - in
     - 1
     - a slot is offered
   * - ``ll_rx_ready``
     - out
     - 1
     - the block takes the slot

``ll_tx_valid`` is high in every cycle from the end of reset until the next reset, because fill is sent whenever no packet is ready.
An offered slot is held unchanged while ``ll_tx_ready`` is low.
``ll_tx_ready`` may change in any cycle, and no slot is lost or repeated.

``ll_rx_ready`` is a register output.
It is low in reset.
It is low for one cycle for each start in a slot beyond the first data start and the first grant start (a header counts by its HopID, whether or not its HEC is good), for one cycle for each packet cut short, and while header errors arrive faster than one a cycle.
A drop for a start or a packet cut short falls in the fourth cycle after the slot that causes it is taken, and a drop for header errors, which are counted after the boundary loop, in the seventh; either comes later by one cycle for each cycle that earlier slots still cost.
``ll_rx_valid`` and ``ll_rx_ready`` feed only registers.

Framing
~~~~~~~

Every dword of the slot stream is a header, a payload dword or fill.
A dword never has both marks.
A packet is its header followed at once by its payload dwords, with no fill or other packet between them.
One slot may end one packet, hold whole packets and start another.
Any number of fill dwords may stand between packets.
A receiver that loses a packet's boundary finds the next one at the next dword marked as a header.
A received packet cut short by a header or fill is not delivered, its blocks are freed, and its credit stays outstanding until the count reset.

Packet header
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31:28
     - PDF
     - protocol-defined field, carried unchanged
   * - 27:17
     - HopID
     - path identifier
   * - 16:8
     - Length
     - payload length in bytes, 0 to 256
   * - 7:0
     - HEC
     - CRC-8 of bits 31:8

The widths of PDF, HopID and HEC and the HEC generator follow the USB4 transport layer.
The length field is nine bits wide, one more than USB4's, so that every length from 0 to 256 bytes has its own code, and the field order is this block's own.
HEC is the CRC with generator x^8 + x^2 + x + 1, initial value 0, no reflection and no final inversion, computed over header bits 31 down to 8 in that order.
For example, header bits 31:8 of 0x001010 (PDF 0, HopID 8, length 16) give HEC 0x27, so the header is 0x00101027.
Lengths from 257 to 511 are illegal, and a received header that carries one is treated as a HEC error.
A transmitted packet carries the HopID and PDF with which it arrived from the fabric, so a path's HopID is changed only while none of its packets is stored.

A payload of *n* bytes takes ceil(*n*/4) dwords.
Byte *k* of the payload is bits ``8*(k%4)+7 : 8*(k%4)`` of payload dword ``k/4``.
Pad bytes in the last dword are carried unchanged from the fabric, which must drive them as zero.

Credit-grant packet
~~~~~~~~~~~~~~~~~~~

Link credit is returned in band by grant packets on the reserved HopID 0x7FF.
A grant packet has PDF 0, length 8 and two payload dwords, so it is always three dwords long.
It carries the counts of one group of four paths.

.. list-table::
   :header-rows: 1

   * - dword
     - bits
     - field
   * - 0
     - 7:0, 15:8, 23:16, 31:24
     - cumulative count of paths 4*g, 4*g+1, 4*g+2 and 4*g+3
   * - 1
     - 7:0
     - group *g*
   * - 1
     - 23:8
     - zero
   * - 1
     - 31:24
     - check code

The check code is the same CRC-8 over the seven bytes before it, taken in payload byte order (dword 0 bits 7:0 first), each byte from its most significant bit.
A grant whose HEC or check code fails, or whose length is not 8, is dropped and counted, and a later grant repairs its loss, since the counts are cumulative.
The PDF of a received grant packet is not checked.
Counts of paths at or above NUM_PATHS are sent as zero and ignored on receipt.
HopID 0x7FF must not be given to a path.

Link credit
-----------

Credit is counted per path in units of 128 bytes.
A packet of *n* payload bytes costs ``max(1, ceil(n/128))`` credits, so one or two.
Each direction's receive pool holds 128 credits, which is one descriptor and two blocks per credit.

The receiver of a path keeps a cumulative count *G* of the credits that it has granted (modulo 256) and the number *O* of granted credits that are not yet freed.
Right after reset both are 0, and the receiver grants credit until *O* reaches the path's receive allocation.
When the lane that holds a packet's last dword enters the receive gearbox its cost is freed (*O* falls), and credit is granted only while *O* stays below the allocation and the sum of *O* over all paths stays at or below 128.
A lower allocation therefore takes effect as credits are freed, and a higher one at once from credit that no path holds, and otherwise as other paths free credit, so granted plus stored credits never exceed the pool, even when software moves allocation between paths in traffic.

The sender of a path keeps the last count *G* received for it and its own cumulative count *U* of credits spent (modulo 256).
It may send a packet of cost *c* only if ``(G - U) mod 256`` is at least *c*.
Both counts are 0 after reset, so a path sends nothing until the first grant arrives.

Grant packets are sent by these rules.
Rules 1 and 2 go before rule 3, and between them the group sent longest ago goes first, where a group whose count changes after rule 2 has stopped covering it (4,096 to 4,352 cycles with ``ll_tx_ready`` high after its last change) counts as sent at that change.

#. A group whose count changed since it was last sent is pending. Pending groups are sent as soon as a grant start is free, beside data if need be.
#. A group that changed within the last 4,096 cycles with ``ll_tx_ready`` high is sent again at least once in every 256 such cycles, beside data if need be. This repairs a lost last grant when no fill is left in the stream. Cycles with ``ll_tx_ready`` low are not counted, because no grant packet can leave in them. Each resend goes as late as the other changed groups allow, so that behind short packets a group is resent about once in 214 such cycles.
#. With nothing pending or due, every group is sent in rotation in place of fill.

The packer starts each packet in the dword after the one before, so a slot can end one packet, hold short ones and start another, up to four starts in all.
Fill goes into the stream only when no packet can start.

Credit round trip
~~~~~~~~~~~~~~~~~

The derivation and the allocation that full rate needs are in the specification, in its section on credits.

Fabric ports
------------

All fabric ports are on ``clk_div4``.
A beat is 512 bits, made of four 128-bit lanes (lane *l* is ``data[128*l+127:128*l]``), each of four dwords (dword *d* of lane *l* is ``data[128*l+32*d+31:128*l+32*d]``).
Stream order is lane 0 dword 0 first and lane 3 dword 3 last, then the next beat.
The beat carries payload dwords only, and the header fields travel in each lane's sideband.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``fab_rst_n``
     - in
     - 1
     - fabric reset, active low, synchronous to ``clk_div4``
   * - ``fab_tx_data``
     - in
     - 512
     - transmit beat from the fabric
   * - ``fab_tx_valid``
     - in
     - 1
     - a beat is offered
   * - ``fab_tx_ready``
     - out
     - 1
     - the block takes the beat
   * - ``fab_tx_start``
     - in
     - 4
     - bit *l*: a packet starts in lane *l*
   * - ``fab_tx_offset``
     - in
     - 8
     - bits 2l+1:2l, the dword in lane *l* where that packet's payload starts
   * - ``fab_tx_hopid``
     - in
     - 44
     - bits 11l+10:11l, the packet's HopID
   * - ``fab_tx_length``
     - in
     - 36
     - bits 9l+8:9l, the packet's payload length in bytes
   * - ``fab_tx_pdf``
     - in
     - 16
     - bits 4l+3:4l, the packet's PDF
   * - ``fab_tx_credit_valid``
     - out
     - 4
     - bit *r*: credit return *r* is valid in this ``clk_div4`` cycle
   * - ``fab_tx_credit_hopid``
     - out
     - 44
     - bits 11r+10:11r, the HopID of return *r*
   * - ``fab_tx_credit_count``
     - out
     - 32
     - bits 8r+7:8r, the number of credits returned, 1 to 128
   * - ``fab_rx_data``
     - out
     - 512
     - receive beat to the fabric
   * - ``fab_rx_valid``
     - out
     - 1
     - a beat is offered
   * - ``fab_rx_ready``
     - in
     - 1
     - the fabric takes the beat
   * - ``fab_rx_start``, ``fab_rx_offset``, ``fab_rx_hopid``, ``fab_rx_length``, ``fab_rx_pdf``
     - out
     - 4, 8, 44, 36, 16
     - sideband, as for transmit

A beat transfers on a ``clk_div4`` rising edge with valid and ready high, and an offered receive beat is held unchanged until it is taken.

A packet of *n* bytes occupies ceil(*n*/4) consecutive dwords of the stream from its start, and may run on into later beats.
A lane starts at most one packet.
A packet's start lies at or after the end of the previous packet's payload, so dwords between packets are unused and are ignored.
A beat may hold no packet start, and dwords outside every packet are ignored.
A packet of length 0 occupies no dword but still takes its lane's start.
On receive the block starts every packet in a new lane at dword 0 of that lane, or at the dword after the previous packet ends if that lane has no start yet.

Fabric credit
~~~~~~~~~~~~~

The fabric may send a packet on a path only with credit for it, counted as for the link (one or two credits a packet).
The block returns credit on the credit ports, up to four returns in a ``clk_div4`` cycle, each for one HopID, so a stalled path never holds back another.
The fabric adds a return to its count on the edge that ends the cycle, and a packet in the same beat must not rely on it.
The block returns each path's transmit allocation after reset, and after that the cost of each packet once the packer has read it from the pool, within the same limits as the link's grants (a lower allocation withholds freed credit, and a higher one is returned at once from credit that no path holds, and otherwise as other paths free credit).
A packet whose HopID matches no enabled path is dropped and counted, and no credit is returned for it.

AXI4-Lite control port
----------------------

The control port is an AXI4-Lite slave with a 12-bit address and 32-bit data on ``clk_div2``.
Its ports are ``axil_aresetn``, ``axil_awaddr[11:0]``, ``axil_awvalid``, ``axil_awready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``, ``axil_wready``, ``axil_bresp[1:0]``, ``axil_bvalid``, ``axil_bready``, ``axil_araddr[11:0]``, ``axil_arvalid``, ``axil_arready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid`` and ``axil_rready``.
Protection bits are not used, and only whole 32-bit writes are meaningful (a write with any strobe low still writes the whole register).

The slave serves one access at a time.
A write needs its address and data, which may come in either order or together.
When a read and a write are both waiting in the same cycle, the write is served first and the read returns the value after the write.
A read also waits while a write has only its address or only its data, and it is served after that write completes.
The response is OKAY (0) for a mapped register, DECERR (3) for an unmapped address, and SLVERR (2) for any access while the core domain is in reset.
A write that answers SLVERR or DECERR changes nothing.

Register map
~~~~~~~~~~~~

Path registers exist for paths 0 to NUM_PATHS-1, and the addresses of higher paths are unmapped.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D540100
     - block identifier and version 1.0
   * - 0x004
     - PARAM
     - RO
     - NUM_PATHS
     - 7:0 number of paths
   * - 0x008
     - CTRL
     - RW
     - 0x3
     - 0 transmit enable, 1 receive enable
   * - 0x010
     - HEC_ERRORS
     - RO, write clears
     - 0
     - 15:0 headers dropped for a failed HEC or an illegal length, and received packets cut short by a header or fill, saturating
   * - 0x014
     - GRANT_ERRORS
     - RO, write clears
     - 0
     - 15:0 grant packets dropped for a length other than 8 or a failed check code, saturating
   * - 0x018
     - DROPS
     - RO, write clears
     - 0
     - 15:0 received packets dropped for an unknown or disabled HopID, 31:16 the same for fabric packets
   * - 0x01C
     - POOL
     - RO
     - 0x0100_0100
     - 8:0 free transmit blocks, 24:16 free receive blocks (256 in each when the pools are empty)
   * - 0x100 + 4p
     - PATH_CFG[p]
     - RW
     - HopID 8+p, enabled
     - 10:0 HopID, 16 enable, 17 count reset (write 1, reads 0)
   * - 0x200 + 4p
     - PATH_ALLOC[p]
     - RW
     - floor(128/NUM_PATHS) in both fields
     - 7:0 transmit (fabric) allocation, 15:8 receive (link) allocation, each 0 to 128
   * - 0x300 + 4p
     - PATH_LINK[p]
     - RO
     - 0
     - 7:0 spent count *U*, 15:8 last received count *G*, 23:16 own granted count *G*, 31:24 own outstanding *O*

CTRL bit 0 low stops the scheduler granting data packets (grant packets still flow).
Data packets granted before the write lands are still sent: at most the twelve that the packer holds and four in each of the five slots between its plan and the port, 32 in all.
Bit 1 low stops the block from taking receive slots, and a packet already started is finished.
Bits outside the listed fields read as 0 and ignore writes.
Writes to ID, PARAM, POOL and PATH_LINK answer OKAY and change nothing.
Software keeps each allocation field's sum over all paths at or below 128, and the hardware's rules above protect the pools when it moves credit in traffic.

A path is disabled by clearing its enable bit.
The bit is read when a packet's header is checked on receive, when its first lane arrives from the fabric, and when the scheduler grants it, so packets granted before the bit fell, at most 32 over all paths, are still sent, a packet already started is finished, and stored packets of a disabled path wait in the pool.
A count reset clears the path's *U*, received *G*, own *G* and *O* at once.
It is used only with the path disabled and idle at both ends of the link, in this order:

#. disable the path at both ends;
#. wait 10 us with the fabric taking packets, so that no packet of the path is left in either receive pool;
#. write the count reset at the receiving end;
#. wait 10 us, so that every grant packet sent before it has arrived or been dropped;
#. write the count reset at the sending end;
#. wait 10 us, so that the grant packets sent after the second count reset have arrived;
#. enable the path at both ends.

Every path carries both directions, so on a path that carries traffic both ways each end is the receiving end of one direction and the sending end of the other, and either end may be reset first.

The block as receiving end grants the allocation again right after its count reset, whether the path is enabled or not.
The sending end learns that count from the first grant packet of the group that leaves after the sending end's reset.
If ``ll_tx_ready`` was high in at least 4,096 cycles of the wait, rule 2 has ended by then and that packet is a rule 3 grant in place of fill, so on a link without fill the path waits for the next fill slot, and after longer stalls of the link it can be a rule 2 resend beside data.
Written in another order, a grant packet from before the reset can give the sending end credit that the receiving end no longer counts.
A packet that arrives for a disabled path is dropped and counted in DROPS, and its credit stays outstanding until this procedure.
An enabled path's receive allocation must be 0 or at least 2, because an allocation of 1 can never cover a packet of more than 128 bytes.

Resets
------

Every flop has a synchronous reset or none.
While the logic behind a port is in reset, that port accepts nothing and offers nothing: ``ll_tx_valid``, ``ll_rx_ready``, ``fab_tx_ready``, ``fab_rx_valid``, ``fab_tx_credit_valid``, ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are low.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted alone
     - after it ends
   * - ``rst_div_n``
     - The whole block is reset. The divided clocks keep running and ``div_phase`` keeps counting, so that both divided domains are reset and drop their outputs, from any power-up state. The divided-clock ports accept nothing on any edge of their clock but the first after power-up (see *Assertion timing*).
     - The first rising edge of both divided clocks comes two core edges after the edge that samples ``rst_div_n`` high, and ``div_phase`` is 0 in the cycle it starts. Each divided domain leaves reset on its second own edge, and the core domain with it.
   * - ``rst_core_n``
     - The core domain is reset: pools, descriptors, credits, counters and registers return to their reset values. The reset is stretched inside to at least four core cycles, so a one-cycle pulse reaches both divided domains, which drop their valid, ready and credit outputs on their next edge. The control port answers SLVERR.
     - Transmit allocations are returned to the fabric as credit and grant packets give the link partner its receive allocations, both from scratch. The fabric's credit count and the link partner must be reset with it (see the integration notes).
   * - ``fab_rst_n``
     - The fabric side of both gearboxes is reset. A transmit packet that has not fully arrived is dropped and its blocks freed, and so is a complete one whose lanes have not all left the transmit gearbox and the buffer manager's lane register. Those are at most the packets that end in the last seven lanes taken, and they are always the latest packets in the fabric's order. Receive packets are kept: the rest of a packet that the fabric had begun to take is sent after the reset as dwords without a start, which the fabric ignores, and complete packets wait in the pool. Link traffic goes on.
     - Each path's fabric credit is returned again, as its transmit allocation less the credit of its packets still stored in the transmit pool.
   * - ``axil_aresetn``
     - The AXI4-Lite handshake state is reset, and an access in progress is abandoned without a response. A write abandoned so still takes effect if the reset is first sampled on the second ``clk_div2`` edge after its handshake or later, because its request has then left the port, and it is lost if the reset is first sampled on the edge of its handshake or the first edge after it. Configuration and traffic are untouched.
     - The next access is served normally.

After any reset ends, a port accepts its first transfer only by raising its ready, and a transfer offered in the first cycle after reset waits for that ready.

Assertion timing
~~~~~~~~~~~~~~~~

The outputs that a reset gates fall within the times below after the reset pin is first sampled low, and stay low while it is held.
With ``rst_div_n`` low from power-up, the first ``clk_div2`` edge comes on core edge 3 at the latest and the first ``clk_div4`` edge on core edge 5 at the latest.
At power-up ``rst_div_n`` must be held low for at least ten core cycles, so that the second ``clk_div4`` edge, on core edge 9 at the latest, resets the fabric side before the release.
A divided clock can also first rise on core edge 1, where its port still holds its power-up state, so the rows below hold from the next edge of that clock.

.. list-table::
   :header-rows: 1

   * - reset
     - outputs
     - low at the latest from
   * - ``rst_core_n``, ``rst_div_n``
     - ``ll_tx_valid``, ``ll_rx_ready``
     - the second core cycle after the pin is sampled low
   * - ``rst_core_n``
     - ``fab_tx_ready``, ``fab_rx_valid``, ``fab_tx_credit_valid``
     - the first ``clk_div4`` edge after the pin is sampled low
   * - ``rst_div_n``
     - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - the first ``clk_div2`` edge at or after the core edge that samples the pin low
   * - ``rst_div_n``
     - ``axil_bvalid``, ``axil_rvalid``
     - the second such ``clk_div2`` edge
   * - ``rst_div_n``
     - ``fab_tx_ready``, ``fab_rx_valid``, ``fab_tx_credit_valid``
     - the first ``clk_div4`` edge at or after the core edge that samples the pin low
   * - ``fab_rst_n``
     - ``fab_tx_ready``, ``fab_rx_valid``, ``fab_tx_credit_valid``
     - the second ``clk_div4`` edge that samples the pin low
   * - ``axil_aresetn``
     - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``, ``axil_rvalid``
     - the second ``clk_div2`` edge that samples the pin low

Release timing
~~~~~~~~~~~~~~

Edge 0 is the edge that first samples the reset pin high, in the clock named in the table, with the other reset pins high.
A port that rises on edge *n* is high from the cycle that follows edge *n*.
For a write, the handshake is the later of its address and data handshakes.

.. list-table::
   :header-rows: 1

   * - reset
     - edge 0
     - port
     - rises on
   * - ``rst_div_n``
     - ``clk_core``
     - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - core edge 4
   * - ``rst_div_n``
     - ``clk_core``
     - ``ll_tx_valid``, ``ll_rx_ready``
     - core edge 7
   * - ``rst_div_n``
     - ``clk_core``
     - ``fab_tx_ready``, ``fab_tx_credit_valid``
     - core edge 10
   * - ``rst_core_n``
     - ``clk_core``
     - ``ll_tx_valid``, ``ll_rx_ready``
     - core edge 4
   * - ``rst_core_n``
     - ``clk_core``
     - ``fab_tx_ready``, ``fab_tx_credit_valid``
     - the first ``clk_div4`` edge at or after core edge 8, which is core edge 11, 10, 9 or 8 for ``div_phase`` 0, 1, 2 or 3 in the cycle that ends with edge 0
   * - ``fab_rst_n``
     - ``clk_div4``
     - ``fab_rx_valid``, when a beat waits
     - ``clk_div4`` edge 0
   * - ``fab_rst_n``
     - ``clk_div4``
     - ``fab_tx_ready``
     - ``clk_div4`` edge 1
   * - ``fab_rst_n``
     - ``clk_div4``
     - ``fab_tx_credit_valid``
     - ``clk_div4`` edge 2
   * - ``axil_aresetn``
     - ``clk_div2``
     - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - ``clk_div2`` edge 0

A one-cycle ``rst_core_n`` pulse reaches the divided domains after edge 0, so their ports first fall and then rise as the table gives.
The control port keeps its ready through ``rst_core_n``.
An access whose handshake is on core edge 2 after its release or later is served normally, and one whose handshake is on an earlier edge answers SLVERR.
An access that waits behind another counts as handshaken on the edge on which the other one's response is taken.
An access in service when ``rst_core_n`` is first sampled low answers OKAY or SLVERR, and either way the reset leaves every register at its reset value.
After ``rst_div_n`` the earliest handshake is on core edge 6, and no access answers SLVERR.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an AXI4-Lite read and write of one register waiting in the same cycle
     - the write is served first, and the read returns the new value
   * - a received grant and a data-packet grant on one path in one cycle
     - both take effect, and the new count is used from the next cycle
   * - a fabric credit return and a new packet of the same path in one beat
     - the packet must already hold credit, and the return counts from the next beat
   * - two accesses wanting one bank in one cycle
     - reads win over writes, the older packet's read over the newer's, and the loser retries in the next cycle; nothing is seen at the ports except throughput
   * - a packet of a path that is being disabled
     - a packet whose header was checked, whose first lane arrived, or which the scheduler granted before the enable bit fell is finished
   * - a count reset and traffic on the same path
     - not allowed; the outcome is undefined, and the procedure above avoids it
   * - a grant packet and a data packet wanting one slot
     - both may start in one slot; an urgent grant goes first
