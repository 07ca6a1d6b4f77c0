# Moonstone-TL

Moonstone-TL is the USB4 v2 transport-layer packer and unpacker of one router port.
It packs tunneled packets from the switch fabric into 16-byte slots for the logical layer, unpacks the received slot stream back into packets for the fabric, and runs the per-path link and fabric credit that lets one port carry 24 paths at full rate.
It is one flat ASAP7 block with a 1.0 GHz core clock, on-block 2:1 and 4:1 dividers, ten SRAM macros, full scan in 16 chains, and the modes `func` and `shift`.

![routed layout](doc/layout_final.png)

The picture is the routed design of run `signoff_first`, run 4 (`make picture`): transmit banks along the north edge, receive banks along the south edge, descriptor queues in the middle band, fabric pins on the west edge and logical-layer pins on the east edge.

**The sign-off passes.** One `make signoff` from a clean checkout of commit 7c055d4 (run `signoff_first`, run 4) ended SIGNOFF PASS with 29 checks passed, the lock comparison among them, in both modes at SS, TT and FF, and the project's own checks passed. It repeated run 3 on commit 7ed1830 figure for figure, and the same build passed the sign-off's release bars as well (`signoff run --release`, run 5).

The RTL is frozen (see *RTL freeze* in `doc/spec.rst`): core 188.136 x 244.620 um, die 190.296 x 246.780 um.
Open residues of the design, each listed in `doc/design_review.rst` with its reason: the lost-grant case M4, the divider power-up mark's one start state in 65,536 (I1), descriptor-queue room against a link partner that overspends credit (I3), and reads past the transmit lists' end at path indexes the design never presents (I4).

## Targets and results

The figures are those of run `signoff_first`, run 4 (commit 7c055d4, `runs/signoff_first.rst`), at SS with extracted parasitics unless a corner is named.

| target (specification) | limit | measured | from |
|---|---|---|---|
| setup, every clock, both modes, SS/TT/FF | met | +72 ps (func, SS); +6.2 ns in shift | sign-off slack |
| hold, both modes, SS/TT/FF | met | +9.7 ps (FF, both modes) | sign-off slack |
| insertion delay at SS (clk_core, clk_div2, clk_div4) | 350, 420, 420 ps | 306, 279, 335 ps | `make clock-skew-ss` |
| insertion delay at FF | 350, 420, 420 ps | 203, 179, 217 ps | `make clock-skew-ff` |
| skew within each domain, SS (FF) | 80 ps | 64 (49), 1 (1), 9 (7) ps | `make clock-skew-ss`, `-ff` |
| skew between clk_core and clk_div2 at the crossing registers, SS (FF) | 80 ps | 28 (16) ps | `make clock-skew-ss`, `-ff` |
| skew between clk_core and clk_div4 at the crossing registers, SS (FF) | 80 ps | 58 (42) ps | `make clock-skew-ss`, `-ff` |
| transmit and receive, 256-byte packets | 16.25 cycles a packet | 16.25, 16.25 | sign-off bench, workload run |
| transmit and receive, 12-byte packets | 1.0 cycle a packet | 1.0, 1.0 | sign-off bench, workload run |
| packer latency, bank read to slot output register | 7 cycles | 5 cycles | `make latency` |
| static IR drop per rail, 6 mW a bank, 3 mW a queue | 3% | VDD 1.79%, VSS 1.74% | sign-off ir, fed at the top's M8 crossings |
| SLVT share of cells | at most 28% | 6.56% | `make slvt` on the final netlist |
| starting utilization | 56% | 55.95% at the floorplan, 57.17% placed | floorplan log, `make utilization` |
| outline | 1.3:1, long side west | core 188.136 x 244.620 um | sign-off placement |
| layers | M1 to M7 | signals M2 to M7, supply pins M7 | sign-off routing |
| cells after synthesis | about 50,000 (ceiling 100,000) | 84,295 at NUM_PATHS = 24 | sign-off size |
| DRC, LVS, routing | clean | no DRC marker beyond the stock blocks' classes, LVS traced clean, no router marker | sign-off drc, lvs, routing |
| coverage of lines and branches | 90% | 99.2%, 98.5% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| scan shift through every chain, final netlist | every chain | 16 chains of 113 to 1,327 flops | `make scan-shift` |
| control outputs known after reset, final netlist, four-state | none unknown | none unknown | `make fourstate` |

The timing of the banks and queues rests on their typical-only Liberty views, and their power on the stated 6 mW and 3 mW, so those figures are estimates.
The block is one flat level, so the sign-off's timing is the flat timing of the whole block.

## Building

Everything rebuilds from this checkout and the installed tools with make; `build/` holds all output and is never committed.

| command | does |
|---|---|
| `make lint` | lints the RTL |
| `make unit` | runs every unit testbench in the simulator |
| `make bench` | runs the sign-off's lock, design and bench checks |
| `make mutants`, `make coverage` | runs the sign-off's mutant or coverage check on the RTL |
| `make synth`, `make place` | synthesis, then floorplan, macros, pins, grid, scan, placement |
| `make cts`, `make hold`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | clock trees, hold at FF in both modes, global and detailed routing, repair of the routed design at SS and FF, the final DEF, netlist and SDC, and the GDS |
| `make handoff` | the GDS and the hand-off views: LEF abstract, SPEF, Liberty at SS, TT and FF, the SDC of both modes and the pin order (`build/flow/views`) |
| `make signoff` | the layout from the sources, the sign-off command on it, then `make own-checks` |
| `make own-checks` | utilization, SLVT share, packer latency, scan shift, four-state run, and clock skew and insertion at SS and FF |
| `make picture` | the placed and routed layout pictures in `doc/` |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make scan-shift`, `make fourstate` | shift through every scan chain, and four-state run from reset, on the final netlist or `NETLIST=` |
| `make own-check-cases` | faulty netlists that both gate-level checks must fail |
| `make early` | the sign-off's early check on the placed DEF |
| `make check-floorplan` | holds the placement to the floorplan and scan targets |
| `make latency`, `make slvt`, `make utilization`, `make clock-skew` | the specification's figures that the sign-off does not measure, and `make own-check-cases-timing` their failing cases (`doc/verification.rst`) |
| `make model` | the Murphi models of the credit protocol (outside CI) |
| `make ci` | what CI runs (`.ci/run` installs the packages first) |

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
