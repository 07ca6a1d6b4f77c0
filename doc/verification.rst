Moonstone-TL verification
=========================

The block is verified by a self-checking top-level testbench written from the interface specification, by one unit testbench for each unit, by the Python reference model and its tests, and by the two Murphi models of the credit protocol.
The sign-off runs the top-level testbench in Verilator on the RTL, and later on the netlists, and ``make unit`` runs the unit testbenches in the simulator.

The top-level testbench ``moonstone_tl_tb`` (``tb/moonstone_tl_tb.sv`` with the package ``tb/mtl_tb_pkg.sv``) checks the block only at its ports.
It plays the three neighbours of the block: the link partner on the logical-layer ports, the fabric on the fabric ports and an AXI4-Lite master on the control port.
The reference model ``model/mtl_model.py`` defines the header and HEC, the grant packet and its check code, the framing, a reference packer and unpacker and the credit and grant rules.

Testbench structure
-------------------

Only ``clk_core`` is driven, with the period given by ``+period_ns``.
The fabric model acts on the ``clk_core`` edges that end a cycle with ``div_phase`` 3, and the control-port master on those that end a cycle with ``div_phase`` 1 or 3.
Every model samples the ports on the rising edge and drives its inputs at the next falling edge, so a divided-clock flop never sees an input change on its own edge.
Scan inputs are held at 0 in every run.

.. list-table::
   :header-rows: 1

   * - model
     - sends
     - checks
   * - link partner, receiving ``ll_tx``
     - ``ll_tx_ready``, always high or low at random
     - framing of every offered slot (no dword with both marks, fill data zero, slot held while not taken, ``ll_tx_valid`` high from the end of reset), header HEC and length, every packet against what the fabric sent on that path in order, credit spent against credit delivered, every grant packet (PDF, length, check code, zero bits, group, counts above NUM_PATHS), the refresh interval and the receive pool bound
   * - link partner, sending on ``ll_rx``
     - packets with credit from the block's own grants, and grant packets by the three grant rules
     - nothing beyond the handshake, since its packets are checked at the fabric
   * - fabric, sending on ``fab_tx``
     - dword-packed beats with per-lane sideband, only with returned credit, random data in unused dwords and lanes
     - each credit return (count 1 to 128, known HopID, held credit within the allocation) and the transmit pool bound
   * - fabric, receiving ``fab_rx``
     - ``fab_rx_ready``, always high or low at random
     - beat held while not taken, start placement, every packet against what the link partner sent on that path in order
   * - control-port master
     - one access at a time, address and data together or in either order, random ``bready`` and ``rready``
     - responses, read data, no response without an access

The link partner frees a received packet's credit 8 core cycles after its last dword arrives and applies a received grant 8 core cycles after it arrives, so the link model adds 8 cycles to each credit round trip (``+link_delay`` changes it).

Every run first checks the testbench against the model.
The bench recomputes the HEC of every header and the check code of every grant in ``tests/cases``, packs the model's packet lists with its own packer and compares the slots with the model's, and parses the model's slot streams with its own slot parser.
Any difference ends the run with BENCH FAIL.
The files are written by ``python3 tests/cases/gen_cases.py``, and ``pytest model/`` fails when they are stale.

Checks that apply in every run
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - reset levels
     - ``ll_tx_valid`` and ``ll_rx_ready`` low from the second core cycle after ``rst_core_n`` is sampled low and for four cycles after a pulse, and until six cycles after ``rst_div_n`` ends
   * -
     - ``fab_tx_ready``, ``fab_rx_valid`` and ``fab_tx_credit_valid`` low from the first ``clk_div4`` edge after ``rst_core_n`` is sampled low, and from the second ``clk_div4`` edge that samples ``fab_rst_n`` low
   * -
     - control-port ready and response outputs low from the second ``clk_div2`` edge that samples ``axil_aresetn`` low
   * -
     - while ``rst_div_n`` is held, ``div_phase`` counting on each core edge through the one that samples the release, the control port's ready outputs low from the first ``clk_div2`` edge at or after the core edge that first samples the pin low and its response outputs from the second, and ``fab_tx_ready``, ``fab_rx_valid`` and ``fab_tx_credit_valid`` low from the first such ``clk_div4`` edge
   * - refresh
     - a grant group whose count changed within the last 3,796 cycles is sent again within 272 cycles, less any ``ll_tx_ready`` stall
   * - receive pool
     - the sum over paths of the block's granted count less the credit of packets taken from ``fab_rx`` stays at or below 136 (128 and up to eight credits of packets that the receive gearbox may hold after they were freed)
   * - transmit pool
     - credit returned to the fabric less the credit of packets seen on ``ll_tx`` stays at or below 144 (128 and up to 16 credits in the packer pipeline)
   * - placement on ``fab_rx``
     - a packet starts at dword 0 of a lane, or at the dword after the previous packet in a lane with no start yet
   * - grant counts
     - a count never moves back, so a step of more than 128 is an error
   * - control-port responses
     - a response offered and not taken keeps ``bresp``, or ``rresp`` and ``rdata``, until it is taken, except across ``axil_aresetn``

