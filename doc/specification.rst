=========================
Lyddite-RTM specification
=========================

Lyddite-RTM is a two-lane, instruction-grained tag monitor in ASAP7. One block
sits beside each of the chip's eight application cores and checks every
committed instruction of its core against tag policies set by software for
taint, pointer color and initialization. The core sends up to two 128-bit
commit records per monitor cycle. The block filters them by instruction class,
queues them in a 64-entry trace FIFO, looks up an 8-bit memory tag for each
memory record in a 16 KB metadata cache, propagates register tags through a
shadow tag register file, and raises a trap with cause and PC when a check
fails.

The co-processing model, the forward policies and the acknowledge, empty and
trap signals follow "Flexible and Efficient Instruction-Grained Run-Time
Monitoring Using On-Chip Reconfigurable Fabric" (Deng, Lo, Malysa, Schneider,
Suh), Sections III.C and III.D. The taint, color and initialization policies
are those of its DIFT, BC and UMC extensions in Section IV, with 8-bit tags.
What is seen at the ports and registers is specified in the Lyddite-RTM
interface specification, and the chip-level rules in the Lyddite-RTM
integration notes.


1. Overview
===========

The block runs on three mutually asynchronous clocks. The monitor logic runs on
``clk_mon``, the two pass-through stages of a 288-bit segment of the cluster's
coherent ring run on ``clk_fab``, and the APB configuration port runs on
``clk_apb``. The key figures are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Monitor clock
     - 820 MHz (base revision), 850 MHz (ECO revision)
   * - Fabric and APB clocks
     - 1.0 GHz and 200 MHz
   * - Library and sign-off corner
     - ASAP7, SS, 0.63 V, 100 C, 5% OCV (hold also at FF)
   * - Peak throughput
     - 2 records a cycle, on pairs without a store, tag write, miss or bank conflict
   * - Sustained throughput
     - at least 1.6 records a cycle on the workload of Section 6
   * - Record accepted to trap
     - 9 monitor cycles on a hit without bank conflict
   * - Trace FIFO
     - 64 record pairs in four ``fakeregfile_64x64`` macros
   * - Shadow tag register file
     - 64 registers of 8 bits in flops, 4 reads and 2 writes a cycle
   * - Metadata cache
     - 16 KB, 2 ways, 4 banks of 64 sets, 32-byte lines
   * - Miss and write-back queue
     - ``MQ_ENTRIES`` line entries, 4 (range 4 to 12, Section 5.11)
   * - Size
     - 20 SRAM macros, target about 48,000 cells as placed (Section 5.11)

The block is implemented flat, as one level. At this size a flat run fits the
machine, the ECO rounds work on one routed database, and the crossbar and the
ring stages span the whole die. It is built from the modules in the following
table, one module per file.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``rtm``
     - top level, instances and wiring, reset synchronizers, port gating
   * - ``rtm_ingress``
     - two-pair skid buffer, admission filter, drop count
   * - ``rtm_fifo``
     - trace FIFO macros, write, read, left and acknowledge pointers, rewind, ``trp_ack``, ``trp_empty``
   * - ``rtm_decode``
     - decode stages D1 and D2, tag address, bank, pair split, holds, replay bubbles
   * - ``rtm_xbar``
     - lane-to-bank crossbar, bank-stage and return-stage registers, path back to the banks
   * - ``rtm_bank``
     - one cache bank: two data and two tag macros, valid and LRU flops, store buffer, fill, readout, drain
   * - ``rtm_exec``
     - execute stage: store history, scoreboard, propagate, check, park and squash decisions
   * - ``rtm_shadow_rf``
     - 64 x 8 shadow tag registers, one clock gate per register
   * - ``rtm_mq``
     - miss and write-back queue, pool of parked records, line buffers, L2 request order, replay
   * - ``rtm_trap``
     - trap register and lost-failure count
   * - ``rtm_cfg``
     - configuration registers, policy table, counters, monitor side of the APB crossing
   * - ``rtm_apb``
     - APB3 completer on ``clk_apb``
   * - ``rtm_ring``
     - two 288-bit ring stages on ``clk_fab``
   * - ``rtm_sync``, ``rtm_rst_sync``, ``rtm_icg``
     - synchronizer, reset synchronizer and clock gate wrappers
   * - ``rtm_sram_fifo``, ``rtm_sram_data``, ``rtm_sram_tag``
     - SRAM macro wrappers

The RTL is frozen at commit 345d48a, the last change that the first full
layout pass called for. A later RTL change needs a reason from a report, a
review or a failing test, stated in its commit message.


2. Records and policies
=======================

A commit record follows Table II of the reference paper, cut to 128 bits. It
carries the PC, the memory address, a 6-bit instruction class, the rs1, rs2 and
rd shadow register numbers with their use flags, a tag operation and an 8-bit
tag immediate. Bits 127 to 103 are reserved at the port. Slot 0 of a pair is
older than slot 1. The bit layout and the tag semantics are given in the
interface specification, Sections 2 and 3.

The policy table has one 11-bit entry for each of the 64 classes, held in flops
and written over APB. An entry holds the forward policy, the propagate
operation, the memory operation and the check mask. The forward policies are
the choices of the reference paper, Section III.C: 0 ignores the record, 1
forwards it only if the FIFO has room, 2 forwards it and stalls commit while
the FIFO is full, and 3 also holds commit until the record is acknowledged.

Admission reads the whole policy entry of each slot and writes it into
record bits 113 to 103 in the FIFO. Reading the propagate, memory and check
fields at decode would put a 64-to-1 select of 11 bits by class on the decode
path, which already carries the FIFO macro access, the shift and the 40-bit
add (Lyddite-RTM design review, finding R10). Admission looks up the forward
field anyway, so the other fields come from the same select at no cost in
timing. A record
that is read again from the FIFO after a squash also keeps the policy with
which it was admitted. The tag base and shift are sampled at decode.

The ingress stage is a skid buffer of two pairs behind a registered
``trc_ready``, so a pair offered while ``trc_ready`` is high is never lost. A
pair that holds a policy-2 or policy-3 record waits in the skid buffer as a
whole until the FIFO has room. Policy-1 records that find the FIFO full are
dropped and counted. Each admitted pair takes one FIFO entry, and a pair
without a forwarded record takes none.

FIFO entries are freed by the acknowledge pointer, which passes an entry only
once every record in it has completed. The FIFO therefore also holds every
record that a squash may have to read again. Held records are acknowledged in
program order once they and every older record have completed.


3. Pipeline and latency
=======================

All monitor logic runs on ``clk_mon``. Cycle *n* lies between edges E(n-1) and
E(n), and E0 is the edge that accepts a record pair. The stages are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 22 52 18

   * - Cycle
     - Stage
     - Work
     - Module
   * - 0
     - skid capture
     - pair captured in the skid buffer at E0
     - ``rtm_ingress``
   * - 1
     - admit
     - policy lookup for both slots, drop or enqueue, FIFO macro write at E1
     - ``rtm_ingress``, ``rtm_fifo``
   * - 2
     - FIFO read
     - read address to the FIFO macros, captured at E2
     - ``rtm_fifo``
   * - 3
     - D1
     - FIFO macro access, slot masks, decode register at E3
     - ``rtm_fifo``, ``rtm_decode``
   * - 4
     - D2
     - shift and 40-bit tag address add, bank number, pair split, holds, replay bubbles
     - ``rtm_decode``
   * - 5
     - crossbar
     - lanes to banks, macro pins driven, bank-stage registers at E5
     - ``rtm_xbar``
   * - 6
     - bank
     - macro access, tag compare, way select, store-buffer overlay, bank output register
     - ``rtm_bank``
   * - 7
     - return
     - bank to lane across the ring channel, replay pair select, register and scoreboard reads, forwarding and miss queue matches, return register
     - ``rtm_xbar``, ``rtm_exec``
   * - 8
     - execute
     - store-history select, propagate, check, park and squash decisions, allocation, register write register
     - ``rtm_exec``
   * - 9
     - trap
     - oldest failing record to the trap register at E9
     - ``rtm_trap``

A record pair accepted at E0 that hits without a bank conflict raises
``trp_trap`` after E9, so the accept-to-trap latency is 9 cycles, which is the
limit of the requirements. With a single decode stage the latency would be 8
cycles, and the ninth cycle of the limit is spent on a second decode stage. D1
holds only the FIFO macro access (218 ps, 240 ps with the 10% derate of a
typical-only view), and D2 holds the shift, the 40-bit add and the hold logic.
Together they take about 1.0 to 1.3 ns (design review, finding R10), more than
one cycle. No stage can be added without breaking the latency limit, and the
testbench measures the latency on every workload run.

