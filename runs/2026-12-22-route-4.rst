==========================================================================
Run 2026-12-22-route-4: whole flow and sign-off run from committed files
==========================================================================

RTL at the freeze commit 345d48a, ``MQ_ENTRIES`` = 4, flow at 9af0d88 (the flow changes of run
2026-12-22-route-3, committed after that run). The whole flow ran from an empty build folder
with ``make final`` (``FINAL_START`` = ``5_route``, no repair stage on the routed database),
then ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, which wrote ``runs/signoff.csv``.
The figures differ from run route-3 (the same settings): 358 hold buffers at
global route against 217, and the slack figures below.

1. Stages
=========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 59
     - 67,738 cells, 12,962 flops, 268 clock gates, 20 macros
   * - Floorplan, pins, grid
     - 73
     -
   * - Global placement, repair, scan stitching
     - 426
     - 16 chains
   * - Clock trees
     - 350
     -
   * - Global routing, repair, second routing (4 threads)
     - 497
     - no overflow; repair: 17 + 5 buffers, 358 hold buffers
   * - Detailed routing (12 threads)
     - 2,740
     - 0 violations after 9 iterations (40,621, 9,371, 8,210, 628, 87, 15, 4, 4, 0); peak
       32.7 GB; antenna check 0
   * - Final, GDS
     - 70
     -
   * - Whole ``signoff run`` (12 jobs)
     - 1,343
     - SIGNOFF OPEN

2. Whole sign-off run
=====================

SIGNOFF OPEN: 24 checks pass; slack, clocks, electrical and goals are open; frozen, antenna
(the kit has no antenna rules), rebuilt, levels, faults and record are not applicable (record:
the figures were written, not compared).

Failing items by class (count):

* slack (8): setup func SS -12.7 ps, 1 of 27,355 endpoints (``park_rec[37]`` to
  ``u_mq.alloc_q_victim_valid``); output setup func SS -25.5 ps, 16 of 674 (``l2_req_id[0]`` to
  ``l2_req_data[223]``, TNS -99.5 ps); hold in both modes: SS -14.7 ps (7 endpoints, worst
  ``scan_in[2]`` to ``cfg_rdata[6]`` scan input), TT -11.7 ps (76, TNS -299 ps), FF -14.2 ps
  (189, TNS -982 ps), the TT and FF worst at ``l2_rsp_data[198]`` to ``u_mq.rsp_data[198]``.
* clocks (2): register clock-pin slew at TT in each mode, 39 of 12,962 pins over 60 ps, worst
  71.9 ps at ``g_bank[3].u_bank.g_entry[1].data_q[10]``.
* electrical (9): slew at SS in each mode, 58 pins over 320 ps (worst 372.8 ps); capacitance at
  SS, TT and FF in each mode, 2 pins over 23.04 fF (worst 26.9 fF at FF); port buffers:
  ``scan_in[0]``, ``[1]``, ``[2]`` and ``[15]`` reach logic with no buffer.
* goals (1): 1,442 records per 1,000 cycles against 1,600.

WNS per mode and corner (ns):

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
     - -0.0255
     - +0.1345
     - +0.2181
     - -0.0147
     - -0.0117
     - -0.0142
   * - shift
     - +4.1013
     - +4.2613
     - +4.3450
     - -0.0147
     - -0.0117
     - -0.0142

Other figures: DRC 0 judged violations (47,476 markers in rules that stock blocks break too,
not judged; 73 of 364 windows), LVS pass, antenna N/A, static IR drop 8.46 mV (1.34%), power
75.70 mW (59.63 mW in the macros), utilisation 61.0% (cells 12,095.3 um2, macros 7,256.5 um2),
SLVT 275 of 82,088 cells (0.3%), clock skew 93.4 ps, insertion delay 412.1 ps at SS, port skew
35.1 ps, wire 991,734 um, 1,140,874 vias.

3. Project's own checks (``make signoff``)
==========================================

* Scan shift simulation on the final netlist: PASS on all 16 chains.
* Four-state reset check: PASS.
* Utilisation 61.0% (limit 70%), SLVT 0.3% (limit 32%), supplies: 954,572 pins, none open.
* Clock arrival at the port registers: met at both corners in func mode (clk_mon worst 35.1 ps
  off the mean against 61.0 ps). In shift mode the check stopped with a Tcl domain error, so
  ``make signoff`` exited 1. The check was mended after the run (scan_en freed for the
  arrival measurement, and an error naming any register without an arrival); run on this
  database it then meets its bar in shift mode at the slow corner (clk_mon 35.1 ps against
  500 ps).