The bench finds the divided edges during ``rst_div_n`` from ``div_phase``, which keeps counting through the reset.
A release of ``fab_rst_n`` or ``axil_aresetn`` within eight core edges of a ``rst_div_n`` release is taken as part of the divider release, so its port rises are held to the ``rst_div_n`` rows of the release timing alone.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - covers
   * - ``+test=workload``
     - path 0 alone with all 128 credits of each pool: 256-byte packets on transmit, then on receive, then 12-byte packets each way, then both directions together; then one 256-byte packet on receive, and one grant that frees a waiting transmit packet
     - every packet, and the four throughput figures, each over the first window of 1,000 packets that starts a slot after the refresh window of the last grant change and holds no grant packet, with the other direction carrying only grants; the credit round trip printed in two parts, from the packet's header slot on ``ll_rx`` to its credit back at the link partner, and from the grant's slot on ``ll_rx`` to the header that it frees on ``ll_tx``
     - sustained throughput, power activity, R2 (one path at full rate), R5 (every slot checked)
   * - ``+test=sizes``
     - payloads of 0, 4, 8, 20, 68 and 256 bytes, both directions at once
     - every packet, and link use of at least 0.9 per size and direction
     - R1
   * - ``+test=short``
     - 12-byte packets one way at a time and in full duplex, back-to-back 24-byte packets, 24-byte packets alternating on two paths
     - every packet, and link use of at least 0.9 in each phase
     - R3, R4
   * - ``+test=stalls``
     - random packets on eight paths in both directions with random ``ll_tx_ready``, ``fab_rx_ready``, ``bready`` and ``rready`` stalls, gaps on ``fab_tx`` and ``ll_rx``, and any number of packet starts in a received slot
     - every slot and packet, no HEC, grant or drop counts
     - R5, ``ll_rx_ready`` dropping for a crowded slot
   * - ``+test=resets``
     - each reset alone in mid-traffic: ``rst_core_n`` held, a one-cycle ``rst_core_n`` pulse, ``rst_core_n`` while a write response waits for ``bready``, ``fab_rst_n``, ``axil_aresetn`` with a read waiting for its response, ``rst_div_n``
     - reset levels, SLVERR during core reset, an access offered in the first cycle after each reset (grant slot, empty fabric beat, register read answered OKAY at once), reset values, the waiting write response still OKAY, unchanged configuration after the control-port reset, no response for the abandoned read, the ``div_phase`` sequence after divider reset, traffic afterwards; the edge on which each gated port rises after each release, as the interface's release timing gives; reads with their handshake one and two core edges after the release of ``rst_core_n``, answered SLVERR and then OKAY, and the same rule for every access after a core or divider reset; after ``fab_rst_n``, no receive packet lost but the one that the fabric had begun to take, and transmit packets lost only among those ending in the last seven lanes taken and only after every kept one
     - R6, C3, C5
   * - ``+test=fab_reset``
     - path 0 stores five 200-byte packets without link credit and receive packets wait behind a stalled fabric, then ``fab_rst_n``
     - free transmit blocks in POOL, credit returned after the reset equal to the allocation less the stored credit, stored packets sent intact once credit is granted, all credit back at rest
     - R7
   * - ``+test=hec``
     - the model's stream with damaged headers (three in mid-slot), an illegal length, a grant with a bad HEC and one with a bad check code, under full transmit traffic; then four headers damaged in mid-slot by the bench; then four packets of 96 bytes or more cut after half their payload by the next header or by fill; then the count reset procedure with its two waits of 10,000 cycles, on path 0, on path 4 with a grant packet of the link partner held in flight across the partner's reset, and on path 8 with twelve packets stored behind a stalled fabric
     - surviving packets in order, HEC_ERRORS and GRANT_ERRORS and their clearing, counts of a group that only bad grants named, no cut packet delivered and every receive block free in POOL afterwards; before the block's reset as receiving end, no packet of the path left and POOL at 256 free receive blocks, and *O* equal to the credit not yet taken; the sending counts cleared by the block's reset as sending end; the allocation granted again, and every packet after the procedure within the receiving end's grants
     - R8, M1, M2
   * - ``+test=axil``
     - every register, access types, channel orders, partial strobes, a read and a write in the same cycle, a read offered while a write has its address and no data, writes abandoned by ``axil_aresetn`` sampled one and two ``clk_div2`` edges after their handshake, unmapped addresses, CTRL bits, drops from both sides, a core reset
     - reset values, RO and RW behaviour, DECERR, SLVERR, the read returning the new value, no read response for 60 cycles while the write waits for its data and then the written value, the first abandoned write lost and the second written, data held back with transmit enable low while grants still flow, ``ll_rx_ready`` low with receive enable low, DROPS per side
     - control port
   * - ``+test=grants``
     - a grant with a damaged check code, a grant lost on ``ll_rx`` while path 0 has no credit, a block grant ignored by the link partner while the transmit stream is full of data; every copy of group 2 lost for 6,000 cycles while path 9 is granted 124 credits, ``ll_tx`` carries data without fill, and the allocation then moves to path 8; a receive allocation of 1 with a 200-byte packet waiting
     - GRANT_ERRORS, the count repaired in PATH_LINK, traffic resuming within 320 cycles of each loss; with data still flowing, no fill, at least 17 copies lost and none in the last 1,000 cycles of the losses, the old count at the link partner, 124 credits outstanding and path 8 not granted; the count delivered within 2,000 cycles of the end of the data and path 8 served once path 9 spends its credit; one credit granted at an allocation of 1 and the packet held until the allocation is 2
     - C1, C4, M4, M5
   * - ``+test=realloc``
     - the receive pool filled on path 0 behind a stalled fabric, its allocation moved to path 1, then eight random splits in traffic
     - no new credit for path 1 while nothing is freed, the pool bounds throughout, and traffic on the final allocation
     - C2
   * - ``+test=banks``
     - 64-byte packets on one path and 192-byte packets on another, each direction in turn
     - every packet, and link use of at least 0.95
     - C6
   * - ``+test=paths``
     - each path alone with all 128 credits of each pool, 60 packets of 12 bytes and four of 256 bytes each way; then every path at an equal share with 1,200 random packets each way
     - every packet
     - the per-path transmit lists and credit of every path, with back-to-back grants of one path
   * - ``core_release``, first phase of ``+test=resets``
     - ``rst_core_n`` held low for 4 to 13 cycles and released four times, so that the cycle that ends with the first edge sampling it high has ``div_phase`` 0, 1, 2 and 3 in turn, then traffic on every path
     - every fabric credit return counted per path after each release, each path's total equal to its reset allocation
     - fabric credit after a core reset in every phase
   * - ``stall_refresh``, first phase of ``+test=grants``
     - ``ll_tx_ready`` low for 5,000 cycles while the link partner spends all its credit in the first 600 and the fabric queues 256-byte packets on every path, then the link full of data with every grant packet of the first 300 cycles lost at the link partner
     - the block's own counts in PATH_LINK stepped by the credit spent, and every count known to the link partner within 600 cycles of the losses
     - link credit rule 2 after a stall of ``ll_tx_ready``, M4
   * - ``high_groups``, first phase of ``+test=realloc``
     - after the link partner's own grants have gone quiet, good grant packets for groups 16, 17, 255 and NUM_PATHS / 4, then twice the granted credit of 12-byte packets on paths 0 to 7
     - every PATH_LINK register unchanged by each packet, each of paths 0 to 7 sending exactly its granted credit, GRANT_ERRORS and HEC_ERRORS at 0
     - grant groups at or above NUM_PATHS / 4
   * - ``full_rate``, first phase of ``+test=banks``
     - every path full of 16-byte packets, then of 13- to 15-byte packets, then of random lengths from 13 to 256 bytes, with credit to spare and nothing received, each measured after ``ll_tx_ready`` has been held low for 400 cycles to fill the transmit pool and after the refresh window of the block's counts
     - over 2,000 slots of the short packets, 4 packets every 5 slots with no fill dword and no grant packet, and over 3,000 slots of the mixed lengths, no fill dword and no fill before a packet dword in a slot
     - one slot a cycle for packets of 16 bytes or more, fill only when no path is eligible
   * - ``short_mix``, first phase of ``+test=short``
     - every path full of an even mix of 0- to 4-byte and 13- to 40-byte packets with credit to spare, measured in rounds after ``ll_tx_ready`` has been held low for 400 cycles; then 40 header-only packets a path, with ``ll_tx_ready`` held low for 400 cycles four times and the first 16 cycles after each release counted
     - no fill before a packet dword in a slot, slots that start two or more data packets and slots that end a packet, hold a short one and start another, and fill below 5% of the dwords of the 2,000 slots in which 24 or more packets wait, with the share printed; after the stalls, at least one slot that starts four header-only packets
     - several packet starts in a slot, up to four
   * - ``short_refresh``, last phase of ``+test=short``
     - 12-byte packets waiting on every path with credit to spare, first right after reset, while the start-up grants change every count of the block, then after 4,600 cycles in which the link partner also sent 0- to 12-byte packets on every path and the fabric took them all
     - each time, from 300 to 2,800 cycles after the block's counts last changed (as seen on ``ll_tx``), header to header, at most 1.04 cycles a packet at 24 paths and 1.08 at 48, which is what one resend of every group in 128 cycles would cost; the counts must not change inside the window and every path must still have packets waiting at its end
     - link credit rule 2 resends behind short packets, throughput unchanged from 24 to 48 paths

