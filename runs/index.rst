==================
Lyddite-RTM runs
==================

Each run that decided something has a record in this folder. The table gives the stage that each
run reached and its main figures at the slow corner for clk_mon (setup), with the global-route
overflow where it was estimated. Run 2026-12-22-route-3 is the first to reach a routed database
and a whole ``signoff run`` (its whole run A).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 2026-12-21-place-1
     - 74e65df
     - detailed placement and repair
     - -58.1
     - -10.5
     - not run
     - 26,166 edges (adjustment 0.5)
     - not run
     - not recorded
   * - 2026-12-21-place-2
     - 9b12088
     - detailed placement and repair
     - +2.6
     - 0
     - not run
     - 0 (adjustment 0.25)
     - not run
     - 18,291 (cells and macros)
   * - 2026-12-21-route-1
     - 345d48a (RTL), 4b61b41 (flow)
     - global routing; detailed routing stopped in its second iteration
     - -79.7 (global route)
     - -0.13
     - -49.1 ps, 1,447 endpoints (global route)
     - 0 (M2 0.30, M3 to M7 0.20)
     - 47,077 after the first iteration
     - 19,931 (cells and macros)
   * - 2026-12-21-route-2
     - 345d48a (RTL), 23f6319 (flow)
     - second global routing after the repair, failed with 38 edges of overflow
     - -137.5 before repair, +10.8 by the repair's estimate (global route)
     - -1.07 before repair
     - +5.0 ps by the repair's estimate (global route)
     - 0 at the first routing (M2 0.50, M3 0.30, M4 to M7 0.20)
     - not run
     - 19,469 after the tree (cells and macros)
   * - 2026-12-22-route-3
     - 345d48a (RTL), flow changes later committed as 9af0d88
     - detailed routing, final database and GDS, whole ``signoff run`` (A2: SIGNOFF OPEN, with
       slack, clocks, electrical and goals open)
     - -48.6 (sign-off, func SS), 2 endpoints
     - -0.07
     - -19.5 ps at FF, 364 endpoints (sign-off)
     - 0 at both routings (M2 0.50, M3 0.30, M4 to M7 0.10)
     - 0 (router and deck)
     - 19,341.6 (cells 12,085.1, macros 7,256.5), 61.0%
   * - 2026-12-22-route-4
     - 345d48a (RTL), 9af0d88 (flow), whole flow from an empty build folder
     - detailed routing, final database and GDS, whole ``signoff run`` (SIGNOFF OPEN, with
       slack, clocks, electrical and goals open; recorded in ``runs/signoff.csv``)
     - -12.7 (sign-off, func SS), 1 endpoint
     - -0.01
     - -14.7 ps at SS, 7 endpoints; -14.2 ps at FF, 189 endpoints (sign-off)
     - 0 at both routings (M2 0.50, M3 0.30, M4 to M7 0.10)
     - 0 (router and deck)
     - 19,351.8 (cells 12,095.3, macros 7,256.5), 61.0%
   * - 2026-12-22-route-5
     - 7bcf36f (RTL), d7c143d (flow), whole flow from an empty build folder
     - detailed routing, repair on the routed database routed to the end, final database and
       GDS, whole ``signoff run`` (slack, clocks and goals open; recorded in ``runs/signoff.csv``)
     - +10.5 (sign-off, func SS); -68.5 before the repair (flow, on the SPEF)
     - 0
     - -17.9 ps at FF, 8 endpoints; -6.2 ps at TT, 3 endpoints (sign-off)
     - 0 at both routings (M2 0.50, M3 0.30, M4 to M7 0.10)
     - 0 (router and deck)
     - 20,084.2 (cells 12,827.7, macros 7,256.5), 63.3%
   * - 2026-12-23-route-6
     - 7bcf36f (RTL), d5a2c4a (flow); tree, routing and detailed routing as in route-5
     - repair on the routed database in two passes, final database and GDS, whole ``signoff run``
       of both revisions (clocks and goals open; not recorded), ECO round 1
     - +10.7 (sign-off, func SS); at 1.1765 ns: -31.0 before round 1, +5.1 after (flow)
     - 0; at 1.1765 ns: -0.30 before round 1, 0 after
     - +2.5 ps at FF (sign-off); no miss at any corner
     - 0 at both routings (as route-5)
     - 0 (router and deck)
     - 63.3% (as route-5, with 498 hold buffers)
   * - 2026-12-23-route-7
     - 7bcf36f (RTL), 0f92a49 (flow), whole flow from an empty build folder
     - detailed routing as in route-5; repair's first pass with the clock-leaf split; stopped in
       the hold pass with 11 router shorts (no final database)
     - +10.3 (flow, func SS, first pass on its own extraction)
     - 0
     - -21.4 ps at FF, 14 endpoints, before the hold pass (flow)
     - 0 at both routings (as route-5)
     - 11 after the hold pass's routing (router), not resolved
     - 63.3% (as route-5, with 4 split and 522 hold buffers)
   * - 2026-12-23-route-8
     - 7bcf36f (RTL), 5638f6c (flow), whole flow from an empty build folder
     - detailed routing as in route-5 and route-7 (same violation counts); stopped in the first
       pass of the repair (no final database)
     - -68.5 (flow, func SS, on the routed SPEF before the repair), 15 endpoints
     - -0.29 (end points, flow)
     - -29.2 ps over the corners before the repair (flow)
     - 0 at global routing (as route-5)
     - 0 (router)
     - as route-5 before the repair
   * - 2026-12-23-release-1.0
     - c9390ae (release 1.0; RTL 7bcf36f, flow stages as 5638f6c), continuing route-8's build
     - repair on the routed database in two passes, final databases and GDS of both revisions,
       clean-checkout ``make signoff`` of both revisions recorded in ``runs/signoff.csv``
       (SIGNOFF OPEN: clocks and goals), hand-off views of both revisions
     - +10.7 (sign-off, func SS); +5.1 for the ECO revision at 1.1765 ns (sign-off)
     - 0
     - +2.5 ps at FF (sign-off); no miss at any corner
     - 0 at both routings (as route-8)
     - 0 (router and deck)
     - 63.3% (86,106 placed cells, 498 hold buffers)
   * - 2026-12-23-eco
     - c9390ae (release 1.0), on the base's final database of the release build
     - ECO round 1 at 1.1765 ns: 164 SLVT swaps, no cell moved, no wire changed
     - -31.0 before round 1, +5.1 after (flow, SS)
     - -0.30 before round 1, 0 after
     - +2.5 ps at FF before and after (flow)
     - no routing changed
     - no routing changed
     - 63.3%; 164 of 85,814 instances changed (0.19%), SLVT 0.25%
   * - 2026-12-23-route-9
     - 7bcf36f (RTL), 9000c37 and 5c1e396 (flow), whole flow from an empty build folder with
       clock leaves among their sinks and M5 straps at 2.7 um
     - detailed routing with 2 violations left; the repair's routing kept one end-of-line
       keep-out at a FIFO macro's pins through four attempts and was stopped (no final
       database); register clock pins at TT at most 25.7 ps on the routed SPEF
     - +11.2 (flow, func SS, global routing); +12.8 after the repair's first pass (estimate)
     - 0 (flow, global routing)
     - -13.7 ps over the corners before the repair's hold fix (flow)
     - 0 at both routings
     - 2 (router) after detailed routing, 1 in the repair's routing
     - 64% after global routing (20,321 um2 of cells)
   * - 2026-12-24-release-1.1
     - 8c89952 and 5ce182b (flow), on route-9's routed database
     - repair with loads moved in front of macro pins (0 violations) and setup in the second
       pass; final databases of both revisions; ``make signoff`` at 8c89952 failed the base's
       electrical check (12 pins over the slew limit); the second pass's slew repair at a 20%
       margin left 346 router violations and was stopped; with no margin it routed clean and
       left 2 pins over (359.6 ps, sign-off electrical on the new final base)
     - +13.1 (sign-off, func SS, at 8c89952); ECO revision +9.5 at 1.1765 ns (flow, round 2)
     - 0
     - +5.0 ps at FF (sign-off, at 8c89952)
     - 0 at both routings (as route-9)
     - 0 (router and deck) at 8c89952; 346 (router) in the stopped second pass; 0 (router)
       with no margin
     - 63.8% (87,129 placed cells)
   * - 2026-12-24-release-1.1b
     - 29ddc7f (release 1.1), on route-9's routed database
     - the second repair pass splits the 4 nets whose extracted slew missed (12 pins) with a
       buffer half way, routed to 0 violations; ECO rounds 1 and 2 (455 swaps); ``make
       signoff`` from a fresh clone: SIGNOFF OPEN for both revisions, the throughput goal the
       only open item
     - +13.1 (sign-off, func SS); ECO revision +9.7 at 1.1765 ns (sign-off)
     - 0
     - +5.0 ps at FF (sign-off, both revisions)
     - 0 at both routings (as route-9)
     - 0 (router and deck)
     - 63.8% (87,134 placed cells)
   * - 2026-12-24-pin-channels-1
     - c8dd2f0 (branch ``pin-channels``), on release 1.1's clock-tree database, scratch build
     - routing blockages over the pin channels (first version, 7,447 wide blockages); global
       routing; detailed routing stopped at iteration 20 with 18 violations (16 spacing between
       pins' wires and the blockages beside them)
     - +0.3 (flow, global route)
     - 0
     - -20.8 ps (flow, global route, before the repair passes)
     - 0 at both routings
     - 18 (router), stopped
     - 64% (global route)
   * - 2026-12-24-pin-channels-2
     - 0361aaa (main), on release 1.1's clock-tree database
     - global and detailed routing with the pin-channel blockages (second version); pin access
       of the routed database (0 of 1,557 pins closed); the first repair pass stopped with
       4,130 violations after six routing attempts, no repaired database
     - +0.3 (flow, global route); +10.97 after the first pass's setup repair (flow, SS)
     - 0
     - -20.8 ps (flow, global route)
     - 0 at both routings
     - 2 after detailed routing (FIFO keep-outs, as route-9); 4,130 in the first repair
       pass, stopped
     - 64% (global route)
   * - 2026-12-24-pin-channels-3
     - 20d5904 (main), on run pin-channels-2's routing
     - both repair passes with one router process per attempt, final database, ECO rounds,
       base views (compare and pin access pass); the ECO views' checks were lost with the
       machine
     - +9.2 (base, final, flow); +8.7 at 1.1765 ns (ECO revision, flow)
     - 0
     - +0.5 ps (FF, flow)
     - 0 at both routings
     - 2 after detailed routing; 0 after each repair pass
     - not recorded
   * - 2026-12-25-release-1.2
     - 20d5904, fresh clone, empty build folder on a new machine
     - release run stopped in the second repair pass; every stage through the first pass met
       the figures of runs pin-channels-2 and -3; pin-access probe of the fourth attempt's
       input (every pin with an access point)
     - not reached (final database)
     - --
     - not reached
     - 0 at both routings
     - 2 after detailed routing; 0 after the first repair pass
     - not recorded
   * - 2026-12-25-workload
     - 4c2b533 (RTL) with the bench of this run
     - bench only: the sustained workload with exactly 2% of the lookups to a new line, eight
       seeds (1,491 at seed 1, mean 1,499)
     - --
     - --
     - --
     - --
     - --
     - --
   * - 2026-12-25-release-1.2b
     - 4c2b533 to 6cf4fc9 (release 1.2), fresh clone, empty build folder
     - release 1.2: full layout of both revisions, clock port net split after the first
       sign-off, ``make signoff`` (SIGNOFF OPEN for both, throughput only), views
     - +10.8 (base, sign-off); +6.6 at 1.1765 ns (ECO revision, sign-off)
     - 0
     - +4.2 ps (FF, sign-off)
     - 0
     - 0 after detailed routing and after each repair pass
     - die 33,641
   * - 2026-12-26-reset-park
     - d001a05 (RTL) with the bench of this run
     - bench only: a monitor reset at each of the first 12 cycles after a missing load;
       fails on RTL whose scoreboard update register keeps its value through the reset
     - --
     - --
     - --
     - --
     - --
     - --
