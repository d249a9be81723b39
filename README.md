# Lyddite-RTM

Lyddite-RTM is a two-lane, instruction-grained tag monitor for one application core, implemented
in ASAP7. It accepts two 128-bit commit records per cycle, filters them by instruction class,
queues them in a 64-entry trace FIFO, looks up an 8-bit memory tag for each memory record in a
16 KB two-way metadata cache of four banks, propagates register tags through a 64-entry shadow
tag register file, and raises a trap with cause and PC when a taint, pointer-color or
initialization check fails. Misses park in a miss and write-back queue and are replayed when the
line returns from the L2, so independent records keep running. A 288-bit segment of the
cluster's coherent ring passes through the block in two flop stages on its own clock.

![rtm routed, run 2026-12-22-route-5](runs/2026-12-22-route-5.png)

The routed design of run 2026-12-22-route-5 (RTL 7bcf36f, flow d7c143d), as the final stage
wrote it from the repair on the routed database, with fill: the four cache banks in the
corners, the trace FIFO macros at the south centre and the ring channel at mid-height.

The Lyddite-RTM specification, its interface specification, the design review and the
integration notes are in `doc/`. Run records are in `runs/`.

## RTL freeze

The RTL was frozen at commit 345d48a. From there on an RTL change needs a reason from a report,
a review or a failing test, given in its commit message. Two such changes followed: the L2
request data registered at the port (output setup missed in run 2026-12-22-route-4) and a pool
of 16 parked-record slots shared by the miss queue entries (throughput goal missed). The outline
is fixed at the frozen netlist's figures at 52% utilisation: a core of 266.544 x 119.88 um
(31,953 um2) and a die of 270.864 x 124.2 um (33,641 um2, the locked outline goal allows
33,650 um2).

## Targets and results

Targets stand in the specification and in `signoff/rtm.limits.toml`. The measured figures come
from run 2026-12-22-route-5 unless the last column says otherwise: the whole flow rebuilt from
an empty build folder (RTL 7bcf36f, flow d7c143d), the repair on the routed database, and the
whole `signoff run`, whose figures are recorded in `runs/signoff.csv`.

| Target | Required | Measured | Source |
|---|---|---|---|
| clk_mon setup | 820 MHz at sign-off, then 850 MHz by ECO | +10.5 ps at SS, +175.0 ps TT, +263.8 ps FF, TNS 0 | run 2026-12-22-route-5 |
| Hold, every corner | no violation | +6.9 ps SS; -6.2 ps TT (3 endpoints), -17.9 ps FF (8 endpoints) (open) | run 2026-12-22-route-5 |
| clk_fab, clk_apb setup | 1.0 GHz, 200 MHz | no miss | run 2026-12-22-route-5 |
| Slew, capacitance, port buffers | Liberty and SDC limits | no miss | run 2026-12-22-route-5 |
| Global-route overflow | none | 0 at both routings | run 2026-12-22-route-5 |
| Detailed routing | no violation | 0 after 19 iterations; the repair's routing 0 after a DRT-1231 retry | run 2026-12-22-route-5 |
| DRC, LVS, antenna | clean | DRC 0, LVS passes, antenna not applicable (the kit has no antenna rules) | run 2026-12-22-route-5 |
| Static IR drop | 3% per rail at SS | 18.25 mV, 2.90% | run 2026-12-22-route-5 |
| Power | on the workload | 89.44 mW, 66.15 of it in the macros | run 2026-12-22-route-5 |
| Clock slew at register pins | 60 ps at TT | 4 of 13,350 pins over, worst 77.3 ps (open) | run 2026-12-22-route-5 |
| Clock tree | | skew 85.7 ps, insertion delay 399.4 ps, port skew 30.4 ps | run 2026-12-22-route-5 |
| Cells | about 48,000 (ceiling 96,000) | 68,219 synthesized, `MQ_ENTRIES` 4; 86,107 placed | run 2026-12-22-route-5 |
| Utilisation, outline | 70% at most; die at most 33,650 um2 | 63.3% routed; die 33,641 um2 | run 2026-12-22-route-5 |
| SLVT share | at most 32% | 0.1% (48 of 85,815 cells) | run 2026-12-22-route-5 |
| Scan | 16 chains by domain | 14 x 906 flops on clk_mon, 576 on clk_fab, 84 on clk_apb; the shift simulation of the final netlist passes on all 16 | run 2026-12-22-route-5 |
| Record accepted to trap, hit | at most 9 cycles | 9 | run 2026-12-22-route-5 (bench) |
| Sustained workload | at least 1,600 records per 1,000 cycles | 1,515 over 31,200 records and 215 misses (open) | run 2026-12-22-route-5 (bench) |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run 2026-12-22-route-5 |
| Coverage | 90% lines and branches | 99.9% lines, 99.8% branches | run 2026-12-22-route-5 |
| 850 MHz (ECO revision) | setup at 1.1765 ns | base final database at 1.1765 ns, SS: -31.2 ps, TNS -298.9 ps, 20 endpoints (flow timing); round 1 tried on the route-4 database only (open) | run 2026-12-22-route-5 |

