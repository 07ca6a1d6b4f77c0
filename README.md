# Moonstone-TL

Moonstone-TL is the USB4 v2 transport-layer packer and unpacker of one router port.
It packs tunneled packets from the switch fabric into 16-byte slots for the logical layer, unpacks the received slot stream back into packets for the fabric, and runs the per-path link and fabric credit that lets one port carry 24 paths at full rate.
It is one flat ASAP7 block with a 1.0 GHz core clock, on-block 2:1 and 4:1 dividers, ten SRAM macros, full scan in 16 chains, and the modes `func` and `shift`.

![placed layout](doc/layout_placed.png)

The picture is the placed design of run `placement_repair` (`make picture`): transmit banks along the north edge, receive banks along the south edge, descriptor queues in the middle band, fabric pins on the west edge and logical-layer pins on the east edge.

**The block is not signed off.** It is placed, not yet routed: clock trees, routing, GDS and the full sign-off are the next work.
Open now: the equivalence proof of the placed netlist does not finish within its budget. From random start states the divider sequencer can also stop the divided clocks before the control port's domain has been reset.
Each stands in `signoff/pending` with its reason, and `make ci` reports an open step with that reason.

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, placed setup slack at SS (ideal clocks, 5% derates, scan in) | no worse than -50 ps before the tree | +41.6 ps | `placement_repair` |
| clk_div2, clk_div4 placed setup slack at SS | met | +369 ps, +382 ps | `placement_repair` |
| transmit, 256-byte packets | 16.25 cycles a packet | 16.25 | sign-off bench check, workload run |
| receive, 256-byte packets | 16.25 cycles a packet | 16.25 | sign-off bench check, workload run |
| transmit, 12-byte packets | 1.0 cycle a packet | 1.0 | sign-off bench check, workload run |
| receive, 12-byte packets | 1.0 cycle a packet | 1.0 | sign-off bench check, workload run |
| packer latency, bank read to slot output register | 7 cycles | 5 cycles | packer unit testbench, `make latency` |
| NUM_PATHS | 24 to 48, nearest 50,000 cells | 24 | `runs/placement_repair.rst` |
| cells after synthesis | about 50,000 (ceiling 100,000) | 84,496 | `placement_repair` |
| starting utilization | 56% | 55.93% | `placement_repair`, floorplan check |
| outline | 1.3:1, long side west | core 188.1 x 244.6 um | `placement_repair` |
| SLVT share of cells | at most 28% | 1.9% after synthesis, 1.73% placed | `placement_repair`, `make slvt` |
| layers | M1 to M7 | signals M2 to M7, supply pins M7 | flow settings |
| insertion delay at SS (clk_core, clk_div2, clk_div4) | 350, 420, 420 ps | 465, 471, 580 ps at the latest register (miss) | `cts_trial` |
| skew between clk_core and the divided clocks at the crossing registers | 80 ps | up to 238 ps (miss) | `cts_trial` |
| hold at FF, static IR drop | met, 3% | not measured yet | |

## Building

Everything rebuilds from this checkout and the installed tools with make; `build/` holds all output and is never committed.

| command | does |
|---|---|
| `make lint` | lints the RTL |
| `make unit` | runs every unit testbench in the simulator |
| `make bench` | runs the sign-off's lock, design and bench checks |
| `make mutants`, `make coverage` | runs the sign-off's mutant or coverage check on the RTL |
| `make synth`, `make place` | synthesis, then floorplan, macros, pins, grid, scan, placement |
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