Allocation after reset is an equal share on every path.
The sign-off's design check allows twelve runs, so each of the last six tests above runs as a phase of an existing run, with its own watchdog, and each can also be run alone as ``+test=`` its name.
Each of the five before ``short_refresh`` fails on the RTL of release 1.1 (commit 44f1513) and passes on the repaired RTL (run record ``runs/port_faults.rst``).
``short_refresh`` fails at 48 paths on the RTL of release 1.2 (commit 5fa8ed3), at 1.347 and 1.346 cycles a packet, and passes on the RTL that resends each group as late as its rank allows (run record ``runs/grant_resends.rst``).
In ``full_rate`` and ``short_mix`` a slot counts as one in which packets wait when 24 or more transmit packets, counted from the head of each path, have stood in the block for 64 cycles with link credit for them, which is more than the packer pipeline can hold.
The fabric cannot start short packets fast enough to keep up with the packer on the mix of ``short_mix``, because each lane starts at most one packet, so each measured round begins with the transmit pool filled behind a stall.
A run that gives most of the pool to a few paths first lowers the other allocations and then spends the credit that those paths still hold with zero-length packets, because the pools hand that credit to other paths only once it is freed.

Questions on the specification
------------------------------

The testbench takes these readings of points that the specification leaves open.

* A received packet's cost is taken as freed when it leaves on ``fab_rx``. The receive-pool check allows eight credits above the pool for packets that the gearbox may hold after the pool freed them.
* The placement rule for receive packets is read as a choice between dword 0 of a lane without a start and the dword after the previous packet.
* The fabric is taken as reset with the core, so a credit return offered while the reset of ``rst_core_n`` or ``rst_div_n`` reaches the divided domains, up to eight core cycles after the pin is sampled, is not counted.
* A fabric beat with no packet start is legal and is used as the access in the first cycle after a fabric or core reset, because the fabric holds no credit then.
* After ``fab_rst_n`` the block may offer the start-less rest of a receive packet that was partly taken, which the fabric ignores, so the placement of the first packet after the reset is not checked.
* The saturation of the error counters and parameter values other than the one built are not exercised.

Unit testbenches
----------------

