Verification
============

The block is verified by a self-checking top-level testbench written from the interface document, by one unit testbench for each unit, by the Python reference model and its tests, and by the two Murphi models of the credit protocol.
The sign-off runs the top-level testbench in Verilator on the RTL, and later on the netlists; ``make unit`` runs the unit testbenches in the simulator.

Top-level testbench
-------------------

``tb/moonstone_tl_tb.sv`` plays the three neighbours of the block.
The link partner takes the transmit slots, parses packets and grant packets, checks every packet against what the fabric sent on that path, and sends receive packets only within the credit that the block granted.
The fabric sends transmit beats only within the credit that the block returned, and checks every receive packet against what the link partner sent.
The control-port master runs on the ``clk_div2`` phase.
The divided clocks are derived from ``div_phase``, and every input changes on the falling core edge, so no input changes on an edge that a divided clock shares with the core clock.
HEC, grant check codes and two packed slot streams come from the reference model through the vectors in ``tests/cases``.

Each run is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - run
     - drives and checks
     - covers
   * - workload
     - one path at full allocation, 1,000-packet windows of 256-byte and 12-byte packets in each direction with the other direction carrying grants only, then full duplex; prints the four ``FIGURE`` lines
     - throughput goals, R2, power activity
   * - sizes
     - payloads of 0, 4, 8, 20, 68 and 256 bytes in both directions, each at full rate
     - R1
   * - short
     - one-way transmit, one-way receive and full duplex with short packets, back-to-back 24-byte packets, two paths alternating
     - R3, R4
   * - stalls
     - random ``ll_tx_ready`` stalls with every slot checked
     - R5
   * - resets
     - ``rst_core_n`` alone in traffic and as a one-cycle pulse, ``fab_rst_n`` alone, ``axil_aresetn`` alone with a read waiting, ``rst_div_n`` alone; no port accepts or offers a transfer in reset, and an access in the first cycle after each reset
     - R6, C3, C5
   * - fab_reset
     - ``fab_rst_n`` while a path without link credit holds stored packets; the credit returned after it equals the allocation less the stored credit
     - R7
   * - hec
     - the model's slot stream with damaged headers and grants, HEC errors injected mid-slot under traffic, resynchronisation, the error counts, and the count reset of a path at both ends
     - R8, M1, M2
   * - axil
     - reset value and access type of every register, whole and partial writes in every channel order, a read and a write waiting in the same cycle, DECERR, CTRL enables, DROPS, SLVERR in core reset
     - register map
   * - grants
     - a damaged check code, a lost grant on the receive stream and on the transmit stream for a path left without credit, each repaired by the refresh within its interval
     - C1, C4
   * - realloc
     - allocation moved between paths with the pool full and in random moves, with granted and stored credit checked against the pool
     - C2
   * - banks
     - one-block and three-block packets on two paths in each direction, at full rate on the short path
     - C6

The state of each run on the current design, and the runs that fail on faults of the bench's own checks, are in ``signoff/pending`` and in the design review.

Unit testbenches
----------------

.. list-table::
   :header-rows: 1

   * - testbench
     - unit
     - main figures
   * - ``tests/unit/packer_tb.sv``
     - packer
     - latency 5 cycles, 16.25 cycles a 256-byte packet, one 12-byte packet a cycle
   * - ``tests/unit/unpacker_tb.sv``
     - unpacker
     - one slot a cycle on 256-, 24- and 16-byte packets, one 12-byte packet a cycle
   * - ``tests/unit/bufmgr_tx_tb.sv``
     - transmit gearbox and buffer manager
     - 16.245 cycles a 256-byte packet, one 12-byte packet a cycle, credit withholding
   * - ``tests/unit/bufmgr_rx_tb.sv``
     - receive buffer manager and gearbox
     - 16.0 cycles a 256-byte packet, one 12-byte packet a cycle
   * - ``tests/unit/scheduler_tb.sv``
     - scheduler
     - consecutive grants of one path, round robin, grant engine within the pool, refresh interval
   * - ``tests/unit/clkgen_tb.sv``
     - clock and reset unit
     - divider phase and stop, reset stretching, shift-mode muxing
   * - ``tests/unit/axil_tb.sv``
     - control port with the scheduler
     - handshakes, same-cycle read and write, SLVERR, reset mid-access

Each unit section of the specification lists the faults that were planted in scratch copies to see its testbench fail.

Not yet run
-----------

Coverage, mutants and gate-level simulation wait until every run of the top-level testbench passes.
The scan shift simulation through every chain and the four-state simulation of the netlist after reset wait for the routed netlist.
