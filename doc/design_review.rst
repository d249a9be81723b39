=========================
Lyddite-RTM design review
=========================

The plan of Lyddite-RTM was reviewed against the requirements before design
work started. The review worked concrete cases through the plan step by step
and recomputed its budgets, and it reports only faults shown by a failing
case. The design follows the fixes below. Section numbers refer to the
Lyddite-RTM specification unless the interface specification is named. A test
or run marked as planned does not exist yet.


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
     - planned: ``tb/rtm_tb.sv, run test=fwd`` (store then load or store on one tag word at slot 1 and pair distances 0 to 4), pipeline model under ``make model``
   * - R2
     - The scoreboard is read at decode, but a load's miss is found at the bank. Slot 1 and the next pairs read the load's rd with its old tag, or write it and are overwritten by the replay, so a tainted indirect jump is not trapped.
     - high
     - The scoreboard is read at execute. Readers and writers of a pending register, and a lane-1 record behind a parked partner that uses its rd, park in program order (Section 5.2).
     - planned: ``tb/rtm_tb.sv, run test=deps`` (a missing load followed by a reader, a writer and a store of its rd at distances 0 to 7)
   * - R3
     - Records decoded before a miss was known find a full list, a full queue or both ways reserved. They are lost, allocate a second entry for one line, or leave a register pending forever.
     - high
     - A record that cannot park is squashed with every younger record and read again from the FIFO, which frees entries only after completion. Decode holds it until the resource is free (Section 5.3).
     - planned: ``tb/rtm_tb.sv, run test=squash`` (cold-line walk with one and two loads a pair at 4 entries, five misses to distinct lines, three misses to one set)
   * - R4
     - The victim stays valid until its refill, so a store that hits it meanwhile drains after the readout and is lost under the refill. Invalidating it instead lets a new miss to that line reach the L2 before its write-back.
     - high
     - The victim's valid bit is cleared at allocation, the readout waits 6 cycles and until no buffered store matches the way, the dirty bit is read at readout, and L2 requests leave in allocation order, write-back before read (Sections 5.4 and 5.5).
     - planned: ``tb/rtm_tb.sv, run test=victim`` (stores to a dirty victim 1 and 8 pairs after the miss, eviction and reload, accesses to the evicted line 1 to 3 pairs later)
   * - R5
     - With a stall at decode on every pending register, a miss costs about 28 cycles. At 0.14 cycles a record on top of 0.5 the block sustains 1.55 records a cycle, whatever the queue size.
     - high
     - Dependent records park instead of stalling, and the workload and its throughput estimate are stated (Section 6).
     - planned: ``tb/rtm_tb.sv, run test=workload`` at 4, 8 and 12 entries, printing ``FIGURE records_per_kcycle``
   * - R6
     - A monitor reset alone discards a held record, so the core waits for an acknowledge that never comes. ``trc_ready`` from a synchronous-reset register stays high for one edge into the reset and accepts a pair that the reset drops.
     - high
     - The port handshakes are gated by the reset synchronizer output, ``trp_empty`` is high during a monitor reset, the core releases a held commit on ``trp_ack`` or ``trp_empty``, and a pending trap is withdrawn (Section 7, interface specification Section 9).
     - planned: ``tb/rtm_tb.sv, run test=reset_mon`` (reset while a record is held and while a trap waits, a pair in the first cycle after release)
   * - R7
     - The APB side does not know that the monitor is in reset, so an access waits through the reset and is applied after it. An APB reset can clear the held address and data while the monitor samples them.
     - medium
     - The monitor reset state is synchronized into ``clk_apb`` and such accesses end with ``apb_pslverr``. The held address and data have no reset (Section 7).
     - planned: ``tb/rtm_tb.sv, run test=reset_apb`` (each reset at each handshake phase of a read and a write, readback, an access in the first cycle after each reset)
   * - R8
     - With the tag macros stacked on the data macros, two banks take 96 of the 110 um west edge and leave 14 um for 288 ring pins and wires.
     - high
     - The tag macros sit beside the data pair, banks are about 65 x 42 um, the mid-height channel is about 26 um, and the ``fab_`` pins are fixed there on M4 and M6 (Section 9).
     - runs/ placement record (to be written), CI floorplan check in flow/checks (planned)
   * - R9
     - The IR-drop limit was taken at the typical corner (21 mV), but every target holds at SS, 0.63 V (18.9 mV).
     - medium
     - IR drop is judged at the slow corner, 18.9 mV per rail (Section 10).
     - ``signoff`` ir check at the SS corner set in signoff/rtm.limits.toml (run planned)
   * - R10
     - Decode holds the FIFO access (240 ps derated), the shift, the 40-bit add and the hold logic, about 1.0 to 1.3 ns, against 1.18 ns available, and was not among the paths to watch.
     - medium
     - The spare latency cycle becomes a second decode stage, policy fields are sampled at admission, and decode is a path to watch (Sections 2, 3 and 11).
     - runs/ placement record (to be written) with the decode paths at the slow corner, ``FIGURE hit_trap_latency`` of ``tb/rtm_tb.sv, run test=workload`` (planned)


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
     - planned: ``tb/rtm_tb.sv, run test=fwd`` (drain between bank read and execute), pipeline model under ``make model``
   * - 2
     - A miss that reaches execute after its line's refill joins an entry that has already replayed and is never replayed, or allocates a second entry and fetches the line twice.
     - high
     - A miss that finds its entry woken is squashed and held until the entry retires, 3 cycles after its fill, and then hits (Sections 5.3 and 5.9).
     - planned: ``tb/rtm_tb.sv, run test=refill`` (lookups of a line 0 to 6 cycles around its refill and fill)
   * - 3
     - Sixteen stores to one line, with the bank busy every cycle, overflow the two-entry store buffer.
     - high
     - Decode holds a store while the bank's buffer occupancy plus the stores issued to it in the last 7 cycles is 2 or more, and holds lookups to a bank that needs idle cycles. Replayed stores never use the buffer (Section 4).
     - planned: ``tb/rtm_tb.sv, run test=store_burst``
   * - 4
     - The line fill overwrites a store replayed into the way, or clears its dirty bit.
     - high
     - Replayed stores merge into the line buffer, and the fill starts after the last replay and sets the dirty bit if any replayed store wrote (Sections 5.7 and 5.8).
     - planned: ``tb/rtm_tb.sv, run test=replay_store`` (stores parked behind a miss, then eviction of the line and reload)
   * - 5
     - ``trp_empty`` is still high from before the edge that accepts a held record, so the core releases the held commit before the record is checked.
     - high
     - ``trp_empty`` is low from the accepting edge E0, because its next state includes the transfer being accepted, and the core tests it only from E1 (interface specification, Sections 5.3 and 11).
     - planned: ``tb/rtm_tb.sv, run test=empty`` (a held record offered while the block is empty, checked by a bench assertion)
   * - 6
     - A monitor reset too short for the APB side to see ends while an APB request is high. The monitor waits for the request to fall, and the APB side waits for the acknowledge, forever.
     - medium
     - After a monitor reset, a request that is already high is answered with an error acknowledge and no register change (Section 7, interface specification Section 9).
     - planned: ``tb/rtm_tb.sv, run test=reset_apb`` (monitor reset of two ``clk_mon`` cycles during a write)
