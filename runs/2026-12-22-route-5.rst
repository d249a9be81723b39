==========================================================================
Run 2026-12-22-route-5: pool RTL, repair on the routed database, sign-off
==========================================================================

RTL at commit 7bcf36f (the shared pool of parked records and the registered L2 request data,
both after the freeze with their reasons), ``MQ_ENTRIES`` = 4, flow at commit d7c143d. The
whole flow ran from an empty build folder with ``make route``, then ``make route-repair``, and
``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, which built the final database from
``5_3_repair`` and wrote ``runs/signoff.csv``. It is the first run whose repair on the routed
database reached the end of its detailed routing.

1. Stages
=========

The stages, their run times and results are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 36
     - 68,219 cells, 13,350 flops, 273 clock gates, 20 macros
   * - Floorplan, pins, grid
     - 56
     - core 266.544 x 119.88 um from the fixed outline, 52.0% starting utilization
   * - Global placement, repair, scan stitching
     - 424
     - 4 clock gates with an enable tied high removed; clk_mon +73.9 ps after placement
   * - Clock trees and repair
     - 347
     - 2,990 clock buffers (1,818 in run route-4); 4,809 hold buffers; buffers put back behind
       ``scan_in[0]`` and ``scan_in[15]``; clk_mon +40.5 ps on placement estimates
   * - Global routing, repair, second routing
     - 628
     - no overflow; 300 buffers on 144 nets for the slew margin; 1,048 hold buffers;
       clk_mon +11.1 ps
   * - Detailed routing (12 threads)
     - 2,869
     - 0 violations after 19 iterations (42,704, 10,781, 9,252, 540, 86, ... 2, 0); peak 34.2 GB
   * - Extraction and repair on the routed database (12 threads)
     - 34 + 1,453
     - see Section 2
   * - Final, GDS, whole ``signoff run`` (12 jobs)
     - 1,005 for the run
     - SIGNOFF FAIL, only because a pending row had nothing left to fail (Section 3)

2. Repair on the routed database
================================

Read with the routed SPEF at the slow, typical and fast corners, and with the SDC read after
the SPEF, the routed database stood as the first row of the following table. The repair
resized one clock leaf driver (6 register clock pins over 60 ps at the slow corner), buffered
one slew miss, resized 28 cells for setup (26 of them by threshold voltage), added 499 hold
buffers with the test controls free and found no input port without its buffer.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - detailed routing, flow's timing on the SPEF
     - -68.5 (10 endpoints, TNS -287.7)
     - -2.5
     - -18.5
     - -29.2
   * - after the repair, flow's estimate
     - +11.0
     - +13.9
     - +9.4
     - +5.0
   * - final database, sign-off
     - +10.5
     - +6.9
     - -6.2 (3 endpoints)
     - -17.9 (8 endpoints)

1,042 nets lost their wires. Detailed routing stopped once on a pin without access point::

   [ERROR DRT-1231] Pin u_ingress.g_entry\[1\].entry_payload\[79\]$_DFF_P_/SE does not have access point
   Attempt 1: routing again without the wires of u_ingress.g_entry\[1\].entry_payload\[79\]$_DFF_P_

The second attempt routed clean after five iterations (1,986, 170, 116, 6, 0).

The input port paths with the least hold slack, from the repair's reports (all corners)::

   before  u_mq.rsp_data[106]$_DFF_P_/D   256.81  260.68    3.86 (MET)
   before  u_mq.rsp_data[32]$_DFF_P_/D    265.70  275.20    9.50 (MET)
   after   u_mq.slot_rec[0][618]$_DFF_P_/SI 280.78 287.25   6.48 (MET)
   after   u_mq.rsp_data[32]$_DFF_P_/D    265.70  275.20    9.50 (MET)

At sign-off no input port path misses hold at any corner (run route-4: 189 at FF, most at the L2
response inputs). The cause of that miss was the order of reading: the SDC picks the register
that its port budgets count from when it is read, and the flow read it before the parasitics,
which put the reference 14 ps later than sign-off's at the fast corner.

3. Whole sign-off run
=====================

