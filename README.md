# Lyddite-RTM

Lyddite-RTM is a two-lane, instruction-grained tag monitor for one application core, implemented
in ASAP7. It accepts two 128-bit commit records per cycle, filters them by instruction class,
queues them in a 64-entry trace FIFO, looks up an 8-bit memory tag for each memory record in a
16 KB two-way metadata cache of four banks, propagates register tags through a 64-entry shadow
tag register file, and raises a trap with cause and PC when a taint, pointer-color or
initialization check fails. Misses park in a miss and write-back queue and are replayed when the
line returns from the L2, so independent records keep running. A 288-bit segment of the
cluster's coherent ring passes through the block in two flop stages on its own clock.

![Placed rtm, run 2026-12-21-place-2](runs/layout-small.png)

Placed layout of run 2026-12-21-place-2 (commit 9b12088): the four cache banks in the corners,
the trace FIFO macros at the south centre and the ring channel at mid-height. The block is not
yet routed.

The Lyddite-RTM specification, its interface specification, the design review and the
integration notes are in `doc/`.

## Targets and results

Targets stand in the specification and in `signoff/rtm.limits.toml`. The measured figures
come from the runs named in the last column (records in `runs/`).

| Target | Required | Measured | Source |
|---|---|---|---|
| clk_mon setup at placement, slow corner | WNS no worse than -61 ps at 820 MHz | +2.6 ps, TNS 0 | run 2026-12-21-place-2, commit 9b12088 |
| clk_mon at sign-off (routed, extracted) | 820 MHz, then 850 MHz by ECO | not yet routed | open |
| clk_fab, clk_apb at placement | 1.0 GHz, 200 MHz | +378.3 ps, +922.4 ps | run 2026-12-21-place-2 |
| Global-route overflow | none | 0 (platform adjustment 0.25) | run 2026-12-21-place-2 |
| Cells | about 48,000 (ceiling 96,000) | 67,675 synthesized, 75,318 placed without taps, `MQ_ENTRIES` 4 | run 2026-12-21-place-2 |
| SLVT share | at most 32% (base 25%) | 2 cells of 75,010 | run 2026-12-21-place-2 |
| Utilization, aspect | 52% start, about 2.2:1 | 57.6% placed, core 264.9 x 119.9 um | run 2026-12-21-place-2 |
| Record accepted to trap, hit | at most 9 cycles | 9 | bench, commit 584d40b |
| Sustained workload | at least 1,600 records per 1,000 cycles | 1,445 (open) | bench, commit 584d40b |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (three survivors listed as open) | `signoff --only mutants`, commit f43bf17 |
| Coverage | 90% lines and branches | 99.9% lines, 99.8% branches | `signoff --only coverage`, commit 205581c |
| Static IR drop | 3% per rail at SS | not yet run | open |
| Scan | 16 chains by domain | flops swapped, chains not yet stitched | open |

## Status

Closed: the specification and interface, the plan review table, two Murphi models (`make model`),
the full RTL at `MQ_ENTRIES` = 4, the testbench with its reference model (eleven runs, all passing),
mutants and coverage above their bars, the four-state reset check, the constraints for both modes,
and the flow through placement with timing met at the slow corner.

Open, each listed in `signoff/pending` with its figure and reason:

- The sustained workload gives 1,445 records per 1,000 cycles against 1,600. Three attempts missed
  the goal; decode waits on squash holds for a full four-record parked list.
- No clock tree, routing, GDS or whole sign-off run yet, so every layout, timing, equivalence and
  deck check of `signoff` is open. The design is not signed off.
- Scan chains are not stitched, and no scan shift simulation exists yet.
- No `[[crossing]]` entries are written yet for the crossings check.
- The pipeline model checks the planned rules and edge timing. The RTL has since changed some of
  them (parking under several entries, hold release, edge timing), and the model is not yet
  rerun with the RTL's rules.

## Building and testing

The test command is `make ci`, which is what CI runs (`.ci/run`). It runs the installed
`signoff` command on the RTL and testbench (lock, design, bench, mutants), synthesis and the
flow through global placement with the flow checks, the four-state reset check, and
`signoff run --early` on the placed database.

| command | what it does |
|---|---|
| `make ci` | the CI test set above |
| `make synth` | Yosys synthesis to `build/rtm/1_synth.v` |
| `make floorplan` | floorplan, pins and power grid |
| `make place` | tap cells, scan flop swap, global and detailed placement, timing repair |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make xcheck` | four-state reset simulation of a netlist in Icarus |

Required tools: the `signoff` sign-off command (only its SIGNOFF PASS signs the design off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `build/` holds every generated file and is not committed.
