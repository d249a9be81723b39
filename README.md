# Lyddite-RTM

Lyddite-RTM is a two-lane, instruction-grained tag monitor for one application core, implemented
in ASAP7. It accepts two 128-bit commit records per cycle, filters them by instruction class,
queues them in a 64-entry trace FIFO, looks up an 8-bit memory tag for each memory record in a
16 KB two-way metadata cache of four banks, propagates register tags through a 64-entry shadow
tag register file, and raises a trap with cause and PC when a taint, pointer-color or
initialization check fails. Misses park in a miss and write-back queue and are replayed when the
line returns from the L2, so independent records keep running. A 288-bit segment of the
cluster's coherent ring passes through the block in two flop stages on its own clock.

![rtm after the clock tree stage, run 2026-12-21-route-1](runs/2026-12-21-route-1-cts.png)

The design after the clock tree stage of run 2026-12-21-route-1 (RTL at the freeze commit
345d48a, flow at 4b61b41): the four cache banks in the corners, the trace FIFO macros at the
south centre and the ring channel at mid-height. The block is not yet routed to the end.

The Lyddite-RTM specification, its interface specification, the design review and the
integration notes are in `doc/`. Run records are in `runs/`.

## RTL freeze

The RTL is frozen at commit 345d48a. From there on an RTL change needs a reason from a report, a
review or a failing test, given in its commit message. At 52% utilisation the frozen netlist
(67,738 cells, 9,359.1 um2 of cells and 7,256.5 um2 of macros) gives a core of
266.544 x 119.88 um (31,953 um2) and a die of 270.864 x 124.2 um (33,641 um2), the outline
that the block keeps.

## Targets and results

Targets stand in the specification and in `signoff/rtm.limits.toml`. The measured figures
come from the runs named in the last column.

| Target | Required | Measured | Source |
|---|---|---|---|
| clk_mon setup, slow corner | 820 MHz at sign-off, then 850 MHz by ECO | +50.8 ps placed (ideal clocks); +17.7 ps after the clock tree; -137.5 ps at global route before repair, +10.8 ps by the repair's estimate | runs 2026-12-21-route-1 (placed), 2026-12-21-route-2 |
| Hold, fast corner | no violation | +0.11 ps after the clock tree; +5.0 ps by the global-route repair's estimate | run 2026-12-21-route-2 |
| clk_fab, clk_apb setup | 1.0 GHz, 200 MHz | +325.5 ps, +727.0 ps after the clock tree | run 2026-12-21-route-2 |
| Global-route overflow | none | 0 at the first routing; 38 edges at the second routing after the repair (open) | run 2026-12-21-route-2 |
| Detailed routing | no violation | not complete: 47,077 violations after the first iteration | run 2026-12-21-route-1 |
| Cells | about 48,000 (ceiling 96,000) | 67,738 synthesized, `MQ_ENTRIES` 4 | run 2026-12-21-route-1 |
| Utilisation, aspect | 52% start, about 2.2:1 | 58% placed, 61% after the tree; core 266.5 x 119.9 um | runs 2026-12-21-route-1 (placed), 2026-12-21-route-2 |
| Scan | 16 chains by domain | 14 x 878 or 879 flops on clk_mon, 576 on clk_fab, 84 on clk_apb; the shift simulation of the stitched netlist passes on all 16 | runs 2026-12-21-route-1, 2026-12-21-route-2 (chain order) |
| Record accepted to trap, hit | at most 9 cycles | 9 | bench, commit 345d48a |
| Sustained workload | at least 1,600 records per 1,000 cycles | 1,442 (open) | bench, commit 345d48a |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (one survivor, listed) | `signoff --only mutants`, commit 1202138 |
| Coverage | 90% lines and branches | 99.9% lines, 99.8% branches | `signoff --only coverage`, commit 1202138 |
| Static IR drop | 3% per rail at SS | not yet run | open |

## Status

Closed: the specification and interface, the plan review table, two Murphi models (`make model`,
the pipeline model at the RTL's rules and edge timing),
the full RTL at `MQ_ENTRIES` = 4 and its freeze, the testbench with its reference model (all runs
passing), mutants and coverage above their bars, the four-state reset check, the constraints for
both modes, the crossing entries and structure allowances (checked on the stitched placement),
scan stitching with its shift simulation, the clock trees with setup and hold met at the
placement estimate, and the first global routing without overflow. CI (`make ci`) runs coverage too.

Open, each listed in `signoff/pending` with its figure and reason. The design is not signed off.

- Detailed routing has not completed on the full design. In run 2026-12-21-route-1 its first
  iteration took 48 minutes on 8 threads and left 47,077 violations, 61% of them on M2, and the
  run was stopped. Without a routed database there is no GDS and no whole `signoff run` yet, so
  every layout, timing, equivalence and deck check is open.
- Run 2026-12-21-route-2 (scan chains by clock branch, half of M2 in reserve) did not reach
  detailed routing. On global-route parasitics clk_mon was at -137.5 ps (39 endpoints) before
  repair and +10.8 ps by the repair's estimate, with hold at +5.0 ps after 240 buffers. The
  incremental reroute after the repair did not end within an hour, so the stage now routes the
  design a second time in full. That routing ended with 38 edges of horizontal overflow, 18 of
  its 20 gcells along the edges of the trace FIFO macros at the south centre, and the stage
  failed. The next run opens the routes past those macros and judges the change at global
  routing.
- The repair stage on the routed database (`make eco`) is written and was tried up to its
  detailed routing on the global-route database of run route-1: setup from -79.7 to +10.4 ps,
  hold from -49.1 to +5.0 ps. It has not run on a routed database, so the final stage still
  starts from detailed routing. Clock-pin slew (158 pins over 60 ps at the slow corner at global
  route in run route-1) is its first step.
- The sustained workload gives 1,442 records per 1,000 cycles against 1,600. Three attempts missed
  the goal; decode waits on squash holds for a full four-record parked list.
- One mutant survives, a tag-macro clock gate stuck open, which no port can see.

## Building and testing

The test command is `make ci`, which is what CI runs (`.ci/run`). It runs the installed
`signoff` command on the RTL and testbench (lock, design, bench, mutants, coverage), synthesis and the
flow through global placement with the flow checks, the four-state reset check, and
`signoff run --early` on the placed database.

| command | what it does |
|---|---|
| `make ci` | the CI test set above |
| `make synth` | Yosys synthesis to `build/rtm/1_synth.v` |
| `make floorplan` | floorplan, pins and power grid |
| `make place` | tap cells, scan flop swap, global and detailed placement, timing repair |
| `make scan` | scan chain stitching by clock domain and place (`reports/scan_chains.txt`) |
| `make cts` | clock trees, port budgets on the tree, setup and hold repair |
| `make route` | global routing with repair, then detailed routing on M1 to M7 |
| `make eco` | extraction, then clock-leaf sizing, slew, setup and hold repair on the routed database and routing of the changed nets (not yet in the path to `make final`) |
| `make final` | fill, final database, DEF, netlists, SPEF and GDS |
| `make signoff` | the whole `signoff run`, then the scan shift simulation, the four-state reset check and the layout checks (utilisation, SLVT share, supplies, clock arrival at port registers) |
| `make scan-shift` | scan shift simulation of a netlist through all 16 chains (Icarus) |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make xcheck` | four-state reset simulation of a netlist in Icarus |

Required tools: the `signoff` sign-off command (only its SIGNOFF PASS signs the design off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `build/` holds every generated file and is not committed.