SIGNOFF FAIL: 24 checks pass; slack, clocks and goals are open. Electrical fails only on its
pending row, which had nothing left to fail (``nothing fails under the pending row
rtm:electrical: remove the row``); the row is removed after this run. Frozen, antenna (the kit
has no antenna rules), rebuilt, levels, faults and record are not applicable.

The failing items by class are compared with run route-4 in the following table.

.. list-table::
   :header-rows: 1

   * - Class
     - Run route-4
     - Run route-5
   * - slack
     - 8 (setup SS, output setup SS, hold at SS, TT and FF in both modes)
     - 4 (hold at TT and FF in both modes)
   * - clocks
     - 2 (39 pins over 60 ps at TT)
     - 2 (4 pins over 60 ps at TT)
   * - electrical
     - 9 (58 slew pins, 2 capacitance pins, 4 port buffers)
     - 0 (and the stale pending row)
   * - goals
     - 1 (1,442)
     - 1 (1,515)

The remaining hold misses and clock-pin slew share one cause. Every failing endpoint and every
pin over 60 ps is a register of the bank 1 store path on the leaf net of
``clkbuf_4_5_0_u_xbar.st_clk[1]``. The repair upsized that driver to BUFx16f, so the net lost its
wires, and the detailed router rerouted it longer than the estimate on which hold was repaired::

   0.0751    0.0247    0.2894 ^ g_bank[1].u_bank.st_data[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -0.0179   slack (VIOLATED)

The next run must leave the tree's leaf drivers alone after routing (the tree's leaf fanout of 8
already brought the clock pins over 60 ps from 133 to 6 at the slow corner before the repair),
or repair hold again on the extracted database after the repair's routing.

WNS per mode and corner are listed in the following table (setup in ps for func, in ns for
shift).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +10.5 ps
     - +175.0 ps
     - +263.8 ps
     - +6.9 ps
     - -6.2 ps (TNS -10.1 ps)
     - -17.9 ps (TNS -68.5 ps)
   * - shift
     - +4.14 ns
     - +4.30 ns
     - +4.39 ns
     - +6.9 ps
     - -6.2 ps
     - -17.9 ps

Setup TNS is 0 at every corner. Other figures of the run are DRC 0, LVS passing, static IR
drop 18.25 mV (2.90%, against 3%), power 89.44 mW (66.15 of it in the macros, 7.99 in the clock
network; 75.70 mW in run route-4 over the shorter workload), utilization 63.3%, SLVT 48 of
85,815 cells (0.1%), clock skew 85.7 ps, insertion delay 399.4 ps and port skew 30.4 ps.

4. Project checks
=================

The scan shift simulation passes on all 16 chains of the final netlist (14 chains of 906 flops
on clk_mon, 576 on clk_fab, 84 on clk_apb), and the four-state reset check passes. The layout
checks give 63.3% utilization and meet the SLVT bar and the supplies check, and the clock
arrival at the port registers meets its bar in both modes at both corners. The first
``make signoff`` stopped in the new skew report on a path without a launch clock; the report was
mended and ``make layout-checks`` was run again.

The clock skew on the 100 worst register-to-register setup paths at the slow corner is
-180.2 ps at least, -48.9 ps in the median and -43.0 ps at most (mean -65.6 ps): the capture
clock arrives earlier than the launch clock on every one of them, most of them paths into clock
gate enables and macro pins, whose clocks leave the tree ahead of the registers behind them.

5. For the 850 MHz ECO
======================

The final database timed at 1.1765 ns at the slow corner (flow's STA, one corner, the SDC with
the clk_mon period and uncertainty changed in a scratch copy) gives WNS -31.2 ps, TNS
-298.9 ps and 20 failing endpoints; the worst ends at ``tr_valid[1]`` and two register-file clock
gate enables.

6. Slew and capacitance nets of run route-4
===========================================