Lane 0 carries slot 0 and lane 1 carries slot 1, and in any one cycle lane 0 is
older. A pair whose two records look up the same bank is split by D2. Slot 0
goes alone in lane 0, and slot 1 follows alone in lane 1 in the next cycle.
Each bank therefore sees at most one lookup a cycle.

Nothing stalls between decode and execute. A record that leaves D2 reaches
execute exactly four edges later unless a squash kills it. Only D2 and the
stages before it stall, so the bank cycle of every lookup lies exactly two
cycles before its execute cycle. The forwarding of Section 4 depends on this.

D2 applies the holds in the following table. The replay bubble overrides every
other hold.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Hold
     - Condition
     - Reason
   * - replay bubble
     - ``replay_bubble`` from the miss queue is high
     - frees an execute cycle for a replay pair
   * - re-read
     - from the squash until an entry of ``squash_hold_mask`` is free or has retired since the squash or, for a hold of the replay kind, has taken its last replay pair (Section 5.3)
     - the resource that caused the squash is free when the record returns
   * - store-buffer room
     - a store to bank *b* while ``sb_count[b]`` plus the stores issued to *b* in the last 7 cycles is 2 or more
     - the two-entry store buffer never overflows (Section 4)
   * - bank idle
     - a record to bank *b* while ``bank_need_idle[b]`` is high
     - fills, readouts and drains get an idle bank cycle
   * - bank conflict
     - both lanes look up one bank
     - split into two cycles

The replay bubble, the squash cycle and the re-read hold stop both slots. The
other holds apply to one slot. Slot 1 never passes slot 0, so a held slot 0
also holds slot 1, and when only slot 1 is held, slot 0 issues alone as in a
bank-conflict split. The set of retired entries that releases the re-read hold
is cleared at the edge that ends the cycle in which ``squash_q`` is high, and
it collects every ``mq_retire`` pulse from then on. Having taken the last
replay pair is a level, not an event. It holds from the edge at which execute
takes the entry's last pair until the entry retires, so a replay that ended
before the squash releases the hold at once.

The miss queue asks for an execute cycle by raising ``replay_bubble`` for one
cycle per wanted replay slot, which is an execute cycle that carries a replay
pair. D2 then sends no valid lane and sets a token,
which travels with the crossbar and bank-stage registers and is never killed
by a squash, so every bubble gives exactly one replay slot. In the cycle in
which the bank-stage register holds the token, the return register loads the
miss queue's replay pair and its words in place of the bank outputs, and
execute takes the pair in the next cycle instead of pipeline records. Replays
thus need no stall between decode and execute, and the bank pipeline keeps its
fixed timing.

The return stage also prepares the execute cycle. For the records in the
bank-stage register, or for the replay pair, it reads the source tags from the
shadow register file and the pending bits and entries from the scoreboard,
compares each record's tag word address with the stores that will be older
than it at execute, and compares its line and set with the miss queue entries.
The results are registered with the return register. Execute registers its
register writes, scoreboard updates, allocation, parks and replayed stores at
E8, and the register file, scoreboard, miss queue entries, pool of parked
records and line buffers take them at E9. A read in the return stage therefore sees the writes
of the execute cycle before it through a bypass, which compares registered
register numbers, and execute adds an entry allocated at the previous edge
through a registered line and set compare.

Execute decides a squash in cycle *x* and registers it at E(x). The squashed
record and every younger record of cycle *x* do not commit. In cycle *x+1*
execute ignores its pipeline records, though it still takes a replay pair
whose token arrives in that cycle. Decode, the crossbar stage and the FIFO
kill every valid record at E(x+1), tokens excepted. The FIFO read pointer rewinds to
the squashed record at the same edge, and when the squashed record is in slot
1, slot 0 of that entry is masked invalid when it is read again. Without a
hold, the squashed record returns to execute in cycle *x+8*, so a squash costs
7 execute cycles.


4. Memory-tag forwarding and the store buffer
=============================================

A memory tag byte is written by read-modify-write of its 64-bit tag word, which
gives the byte writes that the reference paper, Section III.D, asks of a
metadata cache. A store's new byte is known only at execute, two cycles after
its bank read, and the macros are written later still. Execute therefore takes
the memory word of each record from the youngest older store among these
sources:

1. slot 0 of its own cycle, for lane 1,
2. the store history, which holds every store of the last 4 execute cycles of
   both lanes that went to a store buffer, with its tag word address and its
   full merged word,
3. otherwise the word that the bank returned, on which the bank has already
   laid its buffered stores.

A load takes its byte from that word. A store merges its byte into it and sends
the whole word on. A record whose lookup missed uses no word.

Four cycles of history cover every store that the bank could not see. A store
that executes in cycle *s* is in the execute output register at E(s), in the
path-back register at E(s+1) and in the store buffer at E(s+2), so the bank
overlays it from cycle *s+3* on. A lookup that executes in cycle *t* read the
bank in cycle *t-2*, because nothing stalls between the two. It therefore sees
the store at the bank when *t-2* is at least *s+3*, and it finds the store in
the history when *s* lies between *t-4* and *t-1*. A store that drains from
the buffer into the macros is seen either in the buffer or in the macro at the
lookup's bank cycle, because drains use only cycles without a lookup.

Each bank has a store buffer of two entries, each holding set, way, word, tag
and data. A store that arrives for a word already buffered (same set, word and
way) is merged into that entry, also when the entry drains at the same edge.
The entry then stays valid with the new word and drains again later. Any other
store takes a free entry. The buffer drains in idle cycles, the older entry
first, writing the data word and the tag word (dirty bit set) of its way. Its
contents are laid over the macro word of a lookup with the same set, word and
hit way during the bank cycle. Its occupancy after the previous edge is
reported to decode as ``sb_count[b]``.

Decode keeps the buffer from overflowing. A store issued at D2 reaches the
buffer six edges later, and the registered occupancy shows it one edge after
that, so decode counts the stores that it issued to each bank in the last 7
cycles. It holds a store to bank *b* while ``sb_count[b]`` plus that count is
2 or more. Stores that miss or are squashed stay in the count until they age
out, which errs on the safe side.

Fills, readouts and drains use idle bank cycles. A cycle is idle for a bank
when the crossbar stage drives no lookup to its macro pins, that is, when the
decode register held no memory record for the bank. A background operation
reads or writes the macros at the edge that ends the idle cycle, and a fill
sets the valid and LRU bits at the edge of its last write, so a lookup sees a
line either before its fill or after it and never half of it. Operations are
served one at a time, with this priority: a drain when the buffer is full, then
a readout, then a fill, then a drain. A readout that waits only because a
buffer entry matches its set and way takes no cycle, so that entry drains in
the next idle cycle that no ready fill of the bank takes, and the readout
follows. When several entries of one bank are ready, the readout and the fill
of the lowest entry index go first.

A bank raises ``bank_need_idle[b]`` after 4 consecutive cycles with a lookup
while background work waits, and decode holds every record for that bank
while it is high. Waiting work is a full buffer, a ready fill, or a readout
past its start delay, including a readout held only by a matching buffer
entry. The count returns to zero in any cycle without a lookup or without
waiting work. The held readout must count: otherwise its buffer entry drains
only at the lowest priority, which a steady stream of lookups to the bank
never reaches, and the readout, the write-back and read of its miss, and every
later L2 request would wait until decode ran dry. Stores replayed by the miss
queue never use the store buffer (Section 5.7).


5. Metadata cache and miss queue
================================

5.1 Organization
----------------

Each of the four banks holds two ways of 64 sets with 32-byte lines of four
64-bit words. The tag byte address is divided into fields as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Bits
     - Use
   * - byte
     - [2:0]
     - byte in the 64-bit tag word
   * - word
     - [4:3]
     - word in the line
   * - bank
     - [6:5]
     - bank
   * - set
     - [12:7]
     - set in the bank
   * - tag
     - [39:13]
     - tag compare, 27 bits
   * - line
     - [39:5]
     - L2 line address

The macros are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 18 10 10 36

   * - Macro
     - Size (um)
     - Per bank
     - Total
     - Use
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - 8
     - data, one per way, address {set, word}
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 2
     - 8
     - tag, one per way, {dirty, tag[26:0]}
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - ``-``
     - 4
     - trace FIFO, 64 entries of 256 bits, both clocks on ``clk_mon``

