Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it.
A second set of cases, found by reading the plan and the requirements, was worked through after the first RTL was written.
Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it.
What each test or run showed on the design as it now stands is given after each table, with the run named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - One packet per 512-bit fabric beat moved 4-byte packets at one per four core cycles and 20-byte payloads at 0.375 slots a cycle.
     - serious
     - The fabric beat is dword-packed, each 128-bit lane may start one packet with its own sideband, and up to four fabric credit returns go out a beat.
     - Bench runs with payloads of 0, 4, 8, 20, 68 and 256 bytes in both directions, and the four throughput figures.
   * - R2
     - Fixed per-path rings of 32 segments and 4 credits could not cover the credit round trip, so one path alone reached about 60% of the slot rate at 32 paths.
     - serious
     - One shared pool of 256 blocks and 128 descriptors a direction, credit in units of 128 bytes, per-path allocations in registers, and the round trip derived in the specification.
     - Bench run with one path alone at full rate.
   * - R3
     - Grants sent only ahead of data stopped one-way traffic after two packets, and each grant took the packer's only start in a cycle.
     - serious
     - Grants go out in place of fill without waiting, one grant packet carries four paths' cumulative counts, and the packer starts a grant packet beside the data packets of a slot.
     - Bench runs with one-way traffic and full duplex with short packets.
   * - R4
     - Back-to-back 20-byte packets need 4/3 segment writes a cycle, and one write a cycle stalled the unpacker at 0.75 slots a cycle.
     - serious
     - Writers retire two segments a cycle to different banks, and the writer rotates each packet's start bank.
     - Bench runs with back-to-back 24-byte packets and two paths alternating.
   * - R5
     - With a registered ready the slot output register lost a slot in the first stall cycle, and bank data went unknown while the packer was frozen.
     - serious
     - A skid register after the slot output register and a holding register on each bank's read data.
     - Bench run with random ``ll_tx_ready`` stalls and every slot checked.
   * - R6
     - ``rst_core_n`` stopped the dividers with fabric outputs still high, and an AXI read accepted before the reset was never answered.
     - serious
     - ``rst_div_n`` alone controls the dividers, the divided clocks run through the other resets, the core reset reaches each divided domain through a register, and the control port answers SLVERR.
     - Bench run with each reset alone in mid-traffic and an access in the first cycle after each reset ends.
   * - R7
     - After ``fab_rst_n`` the block returned every path's full credit although its pool still held unsent packets.
     - serious
     - Only the credit that each path's allocation leaves free is returned.
     - Bench run with ``fab_rst_n`` alone while a path without link credit holds stored packets.
   * - R8
     - After a HEC error the unpacker waited for a fill dword, which never comes under full traffic.
     - serious
     - A header mark on each dword, resynchronisation at the next marked header, cumulative grants and a path count reset at both ends.
     - Bench run with HEC errors injected mid-slot under full traffic, and the credit model with lost packets and grants.
   * - R9
     - M5 and M7 are both vertical in ASAP7, so M7 straps met M5 straps only where stacked, and the banks have no cell rails.
     - serious
     - Horizontal M6 straps joined to M5 and M7 at every crossing, every 10.8 um over the banks.
     - The flow's check for unconnected supplies at the floorplan, and the sign-off grid and drop checks.
   * - R10
     - The packer was counted as four cycles from the bank read, but its table gives five.
     - minor
     - Five cycles, two spare.
     - Packer latency measured in simulation.
   * - R11
     - A standard-cell area of 7,600 um2 implied less than one BUFx2 per non-flop cell.
     - minor
     - About 8,500 um2, a core of about 166 by 216 um.
     - Area measured at the first synthesis.

Results
~~~~~~~

