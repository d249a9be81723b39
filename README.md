# Lyddite-RTM

Lyddite-RTM is a two-lane, instruction-grained tag monitor for one application core, implemented
in ASAP7. It accepts two 128-bit commit records per cycle, filters them by instruction class,
queues them in a 64-entry trace FIFO, looks up an 8-bit memory tag for each memory record in a
16 KB two-way metadata cache of four banks, propagates register tags through a 64-entry shadow
tag register file, and raises a trap with cause and PC when a taint, pointer-color or
initialization check fails. Misses park in a miss and write-back queue and are replayed when the
line returns from the L2, so independent records keep running. A 288-bit segment of the
cluster's coherent ring passes through the block in two flop stages on its own clock.

Two revisions are delivered from one RTL: the base revision with `clk_mon` at 820 MHz, and the
ECO revision at 850 MHz, made from the base's routed database by timing ECO rounds that only
swap, resize, add or move cells.

![rtm routed, cells by unit](runs/2026-12-25-release-1.2b-units.png)

The routed base revision of release 1.2 (run 2026-12-25-release-1.2b), without fill: each cell in the colour of its unit (banks blue, crossbar cyan, decode green, ingress and
FIFO olive, execute red, trap orange, miss queue purple, configuration brown, ring pink,
buffers and unnamed logic grey), the macros and the die outlined. The four cache banks stand
in the corners with their tag macros inside, the trace FIFO macros at the south centre and the
ring channel at mid-height. The same database with fill is `runs/2026-12-25-release-1.2b.png`,
and release 1.1's is `runs/2026-12-24-release-1.1b.png`.

The Lyddite-RTM specification, its interface specification, the design review and the
integration notes are in `doc/`. Run records are in `runs/`, the ECO rounds in `eco/`.

## Release 1.2

Release 1.2 is the commit tagged `release-1.2`. Its layout was built from an empty build folder
and signed off in run 2026-12-25-release-1.2b (`runs/2026-12-25-release-1.2b.rst`), which gives
the figures of this README for both revisions and is recorded in `runs/signoff.csv`. The
`signoff` command gives SIGNOFF OPEN for both revisions, with one item open in each: the
throughput goal (1,491 records per 1,000 cycles in the base and 1,504 in the ECO revision,
against 1,600). Neither revision is signed off, since only SIGNOFF PASS of the `signoff`
command signs the design off. Every other sign-off check and every project check that
`make signoff` runs passes in both revisions.

Changes since release 1.1:

- RTL: the APB crossing decides each request once, on the monitor side, for a monitor reset of
  any length and at any time (see RTL freeze). The bench's `reset_mon` test sweeps a write and
  a read across short monitor resets, and `make apb-cdc` checks that the completer never takes
  read data or error within one `clk_mon` period of a change; both fail on the RTL before the
  mend.
- Constraints: each reset port is bounded by its own clock's period, or `clk_mon`'s where that
  is shorter (`rst_fab_n` 1,000 ps, the others one `clk_mon` period).
- ECO revision checks: the frozen comparison covers the supply-only layers V7 to M9, and
  `make eco-frozen` compares the macro placements and the supply wiring with the base.
- Routing: pin-channel routing blockages and one router process per detailed-routing attempt
  (Status, pin access).
- Workload: exactly 2% of the lookups go to a new line (figure 1,491, run
  2026-12-25-workload).
- Second repair pass: the net from a clock port to the tree's root buffer is split like a
  signal net when its extracted slew misses (the first sign-off of this layout failed the
  electrical check with `clkbuf_0_clk_fab/A` at 347.9 ps against 320 ps at SS, 135 um from
  the `clk_fab` port).
- Documents: `rst_mon_n` is asserted in step with `clk_mon` (interface specification,
  Sections 1 and 9; integration notes, Section 5), and the interface specification states
  the reset of the shadow tag registers, reads of RC counters, the stopping of clocks and
  the record mix of the peak rate.

## Since release 1.2

The RTL, the constraints and the flow are release 1.2's, so its layout and sign-off figures
stand. The bench's `reset_mon` run also resets the monitor at each of the first 12 cycles after
a load to a new line is accepted, so that one reset falls in the cycle after the load parks,
and then writes and checks the taint of every register with no memory record in between; all
64 checks must trap. It fails on RTL whose scoreboard update register keeps its value through a
monitor reset (run 2026-12-26-reset-park). The sweep passes in the RTL bench and in the
gate-level runs on the synthesized netlist; it has not yet run on a final netlist, which the
next layout's sign-off does.

