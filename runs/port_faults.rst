Port faults of release 1.1 and their repair
===========================================

Driven at its ports as the requirements and the interface document describe, release 1.1 (commit 44f1513) showed five faults that need RTL changes.
All five were mended in one change and the design was laid out once (run ``port_faults``, folders outside the repository, from the working tree).
The whole sign-off of the result is recorded in ``runs/signoff_sixth.rst``.

Faults, causes and repairs
--------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - 1: after ``rst_core_n`` released in ``div_phase`` 0, path 0's fabric credit was never returned
     - The transmit gearbox took and committed a return set in the phase 2 cycle while its ``clk_div4`` side was still in reset, and the port masked it. A release in phase 1 came within a cycle of the same loss.
     - ``credit_take`` is held off while ``div4_reset`` is high, so the set waits in the buffer manager. The receive gearbox's beat and the control port's request and answer were read for the same hazard and cannot lose a transfer: the core side counts each done only on a signal of the divided side that its reset holds low.
   * - 2: a stall of ``ll_tx_ready`` used up the resends of rule 2, so one lost grant stopped the partner
     - The grant unit's tick timer, recent age and send age advanced in every core cycle.
     - They advance only in cycles with ``ll_tx_ready`` high, and rule 2 is stated in those cycles.
   * - 3: received grant packets of groups 16 and up changed paths 0 to 3, 4 to 7 and so on
     - The unpacker's store kept bits 3:0 of the group, and the scheduler compared four bits.
     - The whole 8-bit group goes to the scheduler, so a group at or above NUM_PATHS / 4 matches no path.
   * - 4: fill while packets waited, with 13- to 16-byte packets (1.333 cycles a packet) and after bank clashes (a header moved to dword 3)
     - The descriptor stage held eight packets, too few for the grant loop at 0.8 packets a cycle, and a clash of a new packet's first bank with the last segment before it moved the header.
     - The packer's slot plan was rebuilt (next row): its window holds twelve packets, and the next packet's first segment is read a slot early when the packet in progress ends in the next slot.
   * - 5: one data start a slot, so short packets left fill while others waited
     - The slot plan started at most one data and one grant packet a slot from two read streams.
     - Packets start in the dword after the one before: the plan takes up to four packets a slot after the leftover dwords and the segment of the packet in progress, with one capture queue per bank, one for early reads, and a 5-bit source code for each dword.

Tests
-----

The sign-off's design check allows twelve bench runs, so each new test is the first phase of an existing run.
Each run was built with the repaired bench on the RTL of 44f1513 (sign-off ``--only bench``) and failed as below, and all twelve runs pass on the repaired RTL.

.. list-table::
   :header-rows: 1

   * - fault
     - run, phase
     - first failing line on the RTL of 44f1513
   * - 1
     - ``resets``, ``core_release``
     - ``ERROR cycle 491 [rst_core_n released in div_phase 0]: path 0 got 0 fabric credits back after rst_core_n, expected its allocation 5``
   * - 2
     - ``grants``, ``stall_refresh``
     - ``ERROR cycle 5683 [grants lost after the stall]: grant group 1 changed 273 cycles ago and was not sent for 273 cycles``
   * - 3
     - ``realloc``, ``high_groups``
     - ``ERROR cycle 4695 [grant for group 16]: PATH_LINK[0] moves from 0x05050500 to 0x0505a000 on a grant for group 16 with counts 0xa3a2a1a0``
   * - 4
     - ``banks``, ``full_rate``
     - ``ERROR cycle 6792 [16-byte packets]: 16-byte packets: 125 fill dwords and 125 grant packets in place of waiting data``
   * - 5
     - ``short``, ``short_mix``
     - ``ERROR cycle 571 [short and medium packets]: ll_tx slot ..FD has fill before a packet dword, with 74 packets waiting``

On the repaired RTL the phases print: 1,600 packets in 2,000 slots (1.250 cycles a packet) with no fill and no grant packet for 16-byte and for 13- to 15-byte packets, no fill in 3,000 slots of 13- to 256-byte packets, and a fill share of 2.34% for the mix of 0- to 4-byte and 13- to 40-byte packets, against the bench's bound of 5%.
The fill that remains with the mix comes from the scheduler's one grant a cycle, which short packets outrun.

