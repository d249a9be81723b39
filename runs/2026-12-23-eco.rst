==============================================
Run 2026-12-23-eco: the 850 MHz ECO rounds
==============================================

Release 1.0, commit c9390ae (RTL 7bcf36f; the flow's stages as at 5638f6c, which later commits
leave unchanged apart from the views). ``make eco`` applied the rounds of
``eco/`` to a copy of the base's final database of the release build (run
2026-12-23-release-1.0), whose stages through detailed routing are those of run
2026-12-23-route-8. Each figure below is the flow's own timing (``eco/report_timing.tcl``):
``clk_mon`` at 1.1765 ns, setup at SS and hold at FF, on the SPEF extracted from the round's
own database. The sign-off figures of the revision are in the release record.


1. Rounds
=========

.. list-table::
   :header-rows: 1

   * - Round
     - What it changes
     - WNS at SS
     - TNS at SS
     - Failing endpoints
     - Hold at FF
     - Instances changed
     - Running total (limit 4%)
     - SLVT share (limit 32%)
   * - 0
     - the base's final database, timed at 1.1765 ns
     - -31.0 ps
     - -298.9 ps
     - 20
     - +2.5 ps
     - 0
     - 0
     - 0.06% (48 cells)
   * - 1 (``eco/round_1.tcl``)
     - SLVT swaps on the failing setup paths, no cell moved, no wire changed
     - +5.1 ps
     - 0
     - 0
     - +2.5 ps
     - 164
     - 164 of 85,814 (0.19%)
     - 0.25% (212 cells)

The round's log::

   Pass 1: worst -31.0 ps over 20 paths, 148 cells to SLVT, 148 in all
   Pass 2: worst -22.9 ps over 1 paths, 16 cells to SLVT, 164 in all
   Round 1: 164 cells changed, 0 of them moved, resized or added
   setup slow  wns      5.1 ps  tns        0.0 ps  failing endpoints 0
   hold  fast  wns      2.5 ps  tns        0.0 ps  failing endpoints 0
   Round 1 moved, resized and added no cell: wires kept, no routing

The budget check on the ECO's final database (``make eco-budget``, ``flow/checks/eco_budget.tcl``)::

   added          0
   removed        0
   resized        0
   swapped      164
   moved          0
   Changed cells 164 of 85814, 0.19% (limit 4.00%)
   SLVT cells 212 of 85814, 0.25% (limit 32.00%)
   PASS

The swapped cells are combinational cells and buffers on the failing paths (18 OR3x1, 17
BUFx2, 16 AO21x1, 13 BUFx5, 11 BUFx3, 10 AND3x1 and others); the script keeps flops, clock
gates, every cell of the clock network and every cell with less than 10 ps of hold slack in its
flavour. The list is ``build/rtm_850/reports/eco_round_1_swaps.txt``.


2. Worst paths before and after
===============================

Before round 1, the 20 failing endpoints of ``clk_mon`` at SS (``eco_round_0_timing.rpt``,
required and arrival times in ps)::

   tr_valid[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)          1495.85 1526.84  -30.99 (VIOLATED)
   u_exec.u_rf.g_reg[44].u_icg/ENA (ICGx2_ASAP7_75t_R)    1347.33 1373.23  -25.90 (VIOLATED)
   u_exec.u_rf.g_reg[56].u_icg/ENA (ICGx2_ASAP7_75t_R)    1347.83 1369.34  -21.51 (VIOLATED)
   u_exec.src_q[6]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)      1534.48 1555.00  -20.52 (VIOLATED)
   g_bank[0].u_bank.inv_way$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1536.01 1555.83  -19.81 (VIOLATED)
   u_exec.u_rf.g_reg[59].u_icg/ENA (ICGx2_ASAP7_75t_R)    1349.70 1368.27  -18.57 (VIOLATED)
   u_exec.src_q[22]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)     1540.37 1558.80  -18.42 (VIOLATED)
   u_exec.src_q[19]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)     1535.02 1551.47  -16.45 (VIOLATED)
   tr_cause[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)          1481.33 1497.74  -16.41 (VIOLATED)
   u_exec.src_q[21]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)     1536.40 1552.68  -16.28 (VIOLATED)
   u_exec.src_q[24]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)     1524.14 1539.22  -15.08 (VIOLATED)
   u_exec.u_rf.g_reg[46].u_icg/ENA (ICGx2_ASAP7_75t_R)    1351.16 1365.67  -14.51 (VIOLATED)
   u_exec.src_q[16]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)     1534.97 1549.20  -14.23 (VIOLATED)
   u_exec.u_rf.g_reg[40].u_icg/ENA (ICGx2_ASAP7_75t_R)    1351.49 1364.11  -12.62 (VIOLATED)
   _117691_/ENA (ICGx1_ASAP7_75t_R)                       1307.56 1319.22  -11.66 (VIOLATED)
   u_mq.alloc_q_victim_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1535.68 1546.01  -10.33 (VIOLATED)
   u_exec.u_rf.g_reg[45].u_icg/ENA (ICGx2_ASAP7_75t_R)    1366.72 1371.47   -4.75 (VIOLATED)
   u_exec.u_rf.g_reg[62].u_icg/ENA (ICGx2_ASAP7_75t_R)    1349.40 1353.68   -4.28 (VIOLATED)
   u_exec.src_q[18]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)     1535.00 1539.00   -4.00 (VIOLATED)
   _117709_/ENA (ICGx1_ASAP7_75t_R)                       1307.08 1309.68   -2.60 (VIOLATED)

After round 1, the ten worst endpoints of ``clk_mon`` at SS (``eco_round_1_timing.rpt``); none
of the former failing endpoints is among the 20 worst::

   u_exec.sb_set_q[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)   1490.23 1485.09    5.14 (MET)
   mq_parked_any$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)        1490.59 1485.12    5.47 (MET)
   u_exec.sb_set_q[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)   1490.29 1484.79    5.50 (MET)
   u_fifo.entry_held0[45]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1536.47 1530.81    5.66 (MET)
   u_exec.sb_set_q[5]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)   1490.29 1484.63    5.67 (MET)
   u_fifo.entry_held1[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1535.12 1526.60    8.53 (MET)
   u_fifo.entry_held0[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1535.17 1526.62    8.54 (MET)
   u_fifo.entry_held1[46]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1536.47 1526.85    9.61 (MET)
   g_bank[0].u_bank.g_way[0].u_data.u_macro/wd_in[2] (fakeram_256x64) 1438.84 1429.22    9.63 (MET)
   u_fifo.entry_has_slot1[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1535.49 1525.52    9.97 (MET)

The final database of the revision (fill and GDS after round 1, ``6_final_timing.rpt``) reads
the same::

   6_final, clk_mon at 1176.500000 ps
   setup slow  wns      5.1 ps  tns        0.0 ps  failing endpoints 0
   hold  fast  wns      2.5 ps  tns        0.0 ps  failing endpoints 0

These figures equal those of the ECO round in run 2026-12-23-route-6, whose base database was
built by the same stages. One round was enough, so no round sizes cells or adds buffers.
