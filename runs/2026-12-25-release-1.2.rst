==============================================================================================
Run 2026-12-25-release-1.2: release run of commit 20d5904, stopped after the first repair pass
==============================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in a fresh clone of commit 20d5904
(the flow of run 2026-12-24-pin-channels-3: pin-channel routing blockages, one router process
per routing attempt), on a new machine of the same kind (15 cores of a 2.0 GHz Xeon, 47 GB)
with an empty build folder, so that every stage ran from synthesis on (4 threads, 12 for
detailed routing and the repair passes). The run was stopped at the end of the working
session, in the second repair pass; there is no final database, ECO revision, view or
``signoff run`` of this run, and commit 20d5904 is not a release.

1. Stage times
==============

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds, this run
     - Seconds, earlier run of the same stage
   * - synthesis
     - 70
     - --
   * - floorplan, pins, power grid
     - 29, 1, 72
     - --
   * - global placement, placement repair
     - 588, 315
     - --
   * - scan
     - 30
     - --
   * - clock tree
     - 789
     - --
   * - global routing with repair
     - 1,838
     - 1,361 (run 2026-12-24-pin-channels-2)
   * - detailed routing
     - 6,429
     - 3,911 (run 2026-12-24-pin-channels-2)
   * - extraction, first repair pass: repair
     - 66, 662
     - 429 (run 2026-12-24-pin-channels-3)
   * - first repair pass, routing attempts 1 to 5
     - 653, 791, 1,149, 2,191, 2,390 (7,173)
     - 358, 496, 621, 1,281, 1,357 (4,113; run 2026-12-24-pin-channels-3)

The stages of this machine took 1.35 to 1.85 times as long as those of the earlier runs, which
ran on another machine of the same kind.

2. Results so far
=================

Each stage that ran gave the figures of the earlier runs of the same flow, as the pinned
thread counts let it:

- Global routing: overflow 0 at both routings (``Total 4201732 1761448 41.92% 0 / 0 / 0``
  after the second), as in run 2026-12-24-pin-channels-2.
- Detailed routing: 53,054, 15,905, 14,168, 980, 135, 45, 4, 4, 2, 2, 2, 2, 2, 2, 4, 4, 2, 2,
  2, 2, 2, 2, 2, 2, 2 violations after its iterations, the sequence of run
  2026-12-24-pin-channels-2, ending at the 2 end-of-line keep-outs at FIFO macro pins that
  the first repair pass routes away.
- First repair pass: starting setup -61.1 ps over the corners, 1 slew buffer, 3 setup buffers,
  72 cells resized (67 Vt swaps) and 857 hold buffers, as in run 2026-12-24-pin-channels-3.
  Its routing attempts stopped on DRT-1231 at ``u_mq.slot_rec[1][344]/SE``,
  ``u_exec.sb_entry[29][0]/SE`` and ``u_exec.u_rf.g_reg[11].value[2]/SE``, the pins and the
  order of that run. The fourth attempt stopped on DRT-1231 at ``dec_uop[83]/D`` in its third
  iteration (4,552, 439), and the fifth routed without violation (4,563, 440, 268, 13, 1, 1,
  0), the counts of that run; the pass wrote ``5_3_repair.odb`` and its extraction.

3. The stopped pins under a fresh pin-access analysis
====================================================

The three stops of the first attempts repeated run 2026-12-24-pin-channels-3 pin for pin, so
a probe in a scratch folder asked whether the router's pin-access analysis foretells them. It
read the fourth attempt's input database (``5_3_repair_route_in.odb``: the first pass's
repair, with the wires of the three stopped pins' nets destroyed), set the signal routing
layers to M2 to M7 as the flow does, and ran ``pin_access`` alone (3 threads, 1,168 s,
1.4 GB), then counted the signal pins without a preferred access point::

   #scanned instances     = 92488
   #unique  instances     = 570
   #stdCellPinNoAp        = 0
   #stdCellPinCnt         = 326290
   #macroNoAp             = 0
   signal iterms 326582, without preferred access point 0

Every pin had one, the four stopped pins among them (all four are ``SDFHx1`` scan flops,
``SE`` on three and ``D`` on the fourth). Before the analysis, the database as read had no
access point at the 1,722 pins of the repair's 861 new cells alone, and in the detailed
router's own database (``5_route.odb``) every one of 324,860 signal pins had one. A check by that
analysis before routing would therefore not have foretold the stops, and their cause in the
router stays unknown.

4. What is left
===============

From the build folder of this run, ``make signoff`` runs the second repair pass, the
final stage, the ECO rounds and both revisions' ``signoff run`` and project checks; at this
machine's speed about 3.5 hours. The views (``make views``, ``make views-compare``,
``make views-pin-access``) and the pictures (``make images``) follow.