Valid bits (2 x 64) and LRU bits (64) are flops in each bank, so a monitor
reset empties the cache in one cycle. A lookup drives the macro pins in cycle
5 from the decode register through the crossbar. The valid and LRU bits are
read in the bank cycle, together with the tag compare, and the bank output
register takes hit, way and the overlaid word at E6. A hit makes its way the
most recently used at E6.

5.2 Parking
-----------

Misses are found at the bank, two stages after decode, so register hazards are
resolved at execute and never by a stall at decode. The scoreboard holds a
pending bit for each shadow register and the entry that will write it. Execute
reads it for rs1, rs2 and rd of both lanes.

A record parks in entry *e*'s list when one of these holds:

* it misses, and either joins the entry *e* of its line, which is not yet
  woken, or allocates *e* as a new entry,
* it hits and reads or writes a register pending under *e*, and *e* is the
  youngest of the entries under which its registers are pending.

The record's rd and its pending source registers then become pending under
*e*, so younger readers and writers of these registers queue behind it. When
its registers are pending under other entries too, *e* replays only after
those entries have replayed. A miss parks only in its line's entry, so a
joining miss whose registers are pending under an entry younger than its
line's entry is squashed (Section 5.3).

A lane-1 record that reads or writes the rd of a lane-0 record that parks in
the same cycle does not park behind it. It is squashed and read again at once,
without a hold, which keeps lane 0's entry choice out of lane 1's decision.
When it returns, the register is pending in the scoreboard and it parks
normally. The same applies when both records park in different entries and
lane 1 reads or writes a pending source register of lane 0, whose entry
changes at that edge.

A record that hit but parks for a register captures its memory byte. A parked
record keeps its non-pending source tags, PC, policy fields, rd, tag operation
and immediate, byte index, sequence number and held bit. Stores and tag writes
never park for a register reason. Records that do not park go on, so
independent records run under up to ``MQ_ENTRIES`` misses.

The lists of all entries share one pool of ``ParkSlots`` pool slots, 16 in
this design for every value of ``MQ_ENTRIES``. A pool slot holds one parked
record, the index of the entry in which it parked, its position in that
entry's list and a valid bit. Each entry also keeps a count of the records
parked in it, which runs from 0 to ``ParkSlots``. Execute registers a park at
its execute edge, and the pool takes it at the next edge. The record fills the
lowest pool slot whose valid bit is clear before that edge. When both lanes
park, lane 0 takes the lowest such slot and lane 1 the next. A slot whose
record is read for replay at the same edge is still valid before it, so it is
not filled before the following edge. The record's position is its entry's
count before the edge, plus one for lane 1 when lane 0 parks in the same entry
at the same edge, and the count grows by the records that the entry takes. The
positions of an entry's records thus run from 0 in program order. An entry may
hold any number of pool slots up to the whole pool, and a park is refused only
when the pool has no free slot for it (Section 5.3). A pool slot frees at the
edge at which its record is read for replay (Section 5.7), and the entry's
count returns to zero when the entry retires.

The widths follow ``ParkSlots``. A count has log2(``ParkSlots`` + 1) bits,
rounded up, and a position log2(``ParkSlots``) bits. A slot's tag holds the
entry index of log2(``MQ_ENTRIES``) bits, rounded up, the position and the
valid bit. That is 7 bits at 4 entries and 16 slots, and 9 bits at 12 entries.

5.3 Squash and re-read
----------------------

A record that cannot park is squashed with every younger record in flight and
read again from the FIFO. The causes are listed in the following table, with
the entries of ``squash_hold_mask`` that release the re-read hold and the event
that releases it. When several causes apply to the squashed record, the mask
is the union of their entries. The hold is of the retirement kind when one of
the first three causes of the table applies, and of the replay kind otherwise.
A hold of the replay kind is released when an entry of the mask has taken its
last replay pair, and a hold of either kind when an entry of the mask is free
or has retired since the squash. The two causes that read the record again at
once add no entry to the mask and do not change the kind. When only they
apply, the mask is empty and decode does not hold. When lane 0 is squashed,
the mask and the kind are those of lane 0.

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - Cause
     - Hold mask
     - Released at
   * - a miss whose line's entry is already woken
     - that entry
     - retirement
   * - a miss that needs a new entry while every entry is busy
     - every entry
     - retirement
   * - a miss that needs a new entry while both ways of its set are reserved
     - the entries of that set
     - retirement
   * - a register pending under a woken entry
     - that entry
     - replay done
   * - a joining miss with a register pending under an entry younger than its line's entry
     - the entries of its pending registers
     - replay done
   * - a store or tag write that hits while a register that it uses is pending
     - the entries of its pending registers
     - replay done
   * - a miss or a register park that finds no free pool slot
     - every busy entry that has not taken its last replay pair
     - replay done
   * - lane 1 needs a new entry in the cycle in which lane 0 allocates
     - none
     - read again at once
   * - lane 1 depends on a parking lane 0 (Section 5.2)
     - none
     - read again at once

A store or tag write whose register is pending would change memory behind
younger hits, so it is squashed rather than parked. Decode holds the re-read
record until the resource is free.

The free pool slots that a park may use are the slots whose valid bit is
clear in the execute cycle, less the parks registered at the last edge, which
the pool takes at the next one. Lane 0 is refused when none is left. Lane 1 is
refused when none is left, or when one is left and lane 0 parks in the same
cycle. Slots that free at the edge ending the cycle are not counted. A full
pool is a cause for every record that would park, a miss or a register park,
also when another cause applies to it. A miss that needs a new entry allocates
none when its park is refused.

The mask of a full pool is taken from the busy bits, and it includes an entry
allocated at the last edge. An entry whose last pair has been read, but not yet
taken by execute, holds no pool slot and is still in the mask. When its take
releases the hold, no slot has been freed, and the re-read record is refused
again with a mask that no longer holds that entry. Nothing parks while the
record is held, so the second hold is released by an entry that frees slots.
A refused park thus costs at most one further squash and hold. An entry that
lane 0 allocates in the same cycle is not in lane 1's mask, which only delays
the release.

5.4 Victim reservation
----------------------

Allocation happens at execute, at the allocating edge E8 of the missing
record. The victim is an unreserved invalid way of the set. Failing that, it is
the least recently used way when neither way is reserved, and otherwise the
unreserved way. A way is reserved from its allocation until its entry retires,
and the allocation of the previous edge counts as a reservation.

The victim's valid bit is cleared at the edge after the allocating edge.
Lookups whose bank cycle ends at or before that edge still hit the victim.
These are lane 1 of the allocating pair and the records that execute 1 to 3
cycles after it. No later lookup hits the victim, and no later miss picks it.

A readout is requested if the victim was valid. The miss queue requests it at
the 8th edge after the allocating edge. The bank starts it in an idle cycle, no
earlier than the 4th edge after the bank's latest invalidation, and only while
no buffer entry matches the set and way. The last store that can hit the
victim executes 3 cycles after the allocation and reaches the store buffer at
the 5th edge after it. Every store that hit the victim is therefore in the
macro, or in the buffer where it blocks the readout, before the readout reads,
and it is carried into the write-back. The readout reads the tag word (with
the dirty bit) and word 0, then words 1 to 3 only if the line is dirty. A clean
victim is not written back.

5.5 Write-back ordering
-----------------------

L2 requests leave in allocation order through one request FIFO of entry
numbers. An entry sends its write-back first, if its victim is dirty and once
its readout is done, and then its line read. A later miss to an evicted line
therefore reaches the L2 after that line's write-back. The L2 must serve the
requests to one line in acceptance order (interface specification, Section
11).

Every L2 request output is driven from a register: valid, write, address and
number load when the request is loaded, and the write-back data is copied from
the entry's line buffer into a 256-bit port register at the same edge. The
outputs have half of the period outside the block, so no select on the request
number stands between a register and the port. The data port holds the last
write-back's data during a line read.

5.6 Refill
----------

The L2 answers a read with one 256-bit beat tagged with the entry number, and
responses may return in any order across entries. The response is registered
at the edge that accepts it. At the next edge, the wake edge, the beat is
written into the entry's line buffer and the entry is woken. A record whose
execute cycle ends at the wake edge still finds the entry waiting and parks.
Its park is registered at the wake edge and taken by the pool at the next
edge, which is the earliest pick edge, and it is replayed with the others
(Section 5.7). A miss whose execute cycle ends after the wake edge finds the
entry woken and is squashed (Section 5.3).

5.7 Replay
----------

