=====================================================================
Run 2026-12-21-route-1: scan, clock trees and routing of the frozen RTL
=====================================================================

Commits 345d48a (RTL) to 4b61b41 (flow), ``MQ_ENTRIES`` = 4, from synthesis on 4 threads,
detailed routing on 8. The whole sign-off run was not reached: detailed routing was stopped in
its second iteration, so no routed database, GDS or ``signoff run`` result exists from this run.

.. image:: 2026-12-21-route-1-cts.png

The picture shows the design after the clock tree stage, with its 9,377 hold buffers.

1. Result
=========

Synthesis, placement, scan stitching, the clock trees and global routing completed. Global
routing has no overflow. Detailed routing ended its first iteration after 48 minutes with
47,077 violations, 61% of them on M2. Its second iteration had reached 20% after 10 minutes,
at which pace routing would not end within the session, so it was stopped.

.. list-table:: Setup and hold slack, clk_mon, parasitics of each stage
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Global placement, ideal clocks
     - +54.9
     - 0
     - not run
     - clk_fab +360.3, clk_apb +693.6
   * - After placement repair
     - +50.8
     - 0
     - not run
     - clk_fab +388.4, clk_apb +730.6
   * - Clock trees built, before repair
     - -32.6
     - -81.7
     - not run
     - 3 failing endpoints
   * - After tree, setup and hold repair
     - +17.8
     - 0
     - +0.25 (fast corner)
     - 9,377 hold buffers, 62% utilisation
   * - Global route, before repair
     - -73.4
     - -258.1
     - not run
     - 7 failing endpoints
   * - Global route, after repair and incremental routing
     - -79.7
     - -131.1
     - -49.1 (fast corner)
     - 2 setup and 1,447 hold endpoints failing; 158 register clock pins over 60 ps slew at the
       slow corner

The design at each point:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 67,738 (12,962 flops, 268 clock gates)
   * - Scan chains
     - 14 on clk_mon of 878 or 879 flops, 576 flops on clk_fab, 84 on clk_apb
   * - Utilisation, cells, taps and macros over the core
     - 58% placed, 62% after the clock tree stage and after global routing
   * - Core and die
     - 266.544 x 119.88 um and 270.864 x 124.2 um
   * - Global route
     - no overflow; M2 58%, M3 46%, M4 54%, M5 20%, M6 45%, M7 2% of capacity
   * - Detailed route, first iteration
     - 955,061 um of wire, 1,203,736 vias, 47,077 violations

2. Findings
===========

* The L2 response paths failed once the tree was built: -57 ps at 549 line-buffer registers and
  -172 ps at the line buffers' clock gates, which the tree clocks about 100 ps ahead of the
  registers. The response is now registered at the port (345d48a), and RTL freeze is declared
  at that commit.
* The stock tree with clusters of 20 sinks left the summed hold violation at 109 ns after the
  tree. Clusters of 12 within 25 um took it to 84 ns and the clk_fab skew from 233 ps to 170 ps,
  and were kept. Hold repair then needed 9,377 buffers. Of the register pins that they end
  on, 4,601 are scan inputs and 848 are data inputs, so shift paths between flops on different
  leaf nets of the tree cause most of them.
* With the tree's double-spacing rule and an M2 adjustment of 0.40, global routing left 433
  gcells of horizontal overflow in the centre column and dropped the rule one net a round. The
  rule is now taken off before routing and M2 is adjusted by 0.30, which routes with no
  overflow.
* Incremental global routing after the repair rerouted clock nets around the crowded centre:
  a bank store-data leaf net reached 142 ps of slew at the fast corner, which turned hold at
  1,447 endpoints negative (worst -49.1 ps) after the repair had reached +5 ps.
* Detailed routing spent most of its first iteration on M2: 15,663 end-of-line keep-out,
  4,270 short, 3,096 end-of-line and 4,670 recheck violations there. M2 carries 177,158 um of
  the 955,061 um of wire.

3. Trials after the run
=======================

Two changes were tried on the same placement, up to global routing, in a scratch build folder.

.. list-table::
   :header-rows: 1

   * - Item
     - Run route-1
     - Chains by clock branch, M2 adjustment 0.50, M3 0.30
   * - Hold buffers from the tree stage
     - 9,377
     - 3,943
   * - Utilisation after the tree stage
     - 62%
     - 61%
   * - clk_mon setup after the tree stage
     - +17.8 ps
     - +17.7 ps
   * - Global-route overflow
     - 0 (7 rounds)
     - 0 (15 rounds)
   * - M2 demand at global route (tracks)
     - 353,509
     - 281,080
   * - Shift wire per chain
     - about 1,800 um
     - 3,300 to 9,000 um
   * - clk_mon setup at global route, before repair
     - -73.4 ps, 7 endpoints
     - -127.1 ps, 36 endpoints
   * - Hold buffers of the repair at global route
     - 862
     - 467

The chain order was committed in adc470a and the adjustments in the commit that follows it.

4. Next run
===========

The next run starts from the chain order and the adjustments of the trials, and detailed
routing gets the whole machine. Timing and clock slew are then repaired on the routed database
by a scripted ECO, ahead of fill and the GDS.
