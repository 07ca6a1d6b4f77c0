Moonstone-TL specification
==========================

Moonstone-TL is the USB4 v2 transport layer of one router port.
On transmit it takes tunneled packets from the switch fabric, holds them in segment buffers and packs them into 16-byte slots for the logical layer.
On receive it finds the packets in the slot stream, checks their headers and hands them to the fabric.
The block is one flat level, ``moonstone_tl``, in ASAP7, with a 1.0 GHz core clock and two on-block dividers.
Ports, formats, registers and reset behaviour are defined in the interface document (*Moonstone-TL interface*), which this specification does not repeat.

Data flow
---------

The transmit direction runs west to east and the receive direction east to west.
Both directions meet the fabric at the west edge on ``clk_div4`` and the logical layer at the east edge on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - transmit gearbox
     - ``mtl_gearbox_tx``
     - clk_div4 in, clk_core out
     - registers each 512-bit fabric beat with its lane sideband and hands it to the core as four 128-bit lanes, one a core cycle
   * - receive gearbox
     - ``mtl_gearbox_rx``
     - clk_core in, clk_div4 out
     - collects four lanes into a 512-bit holding register that the fabric side captures on the next clk_div4 edge
   * - transmit buffer manager
     - ``mtl_bufmgr_tx``
     - clk_core
     - maps HopID to path, splits the fabric stream into packets, realigns each payload to its blocks, writes the descriptor, keeps per-path lists, returns fabric credit
   * - receive buffer manager
     - ``mtl_bufmgr_rx``
     - clk_core
     - owns the receive pool and descriptors, drains complete packets into fabric lanes, frees link credit
   * - scheduler
     - ``mtl_scheduler``
     - clk_core
     - per-path credit counts, eligibility, round-robin grant of whole packets, grant-packet generation, registers
   * - control port
     - ``mtl_axil_slave``
     - clk_div2
     - AXI4-Lite slave reaching the scheduler's registers
   * - packer
     - ``mtl_packer``
     - clk_core
     - reads granted packets from the banks, inserts header and HEC, merges packets into slots, inserts grants and fill
   * - unpacker
     - ``mtl_unpacker``
     - clk_core
     - tracks packet boundaries, checks HEC, strips fill, diverts grants, realigns payload to blocks and stores it
   * - clock and reset unit
     - ``mtl_clkgen``
     - all
     - dividers, scan clock muxes, resets by domain

Every cell that is not inferred stands behind a wrapper: ``mtl_sram_sp256x128``, ``mtl_sram_2p128x64``, ``mtl_clock_gate``, ``mtl_clock_mux`` and ``mtl_divider_flop``.
Each gearbox converts width and rate in one register stage, as the generic converter of *Capturing the interaction of the communication, memory and I/O subsystems in memory-centric industrial MPSoC platforms* (section 3.1, STBus platform component models) combines clock-domain crossing and data-width conversion in one instance to save latency and area.
Because the divided clocks are made from the core clock and rise on its edges, the gearboxes need no synchroniser, and every crossing is a timed single-cycle path qualified by ``div_phase``.
The four resets are synchronous inputs, each timed against the clock of its domain with the port budgets of its interface, so the design has no synchroniser and no ``mtl_sync`` wrapper.

Memories and buffer pool
------------------------

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - size (um)
     - ports
   * - segment-buffer bank, 256 x 128
     - 4 per direction
     - fakeram_256x128
     - 16.72 x 84.0
     - one read or write a cycle, pins on the left edge on M4
   * - descriptor queue, 128 x 64
     - 1 per direction
     - fakeregfile_128x64
     - 8.36 x 33.6
     - one write port and one read port, both on clk_core

A segment is one 16-byte bank word, the size of a slot.
Each direction's pool holds 256 blocks of 64 bytes, and block *b* is address *b* in all four banks.
Payload segment *i* of a packet lies in bank (*s* + *i*) mod 4 at the address of block *i*/4, where *s* is the packet's start bank.
The writer chooses *s* as the bank after the previous packet's last segment and records it in the descriptor.
Segments written by one writer therefore rotate through the banks whatever the block numbers are, so a mix of one-block and three-block packets cannot gather the free blocks of one bank.
A packet takes one block for each started 64 bytes of payload, up to four, and a header-only packet takes none.