.. list-table::
   :header-rows: 1

   * - testbench
     - unit
     - main figures
   * - ``tests/unit/packer_tb.sv``
     - packer
     - latency 6 cycles, 16.25 cycles a 256-byte packet, one 12-byte packet a cycle. Fill may stand only at the end of a slot, and only when the next data packet had not reached the packer's window three cycles after its ``pkt_valid`` or its first segment's bank was read for the slot, and short packets behind 256-byte ones must give slots with two, three and four starts
   * - ``tests/unit/unpacker_tb.sv``
     - unpacker
     - one slot a cycle on 256-, 24- and 16-byte packets, one 12-byte packet a cycle, no descriptor pushed once ``desc_room`` has been low for 64 cycles. Grant packets carry groups 0 to 255, and those of groups 16 and 255 must be reported with the whole group
   * - ``tests/unit/bufmgr_tx_tb.sv``
     - transmit gearbox and buffer manager
     - 16.245 cycles a 256-byte packet, one 12-byte packet a cycle, credit withholding, every segment of a packet in its bank when its descriptor is written, a run with reads on every bank in 80% of cycles
   * - ``tests/unit/bufmgr_rx_tb.sv``
     - receive buffer manager and gearbox
     - 16.0 cycles a 256-byte packet, one 12-byte and one 16-byte packet a cycle, every start where the lane packing rule puts it, a complete lane loaded into an empty lane register without waiting for ``lane_ready``
   * - ``tests/unit/rx_freelist_tb.sv``
     - receive free list
     - with every other block held, each single block and each pair within a group of sixteen, then 300 random sets, offered back exactly once each
   * - ``tests/unit/scheduler_tb.sv``
     - scheduler
     - consecutive grants of one path, round robin, grant engine within the pool, refresh interval. The refresh is counted in cycles with ``ll_tx_ready`` high, under stalls of up to 300 cycles and after one of 5,000 cycles, and grants of groups 8, 16, 17 and 255 must leave every path's received count alone
   * - ``tests/unit/grant_rotation_tb.sv``
     - grant engine of the scheduler
     - a pending group sent within eight urgent grant packets, with two groups stepping in every cycle and under random steps, takes and ``ll_tx_ready`` stalls
   * - ``tests/unit/grant_refresh_tb.sv``
     - grant engine of the scheduler, at 24 and at 48 paths
     - a changed group taken again within 250 cycles with ``ll_tx_ready`` high, with urgent offers taken at once or only at a start every 17 cycles (256-byte packets), after steps of every count at once, with short and long packets in turn, and under random steps and stalls; behind short packets with still counts, at most one resend a group in 200 cycles
   * - ``tests/unit/clkgen_tb.sv``
     - clock and reset unit
     - divider phase, assertion and release of ``rst_div_n`` in each phase, reset stretching, shift-mode muxing, and with ``make clkgen-start-states`` every start state of the unit
   * - ``tests/unit/axil_tb.sv``
     - control port with the scheduler
     - handshakes, same-cycle read and write, SLVERR, reset mid-access

Each unit section of the specification lists the faults that were planted in scratch copies to see its testbench fail.

Netlist simulation
------------------

Two checks run a gate-level netlist in the simulator: a scan shift through every chain, and a four-state run from reset.
Both default to the final netlist, ``build/flow/final.v``, and take another with ``NETLIST=``.
The cell models are written at run time from the kit's RVT models in ``$FLOW_HOME/platforms/asap7/verilog/stdcell``, renamed for each of the three Vt, with their timing blocks taken out and a 10 ps clock-to-output delay on every flop.
That delay keeps a zero-delay clock tree from letting a flop on a deep branch sample its neighbour's new output in the same time step.
The macros use their models in ``macros/``.

.. list-table::
   :header-rows: 1

   * - command
     - script
     - testbench
   * - ``make scan-shift``
     - ``scripts/scan_shift.py``
     - ``tests/netlist/scan_shift_tb.sv``
   * - ``make fourstate``
     - ``scripts/fourstate.py``
     - ``tests/netlist/fourstate_tb.sv``
   * - ``make own-check-cases``
     - ``tests/cases/netlist/run_cases.py``
     - both

Each script prints one verdict line, PASS or FAIL, and exits 1 on a miss, on a simulator exit other than 0, on a time-out or on output that it cannot read to the end.

Scan shift
~~~~~~~~~~

The script first traces each chain in the netlist, from ``scan_in[i]`` through SI and QN pins and any buffers and inverters between them, to ``scan_out[i]``.
The chain's length is its number of scan flops, and its parity is the number of inverting stages (every SDFH, since its output is QN, and every inverter) modulo 2.
A chain that breaks, forks, loops, or ends at another chain's output fails, and so does a scan flop that lies on no chain.

The testbench then holds ``scan_mode`` and ``scan_en`` high, ``clk_core`` low and every reset asserted, and clocks ``scan_clk`` with a 10 ns period.
Each ``scan_in`` carries random bits for twice the longest chain plus 32 edges, so every chain is filled and flushed completely.
After edge *e*, ``scan_out[i]`` must equal the bit driven before edge *e* − *L* + 1, inverted when the parity is odd, for every *e* from the chain's length *L* on.
Because every flop starts unknown, ``scan_out[i]`` must also become known first at edge *L*, which measures the length a second time.
A failing chain is reported with its first wrong edge, and the first three failing chains also with the delay and parity that fit their output best.

On the final netlist of run ``signoff_eighth`` every chain passes: 16 chains of 113 to 1,390 cells shift 2,812 bits.
Chains 0 to 13 hold the core tree's flops, chain 14 the ``clk_div2`` tree's and chain 15 the ``clk_div4`` tree's, because a chain never leaves its clock tree.

.. list-table::
   :header-rows: 1

   * - chains
     - tree
     - flops in each
     - buffers and inverters on the path
   * - 0 to 13
     - core
     - 1,321 or 1,322
     - 110 to 647
   * - 14
     - clk_div2
     - 113
     - 9
   * - 15
     - clk_div4
     - 1,327
     - 51

Four-state run after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench starts the netlist with every register unknown and drives ``clk_core`` at 1.0 GHz.
All four resets are held low for 32 core cycles and released together on a falling edge, as the top-level testbench does.
Scan inputs are 0, ``ll_tx_ready``, ``fab_rx_ready``, ``axil_bready`` and ``axil_rready`` are high, and the other inputs are 0.
From cycle 40 after the release a control-port master reads ID, writes CTRL with 0x3 and reads CTRL back, and the reads must return 0x4D540100 and 0x3 with OKAY.

Every cycle from the 7th after the release to the 406th is checked at the falling edge.
Core edge *r*, the first to sample ``rst_div_n`` high, begins cycle 1, so cycle *n* begins with edge *r* + *n* − 1.
The ``clk_div4`` domain, and the core domain with it, leave reset on edge *r* + 6 (the release table in ``doc/units/clocking.rst``), so cycle 7 is the first cycle after the block leaves reset, and the check starts there.

