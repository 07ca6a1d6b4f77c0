# Moonstone-TL

Moonstone-TL is the USB4 v2 transport-layer packer and unpacker of one router port.
It packs tunneled packets from the switch fabric into 16-byte slots for the logical layer, unpacks the received slot stream back into packets for the fabric, and runs the per-path link and fabric credit that lets one port carry 24 paths at full rate.
It is one flat ASAP7 block with a 1.0 GHz core clock, on-block 2:1 and 4:1 dividers, ten SRAM macros, full scan in 16 chains, about a thousand clock gates, and the modes `func` and `shift`.

![routed layout](doc/layout_final.png)

The picture is the routed design of release 1.4, run `signoff_eighth` (`make picture`, which also draws the placed design in `doc/layout_placed.png`): transmit banks along the north edge, receive banks along the south edge, descriptor queues in the middle band, the clock root and dividers at the top of the gap between the south bank pairs, fabric pins on the west edge, logical-layer pins on the east edge, and clock, reset, scan and control pins on the south edge.

**Release 1.4 signs off.** One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 936ee66 (run `signoff_eighth`, run 2, `runs/signoff_eighth.rst`) ended SIGNOFF PASS with 30 checks passed, the lock comparison, the record and the standard-cell power goal among them, in both modes at SS, TT and FF with the release bars applied.
The project's own checks passed with their failing cases (12 passed, 0 failed, 2 open), the two open ones standing in `signoff/pending`: the share of registers behind a clock gate, 73.9% against the aim of 80%, and the timing views' agreement with the flat timing.

