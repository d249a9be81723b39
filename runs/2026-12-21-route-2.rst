=====================================================================
Run 2026-12-21-route-2: scan chains by clock branch and global routing
=====================================================================

RTL at the freeze commit 345d48a, flow at 870bfa2 with 12 routing threads (bd24c8b) and the
global-route repair of 23f6319, ``MQ_ENTRIES`` = 4. The run started from the placed database of
run 2026-12-21-route-1 (the placement inputs had not changed) and stitched the scan chains again.
It reached the second global routing after the repair, which ended its 50 extra rounds with
38 gcell edges of overflow (GRT-0116), so the stage failed and wrote no database. Detailed
routing did not start, so no routed database, GDS or ``signoff run`` result exists from this
run.

1. Result
=========

.. list-table:: Setup and hold slack, clk_mon, parasitics of each stage
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - After tree, setup and hold repair
     - +17.7
     - 0
     - +0.11 (fast corner)
     - 3,943 hold buffers, 61% utilisation; clk_fab +325.5, clk_apb +727.0
   * - Global route, before repair
     - -137.5
     - -1,066.0
     - not run
     - 39 failing endpoints; clk_fab +292.7, clk_apb +567.6
   * - Global route, after repair (estimate of the repair)
     - +10.8
     - 0
     - +5.0 (fast corner)
     - 99 buffers for slew and capacitance, 12 buffers and 43 resized cells for setup, 240
       hold buffers

The design at each point:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Scan chains
     - 16, as in run route-1, with the flops of each clock branch kept together; 89,743 um of
       shift wire in all, 460 to 9,013 um a chain
   * - Stage times on 4 threads
     - scan stitching 33 s, clock trees and repair 9 min 13 s, first global routing 14 min 49 s
       (14 extra rounds)
   * - First global routing
     - no overflow; demand against capacity M2 64.6%, M3 54.6%, M4 62.1%, M5 31.7%, M6 48.4%,
       M7 8.0%; 1,219,227 um of wire
   * - Second global routing, after the repair
     - 38 edges of horizontal overflow in 20 gcells after 50 extra rounds (80 minutes); M4 19,
       M6 15, M7 2, M2 1, M5 1; 1,298,967 um of wire

2. Findings
===========

* The grouped chains cut the tree stage's hold buffers from 9,377 to 3,943, as in the trial of
  run route-1, and left the tree stage's setup at +17.7 ps.
* On global-route parasitics clk_mon loses 155 ps against the placement estimate after the tree:
  -137.5 ps before repair, with the enables of the trace FIFO's write clock gates and of the
  bank way clock gates among the worst endpoints. The repair on the same
  parasitics reaches +10.8 ps with 12 buffers and 43 resized cells.
* After the repair, the stage closed its incremental routing with ``global_route
  -end_incremental``. With every cell legalised, this had not ended after about an hour. With
  only the 2,201 new and resized cells free to move, it was still routing after 7 minutes, and
  with congestion allowed as well, after 13 minutes. Stack samples showed the same frames each time. The stage now legalises only new and
  resized cells and routes the whole design a second time (23f6319).
* The second full routing did not clear its overflow: the first cleared it in 14 rounds of
  about a minute, the second left 38 edges after 50 rounds that grew to 4 minutes each, with
  2,162 more nets and 6.5% more wire. Its congestion report puts 18 of the 20 gcells in two
  one-gcell columns at x = 124.8 um and 148.2 um, from the core's south edge up to 34 um. The
  trace FIFO macros stand there, the second of them with its left edge at x = 124.9 um, so
  horizontal wires crowd past the FIFO macros' edges. The report's lines are kept in
  ``runs/2026-12-21-route-2-congestion.txt``.
* The repair stage on the routed database (``make eco``, f9d5c86) was tried up to its detailed
  routing on the global-route database of run route-1, with global-route parasitics standing in
  for the extracted ones. Setup went from -79.7 to +10.4 ps and hold from -49.1 to +5.0 ps with
  2,650 hold buffers, and 4,626 nets were left to route again. Resizing 16 clock leaf drivers
  after the hold repair cost 27 ps of hold, so the stage now resizes them first. The stage has
  not run on a routed database, and the final stage still starts from detailed routing.

3. Next run
===========

The next run opens the horizontal routes past the trace FIFO macros, where the overflow sits,
for example with more capacity on the horizontal layers above M2 there (M5 to M7 carry less
than a third of their tracks), and judges the change at the second global routing before
detailed routing starts. Detailed routing, the repair stage on the routed
database (``make eco``) and the whole ``signoff run`` follow.