Woken entries replay one at a time. Of the woken entries that wait for no
other entry (Section 5.2), the lowest entry index goes first. An entry replays
its list in program order, two records per replay slot. A list of *n* records
takes *n*/2 replay slots, rounded up, and replay slot *k* carries the records
at positions 2\ *k* and 2\ *k*\ +1, the second only when *n* is larger than
2\ *k*\ +1. The number of replay slots is fixed when the entry is picked, one
edge after it was woken at the earliest. At the pick, *n* is the entry's count
plus the parks to the entry that were registered at the last edge, which the
pool takes at the pick edge itself. A park registered at the wake edge is thus
counted by a pick at the next edge. No park is registered after the wake edge,
since no record parks in a woken entry.

The miss queue raises ``replay_bubble`` once per replay slot, first in the
cycle after the pick and then every second cycle, so consecutive bubbles of an
entry are two cycles apart. The return stage of each pair then finds the
stores of the pair before it in the merge register of the line buffer. The
first pair is read from the pool one edge after the pick, when a park taken at
the pick edge is in its pool slot, and each later pair at the edge at which
execute takes the pair before it. A pair is found by the entry index and the
positions held in the pool slots. The edge that reads a pair copies its
records into the replay pair register and frees their pool slots. Execute
takes a pair at the edge that ends its execute cycle. That is four edges after
the read for the first pair, and two edges after it for each later pair. The
pair that carries ``rp_last`` is the last, and its take
ends the replay and moves the entry to its fill.

A record read for replay is no longer in a pool slot, yet it has not
completed. The acknowledge pointer therefore stops at the FIFO entry of the
first record of the oldest entry, by allocation, that waits, is woken or is
replaying. When no entry is in these states, it stops at a miss that
allocates in that cycle. The miss queue registers this sequence number, so the
report is one edge late. An entry stays in it from its
allocating edge to the edge at which execute takes its last pair. The first
record of the oldest such entry is never younger than a record still parked or
in replay, so the report errs only on the old side. ``trp_empty`` stays low
while the acknowledge pointer is held.

A replayed record that missed takes its word from the line buffer, with the
stores of every earlier pair applied, and lane 1 takes lane 0's merged word
when both use one tag word. A record that hit and parked for a register
replays with the byte that it captured. Replayed stores and tag writes merge
their byte into the line buffer and never use a store buffer. The last replay
clears the scoreboard bits that are still under the entry.

5.8 Fill
--------

The fill starts after the last replay. The entry enters its fill at the edge
at which execute takes its last pair. Stores and tag writes of that pair are
registered in the merge register at the same edge and written into the line
buffer at the next one. The fill does not start while the merge register holds
a store of the entry, so its first macro write comes after the line buffer
holds every replayed store. The fill reads its words from the line buffer,
which does not change during the fill. It writes words 0 to 3 and the tag word
of the reserved way in idle bank cycles, with the dirty bit set if any replayed
store or tag write changed the line, and then sets the way valid and most
recently used. A fill that ran alongside the replays could overwrite a replayed
store, so it waits for them.

5.9 Entry retirement
--------------------

The entry retires at the 4th edge after the edge at which its fill sets the way
valid, and execute sees it busy until then. A lookup that read the bank in the
cycle of that edge or earlier reaches execute within two cycles and still
finds the entry woken, so it is squashed and read again after the retirement,
when it hits. No such lookup allocates a second entry or fetches the line a
second time.

5.10 One allocation per cycle
-----------------------------

Execute allocates at most one entry a cycle. The victim query is a single port
into the valid and LRU flops, and one allocation a cycle keeps the victim
choice and the request order simple. A second miss in the same cycle that needs
an entry of its own is squashed and read again at once. On the workload of
Section 6 this happens in fewer than 0.01% of cycles.

5.11 Queue size
---------------

``MQ_ENTRIES`` is 4. The size is the one whose cell count comes nearest to the
target of about 48,000 cells as placed. The first synthesis of the block at
each allowed size gave the counts in the following table (Yosys, with buffering
and sizing in the ABC script, 20 SRAM macros in addition).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``MQ_ENTRIES``
     - Cells after synthesis
     - Against 48,000
   * - 4
     - 73,187
     - +52%
   * - 8
     - 100,941
     - +110%
   * - 12
     - 130,174
     - +171%

Each entry holds a 256-bit line buffer, the entries share a pool of 16 parked
records (Section 5.2), and the execute and replay selects grow with the entry
count, so every size lies above the target and 4 comes nearest. The counts in
the table were taken before the pool, with a private list of four records per
entry. The pool holds as many records as four such lists and adds a tag of 7
bits to each pool slot at 4 entries (Section 5.2). With
the buffering and sizing steps removed from the ABC script, synthesis at 4
entries gives 65,528 cells. Placement adds taps, scan flops and repair
buffers, and the placed count is given in the run records. The throughput figure is restated for 4 entries in
Section 6.

5.12 Protocol models
--------------------

Two Murphi models check the L2 message protocol and the lookup, store-buffer,
parking and replay pipeline. ``make model`` runs both outside CI, with rumur
and its C output built with ``-O2 -mcx16``, on 4 threads with a limit of 300 s
each. It fails on an error, on a cover point that is never reached and on the
time limit. The models are listed in the following table. Its state counts and
run times were measured on 4 threads, with a physical-design run sharing the
machine.

.. list-table::
   :header-rows: 1
   :widths: 16 36 24 12 12

   * - Model
     - Checks
     - Size
     - States
     - Run time
   * - ``models/l2_port.m``
     - ownership, data and order of line reads and write-backs, a message that the receiver's state does not expect, every entry retires and the port drains (liveness), stuck states
     - 2 entries sharing a pool of 3 parked records, one set of 2 ways, 3 lines, 1-bit lines, L2 queue of 2
     - 1,847,547
     - 31 s
   * - ``models/pipeline.m``
     - every record takes effect exactly once in program order with the tags of a sequential execution, forwarding, scoreboard, replay order, pool room with the parks in flight, one slot for each list position, slots freed at the replay read, ownership of reserved ways, no readout while a store to the victim is in flight, deadlock (stuttering), at most 3 squashes of one record
     - 4 records in 2 pairs, one bank with one set of 2 ways, 3 lines, 2 registers, 2 entries sharing a pool of 3 parked records, buffer of 2, history of 4, window of 7
     - 7,787,074
     - 45 s

The two targets took 53 s and 33 s, compilation included, on 4 threads and
with a physical-design run sharing the machine.

The message model has 7 cover points. They reach the squashes for a woken
entry, a full pool and a full queue, a new entry refused by a full pool, one
entry holding every slot of the pool, out-of-order responses, and a read queued
behind its line's write-back. The pipeline model has 37 cover points, which
reach the following:

* every squash cause that the model can reach,
* joins, parks of hits and moves for a register, lane-1 parks, a store that
  misses with a pending source, and a record parked under the younger of two
  entries, which is then replayed,
* two-record replays, a list replayed in two replay slots, a younger entry woken
  before the older one has replayed, a replay slot in a squash cycle and a join
  at the wake edge,
* forwarding from the store history and from the store buffer,
* a store that hits the victim before its valid bit clears, a store to the
  victim buffered ahead of the readout request, a readout that waits for an
  invalidation, and a write-back ahead of a read of the same line,
* the decode holds for a re-read record and for buffer room, slot 0 issuing
  while slot 1 is held, the pair split for a bank conflict, and a register hold
  released at the last replay,
* one entry holding all 3 slots of the pool, a park refused only for a park in
  flight, a lane-1 park refused for lane 0's park of the same cycle, a park
  refused while the other entry's records fill the pool, the hold of such a
  record released by the other entry's replay, and a slot freed by a replay
  read that a park takes while that replay goes on.

Each property of the first versions was seen to fail once on a mutated copy of
its model. On the current pipeline model, seven copies with one rule broken
each fail: retirement 1 edge after the fill, the scoreboard cleared at the
first replay or at the pick, a record parked under the oldest entry, a pick
that ignores the order bits, a register hold released at the wake, and a
readout requested at the 1st edge without the invalidation gap. Seven further
copies each break one rule of the pool of Section 5.2, and each fails. They are
listed in the following table, with the length of the counterexample in rule
firings, record draws included.