The bench runs named in the table are run by the sign-off's bench check in Verilator on the frozen RTL, and all twelve passed in the sign-offs of runs ``signoff_first``, ``signoff_second`` and ``signoff_third``: workload (the four throughput figures at 16.25, 16.25, 1.0 and 1.0 cycles a packet, full duplex, and R2 with path 0 alone at full rate), sizes (R1), short (R3, R4), stalls (R5), resets (R6), fab_reset (R7), hec (R8), axil, grants, realloc, banks and paths.
R9 is covered by the power grid's own check in the grid stage and by the early sign-off run, and the full grid and drop checks wait for a routed layout.
R10 rests on the packer unit testbench and ``make latency``, which measure 6 cycles.
R11 rests on the first synthesis at the planned 32 paths, 87,968 cells and 12,404 um2 of standard cells, and on the frozen RTL at the 24 paths built, 84,305 cells and 11,998 um2, both well above the estimate (``runs/full_rtl_placement.rst``, ``runs/sizing.rst``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - A path whose last grant is lost while it has no credit left waits forever, because no later grant follows.
     - serious
     - A group whose count changed within the last 4,096 cycles with ``ll_tx_ready`` high is sent again at least once in every 256 such cycles, beside data if need be, and every group is sent in place of fill.
     - Bench run that drops the last grant of a path with no credit; credit model with a lost grant.
   * - C2
     - Moving allocation between paths in traffic lets granted plus stored credit exceed the pool, because the registers' sum does not bound outstanding credit.
     - serious
     - A lower allocation withholds freed credit, and a higher one is granted only from freed credit, with the sum of outstanding credit held at or below 128 in both directions.
     - Bench run that moves allocation in traffic and checks the grants sent; credit model with allocation moved.
   * - C3
     - ``rst_core_n`` alone clears one end's counts while the link partner and the fabric keep theirs.
     - serious
     - The reset table requires the link partner and the fabric's credit count for this port to be reset with ``rst_core_n``, and the block starts from zero counts. The block cannot enforce this, so it is an integration rule.
     - Integration notes; bench run of ``rst_core_n`` alone with both neighbours reset.
   * - C4
     - A corrupted count in a grant packet is accepted, because the HEC covers only the header.
     - serious
     - A check code over the grant payload, and the grant is dropped and counted when it fails.
     - Bench run with a corrupted check code and a later repair by refresh.
   * - C5
     - With the divided clocks stopped by ``rst_div_n`` their ready outputs stay high, and a short ``rst_core_n`` pulse can fall between two clk_div4 edges.
     - serious
     - The divided clocks run for eight core cycles after ``rst_div_n`` is sampled, and ``rst_core_n`` is stretched to four core cycles inside. A power-up mark in the sequencer makes the first core edge start the clocks, so the eight cycles also run from a power-up state that looks as if they were over.
     - Bench runs with each reset alone and with a one-cycle ``rst_core_n`` pulse; every bench run from random start states; the clock unit's testbench from such a state.
   * - C6
     - A fixed block-to-bank mapping with a first-in first-out free list gathers one path's free blocks in one bank, and the other path falls to 0.83 packets a cycle.
     - serious
     - The writer chooses each packet's start bank (the bank after the previous packet's last segment) and stores it in the descriptor.
     - Bench run with one-block and three-block packets on two paths.

All six cases were worked on the design as it stands.
C1, C2, C4 and C6 are covered by the grants, realloc and banks runs, which passed; C1 keeps the residual case M4 below.
C3 is settled in the specification as an integration rule, and the resets run, which passed, resets the link partner and the fabric's counts with ``rst_core_n``.
C5 is covered by the resets run's one-cycle ``rst_core_n`` step and its ``rst_div_n`` step, and by the clock unit's testbench, all of which passed.
Before the power-up mark, the bench failed in bring-up in the simulator from random start states 2, 4 and 8 and from all ones, with the control port or the fabric port active in divider reset.
With the mark, every bench run passed from random start states 1 to 16, from all ones and from the four-state unknown start.

Protocol models
---------------

The credit and scheduler models (*Credit protocol models*) found the cases below in the first form of the interface rules.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - A grant packet sent before the receiving end's count reset arrives after the sending end's, and restores the old count.
     - serious
     - The receiving end is reset first and the sending end 10 us later.
     - Credit model, case 2 of the counterexample list; hec run, with a grant packet held in the link model across the link partner's reset.
   * - M2
     - A count reset with packets of the path still in the receive pool grants the allocation again while they occupy it.
     - serious
     - The procedure waits 10 us with the fabric taking packets before the count reset.
     - Credit model, case 3; hec run, with packets stored behind a stalled fabric when the procedure starts.
   * - M3
     - The wait condition "O equal to 0" is never met with a nonzero allocation, because *O* counts granted and unspent credit.
     - minor
     - The waits are 10 us of idle time.
     - Reasoning from the rules; no separate run.
   * - M4
     - If all 16 copies of a changed count are lost and the link carries no fill afterwards, the credit stays outstanding and, through the pool term, can stop other paths (case 4).
     - serious
     - None. A refresh beside data at least every 4,096 cycles fixes it in the model but costs about 0.1% of the slot stream, which the specification's 16.25-cycle goal does not leave. The case ends with the next fill slot. It is listed as open.
     - Credit model, case 4, run with the refresh in a scratch copy; grants run, which shows the credit outstanding while ``ll_tx`` carries no fill and the count delivered once fill returns.
   * - M5
     - A receive allocation of 1 can never cover a 2-credit packet, so the path stops for good.
     - minor
     - An enabled path's receive allocation is 0 or at least 2, as a rule for software.
     - Credit model liveness run without the exemption; grants run, with a receive allocation of 1 and a 200-byte packet.
   * - M6
     - Without the bypass of *U* and of the head for the path granted last, a path spends credit it lacks or a descriptor is granted twice (cases 5 and 6).
     - serious
     - Both bypasses are in the scheduler, with the second prefetched entry from the transmit buffer manager.
     - Scheduler pipeline model; scheduler unit testbench, whose grant of an empty path fails without the second entry.

