====================================================================
Run 2026-12-26-reset-park: a monitor reset in the cycle after a park
====================================================================

The RTL and the layout are release 1.2's. Only the bench changed: its
``reset_mon`` run did not show a scoreboard update register that keeps its
value through a monitor reset. The specification, Section 7, returns the
scoreboard to its reset value at a monitor reset.

1. Change
=========

The register that carries a park's scoreboard update to the next edge
(``sb_set_q`` in the execute unit) holds, at the first edge of a monitor reset,
the update of the record that parked in the cycle before. Without its reset
that update is applied at the first edge after the release, and one register is
pending under a miss queue entry that the reset has freed. A record that reads
or writes that register then parks under the entry and completes only when a
later miss allocates it; with no miss it never completes. The mid-traffic
resets of the ``reset_mon`` run fall at random cycles, and the traffic after
them misses, so the record completed late and the run passed.

The ``reset_mon`` run now resets the monitor at each of the first 12 cycles
after a load to a new line is accepted (one sweep, 2 cycles of reset each), so
that one reset falls in the cycle after the load parks. After each release it
sets the policies of the sweep, writes every register with its taint bit set,
checks each register's taint with no memory record in between, and requires
64 predicted failures and 64 traps.

2. Results
==========

The bench was built from the command of the sign-off's ``bench`` check in a
copy of the sources, once as committed and once with the reset of
``sb_set_q`` removed (the assignment replaced by an empty statement):

.. code-block:: text

   as committed:    BENCH PASS, simulation ends at 63 us (56 us before the sweep;
                    the bench's watchdog is 100 us)
   without reset:   MISMATCH at 58255.370 ns: register checks after a reset 7 cycles
                    after a missing load: 64 failures predicted, 63 trapped
                    BENCH FAIL

Before the sweep, the same faulty RTL passed every run of the bench.

``signoff run signoff/rtm.toml --only lock,design,bench,mutants,coverage``
(the CI's function part) passed on the changed bench: lock 3 of 3, design 14
of 14, bench 16 of 16, coverage 3 of 3 and mutants 2 of 2, with
``bench_hit_trap_latency=9`` and ``bench_records_per_kcycle=1491`` as in
release 1.2.

``signoff run signoff/rtm.toml --only gatesim`` on a new synthesis of the same
RTL passed every run on the synthesized netlist from all four starts (three
random, all ones), ``test=reset_mon`` among them. Its final-netlist half did
not run, since the checkout held no routed database (``files.odb: there is no
file build/rtm/6_final.odb``), so the check as a whole is an error here. The
sweep has not been simulated on a final netlist; the next layout and sign-off
run does that.

3. Not done
===========

No layout ran. Release 1.2's layout and sign-off figures are unchanged, since
the RTL, the constraints and the flow are unchanged.
