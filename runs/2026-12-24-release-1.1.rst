=====================================================
Run 2026-12-24-release-1.1: the release sign-off run
=====================================================

Release 1.1 was not made. This record gives the build that was meant for it, the first
``make signoff`` on its databases (at commit 8c89952), which failed the base's electrical
check, and the slew repair that was then added to the repair's second pass: at a 20% margin
its routing did not converge, and with no margin it routed clean and left 2 of the 12 pins
over the limit.

The build continued run 2026-12-23-route-9 in the same build folder. Its stages through
detailed routing (RTL 7bcf36f; clock leaves among their sinks, M5 straps at 2.7 um) were taken
by their content keys, so the routed database is route-9's, with the two end-of-line keep-outs
that its detailed routing left. The repair on the routed database, the final stage, the ECO
rounds and the pictures ran again with the repair changes below (12 threads for routing, 4
for the rest), and ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran in a fresh clone
of 8c89952, whose build folder held those databases; every stage key matched, so no stage ran
again in it. Each run of the repair's first pass gave the same database (the same MD5 sum),
since the thread counts are pinned.

.. image:: 2026-12-24-release-1.1-units.png
   :width: 100%

The routed base revision of the databases at 8c89952 without fill (``make images``,
``6_final_units.png``): cells in the colour of their unit, macros and die outlined. The
picture with fill is ``2026-12-24-release-1.1.png``.


1. Repair on the routed database
================================

Three changes to the repair were needed before it gave a final database that sign-off accepts.
Each was found on this build, and the stage was run again from route-9's routed database after
each.

**Loads in front of macro pins** (e7076d7). The end-of-line keep-out at the pin ``rdata_out[5]``
of ``u_fifo.g_macro[3]`` that stopped run route-9 came from the route of ``fifo_out_data[200]``
round the macro's lower left corner to its load under the macro (run record
2026-12-23-route-9, Section 5). Before the repair, each standard cell on a net that a violation
of the detailed router's report names within 0.5 um of the net's macro pin now moves to the
free site nearest to the point 1.5 um in front of that pin (beyond the 1.08 um halo); from
the second routing attempt on, the same applies to the repair's own violations::

   Macro pin u_fifo.g_macro\[3\].u_sram.u_macro/rdata_out[8] (left side): u_decode.d1_slot\[181\]$_DFF_P_ moved from (155.790, 8.910) to (147.744, 15.930)
   Macro pin u_fifo.g_macro\[3\].u_sram.u_macro/rdata_out[47] (left side): u_decode.d1_slot\[144\]$_DFF_P_ moved from (164.376, 18.630) to (149.742, 17.820)

The legaliser alone had put the first register back under the macro (6.1 um from the point in
front of the pin, the nearest free site), so the script finds the free site itself, on the far
side of that point from the macro. With the two registers moved, the first pass's routing
(1,302 nets, one DRT-1231 retry on ``u_exec.hist_data[114]``'s scan enable, as in route-9 and
release 1.0) ended with 0 violations after 8 iterations (3,602, 390, 265, 29, 5, 4, 4, 0).

**Setup in the second pass** (b47445b). The first pass repaired setup from -43.9 ps to
+12.8 ps on its estimate (16 cells resized) and hold from -13.7 ps with 693 buffers. On its
own extracted parasitics, ``clk_mon`` then read -39.1 ps at SS: a BUFx2 wire buffer that its
``repair_design`` had put 8 um from the driver of a 121 um connection to bank 1's write data
drove a route of 223 um. The second pass only repaired hold, and the ECO revision's round 0
then read -80.8 ps at 1.1765 ns. The second pass now repairs setup where its parasitics show a
miss; it resized 4 cells (+13.1 ps on its estimate) and added 14 hold buffers.

**Slew in the second pass** (5ce182b). The first ``make signoff`` on these databases (at
8c89952, Section 2) failed sign-off's electrical check: 12 pins over the 320 ps slew limit at
SS, up to 675 ps (``_107943_/A1``, net ``net26531``, driven by the first pass's wire buffer
``wire26533``, a BUFx2 with five loads), on nets that the first pass had buffered on its
estimate and the router drew longer. No stage after the first pass repaired slew. The second
pass now runs ``repair_design`` with a 20% margin where its parasitics show a slew or
capacitance miss.

That second pass found 114 pins over the limit less its 20% margin and 1 capacitance miss,
inserted 112 buffers in 113 nets and resized 2 cells; setup then had no miss, and hold took 15
buffers. It routed 256 nets again. The router stopped at 346 violations, twice: before and
after a DRT-1231 retry (``g_bank[3].u_bank.line_valid[8]``), each time falling within seven
iterations and then standing still for the rest of its 24::

   6452 700 507 365 348 347 346 346 346 ... 346
   170 Short, 71 Metal Spacing, 68 Lef58EolKeepOut, 19 Lef58CutSpacingTable, 16 Lef58SpacingEndOfLine, 2 Cut Short
   94 of them name VDD or VSS

The violations lie across the die, on M2 to M7. The next retry would have taken the wires of
6,757 nets away, so the run was stopped there, without a database. The cause was not found:
the database with the second pass's cells was not written, so the new buffers' places against
the grid were not examined. In the earlier second pass (35 nets, 14 hold buffers) the router
reached 0 violations in five iterations.