.. list-table::
   :header-rows: 1

   * - ports
     - must be 0 or 1
   * - ``ll_tx_valid``, ``ll_rx_ready``, ``fab_tx_ready``, ``fab_rx_valid``, ``fab_tx_credit_valid``, ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``, ``axil_rvalid``, ``div_phase``
     - in every checked cycle
   * - ``ll_tx_data``, ``ll_tx_fill``, ``ll_tx_head``
     - while ``ll_tx_valid`` is high
   * - ``fab_tx_credit_hopid`` and ``fab_tx_credit_count`` of return *r*
     - while ``fab_tx_credit_valid[r]`` is high
   * - ``fab_rx_start``
     - while ``fab_rx_valid`` is high
   * - ``axil_bresp``
     - while ``axil_bvalid`` is high
   * - ``axil_rresp``, ``axil_rdata``
     - while ``axil_rvalid`` is high

The response outputs are registers without reset that are loaded with each response, so they are unknown until the first access and are held to their valid, as AXI4-Lite defines them.
A failure names each unknown port with its number of cycles and the first of them.
``make fourstate`` runs the same testbench on the RTL as well, and both must pass.

On the final netlist of run ``signoff_fourth`` all ports are known in every checked cycle, and the control outputs are known from cycle 5 on both the netlist and the RTL.
The phase register and the divider flops have no reset, and a counter with no reset cannot leave an unknown state in four-state simulation, so while ``rst_div_n`` is held the divided clocks have no known edge and the outputs of the ``clk_div2`` and ``clk_div4`` domains are unknown.
The release loads the phase and the divider flops with 0, and those outputs become known at the first divided edges after it.
This is a limit of four-state simulation, not of the design: every two-state start of the clock unit is run by its start-state case (``doc/units/clocking.rst``).
Every control output must therefore be known from the first cycle after the block leaves reset, and no earlier cycle is checked.

Clock gates
~~~~~~~~~~~

From release 1.1 on, about a thousand gates that synthesis infers stand in the clock trees (``doc/spec.rst``, *Clock gating*).
``make clock-gating`` reads the final netlist, follows each register's clock pin back through tree buffers and inverters to a gate, and counts the registers behind a gate whose enable is not a constant or a tie cell.
It prints the share, the number of gates and the registers per gate, and fails below 80% (``--least``).
Its cases are a small netlist with 80 of 90 registers behind gates (passes at 88.9%), the same with half of the gates' enables tied high (fails at 44.4%) and a cut file (fails to run), run by ``make own-check-cases-timing``.

The other checks see the gates as follows.

* The scan shift holds ``scan_en`` high, which opens every gate through its test enable, so every chain shifts through the gated branches.
* The four-state run starts the gates' latches unknown. A reset register's enable includes its reset, so its gate opens in the first low phase of the clock.
* The sign-off runs the top-level bench on the synthesized and final netlists (gatesim) and the workload on the final netlist for power. That workload run found the macro clocks hung on gated leaves in the first gated layout (review row C9), which the equivalence proof of the placed netlist could not see, because the macros are hung in the tree step after placement.
* The equivalence proof (``make equiv``) takes the gated placed netlist against the RTL with the stages of the same synthesis. Its claim is equality at the outputs and the macros' pins from reset, with registers free and not paired one to one, so a gate that loaded a register on a wrong cycle fails it wherever the register reaches an output.

Faulty netlists
~~~~~~~~~~~~~~~

``make own-check-cases`` writes faulty copies of the placed netlist (``build/flow/8_placed.v`` unless ``GATE_CASE_NETLIST`` is given) into ``build/netsim/cases`` and requires each check to fail on its copy with the reason given below.
The netlist itself must pass both checks first.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - expected verdict
   * - ``scan_cut``
     - SI of the middle cell of chain 3 tied to 0
     - chain 3 is broken
   * - ``scan_cross``
     - the middle cells of chains 4 and 5 trade SI nets
     - chain 4 ends at ``scan_out[5]``
   * - ``scan_swap``
     - two neighbouring cells of chain 9 trade SI nets
     - one scan flop on no chain
   * - ``scan_enable_low``
     - SE of the middle cell of chain 7 tied to 0
     - one chain corrupts the shifted data
   * - ``hold_ll_rx_ready``
     - the flop behind ``ll_rx_ready`` loads its own value
     - ``ll_rx_ready`` unknown
   * - ``hold_axil_bvalid``
     - the flop behind ``axil_bvalid`` loads its own value
     - ``axil_bvalid`` unknown

With one simulator thread on the placed netlist, the scan shift takes 16 s, the four-state run 6 s with the RTL, and the cases 82 s.

Figures outside the sign-off
----------------------------

Four figures of the specification are not measured by the sign-off, and each has a script in ``scripts/`` with a make target.
A script prints one verdict line with its figure, and the clock-skew check prints a line for each clock and each crossing before it.
It exits 0 when the figure is met, 1 when it is missed, and 2 when its input can't be read or its run fails, stops early or times out.

.. list-table::
   :header-rows: 1

   * - command
     - figure
     - limit
   * - ``make latency``
     - packer latency, transmit bank read to slot output register
     - 7 cycles
   * - ``make slvt NETLIST=...``
     - SLVT cells over all standard cells of a netlist or DEF (default ``build/flow/8_placed.v``)
     - 28%
   * - ``make utilization DEF=...``
     - standard-cell and macro area over core area (default ``build/flow/8_placed.def``)
     - ``UTILIZATION_MAX``, 60%
   * - ``make clock-skew DB=... CORNER=ss|ff [SPEF=...]``
     - insertion delay and skew of the three functional clocks at one corner (default ``build/flow/9_cts.def``)
     - 350 ps insertion on clk_core, 420 ps on clk_div2 and clk_div4, 80 ps skew within a clock and between clk_core and either divided clock