.. list-table::
   :header-rows: 1
   :widths: 40 46 14

   * - Broken rule
     - Failing property
     - Firings
   * - a slot is not freed when its record is read for replay
     - invariant "an entry holds a slot for each record not yet read for replay"
     - 15
   * - the room leaves out the parks in flight
     - invariant "the pool holds its records and the parks in flight"
     - 13
   * - lane 1's room leaves out lane 0's park of the same cycle
     - invariant "the pool holds its records and the parks in flight"
     - 13
   * - the hold of a refused park is also released at the wake of an entry of the mask
     - assertion "record squashed more often than it has causes"
     - 38
   * - the hold mask of a refused park is the record's own entry
     - assertion "record squashed more often than it has causes"
     - 37
   * - replay reads the pair by slot index in place of list position
     - assertion "replay pair misses a parked record"
     - 15
   * - lane 1 takes lane 0's position when both park in one entry
     - invariant "each list position of an entry is held by one slot, below its count"
     - 13

No counterexample against the rules of the design was found at these sizes.

The message model leaves out the following:

* all timing, because every step is atomic, and readout, replay and fill take
  one step each,
* bursts, because a line is one data value of 1 bit and a store always writes
  the other value,
* a pool of more than 3 records, which slot holds which record, and all but
  the latest store of a list,
* replay and fill as separate steps, because each is one step, and a squashed
  access changes nothing and may be retried at any time,
* ``l2_req_ready`` low for any reason other than a full L2 queue, and resets.

The pipeline model leaves out the following:

* more than four records, so the store buffer never fills, a window shorter
  than 7 would not be caught, the buffer overflow check is never near failing,
  the ``bank_need_idle`` hold is never reached and no list holds more than 3
  records,
* a second bank, so two memory records never share an execute cycle, and lane
  1's forwarding from slot 0 of pipeline records and the squash for a second
  allocation in one cycle are not reached, nor, with two entries, the squash
  for both ways reserved,
* byte and word offsets within a line, so merges of different bytes of one tag
  word and of different words of one line are not modelled, and tags are the
  numbers of their writers in place of the propagate, check and tag
  operations, tag writes take the store path, and loads read no source
  register,
* the trace input, skid buffer, admission, the FIFO pointers other than the
  read pointer, the acknowledge, ``trp_empty``, traps, counters and
  configuration, with the FIFO read and D1 merged into one stage, and a
  monitor reset in mid-stream.

The store window, the ``bank_need_idle`` hold and the store-buffer room are
left to the testbench's directed cases.

The L2 side of each model is an assumption, not part of the design. The
pipeline model's L2 accepts one request a cycle in allocation order with
``l2_req_ready`` always high, and answers each read once, one or more cycles
later, at most one response a cycle. Write-backs change L2 memory when they are
sent. The message model's L2 accepts requests into a queue of 2 and may serve
any request that is the oldest for its line. Its responses pass through a
channel of 2 slots and return in any order across entries, and a response is
offered only to an entry that waits for it. A write-back of a line that the L2
has not handed out since the last write-back of that line is an unexpected
message, and a clean victim sends no message. The interface specification,
Section 11, states the rules that the L2 must meet.

One hole in the rules was found while the pipeline model was written, by
inspection, because it needs a longer stream of records than the model holds.
A store that hit the victim way and waits in a buffer that is not full drains
only at the lowest priority, and under a steady stream of lookups to the bank
no idle cycle comes, so the readout, its miss and every later L2 request wait
until decode runs dry. The rule of Section 4 that counts such a readout as
waiting work closes it, and the testbench's directed case checks that the
write-back leaves soon after the bank asks for idle cycles.

The pipeline model runs at the design's timing (Sections 5.4 and 5.9). The
victim is invalidated at the edge after the allocating edge, the readout is
requested at the 8th edge and starts no earlier than the 4th edge after the
bank's latest invalidation, and the entry retires at the 4th edge after the
edge at which its fill sets the way valid. Each delay was lowered one edge at
a time, with the others at their design values, until the model failed. The
results are listed in the following table. The victim invalidation is not a
parameter of the model and was not varied.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Delay
     - Design value
     - Smallest passing
     - Failure at the next smaller value
   * - readout request, with the invalidation gap
     - 8th edge
     - 1st edge
     - none, the gap holds the readout back alone
   * - gap after the bank's latest invalidation, with the request at the 8th edge
     - 4 edges
     - 0 edges
     - none, the request holds the readout back alone
   * - readout request, without the invalidation gap
     - 8th edge
     - 5th edge
     - the readout starts while a store that hit the victim in the bank cycle of its invalidation is still in the path-back register, one edge before the store reaches the buffer (assertion "readout starts while a store to the victim way is in flight")
   * - retirement after the fill
     - 4th edge
     - 2nd edge
     - a lookup whose bank cycle ends at the fill edge misses, reaches execute after the entry has retired and allocates a new entry for a line that is now valid (invariant "a line being fetched is not valid in the cache")

Either delay of the readout holds it back on its own. The gap keeps the
readout from starting before the 5th edge, which is the smallest passing
request edge. With the request at the 1st edge, a gap of 3 edges fails in the
same way as a request at the 4th edge without the gap. The readout therefore
has three edges of margin, all of them in the request edge, and retirement has
two. With the request at the 5th edge and the gap in place, no readout ever
waits for an invalidation, so that cover point is not reached, although every
property holds. The directed cases sit on the edges of these windows: stores
to the victim way 1 to 4 cycles after the miss, and lookups of a line swept
across its fill.

The model fixes the rules that the plan left open, and the design states them
where they belong: the victim choice, the reservation and the readout start in
Section 5.4, the bank cycle, the idle cycle, the buffer merge and drain order,
the background priority and ``bank_need_idle`` in Section 4 and Section 5.1,
the wake edge in Section 5.6, the replay order and words in Section 5.7,
retirement in Section 5.9, the squash causes and hold masks in Section 5.3, and
the replay token, issue group and hold release in Section 3. The model follows
the design's rules, apart from the rules that only a second bank or more
entries reach, and with the following exceptions:

* A record without a memory access has no line in the model. In the design,
  its unused address field can match a woken entry's line and add that entry
  to the hold mask of a register cause. That only adds a way to release the
  hold, after which the record is at worst squashed once more.
* A readout and a fill each take one idle bank cycle, and the fill sets the
  way valid in its only cycle. No store can reach the victim way after the
  first read of the readout, and every lookup of the line finds the entry busy
  until the way is valid, so the further cycles only lengthen the wait.
* The registers of the L2 port are left out. Their delay lies within the
  model's free choice of the L2 response time, and the message model checks
  the port.
* The pool has 3 slots in place of 16. One entry can hold the whole pool, and
  a list of 3 already takes two replay slots, but a list of 4 records or more
  is not checked. A stream of 5 records with a pool of 4 slots reaches such a
  list, and it ran for 432 s over 75.9 million states without an error and
  without finishing, past the time limit.


6. Throughput
=============

Throughput is measured by the testbench's sustained workload. The core model
offers two records every cycle, all classes forwarded with policy 2. Of the
records, 25% are loads and 15% are stores. Exactly 2% of the lookups,
rounded, go to a new line at places drawn at random over the stream. The L2
model accepts one request a cycle and answers 20 cycles after accepting it.
The stream holds 31,200 records, of which 12,388 are lookups and 248 go to a
new line, 115 of them with a dirty victim, at seed 1 and a ``clk_mon`` period
of 1.2195 ns (run 2026-12-25-release-1.2b).

The records draw their register numbers at random from 1 to 47. Unions make up
30% of the records, and copies, immediates and checks 10% each, so 60% have no
lookup. Tag writes are 2% of the records, among the 15% that store. Loads and
stores read register 0 as rs1 unless they check it (13% and 5% of the records
read a drawn rs1), stores read rs2, unions rs1 and rs2, copies rs1 (and
register 0 as rs2), checks rs1, and tag writes and immediates no register. No
record of the stream writes register 0. Half of the loads, drawn at random,
have their register read once, as rs1 of the first record without a lookup at
or after a record drawn from the next four, in the order of the loads and one
such read a record; an immediate so chosen reads rs1 too. Lookups
use sets 0 to 15 of the four banks, but stores and tag writes that hit use only
sets 0, 4, 8 and 12, and a new line may fall in any of the 16 sets.

The estimate and the attempts below were measured on an earlier stream that
sent each lookup to a new line with a chance of 2%, which at seed 1 met 215
misses (1.72% of the lookups). Their figures compare with one another, and the
figure of record at the end of this section is measured at exactly 2%.

