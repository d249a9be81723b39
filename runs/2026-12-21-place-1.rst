===============================================
Run 2026-12-21-place-1: first placement of rtm
===============================================

RTL of commit 74e65df with ``MQ_ENTRIES`` = 4 and the flow scripts of commit 95d7455 in an
earlier, uncommitted state (the ABC script without buffering, the repair stage with one timing
round). Slow corner, clk_mon at 1219.5 ps, 36.6 ps setup uncertainty, 5% OCV on cells and nets,
10% on the macros, scan flops and clock gates in, ideal clocks, parasitics from placement.

1. Result
=========

The placed design missed the placement target of -61 ps. Every failing path started at the
return register or the execute output register and ended in execute, the miss queue or the trap
register.

.. list-table:: Setup slack of clk_mon
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - Global placement
     - -272.6
     - -271.3
     - 2,620
   * - After repair_design, detailed placement and repair_timing
     - -75.0
     - -26.1
     - 881
   * - Second attempt, two repair_timing rounds and port buffers
     - -58.1
     - -10.5
     - not recorded

The worst paths at global placement, by pipeline stage, were the following.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ps)
     - Levels
     - Wire (um)
     - Path
   * - Execute to shadow register file
     - -272.6
     - 32
     - 651
     - ``eo_addr[23]`` to ``u_exec.u_rf.g_reg[37].value[5]``
   * - Execute to miss queue
     - -265.1
     - 30
     - 517
     - ``ret_uop[5]`` to ``u_mq.readout_pending[3]``
   * - Execute to bank invalidate
     - -217.0
     - 28
     - 480
     - ``ret_uop[5]`` to ``g_bank[0].u_bank.inv_way``
   * - Execute to trap
     - -181.6
     - 29
     - 502
     - ``eo_addr[23]`` to ``u_trap.found[1]``
   * - Decode, 40-bit add
     - +15.9
     - 26
     - 102
     - ``tag_base[0]`` to ``dec_uop[162]``
   * - Bank stage
     - +215.7
     - 12
     - 243
     - tag macro to ``bk_word[127]``

2. Cause
========

The execute cycle did everything in series: a 37-bit compare of the tag word address against
eight older stores, the first-match priority, the byte select, two dependent propagates and the
write-data broadcast to 64 shadow registers, which alone took about 200 ps of buffer tree. The
park decision compared the line address with every miss queue entry, chose the victim way and
wrote 1,664 list flops and 1,024 line-buffer flops in the same cycle.

3. Fix
======

The register file and scoreboard reads, the forwarding address matches and the miss queue line
and set matches moved into the return stage and are registered with the return register. Register
file, scoreboard, list and line-buffer writes are registered at the end of execute and applied one
edge later, with bypasses on the reads. The trap candidates are registered inside execute. The
result is run 2026-12-21-place-2 (commit edc6cf1).

4. Not checked
==============

No clock tree, no routing and no hold analysis were run. Congestion was estimated once by global
routing on this database and overflowed on 26,166 GCell edges, almost all horizontal (M2, M4,
M6) in the central columns. That estimate has not been repeated.