Packer latency
~~~~~~~~~~~~~~

The bench ``tests/latency/packer_latency_tb.sv`` instantiates ``moonstone_tl`` with its own fabric and link-partner models and watches the transmit banks through the hierarchy (``g_tx_bank[*].u_bank``), which the sign-off's testbench must not do.
Every payload dword carries its packet number and index, so the bench matches the first dword of each segment that a bank returns with the slot in which that dword is first on ``ll_tx``.
Latency is counted as the packer section counts it: clock edges from the edge that raises the bank read to the edge that loads the slot output register, both included, which is one more than the difference of the two cycle numbers.
``ll_tx_ready`` is held high, so no edge is a stall.
The link partner sends a grant packet in every slot, for each group in turn, 64 credits ahead of the spending it has seen, and the fabric starts each packet at dword 0 of a lane and only with returned credit.
The figure is the largest over the first segment of every packet, and the limit holds for every segment as well.

.. list-table::
   :header-rows: 1

   * - phase
     - packets
   * - ``single``
     - 0, 4, 8, 12, 16, 28, 64, 132, 200 and 256 bytes on path 0, each into an idle block
   * - ``one_path``
     - 40 of the same sizes back to back on path 0
   * - ``four_paths``
     - 80 of the same sizes on paths 0 to 3
   * - ``load``
     - 600 of random lengths from 0 to 256 bytes in steps of 4 on all 24 paths, which keeps the link full

A header-only packet reads no bank and is left out of the figure.
The run takes about 2 s.

SLVT share and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both scripts take the masters from the kit's LEF files and fail on a master without a LEF view.
Tap, fill and decap cells (LEF class CORE WELLTAP or CORE SPACER) and macros are not standard cells for the SLVT share, and a master is SLVT when its name ends in ``_SL``.
Utilization counts standard cells with taps and macros, but not fill or decap, over the box around the rows, as the floorplan check does on the netlist that enters global placement.

The floorplan check holds that netlist to 56% within one point.
``make utilization`` holds a later layout to a bound, 60% by default.
In run ``signoff_eighth`` placement repair added 1.35 points (55.70% to 57.05%), and the clock trees, hold repair and routing repair took the final layout to 59.60%, as the sign-off reports it.

Clock skew
~~~~~~~~~~

``clock_skew.py`` runs ``scripts/clock_skew.tcl`` in OpenROAD, one session for each corner: SS with the flow's slow libraries and FF with the fast ones, and the macros' typical libraries at both.
The session reads the DEF and the constraints ``constraints/func.sdc`` with every clock propagated, then the SPEF when one is given, or else estimates wires from placement with clock wires on M5, as the clock-tree stage does.
Given a database (``.odb``), ``make clock-skew`` has the router write it out as DEF first.

.. list-table::
   :header-rows: 1

   * - figure
     - rule
   * - insertion
     - latest late rising arrival at a register clock pin of the clock, from the clk_core pin, with the derates of the constraints
   * - skew within a clock
     - latest less earliest of those arrivals
   * - skew between clocks
     - for every launching and capturing register pair between clk_core and a divided clock, in each direction, the capturing register's arrival less the launching register's; the larger magnitude of the minimum and maximum is held to the limit

Macros count as registers of clk_core.
The divider flops lie in the fan-in of a divided clock's source pin, start a tree rather than end one, and are listed apart from the sinks.
The pairs come from the fan-in of every data pin of the capturing clock's registers, which stops at the constants of the constraints as the timing paths do.
An enumeration of paths per endpoint was tried first and is cut off at its path count: with 200 paths an endpoint, clk_div4 to clk_core took 73 s and endpoints still reached the cap.
On the placed layout a session takes about five minutes.

Failing cases
~~~~~~~~~~~~~

``make own-check-cases-timing`` runs every case below and fails unless each good case passes, each bad case fails on its figure (exit 1) and each broken input fails to run (exit 2).
Each case also needs the verdict line that names its reason, because a script that crashes exits 1 as well.
``tests/cases/expect_verdict.py`` runs a case, checks both and prints the verdict line with the time taken.
The generated inputs are written by the ``make_cases.py`` script in each folder under ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - check
     - case
     - expected
   * - latency
     - RTL copy with three register stages between the packer's slot outputs and the ``ll_tx`` ports (``tests/cases/latency/extra_stage.py``)
     - 9 cycles, fail
   * - latency
     - a time-out of 50 ms
     - no result
   * - SLVT share
     - ``slvt/good.v``, then ``renamed.v`` with every third RVT logic cell renamed to SLVT
     - 3.45% pass, 33.79% fail
   * - utilization
     - ``utilization/good.def``, then ``shrunk_core.def`` with a fifth of the rows removed
     - 56.17% pass, 70.21% fail
   * - clock skew
     - ``clock_skew/good.def``, a placed block of 30 cells with the three roots and registers on both sides of each crossing, at SS and FF
     - pass
   * - clock skew
     - ``late_register.def``, one clk_div4 register behind 12 buffers (``late_register.py``)
     - 528 ps insertion, 319 ps crossing skew, fail
   * - clock skew
     - ``late_register.def`` at FF
     - 150 ps skew in clk_div4, 155 ps crossing skew, fail
   * - clock skew
     - ``good.def`` with the limits lowered to 150 ps insertion and 10 ps crossing skew
     - fail
   * - clock skew
     - ``good.def`` with ``nominal.spef``, then with ``slow_branch.spef``, which gives one clk_div4 register 100 kohm in its clock net
     - pass, then 214 ps crossing skew, fail
   * - clock skew
     - ``good.def`` with ``slow_branch.spef`` at FF
     - 195 ps crossing skew, fail
   * - all but latency
     - a DEF cut short
     - no result