Found during implementation
---------------------------

These cases were found by the testbenches, the sign-off's checks and reading of the RTL after the reviews, and are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - I1
     - From a power-up state in which the divider sequencer looks finished, the divided clocks stop before the clk_div2 and clk_div4 domains have seen ``rst_div_n``, and the control port answers during divider reset.
     - serious
     - First a 16-bit power-up mark, which left one power-up state in 65,536 with the old fault. Then the sequencer was redesigned so that it depends on no remembered state: the dividers run while ``rst_div_n`` is sampled low and restart in phase 0 at its release, and ``rst_div_n`` reaches the divided reset registers directly. Closed.
     - Clock-unit testbench from the finished-looking state (fails on the first RTL), and its start-state case over all 4,194,304 states of the unit's 22 flops (``make clkgen-start-states``), which fails in every state on the design with the mark and passes on the new one; the resets run, the four-state check and the sign-off's gate-level check from three random starts and all ones pass on the rebuilt layout (``runs/divider_reset.rst``).
   * - I2
     - The unpacker's store wrote a descriptor's block byte with a variable part-select that the mutant tool's reading turned into a negative offset, so every block after a packet's first was recorded as block 0 in that reading.
     - serious in that reading, none in the sources
     - Each of the four block bytes is written under its own compare with a constant select.
     - The mutant check's runs with no mutant on pass (``mutants_second``).
   * - I3
     - The receive buffer manager lowers ``desc_room`` with two or three queue entries left, but the store may still hold up to four descriptors, so a link partner that spends more credit than it was granted could overflow the 128-entry descriptor queue.
     - minor
     - None. Granted credit bounds the descriptors to one for each credit and never reaches this state. Listed open.
     - None; the unpacker testbench withholds ``desc_room`` only within legal credit.
   * - I4
     - The transmit lists read ``window``, ``count`` and ``tail`` with a 5-bit path index, which can pass the end of the 24 entries at NUM_PATHS = 24.
     - minor
     - None. The scheduler and the buffer manager only present paths below NUM_PATHS, so the read is never used; the equivalence proof takes those reads as don't-care.
     - Equivalence job (``tools/README.rst``); no run drives a path index of 24 or more.
   * - I5
     - The divided trees start behind a divider and a mux, so the trial's trees reached the gearbox registers up to 238 ps apart from the core tree, against 80 ps.
     - serious
     - Divider flops as kit cells on the core root, fast root cells placed together and held at the top of the clock gap, and delay buffers on the core leaves of the crossing registers.
     - Clock-skew check at SS and FF on the final layout (``runs/clock_trees.rst``, ``signoff_first``, ``signoff_second``, ``signoff_third``), and the floorplan check holds the root cells at the gap.
   * - I6
     - With M6 straps every 21.6 um over the banks and the block fed where the top's M8 straps cross its M7 straps every 21.6 um, a receive bank's 6 mW dropped 3.71% on VSS at its supply pins, against 3%.
     - serious
     - M6 straps every 10.8 um over the banks.
     - The sign-off's IR check, 1.79% on VDD and 1.74% on VSS (``signoff_first``, runs 3 and 4), 1.78% and 1.74% (``signoff_second``, ``signoff_third``).
   * - I7
     - After the count-reset procedure the receiving end grants the allocation again at once, but the 4,096 cycles with ``ll_tx_ready`` high in which a changed count is resent beside data have usually passed by the time the sending end is reset, so the sending end hears its count only from a grant sent in place of fill. On a link without fill the path waits, as in M4.
     - minor
     - None. Resending beside data for longer costs slot bandwidth that the specification's 16.25-cycle goal does not leave. The interface document states the wait, and it is listed open.
     - Bench ``hec`` run, counterexample cases 2 and 3, which run the whole procedure with fill on the link and pass. No run keeps the link full after the procedure.

Clock gating review (release 1.1)
---------------------------------