The 58 slew pins and 2 capacitance pins of run 2026-12-22-route-4 sit on the 17 nets listed in
the following table (from that run's routed database, timed by the flow at the slow corner), and
on the port net of ``scan_in[0]``, which had lost its buffer. Each is a flop or gate of drive 1
or 2 driving 70 to 155 um, so the cause is wire length, not fanout: none of them has more than
13 loads. Whether a net runs over a macro was not checked. The global-route estimate put their
slew at 229 to 314 ps, under
the 320 ps limit, so the repair at global route now works to a 30% slew and capacitance margin,
and in this run no pin is over either limit.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Length (um, half perimeter)
     - x (um)
     - y (um)
     - Ring channel (y 44 to 80 um)
     - Pins over
   * - ``_013206_``
     - ``u_mq.merge_entry[3]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
     - 6
     - 91.9
     - 119 to 150
     - 30 to 91
     - crosses the ring channel
     - 7
   * - ``_025011_``
     - ``_071821_/Y`` (NOR2x1_ASAP7_75t_L)
     - 9
     - 85.8
     - 83 to 152
     - 91 to 108
     - within a bank half
     - 9
   * - ``_001651_``
     - ``cfg_rdata[19]$_SDFF_PP0_/QN`` (SDFHx1_ASAP7_75t_L)
     - 2
     - 114.5
     - 68 to 182
     - 3 to 3
     - within a bank half
     - 3
   * - ``dec_uop[38]``
     - ``_065462_/Y`` (INVx2_ASAP7_75t_R)
     - 5
     - 154.7
     - 79 to 208
     - 18 to 44
     - within a bank half
     - 3
   * - ``_021097_``
     - ``_066916_/Y`` (AOI21x1_ASAP7_75t_L)
     - 2
     - 87.9
     - 82 to 169
     - 29 to 30
     - within a bank half
     - 4
   * - ``_001640_``
     - ``cfg_rdata[8]$_SDFF_PP0_/QN`` (SDFHx1_ASAP7_75t_L)
     - 2
     - 107.9
     - 78 to 181
     - 3 to 8
     - within a bank half
     - 3
   * - ``_062731_``
     - ``_071109_/Y`` (AO21x1_ASAP7_75t_L)
     - 1
     - 107.1
     - 59 to 141
     - 86 to 112
     - within a bank half
     - 2
   * - ``_008863_``
     - ``dec_uop[130]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
     - 4
     - 72.8
     - 104 to 136
     - 9 to 50
     - enters the ring channel
     - 3
   * - ``_013313_``
     - ``rp_rec[31]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
     - 5
     - 76.0
     - 140 to 175
     - 43 to 84
     - crosses the ring channel
     - 6
   * - ``_020812_``
     - ``_066605_/Y`` (NAND2x1_ASAP7_75t_L)
     - 6
     - 83.7
     - 119 to 166
     - 74 to 111
     - enters the ring channel
     - 6
   * - ``net15705``
     - ``place15706/Y`` (BUFx2_ASAP7_75t_L)
     - 13
     - 84.9
     - 153 to 212
     - 73 to 98
     - enters the ring channel
     - 2
   * - ``g_bank[1].u_bank.ro_load[3]``
     - ``_094804_/Y`` (INVx1_ASAP7_75t_L)
     - 1
     - 111.7
     - 144 to 207
     - 54 to 102
     - enters the ring channel
     - 1
   * - ``_024201_``
     - ``_070662_/Y`` (AOI21x1_ASAP7_75t_L)
     - 2
     - 80.6
     - 94 to 167
     - 26 to 34
     - within a bank half
     - 3
   * - ``_021874_``
     - ``_067713_/Y`` (NAND2x1_ASAP7_75t_L)
     - 4
     - 76.2
     - 171 to 244
     - 41 to 45
     - enters the ring channel
     - 2
   * - ``_010169_``
     - ``rp_rec[112]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
     - 2
     - 109.1
     - 209 to 248
     - 8 to 78
     - enters the ring channel
     - 1
   * - ``g_bank[0].u_bank.bg_data_wd[29]``
     - ``_085225_/Y`` (NOR2x1_ASAP7_75t_L)
     - 1
     - 96.6
     - 100 to 166
     - 47 to 78
     - enters the ring channel
     - 1
   * - ``g_bank[1].u_bank.ro_load[1]``
     - ``_116755_/Y`` (AND3x1_ASAP7_75t_L)
     - 1
     - 113.5
     - 143 to 208
     - 53 to 102
     - enters the ring channel
     - 1
