# Lyddite-RTM

Lyddite-RTM is a two-lane, instruction-grained tag monitor for one application core, implemented
in ASAP7. It accepts two 128-bit commit records per cycle, filters them by instruction class,
queues them in a 64-entry trace FIFO, looks up an 8-bit memory tag for each memory record in a
16 KB two-way metadata cache of four banks, propagates register tags through a 64-entry shadow
tag register file, and raises a trap with cause and PC when a taint, pointer-color or
initialization check fails. Misses park in a miss and write-back queue and are replayed when the
line returns from the L2, so independent records keep running. A 288-bit segment of the
cluster's coherent ring passes through the block in two flop stages on its own clock.

![rtm routed, run 2026-12-22-route-3](runs/2026-12-22-route-3-a.png)

The routed design of run 2026-12-22-route-3 (RTL at the freeze commit 345d48a, with the flow settings of commit 9af0d88),
as the final stage wrote it from detailed routing, with fill: the four cache banks in the
corners, the trace FIFO macros at the south centre and the ring channel at mid-height.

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
come from the runs named in the last column. Run 2026-12-22-route-4 rebuilt the whole flow from
commit 9af0d88 in an empty build folder and made the whole `signoff run` on the final database
taken straight from detailed routing (`FINAL_START` = `5_route`, without the repair stage);
its figures are recorded in `runs/signoff.csv`. Run 2026-12-22-route-3 (RTL 345d48a, flow changes
later committed as 9af0d88) is kept for its repair-stage trials.

| Target | Required | Measured | Source |
|---|---|---|---|
| clk_mon setup, slow corner | 820 MHz at sign-off, then 850 MHz by ECO | -12.7 ps at SS (1 endpoint), +134.5 ps TT, +218.1 ps FF; output setup -25.5 ps (16 L2 request ports) (open) | run 2026-12-22-route-4 |
| Hold, every corner | no violation | -14.7 ps SS, -11.7 ps TT, -14.2 ps FF (7, 76, 189 endpoints, at the L2 response inputs and one scan input) (open) | run 2026-12-22-route-4 |
| clk_fab, clk_apb setup | 1.0 GHz, 200 MHz | no miss in the whole run | run 2026-12-22-route-4 |
| Global-route overflow | none | 0 at both routings | run 2026-12-22-route-4 |
| Detailed routing | no violation | 0 after 9 iterations (46 min on 12 threads) | run 2026-12-22-route-4 |
| DRC, LVS, antenna | clean | DRC 0 (47,476 markers in rules the command does not judge), LVS passes, antenna not applicable (the kit has no antenna rules) | run 2026-12-22-route-4 |
| Static IR drop | 3% per rail at SS | 8.46 mV, 1.34% | run 2026-12-22-route-4 |
| Power | on the workload | 75.70 mW, 59.63 of it in the macros | run 2026-12-22-route-4 |
| Clock slew at register pins | 60 ps | 39 of 12,962 pins over at TT, worst 71.9 ps (open) | run 2026-12-22-route-4 |
| Cells | about 48,000 (ceiling 96,000) | 67,738 synthesized, `MQ_ENTRIES` 4; 82,380 placed | run 2026-12-22-route-4 |
| Utilisation, aspect | 52% start, about 2.2:1 | 61.0% routed (limit 70%); core 266.5 x 119.9 um | run 2026-12-22-route-4 |
| SLVT share | at most 32% | 0.3% (275 of 82,088 cells) | run 2026-12-22-route-4 |
| Scan | 16 chains by domain | 14 x 878 or 879 flops on clk_mon, 576 on clk_fab, 84 on clk_apb; the shift simulation of the final netlist passes on all 16 | run 2026-12-22-route-4 |
| Record accepted to trap, hit | at most 9 cycles | 9 | run 2026-12-22-route-4 (bench) |
| Sustained workload | at least 1,600 records per 1,000 cycles | 1,442 (open) | run 2026-12-22-route-4 (bench) |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (one survivor, listed) | run 2026-12-22-route-4 |
| Coverage | 90% lines and branches | 99.9% lines, 99.8% branches | run 2026-12-22-route-4 |

## Status

Closed: the specification and interface, the plan review table, two Murphi models (`make model`,
the pipeline model at the RTL's rules and edge timing), the full RTL at `MQ_ENTRIES` = 4 and its
freeze, the testbench with its reference model (all runs passing), mutants and coverage above
their bars, the four-state reset check, the constraints for both modes, scan stitching with its
shift simulation on the final netlist, the clock trees, global routing without overflow, detailed
routing without violation, and the final database, GDS and a whole `signoff run` from committed
files (run 2026-12-22-route-4). In that run equivalence, gate-level simulation, structure,
crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, the
constraint checks and coverage all pass. CI (`make ci`) runs coverage too.

Open, each listed in `signoff/pending` with its figure and reason. The design is not signed off:
run 2026-12-22-route-4 gives SIGNOFF OPEN, with the checks below open.

- Timing (slack): setup -12.7 ps at SS on one internal endpoint and -25.5 ps on 16 L2 request
  outputs; hold -11.7 to -14.7 ps at every corner, mostly on the L2 response inputs.
- Clock-pin slew: 39 register clock pins over 60 ps at TT, the worst 71.9 ps.
- Electrical: 58 pins over the 320 ps slew limit at SS, two pins over their capacitance limit,
  and four scan inputs whose port buffers a setup repair took out.
- The repair stage on the routed database (`make eco`) fixes these on its own estimate (run
  2026-12-22-route-3: +10.6 ps setup, +5.0 ps hold, the four port buffers, 18 clock leaf drivers
  resized), but its detailed routing has not yet finished: in run route-3 it stopped on pins
  without access point (DRT-1231) of untouched scan-enable nets. The retry that reads every such
  pin from the router's messages has not run on the full design.
- The project's clock-arrival check at the port registers stopped in shift mode in run
  route-4, so its `make signoff` exited 1; the check was mended after the run and meets its bar
  in shift mode on that database at both corners, but no whole `make signoff` has run with it.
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
| `make eco` | extraction, then clock-leaf sizing, slew, setup and hold repair, port buffers on the routed database, and routing of the changed nets and their neighbours' |
| `make final` | fill, final database, DEF, netlists, SPEF and GDS, from the database that `FINAL_START` in `flow/final.mk` names |
| `make images` | layout pictures of the floorplan, the placement (with register map) and the final database |
| `make signoff` | the whole `signoff run` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), then the scan shift simulation, the four-state reset check and the layout checks (utilisation, SLVT share, supplies, clock arrival at port registers) |
| `make scan-shift` | scan shift simulation of a netlist through all 16 chains (Icarus) |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make xcheck` | four-state reset simulation of a netlist in Icarus |

Required tools: the `signoff` sign-off command (only its SIGNOFF PASS signs the design off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `build/` holds every generated file and is not committed.