Release 1.4 holds the clock paths of mode shift to the constraints' 80 ps at SS: the buffer on the `scan_clk` pin, which alone drives the root muxes' scan inputs about 85 um up the clock gap, is the trees' root buffer, and the edge at the muxes is 39.3 to 39.4 ps on the flow's extraction (44.4 to 44.5 ps on the sign-off's SS parasitics).
The RTL, the constraints and the bench are those of release 1.3.
The outline is the one frozen at RTL freeze: 76,423 standard cells after synthesis and 1,045 clock gates in the final netlist, in a core of 188.136 x 244.620 um (46,021.8 um2) and a die of 190.296 x 246.780 um (46,961.2 um2), which the specification's outline goal holds to 46,962 um2.
Standard-cell power on the workload at TT is 26.7 mW against the goal of 30 mW.

Open residues of the design, each listed in `doc/design_review.rst` with its reason: the lost-grant case M4 and the count after the count-reset procedure (I7), both of which wait for a fill slot on a link that carries none; descriptor-queue room against a link partner that overspends credit (I3); reads past the transmit lists' end at path indexes the design never presents (I4); and capture on `scan_clk` with no mode timing a capture at the functional clocks (C5).
On the first edge of a divided clock after power-up its port still holds its power-up state, as any register does before its first edge (`doc/interface.rst`, *Assertion timing*).
Four mutants survive the top-level runs: `q_cont == CONT_G` held at 1 for the store's grant count is proved equivalent to the RTL where the unpacker meets the scheduler (`make equiv-survivor`), and the receive free list's lowest-block search, the receive lane register's load while empty, and the grant unit's choice of the oldest waiting group are caught only by unit testbenches, which the sign-off does not count (`doc/verification.rst`, *Mutants and coverage*).
The sign-off's RTL check proves every output, clock, reset and macro input and the next state of 20,881 of the 20,893 registers; the other 12 (four bits of the grant packet's check byte, `u_scheduler.u_grants.gpkt_data[88]` and others, and the eight bits of the store's grant check remainder) rest on 64 random runs of 20,000 cycles. `make equiv` does not prove them one by one: it proves the placed netlist equal to the RTL at the outputs and the macros' pins, which both reach (`doc/verification.rst`, *Not run*).
No ATPG or fault coverage figure exists for the scan chains.
Metal density is neither filled nor checked, because the kit's set-up has no fill rules (`doc/spec.rst`, *Floorplan*).
The sign-off command does not judge the constraints' 80 ps on clock paths: its electrical check holds slew to the Liberty's 320 ps, and its clocks check holds the registers' and macros' clock pins to 60 ps at TT. The flow's reports stand in at SS, for mode func in `reports/final_summary.rpt` and for mode shift in `reports/final_shift_summary.rpt`; no committed report covers TT or FF.

## Targets and results

The figures are those of run `signoff_eighth`, run 2 (commit 936ee66, `runs/signoff_eighth.rst`), at SS with extracted parasitics unless a corner is named.
Figures that involve the banks and queues rest on their typical-only Liberty views and on the stated 6 mW and 3 mW, so they are estimates: every timing path through a macro, the clock insertion and skew (the macros' clock pins are clk_core sinks), power and IR drop.

| target (specification) | limit | measured | from |
|---|---|---|---|
| setup, every clock, both modes, SS/TT/FF | met | +40.7 ps (func, SS); +5.21 ns in shift | sign-off slack |
| hold, both modes, SS/TT/FF | met | +11.2 ps (func, FF), +8.3 ps (shift, FF) | sign-off slack |
| standard-cell power on the workload, TT (from release 1.1) | at most 30 mW | 26.7 mW: sequential 12.1, clock network 7.8, combinational 6.8; 115.0 mW with the macros | sign-off power and goals |
| registers behind a clock gate with a live enable (from release 1.1) | aim 80% | 73.9%, 15,442 of 20,893 behind 1,045 gates (open, `signoff/pending`) | `make clock-gating` on the final netlist |
| fanout and clock transition, both modes, SS/TT/FF | 32; 80 ps on clock paths | fanout met; no clock-path pin over 80 ps at SS in either mode, `scan_clk` at the root muxes 39.3 to 39.4 ps in shift; worst clock pin 45.0 ps at TT against the sign-off's 60 ps; at TT and FF the 80 ps was read by a probe only | sign-off electrical and clocks; the flow's reports at SS, `reports/final_summary.rpt` and `reports/final_shift_summary.rpt` |
| clock root muxes and dividers | top of the clock gap between the south bank pairs | held within 10 um of the gap top | `make check-floorplan-final` |
| insertion delay at SS (clk_core, clk_div2, clk_div4) | 350, 420, 420 ps | 302, 289, 338 ps | `make clock-skew-ss` |
| insertion delay at FF | 350, 420, 420 ps | 192, 181, 215 ps | `make clock-skew-ff` |
| skew within each domain, SS (FF) | 80 ps | 48 (35), 8 (5), 15 (18) ps | `make clock-skew-ss`, `-ff` |
| skew between clk_core and clk_div2 at the crossing registers, SS (FF) | 80 ps | 27 (18) ps | `make clock-skew-ss`, `-ff` |
| skew between clk_core and clk_div4 at the crossing registers, SS (FF) | 80 ps | 64 (42) ps | `make clock-skew-ss`, `-ff` |
| transmit and receive, 256-byte packets | 16.25 cycles a packet | 16.25, 16.25 | sign-off bench, workload run |
| transmit and receive, 12-byte packets | 1.0 cycle a packet | 1.0, 1.0 | sign-off bench, workload run |
| transmit, 16-byte and 13- to 15-byte packets on every path | no fill or grant in place of waiting data | 1,600 packets in 2,000 slots (1.25 cycles a packet), no fill, no grant packet, both sizes | sign-off bench, banks run |
| transmit, 12-byte packets on every path in the 4,352 cycles after the block's counts change | one a cycle, less what rule 2's resends need; at most 1.04 (24 paths) and 1.08 (48 paths) | 1.021 and 1.022 at 24 paths; 1.043 and 1.043 at 48 | sign-off bench, short run; `make bench-paths48` |
| packer latency, bank read to slot output register | 7 cycles | 6 cycles | `make latency` |
| static IR drop per rail, 6 mW a bank, 3 mW a queue | 3% | VDD 1.76%, VSS 1.73% | sign-off ir, fed at the top's M8 crossings |
| SLVT share of cells | at most 28% | 5.13% of 95,956 | `make slvt` on the final netlist |
| starting utilization | 56%, at most at the frozen outline | 55.70% entering placement, 57.05% after placement; the final layout is at 59.60% | `make check-floorplan-final`, `make utilization`, sign-off placement |
| outline | 1.3:1, long side west; die at most 46,962 um2 | core 188.136 x 244.620 um, die 46,961.2 um2 | sign-off placement and goals |
| layers | M1 to M7 | signals M2 to M7, supply pins M7 | sign-off routing |
| cells after synthesis | about 50,000 (ceiling 100,000) | 76,423 standard cells at NUM_PATHS = 24 | sign-off size |
| routing | clean | 0 opens, shorts or router markers | sign-off routing |
| DRC | no class beyond a stock block's | 0 markers in judged rules on the default draw; markers in rules that stock blocks break too are not judged | sign-off drc |
| LVS | clean | metal and vias traced to the cells' pins with no open or short; the kit has no LVS deck, so no device was extracted, and the macros are black boxes | sign-off lvs |
| antennas | no violation | not judged: the kit's LEFs give no antenna rules, so the flow's repair finds nothing and the sign-off's check is N/A | flow, sign-off antenna |
| coverage of lines and branches | 90% | 99.3%, 98.7% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 27 of 30, 19 of 20; the control survivor 104 proved equivalent | sign-off mutants, `make equiv-survivor` |
| the testbench's runs at 48 paths, the top of the accepted range | every run | 12 of 12 | `make bench-paths48` in CI |
| scan shift through every chain, final netlist | every chain | 16 chains of 113 to 1,389 flops, every clock gate open through `scan_en` | `make scan-shift` |
| control outputs known after reset, final netlist, four-state | none unknown | none unknown from cycle 7, the first after the block leaves reset | `make fourstate` |
| equivalence of the placed netlist with the RTL | proved | equivalent, gated netlist | `make equiv` in CI |
| divided domains reset from every power-up state of the clock unit | every state | 4,194,304 of 4,194,304 start states; the clock unit is unchanged since release 1.0 | `make clkgen-start-states` in CI |
| planted faults of the specification's hazards | each caught | 3 of 3 caught by the top-level bench | sign-off faults |
| timing views against the flat timing, func, SS/TT/FF | within 10 ps or 5% of the arc | 45 of 66 port group checks; 21 misses, all with the view pessimistic: 12 at the fab_ and axil_ inputs, 9 at rst_div_n, timed against each of its clocks (open, `signoff/pending`) | `make check-views` |
| LEF abstract and pin order against the final DEF | every pin | 1,748 of 1,748 signal pins and both supply nets | `make check-pins` |
| CI from a fresh clone | 20 minutes | 12.2 minutes, all 15 steps passed, on eight cores beside the release sign-off | `.ci/run` on commit 936ee66 |

The block is one flat level, so the sign-off's timing is the flat timing of the whole block.

## Release 1.4

Release 1.4 is commit 936ee66, signed off by run `signoff_eighth`, run 2 (`runs/signoff_eighth.rst`).
A CI dry run with an empty HOME from a fresh clone of 936ee66 passed all 15 steps in 731 s on eight cores beside the release run.
The commits after 936ee66 change only documents, run records and the layout pictures.

Closed for this release (`runs/signoff_eighth.rst`):

- `moonstone_tl:electrical:slew/shift/SS`, four pins over the constraints' 80 ps on clock paths in release 1.3 (worst `u_clkgen.u_mux_div4.u_out/B1`, 97.7 ps on the flow's extraction): the clock tree stage sets the `scan_clk` pin's buffer to the trees' root buffer, BUFx12f, and keeps it from sizing, since the repairs of mode func time no path through it. The three scan inputs of the root muxes now see 39.3 to 39.4 ps at SS on the flow's extraction, and OpenSTA on the sign-off's parasitics read 44.4 to 44.5, 40.4 to 40.5 and 38.9 to 39.0 ps at SS, TT and FF, with no pin over a limit of the shift constraints.
- The flow writes mode shift at SS on the final layout (`reports/final_shift_summary.rpt`), beside its report of mode func at SS.
- Every release 1.3 target is still met at the frozen outline. The changed cell at the clock stage moved the whole layout: setup at SS fell from +67.4 to +40.7 ps, the wiring grew 2.0%, and the record (`runs/signoff.csv`) was renewed from run 1.

Open, each with its reason and figure:

- The gated share is 73.9% against the aim of 80%, and the timing views miss the flat timing at 21 of 66 group checks, all pessimistic (`signoff/pending`).
- The worst hold in mode shift at FF is +8.3 ps, under the 10 ps that the flow keeps for a top's flat timing, on a path from the clk_div2 tree to the clk_core tree, which in mode shift starts with no divider in front; it meets the hold target.
- The sign-off command does not judge the constraints' 80 ps on clock paths, and the flow reports it at SS only.
- The residues of releases 1.0 to 1.3 below stand as they were.

The worst clock pin transition at TT is 45.0 ps at `u_gearbox_rx.skid[55]` (release 1.3: 59.4 ps); nothing was changed for it.

No ECO or metal-change script falls out of use with the new layout: the routed repair stages of the flow ran in it as in release 1.3, and neither release has a hand patch.

## Release 1.3

Release 1.3 is commit eb33eaa, signed off by run `signoff_seventh`, run 2 (`runs/signoff_seventh.rst`).
A CI dry run with an empty HOME from a fresh clone of eb33eaa passed all 15 steps in 619 s on eight cores beside the release run.
The commits from eb33eaa to 1a3bb02 change only documents, run records and the layout pictures; release 1.3's picture is `runs/layout_release_1_3.png`.

Closed for this release (`runs/grant_resends.rst`):

- Short packets keep the link after the block's own counts change, at 24 and at 48 paths: the grant unit keeps its groups in the order of their last grant packet (a group whose count changes after rule 2 has stopped covering it counts as sent at that change), serves pending groups and resends oldest first, and resends a group only when its age reaches what its rank among the recent groups allows (256 - 8 - 17 x (rank + 1) cycles with `ll_tx_ready` high). Behind short packets each group then goes about once in 214 cycles; behind 256-byte packets the twelfth group of a 48-path build still goes within rule 2's 256 cycles (at most 249 in the unit bench, whose bound is 250).
- The bench's run `short` gained the phase `short_refresh`, which fails at 48 paths on release 1.2 (1.346 cycles a packet) and passes now (1.043), and the unit bench `grant_refresh_tb` checks rule 2 and the resend rate of the grant unit at 24 and 48 paths.
- The interface states in which cycle `ll_rx_ready` falls for header errors (the seventh after the slot), as the RTL does it.
- Every release 1.2 target is still met at the frozen outline, and the twelve bench runs pass at 48 paths as well.

Open, each with its reason and figure:

- The gated share is 73.9% against the aim of 80%, and the timing views miss the flat timing at 18 of 66 group checks, all pessimistic (`signoff/pending`).
- The residues of releases 1.0 to 1.2 below stand as they were.

The worst clock pin transition at TT, 59.4 ps at `u_bufmgr_tx.carry[61]`, meets the sign-off's 60 ps with little margin (release 1.2: 35.3 ps); why this layout's tree drives that pin so slowly was not looked into.

No ECO or metal-change script falls out of use with the new layout: the routed repair stages of the flow ran in it as in release 1.2, and neither release has a hand patch.

## Release 1.2

Release 1.2 is commit 5fa8ed3, signed off by run `signoff_sixth`, run 2 (`runs/signoff_sixth.rst`).
Run 1 on commit 7a0992e, whose bench lacked only the check for four starts in a slot, also passed, with the same layout and figures and one more surviving mutant.
A CI dry run with an empty HOME from a fresh clone of commit 5c8e7a9, which adds only documents to 5fa8ed3, passed all 15 steps in 398 s.
The commits after 5fa8ed3 change only documents, run records, the layout pictures (drawn from run 1, whose final DEF is the same) and the figures quoted in the rows of `signoff/pending`.

Closed for this release (`runs/port_faults.rst`):

- After `rst_core_n` is released in `div_phase` 0, every path's fabric credit comes back: the transmit gearbox takes a return set only while the `clk_div4` side is out of reset. The receive gearbox's beat and the control port were read for the same hazard and have none.
- Grant resends survive a stall of `ll_tx_ready`: the grant ages count only cycles in which the link takes slots, and the interface's rule 2 says so.
- Received grant packets for groups at or above NUM_PATHS / 4 are ignored, with the whole 8-bit group kept.
- No fill or grant packet stands in place of waiting data: 16-byte and 13- to 15-byte packets on every path go at 4 every 5 slots, and packets of 13 to 256 bytes leave no fill in 3,000 slots.
- Packets start back to back, up to four a slot, so one slot can end a packet, hold a short one and start another; the interface states it, and the bench requires slots with two and with four starts.
- The top-level testbench's twelve runs pass at 48 paths as well (`make bench-paths48`, in CI); the three failures first seen there were defects of the bench.
- Every release 1.1 target is still met at the frozen outline, and the packer latency is 6 cycles against 7.

Open, each with its reason and figure:

- The gated share is 74.0% against the aim of 80%, and the timing views miss the flat timing at 16 of 66 group checks, all pessimistic (`signoff/pending`).
- Built at 48 paths, the block sent short packets about a quarter slower than at 24 paths for up to 4,352 cycles after its own counts changed, because of the fixed age at which it resent grant groups; release 1.3 mends it (below, and `runs/grant_resends.rst`).
- The residues of releases 1.0 and 1.1 below stand as they were.

No ECO or metal-change script falls out of use with the new layout: the routed repair stages of the flow ran in it as in release 1.1, and neither release has a hand patch.

## Release 1.1

Release 1.1 is commit 44f1513, signed off by run `signoff_fifth` (`runs/signoff_fifth.rst`), on which CI passed: SIGNOFF PASS with 30 checks, own checks 12 passed and 2 open.
It added clock gating for power: synthesis turns every load enable shared by four register bits or more into one of the kit's ICG cells, with its test enable on `scan_en` (`doc/spec.rst`, *Clock gating*), and took standard-cell power at TT from 39.0 mW to 26.4 mW, with 70,169 standard cells after synthesis and 1,009 clock gates.
To rebuild it, check out that commit in a folder of its own, link its `build/` to an empty folder and run `make signoff SIGNOFF_ARGS=--release` there.

Closed for this release:

- Clock gating on the registers' own load enables, with the hazards worked in review and each covered by a check (`doc/design_review.rst`, C1 to C9).
- Standard-cell power at TT of 26.4 mW against the goal of 30 mW, down from 39.0 mW, with the before-and-after table in `runs/signoff_fifth.rst`.
- Both modes set the block's design rules, a fanout limit of 32 and a clock transition limit of 80 ps, derived in `doc/spec.rst` and repaired by the flow.
- Every release 1.0 target is still met at the frozen outline.

Open, each with its reason and figure:

- The gated share is 73.8% against the aim of 80%: the other registers load every cycle or set single bits, so they share no load enable for a gate (`runs/clock_gating.rst`).
- The residues of release 1.0 below stand as they were.

## Release 1.0

Release 1.0 is commit ffe8349, signed off by run `signoff_fourth`, run 4 (`runs/signoff_fourth.rst`), on which CI passed: 127.1 mW at TT, of which 39.0 mW in standard cells, 84,414 cells after synthesis and 8 clock gates.
To rebuild it, check out that commit in a folder of its own, link its `build/` to an empty folder and run `make signoff SIGNOFF_ARGS=--release` there.

Open in release 1.0 and still open:

- M4 and I7: a lost or reset receive count waits for a fill slot on a link that carries none, because a refresh beside data costs about 0.1% of the slot stream, which the 16.25-cycle goal does not leave (`doc/design_review.rst`, `doc/integration.rst`).
- I3: the descriptor queue's room against a link partner that spends more credit than it was granted; granted credit never reaches it.
- I4: the transmit lists can be read past their 24 entries at path indexes that the design never presents.
- The first edge of a divided clock after power-up finds its port in its power-up state, as any register is before its first edge (`doc/interface.rst`).
- The timing views miss their agreement with the flat timing at some port group checks, all with the view the more pessimistic (`signoff/pending`, `doc/integration.rst`).
- No ATPG or fault coverage figure for the scan chains, metal density neither filled nor checked (the kit's set-up has no fill rules), and DRC on the windows that the draws covered, not the whole die.

To rebuild and sign off the current release from a clean checkout, link `build/` to an empty folder and run `make signoff SIGNOFF_ARGS=--release`, which builds the layout and the hand-off views from the sources, runs the sign-off command with the release bars, and then the own checks with their failing cases.
`make ci` runs what CI runs.

## Building

Everything rebuilds from this checkout and the installed tools with make; `build/` holds all output and is never committed.

| command | does |
|---|---|
| `make lint` | lints the RTL |
| `make unit` | runs every unit testbench in the simulator |
| `make clkgen-start-states` | runs the clock unit from each of the 4,194,304 start states of its 22 flops, with `rst_div_n` low from power-up |
| `make bench` | runs the sign-off's lock, design and bench checks |
| `make mutants`, `make coverage` | runs the sign-off's mutant or coverage check on the RTL |
| `make bench-paths48` | runs the top-level testbench's twelve runs in the simulator with the block built at 48 paths, on a copy of the bench that differs only in its instance's parameter |
| `make synth`, `make place` | synthesis, then floorplan, macros, pins, grid, scan, placement |
| `make cts`, `make hold`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | clock trees, hold at FF in both modes, global and detailed routing, repair of the routed design at SS and FF, the final DEF, netlist and SDC with the reports of both modes at SS, and the GDS |
| `make handoff` | the GDS and the hand-off views: LEF abstract, SPEF, Liberty at SS, TT and FF, the SDC of both modes and the pin order (`build/flow/views`), and the scan enable report |
| `make signoff` | the layout and hand-off views from the sources, the sign-off command on it, then `make own-checks`; `SIGNOFF_ARGS=--release` adds the release bars |
| `make own-checks` | utilization, SLVT share, packer latency, the share of registers behind a clock gate, scan shift, four-state run, clock skew and insertion at SS and FF, the floorplan targets on the final layout, the timing views against the flat timing and the pins of the views against the final DEF, and the failing cases of all of them |
| `make picture` | the placed and routed layout pictures in `doc/` |
| `make equiv` | proves the placed netlist equal to the RTL with `scan_en` at 0 and the RTL's unknown values as don't-care, then requires a netlist with one inverted output to be refuted |
| `make scan-shift`, `make fourstate` | shift through every scan chain, and four-state run from reset, on the final netlist or `NETLIST=` |
| `make own-check-cases` | faulty netlists that both gate-level checks must fail |
| `make early` | the sign-off's early check on the placed DEF |
| `make check-floorplan`, `make check-floorplan-final` | holds the placed and the final layout to the floorplan and scan targets, the final one also to the clock root at the gap, and `make check-floorplan-cases` shows it failing |
| `make check-sdc`, `make check-flow-cases` | the constraints of both modes match the netlist, and this check, the placement's check for unconstrained endpoints and the supply check of the grid and placement stages each fail on a bad input |
| `make latency`, `make slvt`, `make utilization`, `make clock-skew`, `make clock-gating` | the specification's figures that the sign-off does not measure, and `make own-check-cases-timing` their failing cases (`doc/verification.rst`) |
| `make back-to-back` | two blocks joined by a link delay: cycles a packet on one path around the least receive allocation for full rate, and with both directions busy, outside CI |
| `make model` | the Murphi models of the credit protocol, outside CI; it needs `rumur` (Debian package rumur) |
| `make ci` | what CI runs, its steps side by side on `CI_JOBS` cores (`.ci/run` installs the packages first) |

The tools that the build calls, their versions and the step each runs are in `tools/README.rst`.
The sign-off is the installed command `signoff`, configured in `signoff/moonstone_tl.toml`; the project needs it and does not wrap or copy it.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the unit sections
- `doc/interface.rst`: ports, formats, registers, resets and the outcome where requests meet
- `doc/integration.rst`: notes for the router top
- `doc/design_review.rst`: the review's failing cases, fixes and covering tests
- `doc/protocol_model.rst`: the credit protocol models and what they found
- `doc/verification.rst`: the test plan of the top-level testbench
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that decided something
