=====================================================
Run 2026-12-23-release-1.0: the release sign-off run
=====================================================

Release 1.0 is commit c9390ae (RTL 7bcf36f; the flow's stages as at 5638f6c, which the later
commits up to c9390ae leave unchanged apart from the hand-off views and their comparison).

The build continued run 2026-12-23-route-8 in the same build folder: ``make final``, ``make eco``
and ``make images`` took its routed database by its content key and ran the repair on the
routed database, the final stage, the ECO round and the pictures. ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` then ran in a fresh clone of c9390ae, whose build
folder held those databases; every stage key matched, so no stage ran again, and the whole
``signoff run`` of both revisions, the scan shift simulations, the four-state reset check, the
layout checks and the ECO budget check ran on them. The run's figures are recorded in
``runs/signoff.csv``.

.. image:: 2026-12-23-release-1.0.png
   :width: 100%

The routed base revision with fill (``make images``, ``6_final.png``): the four cache banks in
the corners, the trace FIFO macros at the south centre and the ring channel at mid-height. The
ECO revision has the same layout with 164 cells in their SLVT flavour.


1. Repair on the routed database and final stage
================================================

The first pass of the repair read -68.5 ps setup at SS on the routed SPEF (15 endpoints) and
-29.2 ps hold over the corners, repaired setup to +11.0 ps with 28 resized cells, inserted
498 hold buffers and routed the 1,038 changed nets again. Its first routing attempt stopped
on a pin without access point; the retry took that net's wires away too and routed to 0
violations in five iterations (1,948, 169, 123, 17 and 0 violations)::

   [ERROR DRT-1231] Pin u_ingress.g_entry\[1\].entry_payload\[79\]$_DFF_P_/SE does not have access point
   Attempt 1: routing again without the wires of u_ingress.g_entry\[1\].entry_payload\[79\]$_DFF_P_

The hold pass, on the first pass's own extracted parasitics, changed nothing::

   Worst hold slack over the corners: 2.5 ps
   Pass hold: 0 cells added, resized or moved
   Pass hold changed no cell: wires kept, no routing

Stage times on this machine: extraction 116 s, first pass 4,488 s (of which about 40 minutes
detailed routing), extraction 83 s, hold pass 454 s, final stage 151 s, GDS 35 s.

The final database has 86,106 placed cells; cells, taps and macros take 63.3% of the core
(``6_final_area.rpt``). Every figure of the final database equals that of run
2026-12-23-route-6, which was built by the same stages.


2. Sign-off of the base revision at 820 MHz
===========================================

``signoff run signoff/rtm.toml``::

   SIGNOFF OPEN rtm (not signed off): 26 passed; open: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two open checks are the rows of ``signoff/pending``::

   fail slew/func/TT: 63.42 ps (at most 60), g_bank[3].u_bank.st_data[63]$_DFF_P_/CLK; 2 of 13350 pins over
   fail slew/shift/TT: 63.42 ps (at most 60), g_bank[3].u_bank.st_data[63]$_DFF_P_/CLK; 2 of 13350 pins over
   fail bench_records_per_kcycle: 1515 (at least 1600)

Record: "15 figures were written to runs/signoff.csv, not compared" (the first recorded run of
the base at this commit).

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
     - +10.7 ps
     - +174.0 ps
     - +266.3 ps
     - +16.3 ps
     - +10.5 ps
     - +2.5 ps
   * - shift
     - +4.14 ns
     - +4.30 ns
     - +4.39 ns
     - +16.3 ps
     - +10.5 ps
     - +2.5 ps

Other figures of the base: DRC 0, LVS passes, router violations 0, IR drop 18.26 mV (2.90%),
power 89.44 mW (macros 66.15 mW, clock network 7.99 mW, leakage 3.85 mW), skew 85.8 ps,
insertion delay 399.4 ps, port skew 30.3 ps, utilisation 63.3%, 86,106 placed cells, 68,219
synthesized cells, wire length 1,028,774 um, 1,209,831 vias.

The project's own checks on the base, run by ``make signoff`` after the ``signoff run``::

   scan: PASS 16 chains shift correctly
   xcheck: PASS every control output known from 30.3 ns to 300.3 ns
   utilization 63.3% of 31953.3 um2 by cells, taps and macros (limit 70%)
   rows 23211.8 um2, empty 0.0 um2
   SLVT cells 48 of 85814, 0.1% (limit 32%)
   supply pins checked 912232, not connected 0
   Skew on the 100 worst register-to-register setup paths at slow: least -180.7 ps, median -49.0 ps, most -42.9 ps, mean -65.7 ps
   port register clock arrivals met at the slow corner
   port register clock arrivals met at the fast corner

The scan shift simulation ran each of the 16 chains (14 of 906 flops on ``clk_mon``, 576 on
``clk_fab``, 84 on ``clk_apb``) with 0 errors. The port-clock check ran in both modes at SS and
FF; in func mode at SS the worst port register is 30.3 ps off its clock's mean
(``u_mq.rsp_data[169]``, bar 61.0 ps). Each of its timing sessions printed ``Found 681
unannotated drivers.`` on reading the final SPEF. A session of the same script on the base's
final database at SS with ``report_parasitic_annotation -report_unannotated``, run after the
release run, lists them: 586 are the outputs of the clock tree's dummy load cells
(``clkload*/Y``), 53 are input ports that nothing reads (50 ``trc_rec0``/``trc_rec1`` bits,
``apb_paddr[0]``, ``apb_paddr[1]`` and ``apb_penable``, the 53 unread inputs that the structure
check lists), and 42 are unused ``rdata_out`` bits of the trace FIFO macros. None of them drives
a load, so none has a wire to annotate. The skew on the worst setup paths is reported against no
limit (a listed weakness).


3. Sign-off of the ECO revision at 850 MHz
==========================================

``make eco`` applied round 1 (164 SLVT swaps, no cell moved, no wire changed) to a copy of the
base's final database; the rounds and their worst paths are in run record 2026-12-23-eco.
``signoff run signoff/rtm_850.toml``::

   SIGNOFF OPEN rtm_850 (not signed off): 27 passed; open: clocks, goals; not applicable: antenna, rebuilt, levels, faults, record

The open items are the same two clock pins (the tree is frozen) and the same throughput goal
(the RTL is frozen), both rows of ``signoff/pending``. The frozen check passed with 0 changes
to logic, pins, outline and clock tree.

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
     - +5.1 ps
     - +187.8 ps
     - +265.3 ps
     - +16.3 ps
     - +10.5 ps
     - +2.5 ps
   * - shift
     - +4.20 ns
     - +4.33 ns
     - +4.41 ns
     - +16.3 ps
     - +10.5 ps
     - +2.5 ps

Other figures of the ECO revision: DRC 0, LVS passes, IR drop 18.84 mV (2.99% against 3%,
which leaves 0.07 mV), power 90.75 mW (macros 66.80 mW, clock network 8.24 mW, leakage 3.86 mW),
skew, insertion delay and port skew as the base.

The project's own checks on the ECO revision::

   scan: PASS 16 chains shift correctly
   Changed cells 164 of 85814, 0.19% (limit 4.00%)
   SLVT cells 212 of 85814, 0.25% (limit 32.00%)
   PASS
   utilization 63.3% of 31953.3 um2 by cells, taps and macros (limit 70%)
   SLVT cells 212 of 85814, 0.2% (limit 32%)
   supply pins checked 912232, not connected 0
   Skew on the 100 worst register-to-register setup paths at slow: least -182.6 ps, median -48.7 ps, most -22.1 ps, mean -55.5 ps
   port register clock arrivals met at the slow corner
   port register clock arrivals met at the fast corner

``make signoff`` took 120 minutes at 12 jobs on this machine and ended without a make error.
The base revision's 15 figures and the ECO revision's 15 were written to ``runs/signoff.csv``
(the ECO revision's for the first time; the record check compares later runs with them).

The IR drop of the ECO revision passes with 0.07 mV to spare. A later round that adds SLVT
cells near the worst point (``clkbuf_0_u_xbar.xbar_clk[1]``, at x = 152.0, y = 24.0 um) can
cross the limit.


4. Hand-off views, insertion delays and the view comparison
============================================================

``make views`` was run in the main checkout at c9390ae on these databases (``views-base``,
then ``views-eco``); both ended without error and wrote every view of the README's table into
``build/rtm/views`` and ``build/rtm_850/views``. ``make clock-insertion`` was run for both
revisions. The two revisions' insertion delays are equal to the tenth of a picosecond; at SS,
``clk_mon`` has 12,710 sinks (24 of them macro clock pins), 399.4 ps mean, 85.8 ps skew;
``clk_fab`` 330.8 ps and ``clk_apb`` 173.8 ps. The integration notes (Section 3.1) give all
three corners.

``make views-compare`` then compared each Liberty model with the block's own port timing, one
corner a session, for both revisions. It fails, as listed in the README's known weaknesses:
every input's setup and hold arc and every output's hold differ by more than its 1 ps
tolerance, while output setup agrees (largest difference, ps, over each port group; 1,496 ports
compared, 58 untimed on both sides, 0 unmatched)::

   revision  corner  input setup  input hold  output setup  output hold
   base      SS           32.9        27.1          0.0         194.4 (trp_empty)
   base      TT           24.4        20.0          0.0         137.1 (l2_req_valid)
   base      FF           19.6        15.9          0.0         110.6 (l2_req_valid)
   ECO       SS           32.9        27.1          0.0         178.5 (trp_empty)
   ECO       TT           24.4        20.0          0.0         128.3 (l2_req_valid)
   ECO       FF           19.6        15.9          0.0         106.3 (l2_req_valid)

   FAIL setup slack of 822 ports differs from the block by more than 1.0 ps
   FAIL hold slack of 1493 ports differs from the block by more than 1.0 ps

In each case the model is the optimistic side. The table is assembled from the ``The
differences by port group`` section of each comparison log (``build/rtm/logs`` and
``build/rtm_850/logs``, ``views_<corner>_compare.log``); the two FAIL lines are the same in all
six. The models stay as they are; the integration notes tell the chip to take output hold and
the input checks from the constraint views and the block's netlist and SPEF.
