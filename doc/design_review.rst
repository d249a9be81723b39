=========================
Lyddite-RTM design review
=========================

The plan of Lyddite-RTM was reviewed against the requirements before design
work started. The review worked concrete cases through the plan step by step
and recomputed its budgets, and it reports only faults shown by a failing
case. The design follows the fixes below. Section numbers refer to the
Lyddite-RTM specification unless the interface specification is named. The
last column names the testbench run, model, script or run record that covers
each case.


1. Plan review
==============

The findings of the plan review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A store learns its new tag byte only at execute, after its bank read. A load or store to the same tag word a few cycles later, or in slot 1 of the same pair, reads the old word, and of two stores to neighbouring data words the first byte is lost.
     - high
     - Execute takes the youngest older store from its own slot 0 and from a store history of 4 cycles, the bank lays its buffered stores over the word, and a store merges into the corrected word (Section 4).
     - ``tb/rtm_tb.sv, run test=deps`` (store, then a load or store on one tag word at slot 1 and pair distances 0 to 4, and a store that drains between a load's bank read and its execute), ``models/pipeline.m`` (forwarding and data invariants)
   * - R2
     - The scoreboard is read at decode, but a load's miss is found at the bank. Slot 1 and the next pairs read the load's rd with its old tag, or write it and are overwritten by the replay, so a tainted indirect jump is not trapped.
     - high
     - The scoreboard is read at execute. Readers and writers of a pending register, and a lane-1 record behind a parked partner that uses its rd, park in program order (Section 5.2).
     - ``tb/rtm_tb.sv, run test=misses`` (a missing load in either lane followed by a reader, a writer and a store of its rd 0 to 7 records later, and every register as a missing load's rd, read while pending), ``models/pipeline.m`` (scoreboard invariant)
   * - R3
     - Records decoded before a miss was known find a full list, a full queue or both ways reserved. They are lost, allocate a second entry for one line, or leave a register pending forever.
     - high
     - A record that cannot park is squashed with every younger record and read again from the FIFO, which frees entries only after completion. Decode holds it until the resource is free (Section 5.3).
     - ``tb/rtm_tb.sv, run test=misses`` (five records to one missing line, one miss more than there are entries, cold-line walks with one and two loads a pair, three misses to one set), ``tb/rtm_tb.sv, run test=review`` (sources pending under two entries), ``models/pipeline.m`` (squash causes, deadlock)
   * - R4
     - The victim stays valid until its refill, so a store that hits it meanwhile drains after the readout and is lost under the refill. Invalidating it instead lets a new miss to that line reach the L2 before its write-back.
     - high
     - The victim's valid bit is cleared at allocation, the readout waits 6 cycles and until no buffered store matches the way, the dirty bit is read at readout, and L2 requests leave in allocation order, write-back before read (Sections 5.4 and 5.5).
     - ``tb/rtm_tb.sv, run test=misses`` (stores to a dirty victim 1 and 8 pairs after the miss, eviction and reload, a load or store to the evicted line 1 to 3 pairs later), ``tb/rtm_tb.sv, run test=review`` (a store to the victim way 1 to 4 cycles after the miss), ``models/pipeline.m`` (ownership and readout delay), ``models/l2_port.m`` (write-back ahead of the read of its line)
   * - R5
     - With a stall at decode on every pending register, a miss costs about 28 cycles. At 0.14 cycles a record on top of 0.5 the block sustains 1.55 records a cycle, whatever the queue size.
     - high
     - Dependent records park instead of stalling, and the workload and its throughput estimate are stated (Section 6).
     - ``tb/rtm_tb.sv, run test=workload`` (prints ``FIGURE records_per_kcycle``), figures at 4, 8 and 12 entries in Section 6
   * - R6
     - A monitor reset alone discards a held record, so the core waits for an acknowledge that never comes. ``trc_ready`` from a synchronous-reset register stays high for one edge into the reset and accepts a pair that the reset drops.
     - high
     - The port handshakes are gated by the reset synchronizer output, ``trp_empty`` is high during a monitor reset, the core releases a held commit on ``trp_ack`` or ``trp_empty``, and a pending trap is withdrawn (Section 7, interface specification Section 9).
     - ``tb/rtm_tb.sv, run test=reset_mon`` (reset while a record is held, a miss is parked and a trap waits, an APB access and a pair in the first cycle after release, resets in mid-traffic), and the testbench's port checks during every monitor reset
   * - R7
     - The APB side does not know that the monitor is in reset, so an access waits through the reset and is applied after it. An APB reset can clear the held address and data while the monitor samples them.
     - medium
     - The monitor reset state is synchronized into ``clk_apb`` and such accesses end with ``apb_pslverr``. The held address and data have no reset (Section 7).
     - ``tb/rtm_tb.sv, run test=reset_apb`` (an APB reset at each handshake phase of a read and a write, readback, an access in the first cycle after the reset), ``tb/rtm_tb.sv, run test=reset_mon`` (a monitor reset at each handshake phase, an access that starts during the reset)
   * - R8
     - With the tag macros stacked on the data macros, two banks take 96 of the 110 um west edge and leave 14 um for 288 ring pins and wires.
     - high
     - The tag macros sit beside the data pair, banks are about 65 x 42 um, the mid-height channel is about 26 um, and the ``fab_`` pins are fixed there on M4 and M6 (Section 9).
     - ``flow/checks/floorplan_targets.tcl`` (CI floorplan check: bank corners, macro orientation and keep-outs, pin sides), ``runs/2026-12-21-place-2.rst``
   * - R9
     - The IR-drop limit was taken at the typical corner (21 mV), but every target holds at SS, 0.63 V (18.9 mV).
     - medium
     - IR drop is judged at the slow corner, 18.9 mV per rail (Section 10).
     - ``signoff`` IR-drop check at the SS corner with the 3% limit of ``signoff/rtm.limits.toml``, on the routed block (not yet run)
   * - R10
     - Decode holds the FIFO access (240 ps derated), the shift, the 40-bit add and the hold logic, about 1.0 to 1.3 ns, against 1.18 ns available, and was not among the paths to watch.
     - medium
     - The spare latency cycle becomes a second decode stage, policy fields are sampled at admission, and decode is a path to watch (Sections 2, 3 and 11).
     - ``runs/2026-12-21-place-2.rst`` (decode paths at the slow corner after placement), ``tb/rtm_tb.sv, run test=workload`` and ``run test=traps`` (``FIGURE hit_trap_latency``, fails above 9 cycles)


2. Second review of the plan
============================

A second review of the plan worked six more cases through it, and each failed
there. Their outcome in this design is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case in the plan
     - Severity
     - Outcome in this design
     - Test or run
   * - 1
     - A store executes in cycle 7 and drains into the macro in cycle 10. A load four cycles behind reads the bank in cycle 9 and executes in cycle 11. The store is then neither in the bank's word nor among the forwarding sources, and the load reads the old byte.
     - high
     - The store history at execute keeps every store of the last 4 execute cycles, and nothing stalls between the bank and execute, so every store that the bank did not see is in the history (Section 4).
     - ``tb/rtm_tb.sv, run test=review`` (a load four cycles behind a store that drains in between), ``tb/rtm_tb.sv, run test=deps``, ``models/pipeline.m``
   * - 2
     - A miss that reaches execute after its line's refill joins an entry that has already replayed and is never replayed, or allocates a second entry and fetches the line twice.
     - high
     - A miss that finds its entry woken is squashed and held until the entry retires, 3 cycles after its fill, and then hits (Sections 5.3 and 5.9).
     - ``tb/rtm_tb.sv, run test=review`` (a miss followed by lookups of its line with L2 delays of 0 to 8 cycles, and lookups swept across the fill under a stream of hits to the bank), ``models/pipeline.m`` (retirement delay)
   * - 3
     - Sixteen stores to one line, with the bank busy every cycle, overflow the two-entry store buffer.
     - high
     - Decode holds a store while the bank's buffer occupancy plus the stores issued to it in the last 7 cycles is 2 or more, and holds lookups to a bank that needs idle cycles. Replayed stores never use the buffer (Section 4).
     - ``tb/rtm_tb.sv, run test=review`` (sixteen consecutive stores to one line, bursts of eight stores to one bank back to back, between loads and between records without a lookup)
   * - 4
     - The line fill overwrites a store replayed into the way, or clears its dirty bit.
     - high
     - Replayed stores merge into the line buffer, and the fill starts after the last replay and sets the dirty bit if any replayed store wrote (Sections 5.7 and 5.8).
     - ``tb/rtm_tb.sv, run test=review`` (four stores parked behind a miss replay during the fill, with younger records racing the fill, at several L2 delays)
   * - 5
     - ``trp_empty`` is still high from before the edge that accepts a held record, so the core releases the held commit before the record is checked.
     - high
     - ``trp_empty`` is low from the accepting edge E0, because its next state includes the transfer being accepted, and the core tests it only from E1 (interface specification, Sections 5.3 and 11).
     - ``tb/rtm_tb.sv, run test=review`` (a held record offered to an idle block), and the testbench's check in every run that ``trp_empty`` is low in the cycle after an acceptance
   * - 6
     - A monitor reset too short for the APB side to see ends while an APB request is high. The monitor waits for the request to fall, and the APB side waits for the acknowledge, forever.
     - medium
     - After a monitor reset, a request that is already high is answered with an error acknowledge and no register change (Section 7, interface specification Section 9).
     - ``tb/rtm_tb.sv, run test=review`` and ``run test=reset_mon`` (a monitor reset of 1 ns, shorter than a ``clk_mon`` cycle, while an APB access waits, at three phases)


3. Findings during design
=========================

Two further faults were found after the reviews, one while the pipeline model
was written and one by the four-state reset check. They are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A store hits way 0, a load then makes way 1 recent, and a miss to the same set takes way 0 as its victim. The store waits in the bank's store buffer, which is not full, so it drains only at the lowest priority, and the readout waits for it. A stream of lookups to the bank leaves no idle cycle, so the write-back and read of the miss, and every later L2 request, wait until decode runs dry.
     - high
     - A readout held only by a matching buffer entry counts as waiting work, so the bank raises ``bank_need_idle`` after 4 busy cycles, and the entry drains in the next idle cycle that no fill takes (Section 4).
     - ``tb/rtm_tb.sv, run test=review`` (a store to the victim way, then 150 pairs of loads to the same bank, the write-back must leave within 60 cycles of the miss)
   * - F2
     - ``l2_req_write`` is loaded with the request's address and id in a register without reset, so it is unknown from reset until the first L2 request.
     - medium
     - ``l2_req_write`` gets a synchronous reset to 0, like ``l2_req_valid``.
     - ``scripts/xcheck.sh`` (every control output known after reset)