With the packer at 6 cycles, one extra stage gives 7, still within the limit, and two give 8; the case adds three, for 9.

Results
~~~~~~~

The own checks of run ``signoff_eighth``, run 1 (``runs/signoff_eighth.rst``, the layout of release 1.4) gave these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - input
     - result
   * - packer latency
     - RTL
     - 6 cycles over 709 packets and 5,594 segments, 594 packets under load
   * - SLVT share
     - final netlist
     - 5.13% of 95,956 cells
   * - utilization
     - placed DEF (DEF entering global placement)
     - 57.05% (55.70%)

Before the freeze, a run of the clock-tree stage by hand on an older RTL, which was not kept as a run record, missed the insertion and crossing limits at both corners, as that RTL's trees did, and the check failed it.
On that database the stage's own report read 20 to 30 ps below the check on the DEF that the stage wrote, because clock-net loads estimated from a DEF are about 20% higher than the stage's own (21.9 fF against 17.8 fF on the first core buffer).
The check therefore takes the sign-off's extracted parasitics on the final layout.

On the final layout of run ``signoff_eighth``, run 1, with the sign-off's extracted parasitics (``make clock-skew-ss`` and ``make clock-skew-ff``), every figure is met at both corners.
On the layout of run 4 of ``signoff_first`` the clock-tree stage's placement estimate (clk_core latest at 324 ps) lay 18 ps above the extracted figure.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - clk_core insertion, skew
     - 350, 80 ps
     - 302, 48 ps
     - 192, 35 ps
   * - clk_div2 insertion, skew
     - 420, 80 ps
     - 289, 8 ps
     - 181, 5 ps
   * - clk_div4 insertion, skew
     - 420, 80 ps
     - 338, 15 ps
     - 215, 18 ps
   * - skew clk_core to clk_div2, clk_div2 to clk_core
     - 80 ps
     - +0.2 to +26.8, -24.5 to +1.1 ps
     - -1.9 to +18.2, -10.8 to +6.7 ps
   * - skew clk_core to clk_div4, clk_div4 to clk_core
     - 80 ps
     - +35.9 to +64.3, -59.9 to -26.2 ps
     - +15.7 to +42.0, -35.6 to -9.8 ps
   * - SLVT share, final netlist
     - 28%
     - 5.13% of 95,956 cells
     -


Mutants and coverage
--------------------

``make mutants`` and ``make coverage`` run the sign-off's mutant and coverage checks with the top-level runs on the RTL, and both are steps of ``make ci``.
Mutants are drawn from the RTL as Yosys reads it and built in Verilator, so a construct that the two read differently fails every run with no mutant on (``runs/mutants_second.rst``).
The figures below are those of the release 1.3 and 1.4 RTL and bench in the sign-off of run ``signoff_eighth`` (``runs/signoff_eighth.rst``), the same as in run ``signoff_seventh``.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - result
   * - mutants caught, all draws
     - 85%
     - 90% (27 of 30; two more proved equivalent by the sign-off, one set aside)
   * - mutants caught, control logic
     - 70%
     - 95% (19 of 20)
   * - lines covered
     - 90%
     - 99.32% (2,181 of 2,196)
   * - branches covered
     - 90%
     - 98.74% (861 of 872)

Four mutants survive the top-level runs, and three of them are answered by unit testbenches, which the sign-off does not count; each was held in a scratch copy of the RTL of commit 37f6294 and the named bench failed:

* the receive free list's lowest-block search, ``free_map[241]`` held at 0 in the test of block 246 (mutant 12): ``rx_freelist_tb``, ``block 247 offered while it is held``;
* the receive lane register's load while it is empty, ``!lane_valid`` held at 0 (mutant 32): ``bufmgr_rx_tb``, ``a complete lane waited while the lane register was empty``;
* the grant unit's choice of the oldest waiting group, ``oldest_waiting[g] = 1'b0`` held at 1 (mutant 6), which asks for a second resend in the cycle that loads one: ``grant_refresh_tb``, ``76 resends in 2,500 cycles behind short packets, more than one a group in 200 cycles``. Its resends, once in 197 cycles a group at 24 paths, stay inside the top-level bound of the phase ``short_refresh``, and the unit bench's bound was tightened to catch it (commit ca7a713).

The first two need states that the top-level runs do not reach.
In run 1 of ``signoff_sixth``, on commit 7a0992e, the packer's room test for a further packet start in the slot, ``at < 4'd4``, held at 0 (control mutant 102), survived; it names one copy of the test in the slot plan's loop over up to four new packets without saying which.
Held at 0 in the copy for the second, third or fourth start, each in turn in a copy of the RTL, ``packer_tb`` failed with fill in a slot while a packet was ready and its bank free; the top-level runs then required no slot with three or four starts.
The short run's first phase now ends with header-only packets released after stalls of ``ll_tx_ready`` and requires a slot with four starts; with the third or the fourth start's copy held at 0 it fails, and run 2 of ``signoff_sixth`` counted mutant 102 as caught by ``test=short``.
The fourth, ``q_cont == CONT_G`` held at 1 for the grant count of the store (control mutant 104), is proved equivalent to the RTL by ``make equiv-survivor`` (``runs/survivor_proof.rst``).
The equivalence checker compares the mutated RTL with a netlist of ``tests/cases/survivor/grant_pair.sv``, the unpacker and the scheduler joined only by the grant report, synthesized from the unchanged RTL, and a second proof shows that netlist equal to the unchanged RTL.
Both proofs start from one cycle of reset with every other input of the pair free and no x of the RTL let off, and took 11 s and 19 s on four threads.
The pair is the smallest boundary that holds, because the store alone is refuted once its passes are free, and the unpacker alone differs on ``rgrant_counts`` while ``rgrant_valid`` is low, which the scheduler, the report's only reader, ignores.
The checker is given a relation, which it checks, stating that an 8-byte grant opened in one pass ends in the next and that the count and the grant words agree with the RTL's while such a grant reads them.
The same line held at 0 is refuted at the store alone, and at the pair the checker gave no answer in 900 s.
The earlier survivors that stalled the store on the descriptor table or ``desc_room`` and the rotation of urgent grant groups of release 1.2 are not among this run's draws (the rotation is gone from the RTL); ``unpacker_tb`` still checks the first two.

