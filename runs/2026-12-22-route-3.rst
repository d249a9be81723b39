=====================================================================
Run 2026-12-22-route-3: first routed database and whole sign-off run
=====================================================================

.. note::

   The commits that this record names (8ce2460, 7f5b538, 67297a2, 2550110, 5c623c7) are not in
   the project's history. The run's RTL is the freeze commit 345d48a, and its flow changes were
   later committed as 9af0d88. Run 2026-12-22-route-4 repeats the run from that commit.

RTL at the freeze commit 345d48a, ``MQ_ENTRIES`` = 4. The run started from the clock-tree
database of run 2026-12-21-route-2 (its inputs had not changed) with the global-route settings of
8ce2460 and the detailed-route bound of 7f5b538. Global routing ran clean twice, detailed routing
ended with no violation, and the final stage wrote the database, DEF, netlists, SPEF and GDS.

Two whole ``signoff run`` passes were made on the same final database, taken straight from
detailed routing (``FINAL_START`` = ``5_route``, flow at 7f5b538):

* **A**, with ``make signoff`` and the pending list of b57bed0, which still held a row for
  every layout check.
* **A2**, with ``make signoff SIGNOFF_FLAGS=--record`` and the pending list rewritten from run
  A's results (5c623c7).

The repair stage on the routed database (``make eco``) ran on this database twice and did not
finish (section 4), so the final stage stays on detailed routing.

1. Stages
=========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Global routing, repair, second global routing (4 threads)
     - 17 min 11 s
     - both routings without overflow, after 7 and 6 extra rounds; 1,169,729 um of global-route
       wire, against 1,298,967 um with 38 edges of overflow in run route-2
   * - Repair on global-route parasitics
     - within the stage
     - clk_mon -99.2 ps before (7 endpoints, TNS -281.6 ps); 16 buffers for 7 slew and
       3 capacitance violations; setup by 26 resized cells (24 of them to a faster Vt) and
       6 buffers, to +11.7 ps; 217 hold buffers, to +5.0 ps at the fast corner
   * - After the second routing
     - within the stage
     - clk_mon setup -5.9 ps (1 endpoint), hold -18.8 ps; clk_fab +326.1 ps, clk_apb +811.2 ps
   * - Detailed routing (12 threads)
     - 1 h 53 min, peak 32.9 GB
     - 0 violations after 12 iterations: 40,666, 9,071, 8,452, 572, 108, 58, 36, 5, 1, 1, 1, 0;
       991,989 um of wire and 1,141,062 vias; pin access 5 min 40 s; M2 146,385 um, M3 263,349,
       M4 267,301, M5 115,320, M6 182,395, M7 17,237
   * - Final stage (fill, database, DEF, netlists, SPEF) and GDS
     - 1 min 56 s and 28 s
     - 390,208 fill cells
   * - Extraction for the repair stage
     - 1 min 37 s
     - clk_mon setup -48.6 ps (4 endpoints, TNS -99.6 ps), hold -17.1 ps, on extracted
       parasitics; the worst slew 373.8 ps against 320

2. Whole run A: routed database without the repair stage
========================================================

Verdict ``SIGNOFF FAIL``: sixteen checks failed only because their pending rows still stood
while nothing under them failed (gatesim, equiv, rtl, structure, crossings, placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics). Their items all passed. The
checks left open, with their failing items:

.. list-table::
   :header-rows: 1

   * - Check
     - Failing items
     - Figures
   * - slack
     - 8: setup 1, output setup 1, hold 6
     - func SS setup -48.6 ps, 2 of 27,355 endpoints, TNS -72.4 ps
       (``park_rec[37]`` to ``u_mq.alloc_q_victim_valid``); func SS output setup -36.6 ps,
       13 of 674 endpoints, TNS -139.9 ps (``l2_req_id[0]`` to ``l2_req_data[220]``); hold in
       both modes -19.2 ps SS (94 endpoints, TNS -495.7 ps), -15.7 ps TT (155, -918.8 ps),
       -19.5 ps FF (364, -2,760 ps), all at the L2 response inputs (``l2_rsp_*`` to
       ``u_mq.rsp_*``)
   * - clocks
     - 2: slew in each mode
     - 56 of 12,962 register clock pins over 60 ps at TT, the worst 71.8 ps
       (``bk_word[199]``)
   * - electrical
     - 9: slew 2, capacitance 6, port buffers 1
     - 77 pins over 320 ps at SS in each mode, the worst 373.8 ps; one pin over 23.04 fF at
       each corner and mode, the worst 24.16 fF; ``scan_in[0]``, ``[1]``, ``[2]`` and ``[15]``
       reach a flop's scan input with no buffer between
   * - goals
     - 1
     - 1,442 records per 1,000 cycles against the goal of 1,600 (unchanged)
   * - record
     - 1
     - ``runs/signoff.csv`` had no row: the run was made without ``--record``

Setup slack by mode and corner: func SS -48.6 ps, TT +121.2 ps, FF +211.8 ps; shift SS
+4,090 ps, TT +4,248 ps, FF +4,339 ps. Hold slack by corner, the same in both modes: SS
-19.2 ps, TT -15.7 ps, FF -19.5 ps.

