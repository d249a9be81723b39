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
| clk_mon setup, slow corner | 820 MHz at sign-off, then 850 MHz by ECO | +50.8 ps placed (ideal clocks); +17.8 ps after the clock tree; -79.7 ps at global route (2 endpoints) | run 2026-12-21-route-1 |
| Hold, fast corner | no violation | +0.25 ps after the clock tree; -49.1 ps at global route (1,447 endpoints) | run 2026-12-21-route-1 |
| clk_fab, clk_apb setup | 1.0 GHz, 200 MHz | +325.6 ps, +726.9 ps after the clock tree | run 2026-12-21-route-1 |
| Global-route overflow | none | 0 | run 2026-12-21-route-1 |
| Detailed routing | no violation | not complete: 47,077 violations after the first iteration | run 2026-12-21-route-1 |
| Cells | about 48,000 (ceiling 96,000) | 67,738 synthesized, `MQ_ENTRIES` 4 | run 2026-12-21-route-1 |
| Utilisation, aspect | 52% start, about 2.2:1 | 58% placed, 62% after the tree; core 266.5 x 119.9 um | run 2026-12-21-route-1 |
| Scan | 16 chains by domain | 14 x 878 or 879 flops on clk_mon, 576 on clk_fab, 84 on clk_apb; the shift simulation of the stitched netlist passes on all 16 | run 2026-12-21-route-1 |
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
placement estimate, and global routing without overflow. CI (`make ci`) runs coverage too.

Open, each listed in `signoff/pending` with its figure and reason. The design is not signed off.

- Detailed routing has not completed. Its first iteration took 48 minutes on 8 threads and left
  47,077 violations, 61% of them on M2, so the run was stopped. Without a routed database there is
  no GDS and no whole `signoff run` yet, so every layout, timing, equivalence and deck check is
  open.
- At global route the incremental rerouting of clock nets took hold at the fast corner to
  -49.1 ps (1,447 endpoints) and left 158 register clock pins over 60 ps of slew at the slow
  corner. A scripted ECO on the routed database is the planned repair; it is not written yet.
- Since the run, the scan chains keep the flops of each clock branch together, which cut the
  tree stage's hold buffers from 9,377 to 3,943, and global routing keeps half of M2 in reserve
  (0.50, against 0.30), which cut M2 demand from 353,509 to 281,080 tracks with no overflow.
  Before its repair, global routing of that trial gave clk_mon -127.1 ps setup (36 endpoints),
  against -73.4 ps in the run. Neither change has been through detailed routing yet (run record
  2026-12-21-route-1, section 3).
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
| `make final` | fill, final database, DEF, netlists, SPEF and GDS |
| `make signoff` | the whole `signoff run`, then the scan shift simulation, the four-state reset check and the layout checks (utilisation, SLVT share, supplies, clock arrival at port registers) |
| `make scan-shift` | scan shift simulation of a netlist through all 16 chains (Icarus) |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make xcheck` | four-state reset simulation of a netlist in Icarus |

Required tools: the `signoff` sign-off command (only its SIGNOFF PASS signs the design off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `build/` holds every generated file and is not committed.