Sign-off
--------

``make signoff`` builds the layout from the sources to GDS and the hand-off views, runs the sign-off command on it (every check, modes ``func`` and ``shift``, corners SS, TT and FF), and then the project's own checks: utilization, SLVT share, packer latency, the share of registers behind a clock gate, the scan shift and four-state runs on the final netlist, and clock skew and insertion at SS and FF on the sign-off's extracted parasitics.
A failing own check whose name stands in ``signoff/pending`` is reported as open, as in CI.
The block is one flat level with no hardened partition, so the sign-off's own timing is the flat timing of the whole block and no separate flat-timing run is made.

Planted faults
~~~~~~~~~~~~~~

The sign-off's faults check plants each fault below in a copy of the project, from a patch in ``tests/cases/faults``, and requires the named run of the top-level testbench to pass without the patch and fail with it.
Each fault stands at a hazard that the specification names: the packer's leftover dwords, the core cycle that opens a fabric beat in the transmit gearbox, and the HEC check of the unpacker.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - run
     - first failing line
   * - ``packer_leftover_short``
     - ``rtl/mtl_packer.sv``, the slot plan keeps one dword fewer than it placed beyond the slot as leftover, so a dword is lost and the next packet's header lands inside the packet before it
     - ``test=workload``
     - ``ERROR cycle 814 [tx_cycles_per_packet_256]: ll_tx header inside a packet``
   * - ``gearbox_tx_beat_late``
     - ``rtl/mtl_gearbox_tx.sv``, a new beat sets its four lanes pending in the phase 1 cycle instead of phase 0, so its last lane is copied after the next ``clk_div4`` edge from the beat that follows
     - ``test=workload``
     - ``ERROR cycle 553 [allocate]: unexpected packet on ll_tx, path 9, HopID 0x11 length 0``
   * - ``unpacker_hec_accepted``
     - ``rtl/mtl_unpacker_front.sv``, the header decode leaves the HEC out, so a header whose HEC fails starts a packet
     - ``test=hec``
     - ``ERROR cycle 787 [model stream]: fab_rx path 1 packet 117: length 24, expected 12 (it matches no awaited packet)``

In run ``so_d3906ae``, on commit d3906ae with these entries, the check caught all three (3 of 3 items passed), and the unpatched bench passed 15 of 15 items.
Run ``so``, on commit 5377303 with the bench's checks for the clock unit of commit 94d9315 not yet committed, gave the same result with the same first failing lines.
From commit 94d9315 to 5377303 the committed bench fails its divider-reset check at cycle 18 of every run on the unpatched RTL, so no fault can be judged on those commits alone.
The HEC fault is caught by ``test=hec`` alone, and the other two fail every run.
The release runs of ``signoff_fourth`` caught all three with the same first failing lines (3 of 3 items passed in both).

The bench at 48 paths
---------------------

The sign-off runs the bench on the design as built, at 24 paths, and rejects a bench that overrides the design's parameters.
``make bench-paths48`` (a CI step) therefore runs the twelve runs on a copy of the bench whose instance sets ``NUM_PATHS`` to 48, the top of the accepted range, in the simulator.
All twelve pass on commits 7a0992e and 5fa8ed3.
On the RTL of commit 44f1513 the same copy fails ``resets``, ``grants``, ``realloc``, ``banks``, ``short`` and ``sizes`` (transmit of 4-byte packets at 0.855 of the link), the first five on the faults that their new tests target (``runs/port_faults.rst``).
The copy found three defects of the bench, mended in commit d5fbfef; ``runs/port_faults.rst`` lists them.

Running
-------

The sign-off builds the testbench in Verilator with ``--binary --timing`` from the repository root and runs each entry of its plusargs list with ``+period_ns`` added last.
The same files run in the simulator (see ``tools/``).
A run ends with BENCH PASS, or with BENCH FAIL and the number of errors, and a watchdog ends a run that stalls.

Not run
-------

Every run of the top-level testbench passes on the sources, on the RTL as the mutant tool reads it, and in the sign-off's gate-level simulation on the synthesized and final netlists from three random starts and from all ones (runs ``signoff_fifth``, ``signoff_sixth``, ``signoff_seventh`` and ``signoff_eighth``, 24 of 24 items).
The scan shift and the four-state run pass on the final netlists of those runs.
No simulation with cell or wire delays has been run; timing rests on static analysis alone.
The sign-off's RTL check of run ``signoff_eighth`` proves every output (883), every register's clock and reset, every macro input (1,404) and the next state of 20,881 of the 20,893 registers equal to the RTL. The other 12 rest on 64 random runs of 20,000 cycles and not on a proof: four bits of the check byte of the grant packet that the scheduler sends (``u_scheduler.u_grants.gpkt_data[88]`` to ``[90]`` and ``[95]``) and the eight bits of the remainder with which the unpacker's store checks a received grant (``u_unpacker.u_store.check_remainder``). Release 1.3 had 14 such points (run ``signoff_seventh``), with six bits of the check byte, and release 1.2 had 13 (run ``signoff_sixth``), with five.
``make equiv`` does not prove these points one by one: its proof of the placed netlist holds at the outputs and the macros' pins from reset with the registers free, so it covers them as far as they reach an output. The check byte goes out on ``ll_tx_data`` in every grant packet, and the remainder decides whether a received grant counts, which reaches ``ll_tx`` through the scheduler.
The scan chains were shifted but no test patterns were generated or graded, so fault coverage is not known.
The bench's link partner never spends more credit than it was granted, so the descriptor-queue room case I3 of the design review is not exercised.
