=====================================================================
Run 2026-12-25-release-1.2b: release 1.2, layout and sign-off run
=====================================================================

The run built both revisions from an empty build folder in a fresh clone of main on a
machine of 15 cores (AMD EPYC) and 47 GB, with 4 threads for the flow and 12 for detailed
routing and the repair passes. The flow started at commit 4c2b533 (the APB crossing mend,
the reset-port bounds and the frozen supply layers). The later commits that the clone took
before each step change no input of a stage that had already run, as each stage's content key
shows, except where Section 2 says so. The release is the commit tagged ``release-1.2``, which adds this record to commit 6cf4fc9.

.. image:: 2026-12-25-release-1.2b-units.png
   :width: 100%

The routed base revision without fill (``make images``, ``6_final_units.png``): cells in the
colour of their unit, macros and die outlined. The picture with fill is
``2026-12-25-release-1.2b.png``.

1. Stages
=========

The stage times and results are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 52
     - 68,423 cells
   * - floorplan, pins, power grid
     - 18, 1, 53
     -
   * - global placement, placement repair
     - 441, 223
     - +2.4 ps at SS (flow timing)
   * - scan, clock tree
     - 22, 701
     - +18.7 ps setup, -9.7 ps hold before routing
   * - global routing
     - 1,236
     - 0 overflow, +6.9 ps
   * - detailed routing
     - 4,379
     - 0 violations after 30 iterations (53,678, 15,171, 13,422, 971, 96, ... 2, 0)
   * - first repair pass
     - 49 extraction, 374 repair, 431 + 516 + 2,154 routing
     - 766 cells added, resized or moved (747 hold buffers); two DRT-1231 stops, then 4,807, 870, ... 7, 0
   * - second repair pass (first run)
     - 63 extraction, 307 repair, 1,836 routing
     - 6 nets split, 23 hold buffers; 479, 82, 44, 18, 7, 7, 0
   * - second repair pass (again, Section 2)
     - 58 extraction, 315 repair, 1,269 routing
     - 7 nets split (the ``clk_fab`` port net among them), 21 hold buffers; 508, 81, 39, 8, 5, 0
   * - final stage, GDS
     - 65, 18
     - +10.9 ps setup at SS (flow timing)
   * - ECO rounds and final stage
     - about 800
     - Section 3

2. The clock port net
=====================

The first ``make signoff-base`` and ``make signoff-eco`` of this layout gave SIGNOFF FAIL for both
revisions, on the electrical check alone (the throughput goal aside)::

   fail slew/func/SS: 1 pins over; worst clkbuf_0_clk_fab/A 0.3479 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst clkbuf_0_clk_fab/A 0.3479 ns (at most 0.32)

The tree's root buffer of ``clk_fab`` (BUFx24) stood at (134.6, 60.8) um, between the ring's
two halves, and the port at the west edge (0, 75.1) um, so the chip's driver of the port
(BUFx2 in the SDC) saw 135 um of wire. The second pass had reported the pin and left it, since
it left every clock net as built. The tree does not build the net from the port to its root,
so the pass now splits that net like a signal net (``flow/route_split.tcl``)::

   Split: net clk_fab, 1 of 1 loads up to 148.8 um from port clk_fab moved to route_split_426532 at (67.77, 68.04), 50% of the way

The change is an input of the second pass only, so the pass, the final stage and the ECO rounds
ran again, and both sign-off runs were repeated. The buffer adds the same delay to every
``clk_fab`` sink, and the port budgets are set from the mean arrival, so no port timing moved.
Every other check of the first sign-off runs passed, the frozen checks of the ECO revision
among them (8 of 8 items, with the layers V7 to M9).

3. ECO rounds
=============

The rounds are listed in the following table (flow timing at SS with each round's SPEF, hold at
FF).

.. list-table::
   :header-rows: 1

   * - Round
     - WNS at 1.1765 ns
     - TNS
     - Changes
   * - 0, the base's final database
     - -30.9 ps
     - -447.7 ps (34 endpoints)
     - --
   * - 1, SLVT swaps to 0 ps
     - +6.6 ps
     - 0
     - 288 Vt swaps, no wire changed
   * - 2, SLVT swaps under 5 ps
     - +6.6 ps
     - 0
     - none

``make eco-budget``: 288 of 86,614 cells changed (0.33%), SLVT 445 cells (0.51%).
``make eco-frozen``: 20 macros and the 78,296 VDD and 79,267 VSS shapes equal to the base's.

4. Sign-off and views
=====================

``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` and ``make signoff-eco
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran side by side in the clone and exited 0::

   SIGNOFF OPEN rtm (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rtm_850 (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, r[ecord]

The open goal is the throughput: 1,491 in the base and 1,504 in the ECO revision, whose bench
runs at 1.1765 ns, where seed 1 draws another stream, against 1,600. The lock check found no
reference copy beside the clone and is N/A there; on the working checkout it passes (3 of 3
items). The main figures are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.2195 ns
     - ECO revision, 1.1765 ns
   * - setup slack SS, TT, FF
     - +10.8, +185.5, +270.2 ps
     - +6.6, +166.0, +250.4 ps
   * - hold slack SS, TT, FF
     - +11.7, +10.7, +4.2 ps
     - the same
   * - clock slew, skew, insertion delay, port skew
     - 32.6 ps, 124.6 ps, 419.8 ps, 30.1 ps
     - the same
   * - IR drop, power
     - 11.63 mV (1.85%), 89.67 mW
     - 12.00 mV (1.90%), 91.09 mW

The project checks of both parts passed: the scan shift simulation on all 16 chains of each
final netlist, the four-state reset check, utilisation (63.7%), SLVT share, supplies, the
clock arrival at port registers, the ECO budget and the frozen macros and supply wiring.

``make views-base`` built the base's views, and on them ``make views-compare`` passed at SS, TT
and FF (1,496 ports, 58 untimed on both sides, largest difference 0.0 ps in every group) and
``make views-pin-access`` passed::

   summary: 1557 pins, 0 without an open channel, 1557 routed, 0 unrouted, 0 violations

``make views-eco`` built the ECO revision's views, and on them ``make views-compare`` passed at
SS, TT and FF (largest difference 0.0 ps in every group) and ``make views-pin-access`` passed::

   summary: 1557 pins, 0 without an open channel, 1557 routed, 0 unrouted, 0 violations

5. Not checked
==============

- ``make clock-insertion`` was not run on this layout.
- The first sign-off runs of Section 2 were not recorded in ``runs/signoff.csv``; the second
  ones were.
