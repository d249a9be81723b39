==========================================================================
Run 2026-12-24-pin-channels-2: main routed with the pin-channel blockages
==========================================================================

``make`` of both revisions' final databases on main (flow at commit 0361aaa: the pin-channel
blockages of ``flow/pin_channels.tcl``, second version, and ``PIN_CHANNEL_TRACKS`` in
``flow/pin_channels.mk``), in the build folder of release 1.1. The stages through the clock
tree are release 1.1's (run 2026-12-24-release-1.1b, stages of run 2026-12-23-route-9), taken
by their content keys; global routing and every stage after it ran again (4 threads, 12 for
routing).

1. Global routing
=================

``Pin channels: 2867 routing blockages (1622 of wire width) on 14 layer and edge groups``.
Overflow 0 at both routings (``Total 4201732 1758029 41.84% 0 / 0 / 0`` and
``Total 4201732 1761448 41.92% 0 / 0 / 0``), the same resources and demand as in the trial
of run 2026-12-24-pin-channels-1. Slack on global-route parasitics at the slow corner after the
stage's repair: ``clk_mon wns 0.3 ps``, hold ``worst slack min -20.75`` (release 1.1, from run
2026-12-23-route-9: +11.17 and -10.57 ps). 1,361 s.

2. Detailed routing
===================

Violations after each iteration: 53,054, 15,905, 14,168, 980, 135, 45, 4, 4, 2, 2, 2, 2, 2, 2,
4, 4, 2, 2, 2, 2, 2, 2, 2, 2, 2; 3,911 s (the trial's first three iterations took 36 minutes,
these 47). The 2 violations left are the ``Lef58EolKeepOut`` on M4 at the FIFO macro pins
(``fifo_out_data[230]`` against ``[231]`` and ``[232]``), as in run 2026-12-23-route-9; no
spacing violation at a blockage is left. Antenna check: 0 net and 0 pin violations.

3. Pin access on the routed database
====================================

``flow/view_lef.tcl`` and ``flow/checks/pin_access.tcl`` of main, run on ``5_route.odb`` (the
detailed router's database, before the repair passes) in a scratch folder, as
``make views-pin-access`` runs them on a final database::

   block pins: 1557, west 290, east 288, south 419, north 560
   summary: 1557 pins, 0 without an open channel, 1557 routed, 0 unrouted, 0 violations
   PASS every pin of the abstract open and routed from the top without violation

Release 1.1's final database gave 534 pins without an open channel (run
2026-12-24-release-1.1b, Section 4). This is not the check of a final database: the repair
passes add and move cells and route their nets again, inside the same blockages.

4. Repair, first pass
=====================

On the detailed router's extracted parasitics the worst setup slack over the corners was
-61.1 ps and the worst hold slack -31.3 ps (release 1.1: -43.9 and -13.7 ps). repair_design
inserted 1 buffer, repair_timing reached +10.97 ps at SS (72 resized, 3 buffers), and the hold
repair inserted 857 hold buffers (release 1.1: 693); 1,802 nets lost their wires for routing
again (release 1.1: 1,302).

The pass's detailed routing met DRT-1231 (a pin without access point, on nets that the repair
did not touch) four times, each at a scan or data pin of a flop (``u_mq.slot_rec[1][344]``,
``u_exec.sb_entry[29][0]``, ``u_exec.u_rf.g_reg[11].value[2]``, ``dec_uop[83]``), and the
pass's retry routed again without those cells' wires each time. The fifth attempt went 8,690,
4,569, 4,388, 4,140 and then stood at 4,128 violations from the fifth iteration to the 24th
(shorts and end-of-line keep-outs on M2 to M4, spread over the whole die), with those
iterations taking no time. The sixth and last attempt took the wires of every net within
2.5 um of a violation, 51,654 nets, and routed them again: 68,857, 14,513, then 4,853, 4,279,
4,191, 4,169, 4,140 and from there 4,130 to 4,134 to the 24th iteration (59 minutes). The
last report holds 4,130 violations: 1,909 ``Short``, 1,472 ``Lef58EolKeepOut``, 369
``Metal Spacing``, 204 ``Lef58SpacingEndOfLine``, 137 ``Lef58CutSpacingTable`` and 39
``Cut Short``, on M2 to M7 with most on M2 to M4, 348 of them with ``VDD`` or ``VSS``. The
counts by layer and kind were those of the fifth attempt, so routing every net near them
again from nothing did not change them. Since that was the last attempt, the pass would stop
with an error; it was stopped once the report was written, and no repaired database exists.

5. Cause, not yet known, and next step
======================================

Release 1.1's first pass on its own routing met one DRT-1231 and then routed to 0 violations
(3,602, 390, 265, 29, 5, 4, 4, 0). Here the same violations came back through a full routing
of the nets around them, which points at something that the router does not move: the pins
or placement of the cells that the pass added (857 hold buffers) or moved, or their access
points after the four DRT-1231 retries, rather than at the wires. The pass kept no database
of that state. The flow's ``flow/route_repair.tcl`` now writes ``5_3_repair_failed.odb`` (or
``5_4_hold_failed.odb``) before it stops on routing violations, so that the next run can be
read at the violations. The repair, the final stage, the ECO rounds, the views and sign-off of
the new routing have not been run.