Placing the new tests after the existing test of a run made two runs fail on state that the first test left behind (the link partner's grants, and the allocations); placed first, each phase starts from the bench's own bring-up.

The unit testbenches of the packer, scheduler, unpacker, grant rotation and control port, and the survivor pair of the equivalence check, were brought to the new rules (``make unit``: 9 of 9 pass; ``make equiv-survivor`` passes).
The packer bench shows slots with 0 to 4 starts (17,549, 6,203, 1,043, 16 and 20 slots) and a latency of 6 cycles.

The committed bench runs at 24 paths, because the sign-off rejects a bench that overrides the design's parameters.
A copy of the bench built at 48 paths, first uncommitted and now ``make bench-paths48``, showed each new test failing on the RTL of 44f1513 for the same reason (also ``sizes``: transmit of 4-byte packets at 0.855 of the link).
On the repaired RTL that copy first passed nine of its twelve runs and failed three.
All three lay in the bench, and were mended in commit d5fbfef:

* ``axil``: ``path 47 holds 3 fabric credits, above its allocation 2``. The test writes transmit allocations of 3 and 5 to the last path; at 24 paths these lie below the share of 5, at 48 paths above the share of 2, so the block rightly returns the difference, which the fabric still holds after the share is written back. The bench's bound on what the fabric may hold did not follow those writes; it now does.
* ``banks``, phase ``full_rate``: ``16-byte packets: 0 fill dwords and 12 grant packets in place of waiting data``, 1,592 packets in 2,000 slots. The 12 were one resend of each of the 12 groups. The block keeps a group recent for 4,096 to 4,352 cycles after its step (``doc/units/scheduler.rst``), and the phase waited only 4,160 cycles after the last count change that the bench saw. The phase, and the throughput windows of the rate figures, now wait 4,352 + 64 cycles.
* ``paths``: ``traffic did not drain within 4000 cycles`` at path 1 alone, also on the RTL of 44f1513. The fabric held 128 credits of path 0's old allocation, while the bench's link partner had granted path 0 only 126, having regranted 2 of its pool to path 1 at the switch. The empty packets with which the bench spends stale fabric credit then waited for link credit that was never due. The bench now spends stale fabric credit only up to the link credit that the path holds.

The same commit gives the short-and-medium mix 200 packets a path and up to 12 rounds: in the simulator (not in the sign-off's Verilator build, whose random draws differ) its eight rounds ended at 1,936 of the 2,000 waiting slots on commit 74347a3, and the run failed on that count alone.
After it, all twelve runs pass at 24 paths in both simulators (sign-off bench check, 15 of 15 items) and at 48 paths in the simulator.

At 48 paths the short-and-medium mix sends 1,216 packets in 2,000 slots (1.645 cycles a packet) with 667 grant packets and 40 fill dwords, against 1,551 packets, 94 grant packets and 193 fill dwords at 24 paths (the sign-off's bench run of ``signoff_sixth``).
The phase's bound, fill below 5% of the dwords while packets wait, passes at 0.5%, because grant packets for the block's own counts stand where fill would, and no bound of the bench counts them.
Two probes in uncommitted copies of the bench, in the simulator, tested the first reading, that the 2 credits a path of the 48-path reset allocation leave the link short of credit:

* the 24-path build with 4 credits a path, 96 in all as at 48 paths: 1,197 packets in 1,595 slots (1.332 cycles a packet), 73 grant packets, fill share 2.05%;
* the 48-path build with the mix on paths 0 to 23 only, 5 credits each, the rest at 0: 1,189 packets in 2,000 slots (1.682 cycles a packet), 672 grant packets, fill share 1.19%.

The second gives the 24-path build's traffic and credit and still runs about 30% slower with seven times the grant packets, so credit is not the cause.
The same shows on one path: in the short run, 600 12-byte packets on path 0 with all 128 credits of both kinds go at 1.349 cycles a packet at 48 paths and 1.032 at 24, and a third probe printed 299 grant packets of the block during that phase at 48 paths against 47 at 24, each group in turn, with the counts unchanged.
Fabric and link credit of path 0 were full (128 and 128) at the start of the phase in both builds.
The workload run's goal windows at 48 paths still read 16.25 and 1.0 cycles a packet, in 1,000-packet windows that hold no grant packet; the bench's one-path rate check (at least 0.9 of the link, counting grant dwords as used) passes.
Probes of the design's own signals in the same phase found the cause. Over 400 cycles the packer took 132 grant packets at 48 paths and 18 at 24, every one of them urgent, and none in place of fill or for a first packet waiting on its bank; ``pkt_room`` was high in 301 and 383 of the cycles.
All twelve groups were recent, because the allocation written just before the phase changed every count, and each was offered again about 35 cycles after it was last taken.
A recent group becomes due when 256 - 18 x NUM_PATHS/4 - 16 cycles have passed since it was last taken, and at least 32 (``doc/units/scheduler.rst``): 132 at 24 paths, but 32 at 48, so that behind 256-byte packets, where a grant can start only at a packet's end, the twelfth group's refresh still leaves within 256 cycles.
Behind short packets the same early offers go out at once, twelve grant packets every 35 cycles, about a quarter of the link for up to 4,352 cycles after a count changes; at 24 paths six every 135 cycles take about 3%.
The goal windows of the workload run start after that window, which is why they read 1.0 at 48 paths.
The repair would make the offer age follow what the stream can carry, or offer early only behind long packets; it changes the RTL, and it is not part of this work, so it is open. The requirements ask for throughput unchanged from 24 to 48 paths, and the sign-off measures throughput only on the 24-path build. The copy on the RTL of 44f1513 gave 1.354 cycles a packet on the same phase, so the repairs did not bring it.

The packer rebuilt
------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - first synthesis of the new packer
     - 76,280 cells and 20,868 registers (release 1.1: 70,179 and 19,919), and synthesis's estimate 392.7 ps short of the clock against 186.8 ps for release 1.1
   * - first placement
     - clk_core missed by 53.5 ps, 68 endpoints, nearly all the bank address registers: the window's binary pointer ran through 12:1 multiplexers into the plan and on to the addresses
   * - window through a one-hot select, bank addresses chosen without the plan's decisions
     - placement met with 33.8 ps to spare at the worst endpoint (``bank_rd_en[1]``), 55.69% utilization entering placement against the outline's limit of 57%
   * - routed layout, sign-off ``--only slack,electrical,clocks`` (run ``timing1``)
     - slack 36 of 36 and electrical 19 of 19 passed
   * - packer latency (``make latency``)
     - 6 cycles from the bank read of a packet's first segment to its slot register, limit 7
   * - planted fault of the faults check
     - the first fault chosen (new packets taken beside the second-to-last segment) changes nothing, because a full segment already fills the slot, and the check found no failing run; a leftover count one dword short is caught by the workload run (faults 3 of 3)

Whole trial sign-off
--------------------

One ``make signoff SIGNOFF_ARGS=--record`` on the working tree of commit 1edad76 (run ``port_faults``, not a release run and not from a clean clone) ended SIGNOFF FAIL with 28 checks passed and one item failed:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail bench_tx_cycles_per_packet_short: 1.001 (at most 1)
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The failed item is the bench's window artefact described below, since fixed in the bench, which then gives 1.
The own checks gave 10 passed, 2 failed and 2 open (clock-gating and check-views, as in release 1.1).
The floorplan check on the final layout reported eight chains spanning an unknown clock tree, because the final tree reaches some flops through nine cells and its tracer stopped at eight; the latency case with three added stages expected 8 cycles and got 9.
Both were mended in the checks, and their failing cases still fail.
``runs/signoff.csv`` holds the figures of this run, but for the short-packet transmit figure, which is the bench's 1 after its fix.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``signoff_fifth``)
     - run ``port_faults``
   * - cells after synthesis
     - 70,169
     - 76,488
   * - registers
     - 19,919
     - 20,884
   * - setup slack, func, SS
     - +99.8 ps
     - +64.7 ps
   * - hold slack, func, FF
     - +8.4 ps
     - +11.1 ps
   * - standard-cell power, TT workload (goal 30 mW)
     - 26.4 mW
     - 26.9 mW
   * - total power with the macros
     - 114.5 mW
     - 115.1 mW
   * - static IR drop, worst rail
     - 1.76%
     - 1.77%
   * - wire length
     - 688,093 um
     - 780,775 um
   * - utilization entering placement
     - 53.49%
     - 55.69%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 93.3% and 90.0%
   * - lines and branches covered
     - 99.2%, 98.5%
     - 99.3%, 98.6%
   * - packer latency (``make latency``)
     - 5 cycles
     - 6 cycles

CI from a fresh clone of 1edad76 with an empty HOME passed 14 of 14 steps in 436 s, beside the trial sign-off.

The credit round trip was measured again with two blocks back to back (``make back-to-back``): 12 credits reach 16.25 cycles a packet at a link delay of 8 cycles and 20 at 40, and 11 and 19 give 19.20 and 17.78 cycles, so the loop is 80 + 2 *L* cycles.
The sending half at the port is 18 cycles (21 in release 1.1).
Both directions busy give 17.0 cycles a packet each way.

The bench's short-packet transmit figure is 1.001 cycles a packet (1.000 in release 1.1).
Its window runs from the first packet's header slot to the last packet's end slot, and 12-byte packets (four dwords) no longer start at dword 0 of a slot, so the window's first header is in dword 2 and its 4,000 dwords span 1,001 slots (workload run: ``window tx_cycles_per_packet_short: packets 4106 to 5105, cycles 48955 to 49955, first header in dword 2``).
The packets still go at one a cycle.
