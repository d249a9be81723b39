=================================================
Run 2026-12-21-place-2: placement after rework
=================================================

Commit 9b12088, ``MQ_ENTRIES`` = 4, ``make place`` from an empty build folder on 4 threads.
Slow corner, clk_mon at 1219.5 ps, 36.6 ps setup uncertainty, 5% OCV on cells and nets, 10% on
the macros, scan flops and clock gates in, ideal clocks, parasitics from placement.

.. image:: 2026-12-21-place-2.png

1. Result
=========

The placed design meets the placement target of -61 ps at the slow corner, and the global-route
estimate has no overflow.

.. list-table:: Setup slack
   :header-rows: 1

   * - Point
     - clk_mon WNS (ps)
     - clk_mon TNS (ps)
     - clk_fab WNS (ps)
     - clk_apb WNS (ps)
   * - Global placement
     - -6.6
     - -15.3
     - +350.5
     - +884.7
   * - After repair_design, detailed placement and two repair_timing rounds
     - +2.6
     - 0
     - +378.3
     - +922.4

The size of the design at each point is listed in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 67,675 (12,701 flops, 267 clock gates)
   * - Standard cells placed, without taps
     - 75,318 (11,686 buffers and inverters, 12,695 scan flops, 2 SLVT)
   * - Taps and end caps
     - 4,960
   * - Utilization, cells and macros over the core
     - 57.6%
   * - Core
     - 264.9 x 119.9 um
   * - Scan flops by domain
     - clk_mon 12,035 in 14 chains, clk_fab 576, clk_apb 84 (not yet stitched)

The worst paths after repair, by pipeline stage, were the following.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ps)
     - Levels
     - Wire (um)
     - Path
   * - Miss queue, L2 response
     - +2.6
     - 11
     - 164
     - ``l2_rsp_id[1]`` to ``u_mq.line_data[1][121]``
   * - Decode
     - +31.1
     - 20
     - 265
     - ``u_ingress.read_ptr`` to ``u_fifo.entry_has_slot1[54]``
   * - Execute
     - +116.8
     - 16
     - 428
     - ``bank_stage_token`` to ``u_exec.src_q[16]``
   * - Return
     - +252.8
     - 13
     - 308
     - ``rp_rec[31]`` to ``ret_word[9]``

The global-route estimate (``make congestion``, platform layer adjustment 0.25, M2 to M7)
reported the following lines.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              651145        347971           53.44%             0 /  0 /  0
    M3              897724        404123           45.02%             0 /  0 /  0
    M4              693426        351597           50.70%             0 /  0 /  0
    M5              703770        118652           16.86%             0 /  0 /  0
    M6              544304        251839           46.27%             0 /  0 /  0
    M7              546935          8099            1.48%             0 /  0 /  0
    Total          4037304       1482281           36.71%             0 /  0 /  0

Stage run times were 107 s for synthesis, 35 s for the floorplan, 2 s for the pins, 106 s for
the power grid, 685 s for taps, scan swap and global placement, and 299 s for repair.

2. Cause and fix
================

Compared with run 2026-12-21-place-1, the execute stage moved from -272.6 ps to +116.8 ps once
its reads and matches were computed in the return stage and its writes applied an edge later.
The decode add went from 27 to 20 logic levels with Han-Carlson carry chains in synthesis. The
worst path is now the L2 response port into the line buffers: the port budget takes half the
period and the entry id fans out to 256 write enables per entry. Registering the response at
the port would cost one cycle of L2 latency and is left for the first full pass, where the
clock tree will show whether it is needed.

3. Not checked
==============

No clock tree, detailed routing, hold analysis at the fast corner, IR drop or DRC was run on
this database. The congestion figure is an estimate with the platform's adjustment, not a
detailed route. The floorplan, SLVT and supply checks (``make checks`` on ``3_place.odb``)
passed.
