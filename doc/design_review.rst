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
     - ``tb/rtm_tb.sv, run test=reset_mon`` (reset while a record is held, a miss is parked and a trap waits, an APB access and a pair in the first cycle after release, resets in mid-traffic, a reset at each of the first 12 cycles after a load to a new line is accepted, each followed by a write and a taint check of every register, which must all trap), and the testbench's port checks during every monitor reset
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


4. Review of the parked-record pool
===================================

An independent review of the changed specification, which read only the
documents, reported ten findings on the pool of parked records. Each finding
was checked against the RTL. Nine are defects of the text alone, and the RTL
does what the corrected text states. P3 is also a minor RTL defect, which costs
throughput but no record. The RTL is frozen for the layout run, so every
change is to the text, which now states the RTL behaviour. The outcome is listed in the
following table. The tests are in the pool section of the bench and run under
``test=review``, and each of them fails on a scratch copy of the RTL with the
rule that it covers broken.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - Finding
     - Case
     - Defect of
     - Change
     - Test or run
   * - P1
     - A join that parks in the cycle that ends at its entry's wake edge is taken by the pool at the next edge, the earliest pick edge. A pick that read only the count register would leave it out, so it would never replay and its slot would leak.
     - text
     - The pick counts the parks registered at the last edge, which the pool takes at the pick edge, as the RTL does (Sections 5.6 and 5.7).
     - ``tb/rtm_tb.sv, run test=review`` (``pool_wake_edge``: the join's execute edge from 3 before to 2 after the wake edge, with one park, both lanes, and a sixteenth record behind fifteen in that cycle, then the entry allocated again with three records, checked by copy traps, ``RECORDS`` and ``SQUASHES``)
   * - P2
     - A held record whose slot was read for replay is in no slot for four edges before it executes, and a record in a lower slot may be younger. A report formed from valid slots would let ``trp_ack`` count the held record, or ``trp_empty`` rise, before its check.
     - text
     - The report names the first record of the oldest entry that waits, is woken or is replaying, up to the take of its last pair, and ``trp_empty`` waits for it (Section 5.7, interface specification Section 5.3).
     - ``tb/rtm_tb.sv, run test=review`` (``pool_held_replay``: a failing held miss with L2 delays of 1 to 30 cycles, and a held record behind a late failing miss and a younger miss parked after an older entry replayed, trap edge against acknowledge edge at the ports)
   * - P3
     - The mask of a refused park holds an entry whose last pair has been read but not taken. Its take releases the hold with no slot freed, and the record is refused a second time.
     - RTL (throughput only) and text
     - The RTL is kept. The text no longer claims that the first release frees slots. It states the mask from the busy bits, the release at the take of the last pair, and at most one further squash and hold per refusal (Section 5.3).
     - ``tb/rtm_tb.sv, run test=review`` (``pool_refused_release``: one record in A and fifteen in B, then a sixteenth join and a register park in one pair at steps -3 to 9 from A's pick, expecting 2 squashes up to step 4 and 1 from step 5)
   * - P4
     - The text did not say whether a full pool applies to a record that cannot park for another cause, nor the kind of the two causes that read the record again at once.
     - text
     - A full pool is a cause for every record that would park. The hold is of the retirement kind when a miss to a woken entry, a full queue or reserved ways applies, and of the replay kind otherwise. The two causes that read the record again at once add no mask entry and do not change the kind (Section 5.3).
     - not tested. The rule is stated as the RTL does it, and no directed case was written within this change.
   * - P5
     - The hold row of Section 3 released a full-pool hold only at retirement, and a mixed hold at a replay, against Section 5.3. Whether a replay before the hold counts was not stated.
     - text
     - Section 3 uses the kinds of Section 5.3 and states that having taken the last pair is a level that holds until retirement.
     - not tested separately. ``pool_refused_release`` shows the release of a full-pool hold at a take, not at a retirement.
   * - P6
     - At an edge at which a replay read frees a slot and the pool takes a park, the text did not say which slots are free, nor that the read copies the records.
     - text
     - The record fills the lowest slot whose valid bit is clear before the edge, so a slot read at that edge is filled at the next one at the earliest. The edge that reads a pair copies its records (Sections 5.2 and 5.7).
     - ``tb/rtm_tb.sv, run test=review`` (``pool_slot_reuse``: four records of A, two of them stores, replay while joins to B park one a cycle, with both of A's pair reads on take edges of B's joins in six of twelve cases)
   * - P7
     - The take that ends the replay, and the fill start after it, were not defined, so a store in the last pair could miss the fill.
     - text
     - The take is the edge that ends the pair's execute cycle. The entry enters its fill at that edge. The fill does not start while the merge register holds a store of the entry, and it reads the line buffer, which holds still (Sections 5.7 and 5.8).
     - ``tb/rtm_tb.sv, run test=review`` (``pool_last_store``: lists of 1 to 16 records ending with a store of a tainted tag into the missed line, then a load and check of the byte)
   * - P8
     - One word, slot, named the pool slots, the replay slots and the lanes of a pair.
     - text
     - Sections 3, 5.2, 5.3 and 5.7 say pool slot and replay slot.
     - not tested, editorial
   * - P9
     - Sections 1, 3, 6 and 7 and the interface specification still spoke of lists where the pool is meant, and Section 7 did not name the pool's reset state.
     - text
     - The module table, Section 3, the Section 6 plan terms, the Section 7 reset list and the ``trp_empty`` text are updated. The items on the protocol models are not changed here, since Section 5.12 is being revised separately.
     - not tested, editorial
   * - P10
     - Widths were given for 16 slots and 4 entries only, the cell table predates the pool, and Section 6 gave about 210 misses in one place and 215 in others.
     - text
     - Section 5.2 gives the widths in terms of ``ParkSlots`` and ``MQ_ENTRIES``, with ``ParkSlots`` at 16 for every entry count. Section 5.11 says that its counts predate the pool, and Section 6 names the stream of each figure (215 misses on the earlier stream, exactly 2% of the lookups for the figure of record).
     - not tested, editorial

The review's findings R1 to R10 are P1 to P10 here, since R1 to R10 already
name the findings of the plan review. Findings P4 and P5 change the text only
and have no directed test. Their rules are those of the RTL, but a test of the
lane-1 allocation and the reserved-ways case with a full pool is still open.
Finding P3 stays open for the next RTL change. Forming the mask from the
entries that own a pool slot or a park in flight would save the second squash.
