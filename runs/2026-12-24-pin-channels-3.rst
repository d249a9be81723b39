==========================================================================
Run 2026-12-24-pin-channels-3: repair passes with one router process per attempt
==========================================================================

``make`` of both revisions' final databases on main (flow at commit 20d5904: each detailed
routing attempt of a repair pass or ECO round in an openroad process of its own,
``flow/route_attempt.tcl`` driven by ``flow/route_attempts.sh``), in the build folder of run
2026-12-24-pin-channels-2, whose global and detailed routing (with the pin-channel
blockages) were taken by their content keys. Every stage from the first repair pass on ran
again (4 threads, 12 for routing).

1. Cause of the stopped repair pass
===================================

In run 2026-12-24-pin-channels-2 every routing attempt of the first repair pass ran as
another ``detailed_route`` call in the pass's openroad process. The detailed router reads the
database on its first call in a process only (its log shows ``Reading design`` once, and its
source returns from its design set-up when a design is loaded), and it keeps its own copy of
the routing after that. The wires that the pass destroyed in the database between attempts
therefore stayed in the router's copy, together with the partial routing of each call that
stopped on DRT-1231. Its first iteration after three such stops reported 8,292 violations
(4,178 after the second), and from the fifth attempt on it stood at 4,128 to 4,134.

The same stops in processes of their own, in this run, on the same database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Ended with
     - Router's first iterations
     - Seconds
   * - 1
     - DRT-1231 at ``u_mq.slot_rec[1][344]/SE`` (iteration 0, 10 to 20%)
     - --
     - 358
   * - 2
     - DRT-1231 at ``u_exec.sb_entry[29][0]/SE`` (iteration 0, 30 to 40%)
     - --
     - 496
   * - 3
     - DRT-1231 at ``u_exec.u_rf.g_reg[11].value[2]/SE`` (iteration 0, 50 to 60%)
     - --
     - 621
   * - 4
     - DRT-1231 at ``dec_uop[83]/D`` (iteration 2)
     - 4,552, 439
     - 1,281
   * - 5
     - no violation
     - 4,563, 440, 268, 13, 1, 1, 0
     - 1,357

The four pins are the ones of run pin-channels-2, met in the same order. What makes the
router lose their access points is not known: the cells of the first three and all their
neighbours within 0.6 um sideways and one row up and down are where detailed routing left
them, and their nets kept their wires; the fourth has one new hold buffer (``hold26904``)
diagonally next to it. Each stop costs one attempt, and the pass allows six
(``ROUTE_MAX_ATTEMPTS`` in ``flow/route_repair.mk``).

The search for nets near violations (``nets_near`` in ``flow/route_procs.tcl``) now sorts the
pins into 5 um bins once; on the first 200 boxes of run pin-channels-2's last report it
named the same 4,204 nets as the earlier search in 3.0 s against 91.2 s, and all 4,130 boxes
at a 3 um window in 7.8 s (a probe on ``5_route.odb``).

2. Repair, first pass
=====================

Starting slack (``5_3_repair_before_summary.rpt``): setup at SS ``clk_mon -61.06``, hold at SS
``clk_mon -2.22``; over the corners setup -61.1 ps and hold -31.3 ps, as in run pin-channels-2.
The repair inserted 1 slew buffer, 3 setup buffers (72 cells resized, 67 of them Vt swaps)
and 857 hold buffers; 929 cells added, resized or moved, 1,802 nets routed again, setup at
SS after repair ``clk_mon 10.97`` on the estimate. Repair 429 s, routing 4,113 s over the
five attempts; 0 router violations, antenna report clean.

3. Repair, second pass
======================

On the first pass's extracted parasitics the worst setup slack over the corners was +8.7 ps
and the worst hold slack +0.5 ps, so the pass repaired neither; it split 4 nets whose
extracted slew missed at loads 112.5 to 122.4 um from their drivers (``flow/route_split.tcl``)
and routed 8 nets again. Its first routing attempt stopped on DRT-1231 at
``u_mq.slot_rec[1][344]/SE`` again, the pin of the first pass's first stop, whose nets the
first pass had routed again without violation; the second attempt ended without violation
(263, 20, 7, 0). Repair 284 s, routing 1,800 s over the two attempts; antenna report clean.

4. Final stage
==============

The base's final database (``6_final.odb``, 93 s, and its GDS). Slack on the final
parasitics (``eco/report_timing.tcl`` with ``clk_mon`` at 1.2195 ns, run in a scratch
folder on ``6_final.odb`` and ``6_final.spef``)::

   6_final, clk_mon at 1219.500000 ps
   setup slow  wns      9.2 ps  tns        0.0 ps  failing endpoints 0
   hold  fast  wns      0.5 ps  tns        0.0 ps  failing endpoints 0

Release 1.1's base (run 2026-12-24-release-1.1b, sign-off): +13.1 ps setup at SS, +5.0 ps
hold at FF.

5. ECO rounds
=============

The ECO rounds ran on a copy of this base (``make eco``, flow timing at SS with each round's
routed parasitics, ``clk_mon`` at 1.1765 ns)::

   round 0   the base's final database     setup -32.5 ps
   round 1   SLVT swaps, no wire changed   289 cells changed   setup +8.7 ps
   round 2   SLVT swaps under 5 ps         0 cells changed

The ECO revision's final database: setup at SS +8.7 ps, hold at FF +0.5 ps (the base's
hold, since no round adds or moves a cell on a hold path). Release 1.1 needed 455 changed
instances for +9.7 ps.

6. Hand-off views
=================

``make views-base`` made the base's views from this run's final database, and on them
``make views-compare`` passed at SS, TT and FF with the largest difference 0.0 ps in every
port group (822 input setup, 819 input hold and 674 output setup and hold checks over 1,496
ports, 58 of them untimed), and ``make views-pin-access`` passed::

   block pins 1557
   summary: 1557 pins, 0 without an open channel, 1557 routed, 0 unrouted, 0 violations

The ECO revision's views were made, but the machine was shut down while their comparison and
pin-access check ran, and their results were lost with the build folder. The release run
that follows (run 2026-12-25-release-1.2) builds and checks the views of both revisions
again.