The second pass then ran once more with no margin (``make route-repair
ROUTE_SLEW_MARGIN=0``; the first pass's database was kept by its key). It found 4 slew
misses among the drivers, inserted 3 buffers in 4 nets and 15 hold buffers, and its 35
changed nets routed to 0 violations in five iterations (178, 26, 17, 6, 0). On the final
database that ``make final`` made from it, ``signoff run --only electrical,slack`` gave::

   FAIL  electrical   9 of 13 items passed, 348 s
   fail slew/func/SS: 2 pins over; worst _089321_/B2 0.3596 ns (at most 0.32), place17633/A 0.3596 ns (at most 0.32)
   fail slew/func/TT: 2 pins over; worst _089321_/B2 0.3277 ns (at most 0.32), place17633/A 0.3277 ns (at most 0.32)
   PASS  slack        42 of 42 items passed (setup +13.1 ps, hold +5.0 ps)

So 12 pins over fell to 2. The two are loads of ``net17633``, driven by ``place17634`` (BUFx3)
at (197.9, 71.1) um, with two loads beside it and two 90 um away at (111.1, 104.3) um. The flow's
own timing of the final database reads the same 359.6 ps, but the second pass did not buffer
this net; its ``repair_design`` may judge the net on the global route's estimate rather than
on the extracted parasitics, which was not checked. The margin stands at 0 in
``flow/route_repair.mk``; the next attempt is a margin between 0 and 20%, or a repair of the
nets that the extracted parasitics name.



2. The first ``make signoff`` (release candidate at 8c89952)
============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran in a fresh clone of 8c89952 on the
databases of the repair with the first two changes. The base revision's ``signoff run`` gave::

   SIGNOFF FAIL rtm (not signed off): 26 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/SS: 12 pins over; worst _107943_/A1 0.6753 ns (at most 0.32), _107685_/A1 0.6752 ns (at most 0.32)

Every other check of the base passed, the clocks check among them (worst register clock pin
23.5 ps at TT against 60 ps, so the ``clocks`` rows were removed from ``signoff/pending`` in
b47445b); the figures of that run were setup +13.1 ps at SS, hold +5.0 ps at FF, IR drop
11.87 mV (1.88%), power 89.79 mW, skew 98.2 ps, insertion 411.3 ps, port skew 32.3 ps. The run
was stopped after the base's ``signoff run``, during its scan shift simulation; the ECO
revision was not judged, since its wires are the base's. Its ``runs/signoff.csv`` was not
kept.

The ECO rounds on the databases at 8c89952 (flow timing at 1.1765 ns, SS, own extracted
SPEF; hold at FF); round 2 (``eco/round_2.tcl``) was added after round 1 had run:

.. list-table::
   :header-rows: 1

   * - Round
     - WNS
     - TNS
     - Hold FF
     - Changed
     - Running total
   * - 0, base's final database
     - -28.6 ps
     - -1,689.1 ps (102 endpoints)
     - +5.0 ps
     - 0
     - 0
   * - 1, SLVT swaps to 0 ps
     - +0.3 ps
     - 0
     - +5.0 ps
     - 449
     - 449
   * - 2, SLVT swaps to 5 ps
     - +9.5 ps
     - 0
     - +5.0 ps
     - 5
     - 454

Round 2 was added (8c89952) because +0.3 ps leaves the verdict to the difference between the
flow's timing and sign-off's. The ECO revision's ``signoff run`` did not run. Before the
rounds, the base timed at 1.1765 ns had 102 failing endpoints against 20 in release 1.0,
most of them the FIFO entry flags behind ``u_ingress.read_ptr`` (the skew group of run record
2026-12-23-route-9, Section 2).


3. Flow figures of the databases at 8c89952
===========================================

The ten slowest register clock pins at TT on the base's final database (a session with only
TT loaded, final SPEF); none is over 60 ps::

   25.74  u_exec.u_rf.g_reg[37].u_icg/CLK
   25.62  g_bank[1].u_bank.u_icg_lru/CLK
   25.40  g_bank[3].u_bank.u_icg_lru/CLK
   25.29  g_bank[3].u_bank.u_icg_valid/CLK
   24.03  u_xbar.g_path_back[3].u_icg_st/CLK
   23.94  g_bank[3].u_bank.g_entry[1].u_icg_entry/CLK
   23.81  g_bank[3].u_bank.g_entry[0].u_icg_entry/CLK
   23.54  u_mq.slot_rec[1][582]/CLK
   23.00  g_bank[1].u_bank.bk_way/CLK
   22.98  u_mq.line_data[2][105]/CLK

Sign-off's clocks check counts register clock pins only and gave 23.5 ps. Cells, taps and
macros take 63.8% of the core (20,373 um2; ``6_final_area.rpt``); 87,129 placed cells.


4. Not done
===========

The ECO revision's ``signoff run``, the scan shift simulations, the four-state reset check,
the layout checks and the ECO budget check of ``make signoff`` did not run on these databases,
and neither did ``make views``, ``make views-compare``, ``make views-pin-access`` nor ``make
clock-insertion`` (a ``make views`` of the 8c89952 databases was stopped when the second pass
was changed). The skew on the worst setup paths was not measured on them. The two
slew misses on ``net17633`` remain the open item for release 1.1, besides the throughput goal.
