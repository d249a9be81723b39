==========================================================
Run 2026-12-21-checks: project checks seen to fail once
==========================================================

Each check that the project writes was run once on a deliberately bad input and failed. The
inputs were scratch copies, never committed.

1. Four-state reset check
=========================

``scripts/xcheck.sh`` on the RTL of commit 74e65df failed on a real fault, since ``l2_req_write``
had no reset (fixed in commit 68f8a52)::

    xcheck: FAIL l2_req_write has 1 of 1 bits X/Z at 30.488 ns (reset)
    xcheck: FAIL 222 unknown samples on control outputs

With the reset of ``u_trap.trp_trap`` removed from a copy of the netlist by one edited line::

    <   assign _04294_ = \g_bank[0].u_bank.rst_n  ? _04293_ : 1'h0;
    >   assign _04294_ = _04293_;
    xcheck: FAIL trp_trap has 1 of 1 bits X/Z at 30.488 ns (reset)

On the current RTL it reports ``xcheck: PASS every control output known from 30.3 ns to 300.3 ns``.
A check that only sees the outputs misses a register without reset whose value never reaches an
output while the inputs are idle (the ingress read pointer is such a case).

2. Flow checks
==============

The following failures were each seen once during flow development.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check_setup`` in the placement stage
     - an SDC without the output delay of ``trp_pc``
     - unconstrained endpoint, exit 1
   * - SDC read in the placement stage
     - a constraint naming a port ``trc_record0`` that does not exist
     - STA-0366, exit 1
   * - Floorplan, macro legality
     - ``BANK_COLUMN`` of -5 and of -30
     - macro overlap, and macro outside the core, exit 1
   * - ``flow/checks/supplies.tcl``
     - the database after global placement, whose kept repair buffers had no supply connection
     - 17,492 unconnected supply pins, exit 1 (a real fault, fixed in the placement scripts)
   * - ``flow/checks/floorplan_targets.tcl``
     - a trial database whose macros had no halo stored
     - 20 macros without a halo, exit 1 (a real fault, fixed in the floorplan script)
   * - ``flow/checks/vt_share.tcl``
     - a copy with half of the cells swapped to SLVT
     - 51.0% SLVT, exit 1

3. Protocol models
==================

Each property of the two Murphi models failed once on a mutated copy of its model, and a
deliberately deadlocked copy of the pipeline model failed its deadlock check in 21 s. The mutated
copies were not kept.