A descriptor holds the fields below, and the 128 descriptors of a direction are a shared pool.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0, 15:8, 23:16, 31:24
     - blocks 0 to 3
   * - 37:32
     - path (63 marks a truncated receive packet whose blocks are freed without delivery)
   * - 39:38
     - start bank
   * - 48:40
     - length in bytes
   * - 59:49
     - HopID
   * - 63:60
     - PDF

A bank serves one access a cycle, and reads win over writes.
With one slot a cycle of 20-byte packets (six dwords, two segments each) a direction needs 4/3 segment reads and 4/3 segment writes a cycle, so each writer can retire two segments a cycle to different banks and keeps a small backlog.
The macros' output is unknown after a cycle without access, so every reader captures read data in the cycle after the read into a holding register.
The kit's Liberty for both macros is typical only, so timing derates them by 10%, and figures that rest on them are estimates.

Throughput
----------

A packet of *n* payload bytes takes 1 + ceil(*n*/4) dwords on the link.
A 256-byte packet is 65 dwords, so four of them fill 65 slots exactly and the sustained rate is 16.25 cycles a packet.
At one slot a cycle every packet of 16 bytes or more takes at least 1.25 slots, so the slot rate binds.
Shorter packets take at most four dwords, and the scheduler's one grant a cycle and the unpacker's one data-packet start a cycle bind, so they move at one packet a cycle.
On the fabric side a beat carries four lane starts every four core cycles, which is the same packet rate, and 16 dwords every four cycles, which matches the slot rate.
These figures hold with the other direction carrying no data, from 4,352 cycles after the block's own counts last changed.
In the 4,096 to 4,352 cycles after a change, rule 2 of the link credit (interface, *Link credit*) resends each changed group of four paths, a three-dword grant packet beside data, as late as the other recent groups allow, so behind short packets each group goes about once in 214 cycles.
12-byte packets on every path then move at 1.021 to 1.022 cycles a packet at 24 paths and 1.043 at 48, both after the start-up grants and after received traffic (top-level bench, phase ``short_refresh``, run ``grant_resends``).
With both directions busy, the grant packets that return the credit of received packets go beside transmitted data, one three-dword grant for each 256-byte packet received, so two blocks back to back with 256-byte packets each way move one every 17.0 cycles in each direction (``make back-to-back``).

Credits
-------

Credit is counted per path in units of 128 bytes, and a packet costs one credit for each started 128 bytes of payload and at least one.
Each direction's receive pool is 128 credits, which is one descriptor and two blocks per credit, so no mix of packets within the granted credit can exhaust either.
The rules by which credit is granted, spent and moved between paths are in the interface document (*Link credit* and *Fabric credit*).

Credit round trip
~~~~~~~~~~~~~~~~~

A credit spent on a packet returns to its sender after two halves at the blocks' ports and the link delay *L* each way.

.. list-table::
   :header-rows: 1

   * - half
     - from
     - to
     - cycles
   * - sending
     - a grant packet's header slot taken on ``ll_rx``
     - the header slot on ``ll_tx`` of the data packet that it frees
     - 18
   * - receiving
     - a 256-byte data packet's header slot taken on ``ll_rx``, with the fabric ready
     - the header slot on ``ll_tx`` of the grant packet that returns its credit
     - about 62
   * - link
     - each way
     -
     - *L*

The receiving half varies by a few cycles with where the packet's last lane falls in the receive gearbox's ``clk_div4`` period.
The workload run of the top-level testbench measures one of each at *L* = 8: 18 cycles for the sending half, and 71 cycles from the data header to the credit at the link partner, which is 63 at the port.
With two blocks back to back on one path (``make back-to-back``), a credit-limited path moves 2 credits every 19.20 cycles with 10 or 11 credits at *L* = 8 and every 17.78 cycles with 18 or 19 credits at *L* = 40, so the whole loop is 80 + 2 *L* cycles, which puts the receiving half at 62 on average.
At full rate a path spends two credits every 16.25 cycles with 256-byte packets, so it needs (80 + 2 *L*) x 2 / 16.25 credits, rounded up to an even number, because each packet costs two.
Back to back, 12 credits reach 16.25 cycles a packet at *L* = 8 and 20 at *L* = 40, and 11 and 19 do not.
With short packets a path spends one credit a cycle, so it needs about 80 + 2 *L* credits, and one path alone reaches full rate with short packets only while *L* stays under about 24 cycles, because the pool holds 128 credits.
The reset allocation of floor(128/NUM_PATHS) credits (5 at 24 paths) serves many paths at once, and software gives one busy path more.