The plan estimate adds the cycles that each record costs beyond the peak of
two a cycle. It was made for private lists of four parked records per entry,
before the pool of Section 5.2. The terms are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Term
     - Derivation
     - Cycles per record
   * - peak issue
     - two records a cycle
     - 0.500
   * - bank conflict splits
     - 0.4 x 0.4 memory pairs x 1/4 same bank, one cycle each, per two records
     - 0.020
   * - store-buffer room holds
     - 0.075 stores a bank a cycle over about 8 counted cycles gives 2 or more others for 12% of stores, about 2.5 cycles each, 0.15 x 0.12 x 2.5
     - 0.045
   * - replay bubbles
     - 0.4 x 0.02 = 0.008 misses per record, at most 2 bubbles each
     - 0.016
   * - bank idle holds, full queue
     - banks are idle 80% of cycles, and about 0.5 of 4 entries are busy
     - below 0.001
   * - squashes
     - 0.008 misses per record x fraction *f* whose list fills x about 30 cycles of flush and hold
     - 0.24 *f*

The sum is 0.581 + 0.24 *f* cycles per record. Without list-full squashes
(*f* = 0) the estimate is 1.72 records a cycle. The requirement of 1.6
records a cycle (0.625 cycles per record) holds while *f* stays below 0.18,
that is, while fewer than about one miss in six fills its list of four. A
full list of a miss costs about as much as a stall on the miss, because the
re-read record waits until the entry retires. The estimate does not change
between 4 and 12 entries, because the queue is rarely full at this miss rate.
With the pool, a list may take up to 8 replay slots and so 8 bubbles, and a
refused park takes the place of a full list in the squash term. The measured
figures below replace these plan terms.

These are plan figures, made for 8 entries. Because the queue size moved to 4
(Section 5.11), the throughput figure is restated from the workload run at 4,
8 and 12 entries, as listed in the following table. The figure is the
testbench's ``records_per_kcycle``, records accepted per 1,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - ``MQ_ENTRIES``
     - Records per 1,000 cycles
     - Records a cycle
     - Squashes
   * - 4 (design)
     - 1,445
     - 1.45
     - 28
   * - 8
     - 1,423
     - 1.42
     - not recorded
   * - 12
     - 1,438
     - 1.44
     - not recorded

The figures come from the workload run (``+test=workload``, seed 1) on the RTL of
commit edc6cf1. The runs at 8 and 12 entries used a copy of the RTL with the
parameter default changed, because the testbench does not override
parameters. The squash count at 4 entries is the ``SQUASHES`` counter over the
measured window.

With a private list of four records per entry, most squashes came from full
lists, so the fraction *f* above was far higher than the plan assumed, and a
larger queue did not help, since the list depth stayed four. The parked
records are therefore held in the shared pool of Section 5.2. To size it, the
workload was run with a pool of 64 slots, more than it ever fills, over the
window of 215 misses. The number of records that each entry replayed is
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Records in the entry's list
     - Entries
     - Share
   * - 1
     - 69
     - 32%
   * - 2
     - 32
     - 15%
   * - 3
     - 21
     - 10%
   * - 4
     - 19
     - 9%
   * - 5
     - 23
     - 11%
   * - 6
     - 9
     - 4%
   * - 7
     - 10
     - 5%
   * - 8
     - 7
     - 3%
   * - 9 to 12
     - 17
     - 8%
   * - 13 to 16
     - 6
     - 3%
   * - 20 and 22
     - 2
     - 1%

No entry replayed an empty list, since a miss always parks in its own entry.
74 of the 215 entries took more than four records, so a private list of four
refused a park for about one miss in three. The pool as a whole is far less
loaded, because few entries have long lists at the same time. With 64 slots
at most 23 were in use at once, and more than 16 in 57 of 20,591 cycles
(0.3%). The pool has 16 slots, as many records as the four lists of four,
so only the slot tags are added. At 16 slots the pool refused 6 parks over the
window, and the figure equals that of 64 slots.

The figures of the workload before and after the pool are listed in the
following table, for the stream of 5,200 records that the bench ran before
(38 misses in the window) and for the stream of 31,200 records (215 misses).
Squashes are the ``SQUASHES`` counter over the window, and the hold cycles are
the cycles in which decode holds a re-read record. The bench does not print
the hold cycles, so they were counted by a probe on decode's re-read hold in
a copy of the bench.

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 14 16 14

   * - Stream
     - Parked records
     - Records per 1,000 cycles
     - Squashes
     - Squashes for a full list or pool
     - Re-read hold cycles
   * - 5,200 records
     - 4 lists of 4
     - 1,442
     - 29
     - 17
     - 546 of 3,604
   * - 5,200 records
     - pool of 16
     - 1,501
     - 29
     - 0
     - 400 of 3,464
   * - 31,200 records
     - 4 lists of 4
     - 1,464
     - 142
     - 85
     - 2,916 of 21,310
   * - 31,200 records
     - pool of 16
     - 1,515
     - 145
     - 6
     - 2,108 of 20,584
   * - 31,200 records
     - pool of 64
     - 1,515
     - 147
     - 0
     - 2,102 of 20,591

The figures come from the workload run (``+test=workload``, seed 1), on the
RTL of this change for the pool and on the RTL before it for the lists. The
pool of 64 slots was a copy of the RTL with ``ParkSlots`` changed.

The requirement of 1.6 records a cycle is still not met. On the earlier stream
the bench figure is 1,515 records per 1,000 cycles, and decode holds a re-read record in 2,108 of
20,584 cycles. Of the 145 squashes, 62 are stores or tag writes with a
pending register, 56 are records under a woken entry, 20 are lane-1 records
behind a parking lane 0, 6 are refused parks and 1 is a second allocation in
one cycle. The pool's size is not the limit, since 64 slots give the same
figure. The figure stands as an open item.

A fifth attempt started from the cost of each squash cause, measured over the
same window by a probe in a copy of the bench. A squash costs the cycles in
which decode holds the re-read record, less the bubbles inside the hold, plus
the 7 cycles of the refill behind it. The cost of each cause is listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Cause
     - Squashes
     - Hold cycles
     - Bubbles in the hold
     - Cycles lost
     - Per squash
   * - store or tag write that hits with a pending register
     - 62
     - 1,577
     - 170
     - 1,841
     - 29.7
   * - register pending under a woken entry
     - 47
     - 332
     - 69
     - 592
     - 12.6
   * - miss to the line of a woken entry
     - 9
     - 65
     - 6
     - 122
     - 13.6
   * - lane 1 behind a parking lane 0
     - 20
     - 0
     - 0
     - 140
     - 7.0
   * - refused park
     - 6
     - 134
     - 37
     - 139
     - 23.2
   * - second allocation in one cycle
     - 1
     - 0
     - 0
     - 7
     - 7.0
   * - total
     - 145
     - 2,108
     - 282
     - 2,841
     - 19.6

A record with several causes is counted under the first that applies in the
table of Section 5.3. The lane-1 rule costs 140 cycles and was left as it is.
Three rule changes were tried on a copy of the RTL, in this order. The
replay-kind hold ends at the entry's last replay bubble instead of the take
of its last pair (estimated 460 cycles, measured 383). A store or tag write
that hits with a pending register parks in a table of two parked stores,
which keeps its tag word, squashes younger memory records to that word until
its word reaches the store buffer, holds its way as a reserved victim and
drains through the path-back register of its bank on a grant from decode
(estimated 1,539, measured 666). A record may join a woken entry until the
bubble of the entry's last pair (estimated 956, measured 164). The parked
stores lengthen the lists, so more records meet a woken entry or a full pool,
and most records that meet a woken entry arrive in or after its last bubble.

An independent review of the changed text against the requirements found 14
faults, of which three were faults of the rules. One of them was also a fault
of the RTL: a parked store's slot could outlive its record, so that a load of
its word accepted after the last replay reached ``trp_trap`` after 17 cycles
and ``trp_empty`` rose while the word was not yet in the cache. It was fixed
by stopping the acknowledge pointer at a parked store until its slot frees and
by asking for the drain at the replay read. Every bench run passes on the
changed RTL. The pipeline model at the new rules (7,926,673 states, no
counterexample) and the mutants (30 of 30, 20 of 20) passed on the RTL before
this fix. After it, the mutant check does not build the bench, because one
directed case reads a register inside the block, which the netlist does not
have. The figures of the changed RTL are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``MQ_ENTRIES``, seed
     - Records per 1,000 cycles before
     - Records per 1,000 cycles after
     - Misses in the window
     - Cells after synthesis
   * - 4, seed 1
     - 1,515
     - 1,613
     - 215
     - 71,030 (68,239 before)
   * - 4, seed 2
     - 1,500
     - 1,585
     - 255
     -
   * - 4, seed 3
     - not run
     - 1,559
     - 270
     -
   * - 4, seed 4
     - not run
     - 1,584
     - 268
     -
   * - 8, seed 1
     - 1,509
     - 1,611
     - 215
     -
   * - 12, seed 1
     - 1,514
     - 1,612
     - 215
     -