## Release 1.1

Release 1.1 is commit 29ddc7f (tag `release-1.1`), signed off in run 2026-12-24-release-1.1b
(`runs/2026-12-24-release-1.1b.rst`): SIGNOFF OPEN for both revisions, with the throughput goal
open (1,515 records per 1,000 cycles, measured on a stream at 1.72% misses).

Changes since release 1.0, all in the flow (the RTL, the bench and the reference model are
release 1.0's):

- Clock tree: every leaf driver is moved among its sinks, and leaves wider than 20 um are split
  between copies of their driver on the same input net (`flow/clock_leaves.tcl`). The slowest
  register clock pin is 23.5 ps at TT against 60 ps (release 1.0: 2 pins at 63.42 ps).
- Power grid: the M5 straps stand at 2.7 um instead of 5.4 um. Static drop 11.87 mV (1.88%) for
  the base and 12.21 mV (1.94%) for the ECO revision (release 1.0: 18.26 and 18.84 mV).
- Repair on the routed database: a load under a macro whose net a router violation names at
  the macro's pin moves to the free site in front of the pin; the second pass first splits each
  net whose extracted slew misses at loads far from its driver with a buffer half way
  (`flow/route_split.tcl`), since repair_design places its buffers on its own estimate and left
  such a net over the limit, then repairs slew, capacitance and setup, and hold again.
- ECO: the SLVT round takes a target slack; round 2 brings every path at SS to 5 ps.
- Hand-off views: a max and a min Liberty view per corner with supply pins, the block's
  derates in the input checks, pin channels in the abstract and `make views-pin-access`.

Release 1.0 is commit c9390ae (run 2026-12-23-release-1.0, `runs/2026-12-23-release-1.0.rst`):
SIGNOFF OPEN for both revisions, with the register clock-pin slew (2 of 13,350 pins at
63.42 ps at TT) and the throughput goal open; setup +10.7 ps at SS (base) and +5.1 ps at
1.1765 ns (ECO revision), IR drop 18.26 and 18.84 mV. It stays buildable from its commit.

The first attempt at release 1.1 (run 2026-12-24-release-1.1, commit 8c89952) failed the base's
electrical check with 12 pins over the 320 ps slew limit; the split of Section 1 of run
2026-12-24-release-1.1b closed them.

## RTL freeze

The RTL was frozen at commit 345d48a. From there on an RTL change needs a reason from a report,
a review or a failing test, given in its commit message. Two such changes followed: the L2
request data registered at the port (output setup missed in run 2026-12-22-route-4) and a pool
of 16 parked-record slots shared by the miss queue entries (throughput goal missed). A third
mends the APB crossing across a monitor reset: the monitor side answers a request in reset
with a refusal, no reset clears its acknowledge, read data or error, and the completer ends a
request only on that acknowledge, so each request is decided once. The outline
is fixed at the frozen netlist's figures at 52% utilisation: a core of 266.544 x 119.88 um
(31,953 um2) and a die of 270.864 x 124.2 um (33,641 um2, the locked outline goal allows
33,650 um2).

## Targets and results

Targets stand in the specification and in `signoff/rtm.limits.toml` (base) and
`signoff/rtm_850.limits.toml` (ECO revision). Figures come from run 2026-12-25-release-1.2b, the
layout and `make signoff` of release 1.2, with the whole `signoff run` of both revisions and the
project's own checks, unless the last column names another run.

| Target | Required | Base, 820 MHz | ECO revision, 850 MHz | Source |
|---|---|---|---|---|
| clk_mon setup, func mode | 1.2195 ns (base), 1.1765 ns (ECO) | +10.8 ps SS, +185.5 ps TT, +270.2 ps FF, TNS 0 | +6.6 ps SS, +166.0 ps TT, +250.4 ps FF, TNS 0 | release 1.2 |
| Hold, every corner and mode | no violation | +11.7 ps SS, +10.7 ps TT, +4.2 ps FF | +11.7 ps SS, +10.7 ps TT, +4.2 ps FF | release 1.2 |
| Shift mode setup | 100 MHz | +4.17 ns SS, +4.31 ns TT, +4.40 ns FF | +4.17 ns SS, +4.31 ns TT, +4.40 ns FF | release 1.2 |
| clk_fab, clk_apb setup | 1.0 GHz, 200 MHz | no miss | no miss | release 1.2 |
| Slew, capacitance, port buffers | Liberty and SDC limits | no miss | no miss | release 1.2 |
| Clock slew at register pins | 60 ps at TT | 32.6 ps at most | 32.6 ps (the base's tree) | release 1.2 |
| Clock tree | | skew 124.6 ps, insertion delay 419.8 ps at SS, port skew 30.1 ps | frozen: the base's tree, the same figures | release 1.2 |
| Global-route overflow | none | 0 | no routing changed | release 1.2 |
| Detailed routing | no violation | 0 after detailed routing and after each repair pass | no routing changed | release 1.2 |
| DRC, LVS, antenna | clean | DRC 0, LVS passes, antenna not applicable (the kit has no antenna rules) | DRC 0, LVS passes; frozen logic, pins, outline, clock tree and layers V7 to M9: 0 changes; macros and supply wiring equal to the base's | release 1.2 |
| Static IR drop | 3% per rail at SS | 11.63 mV, 1.85% | 12.00 mV, 1.90% | release 1.2 |
| Power | on the workload, at SS | 89.67 mW | 91.09 mW | release 1.2 |
| Cells | about 48,000 (ceiling 96,000) | 68,423 synthesized, `MQ_ENTRIES` 4; 86,906 placed | 288 of 86,614 instances changed (0.33%, limit 4%) | release 1.2 |
| Utilisation, outline | 70% at most; die at most 33,650 um2 | 63.7% routed; die 33,641 um2 | 63.7%; same outline | release 1.2 |
| SLVT share | at most 32% | 0.2% (157 cells) | 0.5% (445 cells) | release 1.2 |
| Scan | 16 chains by domain | 14 x 906 flops on clk_mon, 576 on clk_fab, 84 on clk_apb; the shift simulation of the final netlist passes on all 16 | the same chains; the shift simulation of its final netlist passes on all 16 | release 1.2 |
| Record accepted to trap, hit | at most 9 cycles | 9 | 9 (same RTL) | release 1.2 (bench) |
| Sustained workload | at least 1,600 records per 1,000 cycles, 2% of lookups missing | 1,491 over 31,200 records with exactly 2% of the lookups missing (248 of 12,388; 1,487 to 1,515 over eight seeds, run 2026-12-25-workload), open | 1,504 at the ECO period, seed 1 (same RTL; the stream of a seed moves with the `clk_mon` period, specification Section 6), open | release 1.2 (bench) |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same RTL | release 1.2 |
| Coverage | 90% lines and branches | 99.9% lines, 99.8% branches | same RTL | release 1.2 |

## Status

Closed: the specification and interface, the plan review table and the review of the shared
pool, the two Murphi models at the pool's rules (`make model`), the RTL with `MQ_ENTRIES` = 4,
the testbench with its reference model (all runs passing), the APB crossing unit testbench,
mutants (none survive) and coverage above their bars, the four-state reset check, the
constraints for both modes, scan stitching with its shift simulation on both revisions' final
netlists, the clock trees (register clock pins at most 32.6 ps at TT), routing without overflow
or violation, the repair on the routed database in two passes, the final database and GDS of
the base, the ECO rounds that meet 1.1765 ns within their budgets, and the hand-off views of both
revisions built from release 1.2's final databases: `make views-compare` passes at SS, TT and
FF on both (largest difference 0.0 ps in every port group), and `make views-pin-access`
passes on both (1,557 pins, 0 without an open channel, all routed without violation; release
1.1 had 534 pins without an open channel). In the `signoff run` of
release 1.2 (run 2026-12-25-release-1.2b), every check passes for both revisions but the
throughput goal: setup and hold at every corner and mode, slew, capacitance, port buffers,
clocks, equivalence, gate-level simulation, structure, crossings, placement, macros, grid,
routing, power, IR drop, DRC, LVS, corners, parasitics, the constraint checks and coverage,
and for the ECO revision the frozen checks (logic, pins, outline, clock tree and the layers V7
to M9: 0 changes). The project's own checks that `make signoff` runs pass on both revisions:
the scan shift simulations, the four-state reset check, utilisation, SLVT share, supplies, the
clock arrival at port registers, the ECO budget and the frozen macros and supply wiring. The
`lock` check compares the locked limits only where the reference copy lies beside the
checkout, which was not so in the release clone (N/A there); on the working checkout it
passes.

Open; the throughput goal, the only sign-off item open, is listed in `signoff/pending` with
its figure, cause and attempts. Neither revision is signed off.

- The sustained workload gives 1,491 records per 1,000 cycles against 1,600 in the base,
  with exactly 2% of the lookups going to a new line (seed 1; 1,487 to 1,515 over seeds 1 to
  8, mean 1,499; run 2026-12-25-workload), and 1,504 in the ECO revision's sign-off, whose
  bench runs the same RTL at 1.1765 ns, where seed 1 draws another stream (run
  2026-12-25-release-1.2b). Release 1.1's 1,515 was measured on a stream that drew each lookup
  as a miss with a chance of 2% and met 1.72% at seed 1; the attempts below were measured on
  that stream. Five attempts missed the goal. The fifth (parked stores, joins to a woken entry
  until its last bubble, the replay hold released at the last bubble) gave 1,613 at seed 1 but
  1,559 to 1,585 at seeds 2 to 4, and at placement -2.0 ps at 1.1765 ns against +32.2 ps for
  release 1.0, so it was not adopted. It is kept on the branch `throughput-5`, where its bench
  passes but the mutant check does not build the bench, because one directed case reads a
  register inside the block (specification, Section 6). A full-pool hold can be released by an
  entry whose last pair was already read, which costs at most one more squash per refusal.
- The protocol models check lists of at most 3 records; a 5-record model did not finish within
  its time limit.

Known weaknesses, not caught by a check:

- The mode SDCs name port reference registers with `-reference_pin` on internal register pins,
  which resolve only against the block's own netlist; the chip top reads the written
  `rtm_func.sdc` and `rtm_shift.sdc` views instead.
- The SDC applies the `scan_` port budgets in both modes, while the interface specification
  times them in shift mode only. This is stricter than needed in func mode.
- `make views-pin-access` routes each pin on its own layer with the block on the chip's tracks.
  The channel on the layer above is checked by its shape alone, since a route from there needs
  a wrong-way wire across the die edge that the router does not make.
- `flow/checks/utilization.tcl` counts empty sites by area, so holes matched by overlapping
  cells pass it. The final stage's `check_placement` stops such a database
  (`runs/2026-12-23-checks.rst`).
- `flow/path_skew.tcl` reports the skew on the worst setup paths against no limit.
- The skew on the 100 worst register-to-register setup paths at SS is a median -89.0 ps and up
  to -246.0 ps in release 1.2's base (-77.8 and -246.0 ps in the ECO revision), against -49.6
  and -179.9 ps in release 1.1's base; its causes are named in `runs/2026-12-23-route-9.rst`, and no change
  of the tree or the placement was tried for it.
- Detailed routing in the repair passes and ECO rounds can stop with DRT-1231 (a pin without
  access point) on pins whose cell, neighbours and wires the pass did not change; why the
  router loses their access points is not known. The attempt driver destroys the wires of the
  named pin's nets and routes again in a new process, which costs an attempt each time (four
  in the first pass of run 2026-12-24-pin-channels-3, 46 of its 69 minutes of routing; two in
  the first pass of release 1.2, 16 of its 52 minutes), and a
  pass fails after `ROUTE_MAX_ATTEMPTS` (6) attempts. The router's pin-access analysis alone,
  run on the fourth attempt's input database, gave every signal pin an access point, the four
  stopped pins among them (run 2026-12-25-release-1.2, Section 3), so a check by that analysis
  before routing would not have foretold the stops.
- The second repair pass splits a net only where its extracted slew misses at loads 40 um or
  more from the driver; a miss nearer the driver is left to repair_design, which places its
  buffers on its own estimate.
- `make apb-cdc` simulates without delays, so its rule of one `clk_mon` period before a take
  stands in for the SDC bound and shows no metastability. It covers neither an APB reset during
  a transfer nor scan mode.
- The bench's short-reset sweeps align the clocks for a `clk_apb` period of 5 ns, and start
  each reset 5 ps off the clock edges, since a reset edge on a `clk_mon` falling edge races the
  bench's own port check of `trc_ready`.
- `flow/checks/eco_frozen.tcl` compares vias by name and not by definition, and leaves out
  wire types, masks, macro halos and regular wiring on supply nets.
- In the workload, `MISSES` reads up to 4 more misses than lines sent to a new line (a line
  missed twice, or a warmed line already evicted); the cause of the eviction order was not
  confirmed (run 2026-12-25-workload, Section 3).

## The 850 MHz ECO revision

The ECO revision starts from a copy of the base's final database and applies the rounds in
`eco/` in order (`make eco`), each followed by routing of what it touched, extraction and a
timing report at 1.1765 ns. Only cells are swapped, resized, added or moved; the RTL, pins,
outline, power grid and clock tree are those of the base. `signoff/rtm_850.toml` checks the
logic, pins, outline, clock tree and the supply-only layers V7 to M9 as frozen, and
`flow/checks/eco_frozen.tcl` (`make eco-frozen`, run by `make signoff`) compares the macro
placements and the wiring of the supply nets on every layer with the base's final database.
`flow/checks/eco_budget.tcl` counts the changed instances against the base's count and the
SLVT share (`make eco-budget`, run by `make signoff`).

| Round | What it changes | WNS at SS, 1.1765 ns | TNS | Hold at FF | Instances changed | Running total (limit 4%) | SLVT share (limit 32%) |
|---|---|---|---|---|---|---|---|
| 0 | the base's final database | -30.9 ps | -447.7 ps (34 endpoints) | +5.0 ps | 0 | 0 | 0.18% |
| 1 (`eco/round_1.tcl`) | SLVT swaps on the failing setup paths to 0 ps, no wire changed | +6.6 ps | 0 | +5.0 ps | 288 | 0.33% | not read by itself |
| 2 (`eco/round_2.tcl`) | SLVT swaps on every path under 5 ps, no wire changed | +6.6 ps (nothing under 5 ps) | 0 | +5.0 ps | 0 | 0.33% | 0.51% |

The figures of the table come from run 2026-12-25-release-1.2b (`runs/2026-12-25-release-1.2b.rst`,
Section 3) and are the flow's, at SS with each round's routed SPEF (hold at FF). The sign-off
figures are those of the targets table. Release 1.1 needed 455 instances for +9.7 ps from
-28.6 ps (101 failing endpoints at round 0).

## Hand-off views

`make views` builds the views of both revisions, one after the other (`make views-base`,
`make views-eco`), into `build/rtm/views` and `build/rtm_850/views`. They are generated and not
committed. The views of release 1.2 were built from its final databases (run
2026-12-25-release-1.2b, Section 4), with the results given in Status.

| File | What it is |
|---|---|
| `rtm.gds` | the final layout, with fill |
| `rtm.lef` | abstract LEF: the pins on their edges, M1 to M7 blocked over the die but for a channel at each pin on its layer and the layer above, the supply straps on M8 and the supply pins on M9 |
| `rtm_ss_max.lib`, `rtm_ss_min.lib`, `rtm_tt_max.lib`, `rtm_tt_min.lib`, `rtm_ff_max.lib`, `rtm_ff_min.lib` | Liberty timing models, a max and a min view per corner for the chip's max and min libraries, each pair written in a session with only its corner loaded, from the func-mode SDC without `set_driving_cell`, output load and reset-port bound; the min view holds the earliest clock-to-output delays, the input checks carry the block's derates, and VDD and VSS are supply pins (`doc/integration.rst`, Section 10) |
| `rtm.v`, `rtm_pg.v` | final Verilog netlist without and with supply pins |
| `rtm_ss.spef`, `rtm_tt.spef`, `rtm_ff.spef` | parasitics for each corner (the kit has one extraction rule set, so the three are equal) |
| `rtm_func.sdc`, `rtm_shift.sdc` | the constraints of each mode as the chip top reads them: clocks, port budgets, crossings |

`make clock-insertion` writes the insertion delay of each clock at each corner
(`build/rtm/reports/6_clock_insertion_<corner>.txt`), as `doc/integration.rst` gives them.

## Build time

`make` of both revisions from an empty build folder took about 5.2 hours in run
2026-12-25-release-1.2b, on 15 cores of an AMD EPYC with 47 GB (4 threads, 12 for detailed
routing and the repair passes): synthesis 52 s, floorplan, pins and grid 72 s, placement and
its repair 664 s, scan 22 s, clock tree 701 s, global routing 1,236 s and detailed routing
4,379 s, 2.0 hours to the routed database, then 59 minutes for the first repair pass (three
routing attempts, two DRT-1231 stops), 28 minutes for the second, 1.4 minutes for the final
stage and about 13 minutes for the ECO rounds. `make signoff` takes about 25 minutes for each
revision, and the two parts can run side by side. On a machine of the same kind with a
2.0 GHz Xeon, the stages took 1.35 to 1.85 times as long (run 2026-12-25-release-1.2). A stage
runs again only when the content of its inputs or settings changes (its key in the build
folder), so a build that is stopped resumes at the first stage without a result.

## Building and testing

The test command is `make ci`, which is what CI runs (`.ci/run`). It runs the installed
`signoff` command on the RTL and testbench (lock, design, bench, mutants, coverage), the APB
crossing unit testbench (`make apb-cdc`: reads and writes swept across short monitor resets,
failing when the completer takes `cfg_rdata` or `cfg_error` within one `clk_mon` period of a
change), the routing-attempt driver's test, synthesis and the flow through global placement
with the flow checks, the ECO frozen check's test on the placed database, the four-state reset
check, and `signoff run --early` on the placed database.

| command | what it does |
|---|---|
| `make ci` | the CI test set above |
| `make synth` | Yosys synthesis to `build/rtm/1_synth.v` |
| `make floorplan` | floorplan, pins and power grid |
| `make place` | tap cells, scan flop swap, global and detailed placement, timing repair |
| `make scan` | scan chain stitching by clock domain and place (`reports/scan_chains.txt`) |
| `make cts` | clock trees, port budgets on the tree, setup and hold repair |
| `make route` | global routing with repair, then detailed routing on M1 to M7 |
| `make route-repair` | extraction, then the first pass (loads under a macro that a router violation names at the macro's pin moved in front of the pin; slew, setup and hold at all three corners, port buffers, routing of the changed nets with retries for pins without access point and for shorts) and the second pass (on the first pass's own extraction: nets whose extracted slew misses at far loads split by a buffer half way, then slew, capacitance and setup where they miss, hold again, routed only if a cell changed); the clock tree is left as built, and the split of far clock pins stays off (`CLOCK_SPLIT`) |
| `make eco` | the 850 MHz ECO revision in `build/rtm_850`: the rounds `eco/round_N.tcl` in order on a copy of the base's final database, each with routing of what it touched, extraction and a timing report at 1.1765 ns, then fill, GDS and the ECO budget check |
| `make eco-budget` | instances changed by the ECO against the base's count (limit 4%) and the SLVT share (limit 32%) |
| `make final` | fill, final database, DEF, netlists, SPEF and GDS, from the database that `FINAL_START` in `flow/final.mk` names |
| `make images` | layout pictures of the floorplan, the placement (with register map) and the final database, with fill and by unit without fill |
| `make signoff` | `make signoff-base` and then `make signoff-eco` (the base's part needs only the base's final database, so it can run while the ECO rounds do), for the base and then the ECO revision: the whole `signoff run` (`signoff/rtm.toml`, `signoff/rtm_850.toml`; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), the scan shift simulation of its netlist and the layout checks (utilisation, SLVT share, supplies, clock skew on the worst setup paths, clock arrival at port registers); the four-state reset check, and the ECO budget check |
| `make views` | the hand-off views of both revisions (`views-base`, `views-eco`) |
| `make views-compare` | the max and min Liberty views of each corner of both revisions against the block's own timing at every port |
| `make views-pin-access` | the abstract of both revisions in a top that routes a wire to every pin, with the channel of each pin checked |
| `make clock-insertion` | insertion delay of each clock at each corner, one corner a session (`BUILD_DIR=build/rtm_850` for the ECO revision) |
| `make scan-shift` | scan shift simulation of a netlist through all 16 chains (Icarus) |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make xcheck` | four-state reset simulation of a netlist in Icarus |

Required tools: the `signoff` sign-off command (only its SIGNOFF PASS signs the design off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `build/` holds every generated file and is not committed.