Pipelines and latency
---------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - packer
     - unpacker
   * - 0
     - grant, descriptor and header with HEC
     - slot input register at the east edge
   * - 1
     - slot plan and bank read issued
     - boundary tracking and HEC check
   * - 2
     - bank access
     - payload rotation to block alignment
   * - 3
     - read data captured
     - segment write registers and bank write
   * - 4
     - slot assembled into the slot output register
     - descriptor write at packet end

The packer takes four cycles from the cycle in which a bank read is issued to the slot output register, five for dwords left over to the next slot and six for a first segment read a slot early, against the specification's limit of seven.
Each unit's own section below gives its exact pipeline.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
     - insertion limit
   * - clk_core
     - pin on the south edge
     - 1.0 ns
     - 30 ps
     - 350 ps
   * - clk_div2
     - divider flop ``u_clkgen.u_div2_flop``
     - 2.0 ns
     - 60 ps
     - 420 ps
   * - clk_div4
     - divider flop ``u_clkgen.u_div4_flop``
     - 4.0 ns
     - 120 ps
     - 420 ps
   * - scan_clk
     - pin on the south edge, shift mode only
     - 10.0 ns
     - 300 ps
     - none

Hold uncertainty is 10 ps on every clock.
The dividers are flops clocked by the root of the core tree, and the constraints name the generated clocks on the scan-mux outputs after them.
In functional mode (``func``) scan_mode and scan_en are 0 and the three functional clocks are timed together with no false path between them.
In shift mode (``shift``) scan_mode is 1, the muxes at the root of each tree select scan_clk, and every flop, the dividers included, runs on scan_clk. scan_en is timed there as an input of scan_clk with a budget of 0 to 3.0 ns, so both the shift paths and the capture paths are timed at scan_clk.
There are 16 scan chains, and a chain never leaves its clock tree.
Every flop is on a chain but the two divider flops, whose outputs are clocks that scan_mode replaces.
Clock gates are the kit's ICG cells with their test enable on scan_en, and bank and queue enables are held off while scan_en is high.
The clock gating section below gives which registers sit behind a gate.

The divided trees are balanced against the core tree at the registers that pass data between the domains, to at most 80 ps.
The plan's working target of 30 ps was not taken up.
The flow delays the core registers at the crossings to within 62 ps of the divided tree's mean arrival, which leaves 18 ps of the limit for routing and keeps a register that needs two delay buffers under the 350 ps insertion limit (``flow/settings.tcl``, ``runs/clock_trees.rst``).
Tens of picoseconds of skew there decide setup on one side of the gearbox crossing and hold on the other, because over a thousand fabric bits meet the core clock.

Clock gating
------------

Most registers of the block load only on a condition: a list entry on its write, a credit count on a grant, a descriptor on its allocation.
Without an enable flop in the kit, each such register holds through a feedback multiplexer and still takes every clock edge.
From release 1.1 on, registers that share one load enable are clocked through a clock gate that opens on that enable.

The enable is the register's own load condition as the RTL writes it, synchronous reset included, so a gate adds no new condition.
The gates are inferred by synthesis, and the RTL is not changed for them.
About a thousand distinct enables are spread over every unit, and writing each of them behind ``mtl_clock_gate`` would rewrite most register code of a frozen design for no change in function.
Synthesis replaces the feedback multiplexer of each register group by a gate on exactly the multiplexer's select, so the gate cannot differ from the RTL.
The equivalence proof takes the gated netlist against the RTL with the stages and hints of that synthesis run, and the sign-off's own RTL check compares them independently.
The gearbox keeps its eight written gates (``mtl_clock_gate``) on the transmit entries and the beat registers, because those enables come from the divider phase and are placed by hand at the crossing.