The change was not adopted. Seed 1 meets 1,600, but the other seeds, whose
streams meet more misses, give 1,559 to 1,585, so the margin rests on the
stream. At placement, the changed RTL before the review's fix, timed at the
ECO period of 1.1765 ns, gives -2.0 ps at SS against +32.2 ps for the RTL of
release 1.0 on the same flow, and +39.7 ps against +73.9 ps at 1.2195 ns. The new worst paths run from
the entry state of the miss queue through the victim choice, which now also
excludes the table's ways, to ``inv_way`` of the banks, and into the table's
word registers (``park_store_word``), both of which need a stage before the
change can be used with the ECO's 4% budget. The changed RTL, its
specification, directed tests (``+test=parked_stores`` and
``+test=parked_rules``) and the pipeline model are kept on the branch
``throughput-5`` of the repository.

The figure of record is measured on the stream described at the start of this
section, with exactly 2% of the lookups going to a new line, at
``MQ_ENTRIES`` = 4. The figures at eight seeds (``+seed=N``, where sign-off
runs seed 1) are listed in the following table. ``MISSES`` can count a few
more misses than new lines, when a line is missed twice or a warmed line has
already been evicted.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Seed
     - Lookups
     - New lines
     - ``MISSES``
     - Records per 1,000 cycles
   * - 1
     - 12,388
     - 248
     - 248
     - 1,491
   * - 2
     - 12,504
     - 250
     - 251
     - 1,515
   * - 3
     - 12,493
     - 250
     - 254
     - 1,490
   * - 4
     - 12,408
     - 248
     - 249
     - 1,500
   * - 5
     - 12,423
     - 248
     - 248
     - 1,507
   * - 6
     - 12,425
     - 249
     - 250
     - 1,487
   * - 7
     - 12,529
     - 251
     - 251
     - 1,509
   * - 8
     - 12,471
     - 249
     - 251
     - 1,496

The mean is 1,499 records per 1,000 cycles. The requirement of 1.6 records a
cycle is not met, and the figure of 1,491 at seed 1 stands as an open item.

These figures are at the base revision's ``clk_mon`` period of 1.2195 ns. The
bench's processes draw from one random sequence, in which the ring model draws
at every ``clk_fab`` edge and the L2 model at every ``clk_mon`` edge, so a
seed's stream also depends on the ``clk_mon`` period. The ECO revision's
sign-off runs the bench at 1.1765 ns, where seed 1 gives 12,408 lookups, 248
new lines, 249 ``MISSES`` and 1,504 records per 1,000 cycles on the same RTL
(run 2026-12-25-release-1.2b).


7. Clocks, resets and crossings
===============================

The three clocks are listed in the following table. They are mutually
asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Logic
   * - ``clk_mon``
     - 820 MHz, 850 MHz (ECO)
     - all monitor logic, the FIFO macros (both clock pins) and the bank macros
   * - ``clk_fab``
     - 1.0 GHz
     - the 576 flops of the two ring stages only
   * - ``clk_apb``
     - 200 MHz
     - the APB completer
   * - all three in ``shift``
     - 100 MHz
     - scan shift

Each reset has its own synchronizer (``rtm_rst_sync``), which asserts
asynchronously and releases after two flops. All other flops use synchronous
reset from the synchronizer output, because ASAP7 has no scan flop with an
asynchronous reset. In ``scan_mode`` the reset port drives the synchronizer
output directly. Datapath payload flops have no reset. The port handshakes that
must stop at once (``trc_ready``, ``l2_req_valid``, ``l2_rsp_ready``) are ANDed
with the monitor synchronizer output, and ``trp_empty`` is ORed with the reset
state, so they change when the reset is asserted and not one edge later.

A reset of one domain alone does the following:

* ``rst_mon_n`` returns the skid buffer, the FIFO pointers, the pipeline, the
  cache valid and LRU bits, the store buffers, the miss queue entry states and
  counts, the pool slot valid bits and used count, the replay sequencer, the
  scoreboard, the trap state, the counters, the configuration and the shadow
  tag registers (to 8'h00) to their reset values. The records in the pool slots, their tags and the line buffers are
  payload and have no reset.
  Every class is then ignored. The trace and L2 ports accept nothing,
  ``trp_empty`` is high, and a pending trap is withdrawn. APB accesses that
  reach the monitor while it is in reset are refused with an error.
* ``rst_apb_n`` returns the APB completer to idle and drops its request. The
  completer raises no new request until the monitor side's acknowledge is low,
  so a half-done handshake finishes cleanly.
* ``rst_fab_n`` clears both ring stages to zero, the idle flit, and stops the
  input from being captured.

The port behaviour of each reset, and of an access in the first cycle after
it, is specified in the interface specification, Section 9.

The APB completer passes each access to the configuration registers on
``clk_mon`` by a four-phase request and acknowledge. The request and the
acknowledge each cross through a two-flop synchronizer (``rtm_sync``). The
address, data and write registers behind the request have no reset, so they
stay stable while the monitor side may still sample them, even across an APB
reset. The monitor side decides each request once, at the first edge that
finds it high with the acknowledge low: out of reset by an access, in reset by
a refusal with an error and no change. It raises the acknowledge with the read
data and error of that decision, and no reset clears the three, so they stay
stable until the request falls. The completer ends a request only on this
acknowledge, so both sides agree on every request for a monitor reset of any
length and at any time. At power-up the APB reset holds the request low, so
the acknowledge is low within three monitor edges. The monitor
domain's reset state also crosses into ``clk_apb`` through an ``rtm_sync``, so
the completer ends an access that starts while the monitor is in reset with an
error, without raising a request. No other signal crosses a domain.


8. Test
=======

The block has full scan in 16 chains, each inside one clock domain, so no
lockup latches are needed. The chains are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Contents
   * - 14
     - ``clk_mon``
     - every monitor flop, balanced by location
   * - 1
     - ``clk_fab``
     - the 576 ring flops
   * - 1
     - ``clk_apb``
     - the flops of the APB completer

The flops are swapped to ``SDFHx*`` scan flops after placement and stitched by
location. ``scan_out`` is tied low in the RTL and is driven by the stitched
chains. Clock gates (``ICGx*`` behind ``rtm_icg``, test enable on ``scan_en``)
sit on each shadow register's write enable, on each bank's registers and macro
enables, on the FIFO write and read sides, and on each policy-table entry. The
``shift`` mode holds ``scan_en`` and ``scan_mode`` at 1 by case analysis and
clocks all three domains at 10 ns. A scan shift simulation passes a pattern
through every chain.


9. Floorplan
============

The core is sized from the synthesized cell area and the macro area at 52%
utilization, as a rectangle of about 2.2:1 with the long side east-west. The
macro area is derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Macro
     - Count x size (um)
     - Area (um\ :sup:`2`)
   * - ``fakeram_256x64``
     - 8 x 16.72 x 42.0
     - 5,617.9
   * - ``fakeram7_64x28``
     - 8 x 14.63 x 6.0
     - 702.2
   * - ``fakeregfile_64x64``
     - 4 x 8.36 x 28.0
     - 936.3
   * - total
     -
     - 7,256.5

The floorplan script measures the cell area of the synthesized netlist and
sizes the core from it. The row count is rounded to 4 modulo 8, so that the
macros placed flush with the north edge keep their pins on M4 tracks. The RTL
is frozen at commit 345d48a. At 4 entries its netlist has 67,738 cells of
9,359.1 um\ :sup:`2`, so the core needs (9,359.1 + 7,256.5) / 0.52 =
31,953 um\ :sup:`2`. This gives 444 rows of 0.27 um, a height of 119.88 um and
a width of 266.544 um (2.22:1). A margin of 2.16 um on each side makes the die
270.864 x 124.2 um, or 33,641 um\ :sup:`2`. This outline is fixed. Taps and
end caps, the scan flops and the repair buffers bring the placed utilization
to 58%, and the hold buffers of the clock tree stage to 62%.

The arrangement is shown below.

.. code-block:: text

    north                         l2_ pins (center)
   +----------------------------------------------------------------------+
   | [D0|col|D1][T T]      miss queue, L2 interface      [T T][D1|col|D0] |
   | bank 2                                                        bank 3 |
   W fab_ring_in -> stage 1 ====== ring channel, 36 um ====== stage 2 ->  E
   | bank 0                                                        bank 1 |
   | [D0|col|D1][T T]     lanes, shadow RF, crossbar     [T T][D1|col|D0] |
   |          apb     FIFO macros, ingress, trap        scan              |
   +----------------------------------------------------------------------+
    south     apb_ (west)      trc_ trp_ (center)      scan_ (east)

Each bank is 64.87 x 42.00 um. Its two data macros are mirrored so that their
pin edges (all signal pins of these macros lie on one edge, on M4) face a
central column of bank logic, 10.8 um wide. Its two tag macros are stacked
beside the pair on the side toward the die center, with their pins facing a
channel of 6.0 um. The tag compare, way select and store buffer stay in that
column, next to the macro access. The data pair takes 2 x 16.72 = 33.44 um and
the tag macros 14.63 um, so the bank is 33.44 + 10.8 + 6.0 + 14.63 = 64.87 um
wide. Banks 0 and 1 sit in the south-west and south-east corners, banks 2 and
3 in the north corners, flush with the core edges. The banks take 2 x 42 = 84
um of the 119.88 um height, which leaves a channel of 35.88 um at mid-height
on both the west and east edges. The floorplan script stops if this channel
falls below 20 um.

The ring runs through that channel on M4 and M6. Stage 1 sits in a column just
inside the west edge and stage 2 just inside the east edge, and no soft
blockage covers these columns. The 288 pins of each edge fit the channel
easily. At one pin on every second track, 144 pins on M4 (48 nm pitch) take
13.8 um and 144 pins on M6 (64 nm pitch) take 18.4 um. The ring splits the
macro field, so the return path from banks 2 and 3 and the L2 refill into
banks 0 and 1 cross it.

The lanes, the shadow register file and the crossbar sit at the center, about
equally far from all four banks. The FIFO macros (4 x 8.36 = 33.4 um side by
side) and the ingress sit at the south center behind the ``trc_`` and
``trp_`` pins, and the miss queue and L2 interface at the north center behind
the ``l2_`` pins. Macros have halos, and the channel mouths between macros get
soft blockages. The pin groups are placed by script as listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 28 26 16 30

   * - Group
     - Edge
     - Pins
     - Length at 2 tracks a pin on M5
   * - ``l2_``
     - north, center
     - 560
     - 53.8 um
   * - ``trc_``, ``trp_``
     - south, center
     - 300
     - 28.8 um
   * - ``apb_``
     - south, west part
     - 81
     - 7.8 um
   * - ``scan_``
     - south, east part
     - 34
     - 3.3 um
   * - ``fab_ring_in``
     - west, mid-height
     - 288
     - M4 and M6, see above
   * - ``fab_ring_out``
     - east, mid-height
     - 288
     - M4 and M6, see above

Each clock and reset pin sits with the interface of its domain. ``clk_mon``
and ``rst_mon_n`` lie at the south center, ``clk_apb`` and ``rst_apb_n`` with
the ``apb_`` pins, and ``clk_fab`` and ``rst_fab_n`` on the west edge beside
the ring inputs. No pin lies in front of a macro. The CI floorplan check holds the
utilization, keep-outs, pin sides, macro orientation, scan chains and routing
layers to this section.


10. Power
=========

Signals use M1 to M7. The grid uses the M1 and M2 cell rails and straps on M5
to M9, denser over the banks, and its top straps on M9 are the block's supply
pins. The M5 straps stand 2.7 um apart, half the M6 pitch, because most of the
drop lies in the cell rails between two via stacks down from M5. The macros' supply pins are M4 stripes across each macro, which the M5
straps over the macros reach. The macro power is stated in the requirements
and summed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 20

   * - Macro
     - Count
     - Power each
     - Total
   * - ``fakeram_256x64``
     - 8
     - 4.0 mW
     - 32.0 mW
   * - ``fakeram7_64x28``
     - 8
     - 1.0 mW
     - 8.0 mW
   * - ``fakeregfile_64x64``
     - 4
     - 1.5 mW
     - 6.0 mW
   * - total
     - 20
     -
     - 46.0 mW

Each bank draws 10 mW of macro power, and the macros together draw 73 mA at
0.63 V. The cell power comes from the sustained workload's activity on the
final netlist. The measured figure is given in the run records.

The static drop limit is 3% on each rail at the slow corner, 0.03 x 0.63 V =
18.9 mV on VDD and on VSS. The block is one level, so the whole 18.9 mV belongs
to it, counted from its M9 supply pins. The chip grid's own drop to those pins
adds to it and lies within the chip's budget. The macro Liberty views are
typical only, so power figures that rest on them are estimates. The measured
drop is given in the run records.


11. Timing budgets
==================

Every timed path includes the scan flops and clock gates, the 5% OCV derate on
cells and nets (early and late), and a 10% derate on the macros, whose Liberty
views are typical only (218 ps access, 240 ps derated). The setup uncertainty
is 3% of each period and the hold uncertainty is 8 ps. The periods and
uncertainties are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - Clock
     - Mode
     - Period (ps)
     - Setup unc. (ps)
     - Hold unc. (ps)
   * - ``clk_mon``, base
     - func
     - 1219.5
     - 36.6
     - 8
   * - ``clk_mon``, ECO
     - func
     - 1176.5
     - 35.3
     - 8
   * - ``clk_fab``
     - func
     - 1000.0
     - 30.0
     - 8
   * - ``clk_apb``
     - func
     - 5000.0
     - 150.0
     - 8
   * - all three
     - shift
     - 10000.0
     - 300.0
     - 8

The port budgets give the share of the period used outside the block, set as
input and output delays from the mean clock arrival at the port registers.
The block's own part is the rest of the period less the setup uncertainty. The
budgets are derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 16 16 18

   * - Ports
     - Clock
     - Outside
     - Outside (ps)
     - Inside (ps)
     - Inside at 850 MHz (ps)
   * - ``trc_``, ``trp_``
     - ``clk_mon``
     - 45%
     - 548.8
     - 634.1
     - 611.8
   * - ``l2_``
     - ``clk_mon``
     - 50%
     - 609.8
     - 573.1
     - 553.0
   * - ``fab_``
     - ``clk_fab``
     - 40%
     - 400.0
     - 570.0
     - ``-``
   * - ``apb_``
     - ``clk_apb``
     - 40%
     - 2000.0
     - 2850.0
     - ``-``

At 850 MHz the outside shares are 529.4 ps and 588.2 ps. The ``scan_`` ports
are constrained in ``shift`` mode only. The crossing paths of Section 7 are
bounded by a maximum delay of one ``clk_mon`` period, without clock latency and
without a hold check, because their data is held stable for at least two
destination edges before it is used. The ring stages touch no other logic, and
every port register sits next to its pins.

The paths to watch are these:

* Execute and the return stage are the hardest units and are built and placed
  first. The return stage holds the 64-to-1 reads of tags and pending bits,
  the store-history address compares and the miss queue line compares (Section
  3). Execute holds the forwarding select, two dependent propagates, the park
  and squash decisions and the allocation.
* D1 holds the FIFO macro access (240 ps derated), and D2 the shift, the 40-bit
  add, the bank number and the holds.
* In the bank stage the macro access leaves 1219.5 - 36.6 - 240 = 943 ps for
  the 27-bit compare, the 64-bit way select and the overlay.
* The crossbar and return wires are about 120 um long each and cross the ring
  channel.
* The L2 response is registered at the port and decoded into the write
  enables of the 256-bit line buffers in the next cycle. Decoding it in the
  cycle of arrival, within the 573.1 ps inside budget of the ``l2_`` ports,
  missed by 57 ps at the line buffers and by 172 ps at their clock gates once
  the clock tree was built, since the gates are clocked ahead of the
  registers.

The measured slack of each mode and corner is given in the run records.


12. ECO budget
==============

The base revision signs off at 820 MHz. The ECO revision then reaches 850 MHz
with the RTL, floorplan, macros, pins, power grid and clock tree frozen. The
period shrinks by 43.0 ps and the setup uncertainty by 1.3 ps, so every path
loses 41.7 ps of slack. ECO rounds may resize, swap threshold voltage, and add
or move cells, within the limits in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Limit
     - Value
   * - instances changed, all rounds
     - at most 4%, about 2,950 of the 73,728 standard cells of the current placement
   * - SLVT cells
     - at most 32% of cells
   * - SLVT cells in the base revision
     - at most 25%, leaving 7% of the cells, about 5,160, of headroom
   * - local density on the execute and bank paths, base
     - below 70%

Each round is a script on the routed database. It is proved equivalent to the
frozen RTL and signed off again at 850 MHz, and its WNS and TNS are recorded in
the run records.