Other figures of run A:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Design-rule check (deck) on the GDS
     - 0 violations; 47,776 markers in 18 rules that the command does not judge, since stock
       blocks break them too
   * - Antenna
     - 0 violations; the kit's technology LEF has no antenna rules and no diode cell, so
       ``check_antennas`` has nothing to count and no antenna repair can insert anything
   * - Router violations
     - 0
   * - IR drop
     - 8.46 mV, 1.34%
   * - Power (workload of 10,717 ns)
     - 75.68 mW: macros 59.63, internal 19.46, switching 6.48, leakage 3.75, clock 4.74
   * - Utilisation (project check)
     - 61.0% of the core by cells, taps and macros (limit 70%): 82,239 cells 12,085.1 um2,
       5,037 taps 146.9 um2, 20 macros 7,256.5 um2; 390,208 fill cells
   * - SLVT share (project check)
     - 282 of 81,947 cells, 0.3% (limit 32%)
   * - Clock arrival at the port registers (project check, slow corner)
     - clk_mon mean 419.5 ps, port skew 73.4 ps, worst 37.6 ps off the mean (bar 61.0 ps);
       clk_fab 359.4 ps, port skew 19.9 ps; clk_apb 187.2 ps, port skew 11.3 ps; met at both
       corners in both modes
   * - Clock skew and latency (command)
     - skew 92.7 ps, latency 419.5 ps, port skew 37.6 ps
   * - Scan shift simulation (project check, final netlist)
     - all 16 chains shift correctly, 943 bits each
   * - Four-state reset simulation (project check)
     - every control output known from 30.3 ns to 300.3 ns
   * - Supplies (project check)
     - 955,008 supply pins, none unconnected

3. Whole run A2
===============

Verdict ``SIGNOFF OPEN``: 24 checks pass; slack, clocks, electrical and goals are open and every
one of their failing items is on the pending list; antenna is not applicable (no rules in the
kit); record wrote 15 figures to ``runs/signoff.csv``. Its failing items and figures equal run
A's: slack 8 (setup 1, output setup 1, hold 6), clocks 2 (slew), electrical 9 (slew 2,
capacitance 6, port buffers 1), goals 1. The scan shift simulation on the final netlist passes on
all 16 chains and the four-state reset check passes. The project's clock-arrival check at the
port registers meets its bar in func mode at both corners, but stops in shift mode with a Tcl
domain error where it averages the arrivals, so ``make signoff`` ends with an error; this miss
is listed in the pending file and not yet mended.


4. Repair stage on the routed database
======================================

``make eco`` ran three times on this run's routed database and did not finish. Its repair gave
the same result each time:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Extraction in its own session
     - 1 min 12 s to 1 min 37 s; clk_mon -48.6 ps setup (4 endpoints, TNS -99.6 ps) and
       -17.1 ps hold, the same worst setup slack as run A
   * - Clock leaves
     - 156 register clock pins over 60 ps at the slow corner; 18 leaf drivers one size up
   * - Slew and capacitance
     - 17 slew and 1 capacitance violations, 19 buffers in 18 nets; one pin left at 344 ps
       against 320
   * - Setup
     - 9 resized cells (8 to a faster Vt), to +10.6 ps by the stage's estimate
   * - Hold, test controls free
     - 309 hold buffers, to +5.0 ps at the fast corner by the stage's estimate
   * - Port buffers (2550110)
     - 4, behind ``scan_in[0]``, ``[1]``, ``[2]`` and ``[15]``
   * - Nets routed again
     - 708 nets of new and changed cells; from 2550110 also 1,738 nets of the 665 cells within
       half a micron of them in the same row

Its detailed routing then failed each time:

1. Flow at 7f5b538, beside whole run A: DRT-1231 (a pin without access point) on the scan enable
   of ``u_decode.d1_slot[88]``, then the kernel's out-of-memory killer ended the stage at
   32.6 GB while the sign-off run held about 12 GB. Detailed routing in this stage must run
   alone.
2. Flow at 67297a2: DRT-1231 on the same pin. The retry did not start, because the error's Tcl
   result holds only its code and the pin name could not be read from it.
3. Flow at 2550110, which reads the pin from the router's messages and also routes the
   neighbours' nets again: DRT-1231 on the same pin, then on the scan enable of
   ``g_bank[3].u_bank.g_ro_word[3].word_q[51]``, then on that of
   ``u_cfg.g_policy[62].entry[0]``, the third and last attempt. Its first iteration stood at
   11,328 violations at 70%. The stage was stopped there.

Every pin named is a scan flop's scan enable. A probe ran the stage's repairs again on the routed
database and stopped before routing, to look at those three flops: none of them is new, moved or
resized, none of their nets is among the 708 routed again, and no net routed again has a scan
enable among its loads. Each scan enable hangs on a scan-enable net of 59 to 63 loads, driven by a
BUFx24. So the router loses these access points on nets that the repair did not touch, as the
sign-off command's closing notes (asap7, at 20,000 cells and more) describe, and routing the
neighbours' nets again does not prevent it. The router printed the third error and went on
routing, so one attempt may name several pins before it stops. The next attempt reads every pin that an attempt names and routes
all their cells' nets again before the next, with more attempts allowed. Repairing with more
margin at global route, so that the stage on the routed database has less to change, is the
other course.