.. list-table::
   :header-rows: 1

   * - item
     - choice
   * - registers gated
     - every group of at least four register bits with one load enable, in every unit
   * - registers not gated
     - registers that load every cycle (pipeline stages, counters written each cycle), the divider flops, and enables that synthesis finds late
   * - gate cell
     - the kit's ICG (latch before an AND, enable sampled while the clock is low), RVT, the drive chosen by synthesis
   * - test enable
     - ``scan_en`` on every gate, so every gate is open in shift
   * - gates in the netlist
     - one a distinct enable

The smallest group is four bits.
An ICG's clock pin loads the tree as much as about 4.6 flop clock pins (2.19 fF against 0.47 fF in the kit's typical Liberty), and its latch switches every cycle.
On the workload at TT a gate draws 1.35 uW, a gated register 0.36 uW and a register on a free clock 1.32 uW (run ``signoff_fifth``, the sign-off's power by instance), so a gate pays for itself from two registers on.
Four bits leaves room for enables that are on more often than in this workload.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - hazard
     - answer
     - covered by
   * - A synchronous reset must act while the load enable is low.
     - Reset is part of the register's load condition in the RTL (``if (reset) ... else if (load) ...``), so the gate's enable is the OR of both and the gate is open in reset. Registers without a reset hold their value as in the RTL.
     - Equivalence of the placed netlist with the RTL; the bench's reset runs on the RTL and the sign-off's netlist bench; the four-state run after reset.
   * - The gate's enable setup at 1 GHz loses the insertion delay between the gate and its registers.
     - The enable is timed as a clock gating check at the gate's own clock pin, which sees the clock earlier than the registers by the subtree behind the gate. Synthesis keeps the multiplexer for an enable that it finds late, and the flow repairs the rest at every stage.
     - Setup in both modes at SS, TT and FF in the sign-off.
   * - Hold on the enable at FF.
     - The gate's clock arrives earlier than its registers', so hold at the gate is easier than at the registers it replaces. The flow repairs hold at FF after routing with the same margin as for registers.
     - Hold in both modes at FF in the sign-off.
   * - The gearbox crossings, where the core side stands at 71 ps of the 80 ps limit at SS.
     - The crossing step of the tree measures arrivals after the tree is built, gates included, and delays only core registers that arrive early. A gate on the divided side adds its delay to that tree's mean, which the core registers are then delayed towards.
     - The crossing skew in the own clock skew check at SS and FF.
   * - Scan shift and capture with gates in the tree.
     - In shift ``scan_en`` is high, so every gate passes ``scan_clk`` and every chain shifts on each edge. In capture ``scan_en`` is low and the gates follow their enables as in function. The gates are on no chain.
     - The scan shift simulation through every chain of the final netlist.
   * - The gates' latches start unknown, and a closed gate keeps its registers unknown.
     - The latch samples its enable in the first low phase of the clock. Reset opens every gate of a reset register, so after reset the latch and the register are known. A register without a reset behind a closed gate stays unknown as in the RTL, and reaches no control output unqualified.
     - The four-state run after reset on the final netlist.

Clock tree
~~~~~~~~~~

The gates are ordinary cells in placement, so global placement puts each one beside the registers it drives.
The tree builder traces each clock of the constraints through the gates, builds a subtree behind each gate, and balances gated and ungated sinks of one clock against each other, with the same bound on skew inside a tree (40 ps) as before.
The limits do not change: insertion at most 350 ps on clk_core and 420 ps on the divided clocks, skew at most 80 ps within a domain and at the crossing registers, at SS and FF.
The flow leaves the inferred gates at the drive that synthesis chose, and sets only the gearbox's written gates to a fast cell, as before.

Expected saving
~~~~~~~~~~~~~~~

The workload run of release 1.0 (run ``signoff_fourth``) draws 39.0 mW in standard cells at TT: sequential 23.1 mW, clock network 9.1 mW and combinational 6.8 mW, with the 1.4 mW of leakage counted inside these groups.
Trial synthesis gates about three quarters of the registers.
If their enables are on in a quarter of the workload's cycles or fewer, sequential power falls to about 10 mW, the clock network loses the leaf nets behind closed gates and falls to about 6 mW, and the removed multiplexers take about 1.5 mW of the combinational power.
The gates' latches switch every cycle and add to the sequential group, so the estimate of about 21.5 mW before them has room for about a thousand gates within the release 1.1 target of 30 mW.
Run ``signoff_fifth`` measured 26.4 mW: sequential 12.1 mW, clock network 7.9 mW and combinational 6.4 mW, with 1.4 mW in the gates (``runs/signoff_fifth.rst``).
Run ``signoff_sixth`` (release 1.2, with the rebuilt packer) measured 26.9 mW: sequential 12.1 mW, clock network 8.0 mW and combinational 6.9 mW (``runs/signoff_sixth.rst``), run ``signoff_seventh`` (release 1.3) 26.6 mW: 12.2, 7.8 and 6.7 mW (``runs/signoff_seventh.rst``), and run ``signoff_eighth`` (release 1.4, the same RTL in a new layout) 26.7 mW: 12.1, 7.8 and 6.8 mW (``runs/signoff_eighth.rst``).
The clock network fell less than estimated, because the tree above the gates still switches every cycle.

Design rules
------------

Both modes carry the block's own design rules in their constraints.
The flow repairs to them in mode func at SS at placement, after global routing and on the routed design; the routed repair of mode shift runs at FF.
From the root muxes on, the clock paths of mode shift are the trees of mode func; before the muxes, scan_clk's port buffer alone drives their scan inputs, about 85 um up the clock gap from the south pins, so the clock tree stage sets it to the trees' root buffer and keeps it from sizing (``flow/cts.tcl``).
The flow reports mode shift at SS on the final layout in ``reports/final_shift_summary.rpt`` (``flow/final_shift.tcl``).

.. list-table::
   :header-rows: 1

   * - rule
     - value
     - reason
   * - fanout
     - 32 on every net
     - On data nets, 32 loads of 0.5 to 0.7 fF (the kit's Liberty) make about 20 fF of pin load, which the buffers that repair uses drive well inside the transition limit. The final netlist of release 1.0 had 1,314 nets of 32 to 65 loads, and repair now splits such nets near their loads. Clock nets are built by the tree builder in clusters of at most 20 sinks, and a gate's clock pin (2.19 fF) loads a tree net as four or five flops do, so on clock nets the transition limit binds first.
   * - clock transition
     - 80 ps on clock paths
     - The sign-off holds the registers' and macros' clock pins to 60 ps at TT, and this limit binds every pin of the clock paths at every corner in both modes, which the flow repairs at SS in mode func. On the gated layout the worst clock pin is 1.37 times as slow at SS as at TT (56.5 ps against 41.2 ps at the registers and macros, 66.2 ps against 52.1 ps at the gates, run ``gating_trial``, layout 3), so 82 ps at SS stands for 60 ps at TT, and the limit is 80 ps.
   * - data transition
     - the library's 320 ps
     - Setup repair at 1 GHz already bounds the slew on every path that matters, and the worst data pin of release 1.0 stood at 295 ps at SS.

Floorplan
---------

The outline follows from the measured area at 56% utilization, a 1.3:1 rectangle with the long side west, and is fixed at RTL freeze (``core_width`` and ``core_height`` in ``flow/settings.tcl``).
Utilization is standard-cell and macro area over core area on the netlist that enters global placement.
The transmit banks stand flush with the north edge and the receive banks flush with the south edge, each set in two facing pairs that share one channel for their port logic.
The gearboxes' crossing flops sit in a west band of about 30 um beside their pins, and the banks start east of it.
The middle band holds the buffer managers' control, both descriptor queues and the scheduler state.
The clock root muxes and the dividers sit at the top of the clock gap between the south bank pairs, just above the receive banks, where the clock pins enter.
The packer, the scheduler's grant logic and the unpacker sit along the east edge beside the logical-layer pins.
The fabric pins (about 1,300) are on the west edge on M4 and M6 in bit order, transmit in the north half and receive in the south half.
Clock, reset, control and scan pins are on the south edge. The clock pins and the resets ``rst_div_n``, ``rst_core_n`` and ``fab_rst_n`` enter through the gap between the two south bank pairs, and ``axil_aresetn`` stands with the control port east of the banks.

The grid has rails on M1 and M2, vertical straps on M5, horizontal straps on M6 joined to M5 and M7 at every crossing, and vertical top straps on M7, which are the block's supply pins.
M5 straps cross every macro to reach its M4 supply pins, and the M6 straps over the banks stand every 10.8 um, half as dense as over the logic, because M6 is the only horizontal signal layer there.
Signals use M2 to M7.
The rows are filled with filler cells after routing.
The kit's set-up carries no metal fill rules, so the M5 density rule of the technology LEF (15% to 90%) is neither filled nor checked, and the router reports that rule as unsupported.
The flow's scripts are in ``flow/``, one for each stage, and the measured sizes are in the RTL freeze section below.

RTL freeze
----------

The RTL is frozen from commit ``ba8a276`` on (the clock unit with its divider flops as kit cells), at NUM_PATHS = 24.
From here an RTL change needs a reason from a report, a review or a failing test, and goes into a run record.
The outline below is fixed with it in the flow's settings, and can join the specification's limits.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 84,305 with the ten macros, 84,295 standard cells (19,941 registers)
   * - standard-cell area after synthesis
     - 11,998 um2
   * - standard-cell area with every flop as its scan twin, which sizes the core
     - 13,692 um2
   * - macro area (eight 256x128 banks, two 128x64 queues)
     - 11,798 um2
   * - tap cells, estimated
     - 278 um2
   * - core, at 56% utilization and 1.3:1
     - 188.136 x 244.620 um, 46,021.8 um2
   * - die, with a 1.08 um margin on each side
     - 190.296 x 246.780 um, 46,961.2 um2

The figures come from the synthesis and floorplan logs of the sign-off runs ``signoff_first``, ``signoff_second`` and ``signoff_third``, which give the same values.

Release 1.1 lifted the freeze for clock gating on the report of release 1.0's workload power, and the RTL did not change, because synthesis infers the gates (see *Clock gating*).

Sizing
------

NUM_PATHS is the sizing parameter, planned at 32 and allowed from 24 to 48.
Path tables, credit counts, allocations, descriptor prefetch, per-path lists and round-robin arbiters scale with it, and the pools do not.
It was set once after the first synthesis to bring the design nearest 50,000 cells, and the RTL's default is that value, 24.
On the frozen RTL, synthesis gives 91,381 cells at 32 paths and 84,305 at 24 (run ``sizing``), so the lowest value allowed comes nearest, and the cells that do not scale with the paths keep the design above the planned size.

With clock gating (release 1.1) the feedback multiplexers of the gated registers go, and the outline stays as frozen.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
   * - standard cells after synthesis
     - 84,414
     - 70,169
     - 76,488
     - 76,423
   * - standard-cell area after synthesis
     - 11,991 um2
     - 10,867 um2
     - 11,794 um2
     - 11,815 um2
   * - clock gates
     - 8
     - 1,009
     - 1,037 (synthesis log), 1,045 in the final netlist
     - 1,037 (synthesis log), 1,045 in the final netlist
   * - utilization entering placement (cells, taps and macros over the core)
     - 55.93%
     - 53.49%
     - 55.65%
     - 55.70%

The release 1.0 figures are those of run ``signoff_fourth``, the release 1.1 figures those of run ``signoff_fifth``, the release 1.2 figures, with the rebuilt packer, those of run ``signoff_sixth`` and the release 1.3 figures, with the ranked grant resends, those of run ``signoff_seventh``, which run ``signoff_eighth`` of release 1.4 gave again from the same synthesis (synthesis log and ``make check-floorplan-final``; the final netlist's gates from ``make clock-gating``).
The core is no longer filled to the sizing target of 56%, and the floorplan check holds utilization to at most that target from here on.

Units
-----

.. include:: units/packer.rst
.. include:: units/unpacker.rst
.. include:: units/transmit_path.rst
.. include:: units/receive_path.rst
.. include:: units/scheduler.rst
.. include:: units/clocking.rst