The clock gating and design rules sections of the specification were reviewed against the requirements before the synthesis and layout changes, by working the cases of gating through them.
C9 was found afterwards, by the sign-off's gate-level workload run on the first gated layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - With a quarter of the divided crossing registers behind gates that arrive 40 ps after the rest (the tree's bound), the divided mean moves 10 ps, the core registers are delayed to 62 ps below that mean, and the core to late divided skew reaches about 92 ps before routing. The divided crossing mean must also stay at or below 412 ps, or a core crossing register is pushed past 350 ps.
     - serious
     - The own clock skew check measures every crossing path, earliest and latest, at SS and FF on the sign-off's parasitics, and holds insertion at 350 ps, so neither case can pass unseen. In the gated layout clk_div4 has no inferred gate, only the two written beat gates of release 1.0, and clk_div2 has three, so gating does not spread the divided crossing registers.
     - ``make clock-skew-ss`` and ``clock-skew-ff`` on the final layout (``runs/clock_gating.rst``).
   * - C2
     - An enable that meets the clock at synthesis with less slack than the gate's lead over its registers misses setup once the tree is built, and the flow cannot put the multiplexer back.
     - serious
     - The enable is timed as a gating check at the gate's clock pin from placement on, with propagated clocks after the tree, and repaired at each stage. No fallback is needed while the sign-off's setup passes in both modes at every corner, and an enable that missed would be taken out of gating by name in synthesis.
     - Sign-off slack in both modes at SS, TT and FF (``runs/clock_gating.rst``).
   * - C3
     - A written gearbox gate whose enable is low through the whole reset leaves its registers unknown after reset.
     - moderate
     - None needed. The registers behind the transmit entry and beat gates hold data only, and their valid bits (``beat_full``, ``pending``, ``lane_count``) are reset on ungated clocks. The receive beat gate takes ``div4_reset`` into its enable. These gates are unchanged from release 1.0.
     - Four-state run after reset on the final netlist.
   * - C4
     - The requirements put clock gates behind wrappers, and about a thousand gates are inferred with no wrapper in the RTL.
     - moderate
     - None. The wrappers hold every gate that the RTL itself writes. The inferred gates are cells that synthesis maps from the registers' own enables, as it maps registers to flops, and the RTL is not changed for them.
     - Equivalence of the placed netlist with the RTL.
   * - C5
     - Capture runs on ``scan_clk`` in the shift mode, while the requirements name ``scan_clk`` as used in shift only, and no mode times a capture at the functional clocks.
     - moderate
     - None in this release. Capture at ``scan_clk`` is the release 1.0 test scheme, the gates follow their enables in capture as the multiplexers did, and no test patterns are generated. Listed open with the missing ATPG figure.
     - None.
   * - C6
     - The 90 ps clock transition limit was scaled from one data pin's SS to TT ratio. A clock pin whose ratio is below 1.5 passes 90 ps at SS and fails the sign-off's 60 ps at TT.
     - minor
     - The ratio was measured on the clock pins of the gated layout: 1.37 (56.5 ps at SS against 41.2 ps at TT), so 82 ps stands for 60 ps at TT, and the limit is now 80 ps. The sign-off judges the 60 ps at TT directly.
     - Sign-off clocks and electrical checks (``runs/clock_gating.rst``).
   * - C7
     - The fanout derivation counts data pins only. A clock net of 32 gate clock pins carries 70 fF.
     - minor
     - The derivation now covers data nets, and clock nets are bounded by the tree builder's clusters and the clock transition limit, which the flow repairs in mode func. The one clock net of mode shift outside the trees, from scan_clk's port buffer to the root muxes, is driven by the trees' root buffer, which the clock tree stage keeps from sizing.
     - Sign-off electrical check, fanout and slew in both modes at every corner; the flow's report of mode shift at SS on the final layout (``reports/final_shift_summary.rpt``), 39.3 to 39.4 ps at the root muxes' scan inputs against 80 ps in run ``signoff_eighth`` (``runs/signoff_eighth.rst``).
   * - C8
     - The baseline groups summed to 40.4 mW with leakage, not 39.0 mW, the four-bit break-even rested on pin load alone, and the gates' own power was left out of the estimate.
     - minor
     - Leakage is part of each group's figure, so the groups sum to 39.0 mW. The smallest group and the saving are restated from the measured power of the gated layout, gates included.
     - Sign-off power on the workload (``runs/clock_gating.rst``).
   * - C9
     - The tree step hung each macro clock pin on the nearest leaf buffer of the core tree, which after gating was often behind a clock gate, so banks and queues clocked only while that gate was open. The placed netlist was proved equal to the RTL, because the macros are hung only after placement, but the sign-off's workload run on the first gated layout failed (payload dword 8 of path 0 stale from packet 115).
     - serious
     - The tree step takes only leaves that no gate stands in front of, and fails if none is left.
     - Sign-off gate-level bench and power workload on the final netlist; the same run in the simulator on the final netlist (``runs/clock_gating.rst``).