## Status

Closed: the specification and interface, the plan review table and the review of the shared
pool, the two Murphi models at the pool's rules (`make model`), the RTL with `MQ_ENTRIES` = 4,
the testbench with its reference model (all runs passing), mutants (none survive) and coverage
above their bars, the four-state reset check, the constraints for both modes, scan stitching
with its shift simulation on the final netlist, the clock trees, global routing without
overflow, detailed routing without violation, the repair on the routed database routed to the
end, and the final database, GDS and a whole `signoff run` from committed files (run
2026-12-22-route-5). In that run setup at every corner, slew, capacitance, port buffers,
equivalence, gate-level simulation, structure, crossings, placement, macros, grid, routing,
power, IR drop, DRC, LVS, corners, parasitics, the constraint checks and coverage all pass, and
so do the project's own checks.

Open, each listed in `signoff/pending` with its figure and reason. The design is not signed off.
Run 2026-12-22-route-5 ended SIGNOFF FAIL only because the electrical pending row had nothing
left to fail; with the row removed, the open classes are these.

- Hold: -17.9 ps at FF on 8 endpoints and -6.2 ps at TT on 3, all on one clock leaf of the bank 1
  store path. The repair on the routed database upsized that leaf driver and the router rerouted
  its net longer than the estimate on which hold was repaired.
- Clock-pin slew: 4 register clock pins over 60 ps at TT, worst 77.3 ps, on the same net.
- The sustained workload gives 1,515 records per 1,000 cycles against 1,600. Four attempts
  missed the goal, the last a pool of parked records shared by the entries, which removed the
  full-list squashes; the squashes left are stores with a pending register, records under a woken
  entry and lane 1 behind a parking lane 0. A full-pool hold can be released by an entry whose
  last pair was already read, which costs at most one more squash per refusal.
- The protocol models check lists of at most 3 records; a 5-record model did not finish within
  its time limit.
- The ECO revision at 850 MHz: `make eco` has not yet run. Only a first Vt round exists, tried on
  the route-4 database with the period set in a scratch copy of the SDC (setup -51.3 ps to
  +11.4 ps at 1.1765 ns, 343 cells swapped); the SDC now takes the period from `MON_PERIOD_PS`.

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
| `make route-repair` | extraction, then clock-leaf sizing, slew, setup and hold repair at all three corners and port buffers on the routed database, and routing of the changed nets with a retry for pins without access point |
| `make eco` | the 850 MHz ECO revision: rounds `eco/round_N.tcl` on a copy of the base's final database, then fill, GDS and the ECO budget check (not yet run) |
| `make final` | fill, final database, DEF, netlists, SPEF and GDS, from the database that `FINAL_START` in `flow/final.mk` names |
| `make images` | layout pictures of the floorplan, the placement (with register map) and the final database |
| `make signoff` | the whole `signoff run` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), then the scan shift simulation, the four-state reset check and the layout checks (utilisation, SLVT share, supplies, clock skew on the worst setup paths, clock arrival at port registers) |
| `make scan-shift` | scan shift simulation of a netlist through all 16 chains (Icarus) |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make xcheck` | four-state reset simulation of a netlist in Icarus |

Required tools: the `signoff` sign-off command (only its SIGNOFF PASS signs the design off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `build/` holds every generated file and is not committed.
