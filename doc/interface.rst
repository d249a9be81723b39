=====================================
Lyddite-RTM interface specification
=====================================

Lyddite-RTM (top module ``rtm``) receives commit records from one core on
``clk_mon``, reports traps, acknowledges and an empty flag back to it, fetches
and writes back metadata lines over a 256-bit L2 port, passes a 288-bit ring
segment through on ``clk_fab``, and is configured over APB on ``clk_apb``. This
document specifies everything that can be seen at those ports and registers.
Every forwarded record takes effect exactly once, in program order, as a
sequential machine would execute it. Slot 0 of a pair comes before slot 1, and
pairs come in the order of acceptance. Only the order in which traps are
reported is free (Section 5).


1. Ports
========

The block has one parameter, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``MQ_ENTRIES``
     - 4
     - 4 to 12
     - entries of the miss and write-back queue, and the range of ``l2_req_id``

The ports are listed in the following table. The budget is the share of the
period that the logic outside the block may use, measured from the mean clock
arrival at the port registers. The figures in picoseconds are derived in the
specification, Section 11.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 11 10 47

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_mon``
     - in
     - 1
     -
     -
     - monitor clock, 820 MHz (850 MHz in the ECO revision), which may stop while ``STATUS`` reads 0x0000_0001 and no APB transfer is in flight
   * - ``clk_fab``
     - in
     - 1
     -
     -
     - ring clock, 1.0 GHz, which may stop at any time
   * - ``clk_apb``
     - in
     - 1
     -
     -
     - APB clock, 200 MHz, which may stop between APB transfers
   * - ``rst_mon_n``
     - in
     - 1
     - ``clk_mon``
     -
     - monitor reset, active low, asserted in step with ``clk_mon``, released through a synchronizer
   * - ``rst_fab_n``
     - in
     - 1
     - async
     -
     - ring reset, active low, asserted asynchronously, released through a synchronizer
   * - ``rst_apb_n``
     - in
     - 1
     - async
     -
     - APB reset, as ``rst_fab_n``
   * - ``trc_valid``
     - in
     - 2
     - ``clk_mon``
     - 45%
     - record valid, bit 0 for slot 0 (the older), bit 1 for slot 1
   * - ``trc_rec0``
     - in
     - 128
     - ``clk_mon``
     - 45%
     - record of slot 0 (Section 2)
   * - ``trc_rec1``
     - in
     - 128
     - ``clk_mon``
     - 45%
     - record of slot 1
   * - ``trc_ready``
     - out
     - 1
     - ``clk_mon``
     - 45%
     - a pair offered at the next edge is accepted
   * - ``trp_trap``
     - out
     - 1
     - ``clk_mon``
     - 45%
     - a check failed, held until acknowledged
   * - ``trp_cause``
     - out
     - 4
     - ``clk_mon``
     - 45%
     - cause of the reported failure (1 to 4)
   * - ``trp_pc``
     - out
     - 32
     - ``clk_mon``
     - 45%
     - PC of the reported failing record
   * - ``trp_pack``
     - in
     - 1
     - ``clk_mon``
     - 45%
     - the core acknowledges the trap
   * - ``trp_ack``
     - out
     - 2
     - ``clk_mon``
     - 45%
     - number of held records acknowledged at the last edge (0 to 2)
   * - ``trp_empty``
     - out
     - 1
     - ``clk_mon``
     - 45%
     - no accepted record remains in the block
   * - ``l2_req_valid``
     - out
     - 1
     - ``clk_mon``
     - 50%
     - request valid
   * - ``l2_req_ready``
     - in
     - 1
     - ``clk_mon``
     - 50%
     - the L2 accepts the request
   * - ``l2_req_write``
     - out
     - 1
     - ``clk_mon``
     - 50%
     - 1 for a write-back with data, 0 for a line read
   * - ``l2_req_addr``
     - out
     - 35
     - ``clk_mon``
     - 50%
     - line address, tag byte address bits [39:5]
   * - ``l2_req_data``
     - out
     - 256
     - ``clk_mon``
     - 50%
     - write-back data, byte *k* of the line at bits [8k+7:8k]
   * - ``l2_req_id``
     - out
     - 4
     - ``clk_mon``
     - 50%
     - miss queue entry, 0 to ``MQ_ENTRIES`` - 1
   * - ``l2_rsp_valid``
     - in
     - 1
     - ``clk_mon``
     - 50%
     - response valid
   * - ``l2_rsp_ready``
     - out
     - 1
     - ``clk_mon``
     - 50%
     - the block accepts the response
   * - ``l2_rsp_data``
     - in
     - 256
     - ``clk_mon``
     - 50%
     - line data, byte *k* at bits [8k+7:8k]
   * - ``l2_rsp_id``
     - in
     - 4
     - ``clk_mon``
     - 50%
     - entry of the read that this response answers
   * - ``fab_ring_in``
     - in
     - 288
     - ``clk_fab``
     - 40%
     - ring segment input, west edge
   * - ``fab_ring_out``
     - out
     - 288
     - ``clk_fab``
     - 40%
     - ring segment output, east edge
   * - ``apb_psel``
     - in
     - 1
     - ``clk_apb``
     - 40%
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``clk_apb``
     - 40%
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``clk_apb``
     - 40%
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``clk_apb``
     - 40%
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - 40%
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - 40%
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``clk_apb``
     - 40%
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - 40%
     - transfer ends with an error
   * - ``scan_en``
     - in
     - 1
     - shift
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - shift
     -
     - test mode, reset ports drive the reset synchronizer outputs
   * - ``scan_in``
     - in
     - 16
     - shift
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     -
     - scan chain outputs

The ``scan_`` ports are timed in the ``shift`` mode only, in which all three
clocks run at 100 MHz. The supplies VDD and VSS are reached over the block's
M9 straps.


2. Commit records
=================

Each record has 128 bits, laid out as in the following table. Bits [127:103]
are reserved at the port. The core drives them to zero, and the block ignores
their values.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``pc``
     - PC of the committed instruction
   * - [63:32]
     - ``addr``
     - data address of a memory instruction
   * - [69:64]
     - ``cls``
     - instruction class, selects the policy entry
   * - [75:70]
     - ``rs1``
     - shadow register of source 1
   * - [81:76]
     - ``rs2``
     - shadow register of source 2
   * - [87:82]
     - ``rd``
     - shadow register of the destination
   * - [88]
     - ``rs1_use``
     - source 1 is read
   * - [89]
     - ``rs2_use``
     - source 2 is read
   * - [90]
     - ``rd_use``
     - the destination may be written
   * - [94:91]
     - ``tag_op``
     - tag operation (Section 3.4)
   * - [102:95]
     - ``tag_imm``
     - tag immediate
   * - [127:103]
     - reserved
     - zero

Inside the block, admission writes the reserved bits of each stored record as
listed in the following table. They are not visible at any port, but they fix
when the policy of a record is sampled.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content after admission
   * - [113:103]
     - the policy entry of the record's class, sampled at admission
   * - [125:114]
     - unused
   * - [126]
     - slot valid (the record is forwarded)
   * - [127]
     - held (forward policy 3)


3. Tags and policies
====================

3.1 Tag byte
------------

Register tags and memory tags are 8 bits, with the fields in the following
table. A source whose use flag is clear reads as 8'h02 (initialized, untainted,
no color).

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - T
     - taint
   * - [1]
     - I
     - initialized
   * - [3:2]
     - U
     - user bits, propagated like taint
   * - [7:4]
     - C
     - color, 0 for none

There is one memory tag byte for each 32-bit data word when the shift is 2.
The tag byte address of a record is formed from its zero-extended ``addr`` as
follows, modulo 2\ :sup:`40`::

    tag address = TAG_BASE + (addr >> TAG_SHIFT)

3.2 Policy entry
----------------

Each of the 64 classes has a policy entry of 11 bits, written at
``POLICY[c]`` and laid out as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Values
   * - [1:0]
     - ``fwd``
     - 0 ignore, 1 forward if the FIFO has room, 2 forward and stall while full, 3 forward and hold commit until acknowledged
   * - [4:2]
     - ``prop``
     - propagate operation (Section 3.3)
   * - [6:5]
     - ``mem``
     - memory operation (Section 3.5)
   * - [10:7]
     - ``check``
     - check mask (Section 3.6)

Every record is processed in this order: read the source tags and, for a
memory operation, the memory byte, then check, then compute and write rd, then
write memory. The sources are the register tags before this record writes rd,
and the memory byte is the byte before this record writes it. A record without
a memory operation uses 8'h02 as its memory byte.

3.3 Propagate
-------------

The result for rd is computed as in the following table. It is written only
when ``prop`` is 1 to 5 and ``rd_use`` is set.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Value
     - Name
     - Result
   * - 0
     - ``PropNone``
     - rd is not written
   * - 1
     - ``PropUnion``
     - T and U are rs1 OR rs2, I is rs1.I AND rs2.I, C is rs1.C if it is not 0, else rs2.C
   * - 2
     - ``PropCopy``
     - rs1
   * - 3
     - ``PropLoad``
     - the memory byte
   * - 4
     - ``PropImm``
     - ``tag_imm``
   * - 5
     - ``PropClear``
     - 8'h00
   * - 6, 7
     - reserved
     - as ``PropNone``

3.4 Tag operation
-----------------

The record's ``tag_op`` then modifies the result, only when rd is written, as
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Value
     - Name
     - Change
   * - 0
     - ``OpNone``
     - none
   * - 1
     - ``OpTaint``
     - T = 1
   * - 2
     - ``OpDeclassify``
     - T = 0, U = 0
   * - 3
     - ``OpColor``
     - C = ``tag_imm[7:4]``
   * - 4 to 15
     - reserved
     - none

3.5 Memory operation
--------------------

Only records with a memory operation look up the metadata cache. The
operations are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Value
     - Name
     - Effect
   * - 0
     - ``MemNone``
     - no lookup
   * - 1
     - ``MemLoad``
     - reads the memory byte
   * - 2
     - ``MemStore``
     - reads the byte and writes {old[7:4], rs2[3:2], 1, rs2[0]}, which keeps the memory color, takes T and U from rs2 and marks the byte initialized
   * - 3
     - ``MemTagWrite``
     - reads the byte and writes ``tag_imm``

3.6 Checks and trap causes
--------------------------

Each set bit of the check mask whose condition holds is a failure. A record
fails when any of its checks fails, and its cause is the lowest failing bit
index plus 1, as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 60 10 20

   * - Bit
     - Fails when
     - Cause
     - Policy
   * - 0
     - rs1.T is 1
     - 1
     - taint
   * - 1
     - rs2.T is 1
     - 2
     - taint
   * - 2
     - the memory byte's I is 0
     - 3
     - initialization
   * - 3
     - rs1.C is not 0 and differs from the memory byte's C
     - 4
     - pointer color

A failing record still writes rd and memory as above.


4. Trace input
==============

A pair is accepted at an edge where ``trc_valid`` is not zero and
``trc_ready`` is high. This edge is called E0 of that pair. ``trc_valid[0]``
and ``trc_valid[1]`` are independent, so a single record may be sent in either
slot. Nothing is accepted while ``trc_ready`` is low, and the core may change
or withdraw its offer in that time.

``trc_ready`` is a register, high when the two-pair skid buffer will have room
after the current edge. It does not depend combinationally on ``trc_valid``.

The head pair of the skid buffer is admitted by the forward policy of each
slot's class, as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ``fwd``
     - Admission
   * - 0
     - the record is discarded without effect
   * - 1
     - forwarded if the FIFO has room, else discarded and counted in ``DROPPED``
   * - 2
     - the pair waits in the skid buffer until the FIFO has room
   * - 3
     - as 2, and the record is held, so the core keeps it from committing until it is acknowledged (Section 5)

A pair that contains a policy-2 or policy-3 record waits as a whole, and its
policy-1 record is then forwarded with it. The FIFO has room while fewer than
64 pairs are between its free pointer and its write pointer. A FIFO entry is
freed only when every record of it has completed, and ``trc_ready`` falls when
a waiting pair and a second pair fill the skid buffer.


5. Trap, acknowledge and empty
==============================

5.1 Trap
--------

``trp_trap`` rises with ``trp_cause`` and ``trp_pc`` of the first failing
record found while ``trp_trap`` is low. The three outputs stay unchanged until
``trp_pack`` is sampled high while ``trp_trap`` is high, and ``trp_trap`` is low
in the next cycle. ``trp_pack`` is ignored while ``trp_trap`` is low.
``trp_cause`` and ``trp_pc`` are meaningful only while ``trp_trap`` is high.

Of the failing records found in one cycle, the oldest is reported. Every
failing record that is not reported is counted once in ``TRAPS_LOST``. These
are the younger failing records of the reporting cycle and every failure found
in a cycle in which ``trp_trap`` is high, including the cycle in which
``trp_pack`` is sampled. Each failing record is thus either reported or
counted, exactly once.

A failing record without a lookup, or one that hits without a bank conflict,
accepted at E0 while
``trp_trap`` is low and no older record is left in the block, raises
``trp_trap`` after E9, which is 9 cycles. A record that waited for a miss is
checked when it replays, so its trap may come after traps of younger records.
This order is free.

5.2 Acknowledge
---------------

A held record is acknowledged once every record of its pair and every older
record have completed.
A record completes when it leaves execute without parking, or when it is
replayed after a miss. ``trp_ack`` gives the number of held records
acknowledged at the last edge (0, 1 or 2). Acknowledges come in program order,
at most two a cycle. A held record's trap, if it is reported, is visible on
``trp_trap`` no later than the cycle in which ``trp_ack`` counts it.

5.3 Empty
---------

``trp_empty`` is a register. It is high when no accepted record remains in
the skid buffer, the FIFO, the pipeline or the miss queue, parked or read for
replay and not yet executed, and every acknowledge has been given. Its next state includes a pair being accepted at
the same edge, so it is low from the accepting edge E0 on, in the cycle after
E0. The core therefore samples ``trp_empty`` for a pair only from edge E1 on.
The acknowledge of every held record appears no later than the cycle in which
``trp_empty`` rises, and ``trp_ack`` is zero in every later cycle while
``trp_empty`` stays high. ``trp_empty`` does not wait for write-backs and
fills that have no record left (``STATUS`` shows busy entries). A failing
record's trap, if it is reported, is visible on ``trp_trap`` no later than the
cycle in which ``trp_empty`` rises.


6. L2 port
==========

The request and response channels are valid and ready handshakes on
``clk_mon``. A transfer takes place at an edge where valid and ready are both
high. ``l2_req_valid``, once high, stays high with an unchanged payload until
the transfer takes place, unless a monitor reset withdraws it. The L2 keeps
``l2_rsp_valid`` and its payload unchanged in the same way. Neither valid
depends combinationally on the partner's ready.

The requests are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Request
     - ``l2_req_write``
     - Content and answer
   * - line read
     - 0
     - line address and entry. The L2 answers with exactly one response carrying the same ``l2_rsp_id`` and the whole line.
   * - write-back
     - 1
     - line address, entry and the 256-bit line. No response.

The block sends requests in allocation order. An entry sends its write-back
first, if its victim line is dirty, and then its read. An entry has at most one
read outstanding, and its number is not reused before the response to that
read has arrived. At most one read per line is outstanding at any time.
Responses may return in any order across entries. A write-back of a line may
be followed by a read of the same line, which must return the written-back
data (Section 11).


7. Ring pass-through
====================

``fab_ring_out`` is ``fab_ring_in`` delayed by two ``clk_fab`` cycles. A value
present at ``fab_ring_in`` at a ``clk_fab`` edge appears at ``fab_ring_out``
after the next edge. The ring touches no other logic.


8. Registers and APB
====================

8.1 Register map
----------------

The registers are listed in the following table. Addresses are byte addresses
of 32-bit words, and ``apb_paddr[1:0]`` is ignored. Bits outside the listed
fields read as zero, and writes to them have no effect.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5254_4D01
     - identification
   * - 0x004
     - ``CONFIG``
     - RO
     - ``MQ_ENTRIES``
     - [3:0] miss queue entries
   * - 0x008
     - ``TAG_BASE_LO``
     - RW
     - 0
     - [31:0] tag base bits [31:0]
   * - 0x00C
     - ``TAG_BASE_HI``
     - RW
     - 0
     - [7:0] tag base bits [39:32]
   * - 0x010
     - ``TAG_SHIFT``
     - RW
     - 2
     - [2:0] address shift
   * - 0x014
     - ``STATUS``
     - RO
     - see text
     - [0] ``trp_empty``, [1] ``trp_trap``, [2] FIFO full, [9:3] FIFO occupancy in pairs, [13:10] busy miss queue entries
   * - 0x020
     - ``RECORDS``
     - RC
     - 0
     - records completed
   * - 0x024
     - ``DROPPED``
     - RC
     - 0
     - policy-1 records dropped at a full FIFO
   * - 0x028
     - ``TRAPS_LOST``
     - RC
     - 0
     - failures not reported (Section 5.1)
   * - 0x02C
     - ``MISSES``
     - RC
     - 0
     - miss queue entries allocated
   * - 0x030
     - ``SQUASHES``
     - RC
     - 0
     - squashes
   * - 0x034
     - ``WRITEBACKS``
     - RC
     - 0
     - dirty lines written back
   * - 0x100 + 4c
     - ``POLICY[c]``
     - RW
     - 0
     - [10:0] policy entry of class c, c = 0 to 63

The access types are these. RO registers can be read, and a write to them
ends with an error and changes nothing. RW registers can be read and written.
RC registers are 32-bit counters that wrap, and any write clears one without
an error, whatever the data. A read leaves an RC counter unchanged.
``STATUS`` reads 0x0000_0001 after a monitor
reset. Every record is counted in ``RECORDS`` once, when it completes. All
other addresses are unmapped, and an access to them ends with an error, changes
nothing and reads 0.

``POLICY``, ``TAG_BASE_LO``, ``TAG_BASE_HI`` and ``TAG_SHIFT`` may be changed
only while ``trp_empty`` is high. A write made while ``trp_empty`` is high from
the start of the transfer to its end applies to every record accepted after
the transfer. At reset every class is ignored, so the block accepts pairs but
forwards nothing until software writes the policy table.

8.2 APB transfers
-----------------

The completer follows the APB3 protocol. It samples the address, data and
direction once per transfer, passes the access to the monitor clock domain and
back, and then raises ``apb_pready`` for one cycle.
The number of wait states depends on the two clocks and is not fixed. Read
data is valid with ``apb_pready``. ``apb_pslverr`` is high with ``apb_pready``
when the access ends with an error, and the read data is then zero. An access
that ends with an error changes no register.


9. Resets
=========

Each reset can be asserted alone, at any time (``rst_mon_n`` at a ``clk_mon``
edge), and in the middle of traffic.
The following table gives the ports' behaviour while each reset is asserted.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - ``rst_mon_n`` low
     - ``rst_apb_n`` low
     - ``rst_fab_n`` low
   * - ``trc_ready``
     - low from the assertion
     - unaffected
     - unaffected
   * - ``trp_trap``
     - low from the first ``clk_mon`` edge
     - unaffected
     - unaffected
   * - ``trp_ack``
     - zero from the first ``clk_mon`` edge
     - unaffected
     - unaffected
   * - ``trp_empty``
     - high from the assertion
     - unaffected
     - unaffected
   * - ``trp_pack``
     - ignored
     - unaffected
     - unaffected
   * - ``l2_req_valid``
     - low from the assertion
     - unaffected
     - unaffected
   * - ``l2_rsp_ready``
     - low from the assertion
     - unaffected
     - unaffected
   * - APB access
     - ends with an error, no change
     - ``apb_pready`` low from the first ``clk_apb`` edge
     - unaffected
   * - ``fab_ring_out``
     - unaffected
     - unaffected
     - zero from the first ``clk_fab`` edge

A monitor reset returns every register to its reset value, clears every
shadow tag register to 8'h00 and empties the
skid buffer, the FIFO, the pipeline, the cache and the miss queue. Records and
requests in flight are discarded, and a pending trap is withdrawn. Because
``trp_empty`` is high, the core releases any commit that it holds. The L2 is
reset by the same reset (Section 11), so no response outlives it.
``trc_ready`` rises no later than the third ``clk_mon`` edge after
``rst_mon_n`` is released, and a pair offered while it is high is accepted as
usual, including in the first such cycle.

An APB access that starts while the synchronized monitor reset state shows
the monitor in reset ends with ``apb_pslverr`` without reaching the monitor.
Any other access is decided once, by the monitor, when it first finds the
request: out of reset it is carried out, and in reset it is refused with an
error and no change. The completer ends the access only on that decision, with
its read data and error, whatever resets the monitor meets meanwhile. An
access whose setup phase begins at or after the fourth ``clk_apb`` edge after
``rst_mon_n`` is released completes normally. An earlier one ends with an
error and no change, or completes normally, and never waits indefinitely. An
access carried out before a monitor reset keeps its effect until the reset
returns the register to its reset value.

An APB reset returns the completer to idle. An access in flight has either
taken effect in full or not at all. An access that starts in the first cycle
after ``rst_apb_n`` is released completes normally, after at least three wait
states.

A ring reset clears both stages to zero. The value at ``fab_ring_in`` is not
captured until the reset is released, and it is captured at every ``clk_fab``
edge from the fourth after the release on. The flits in the two stages at the
assertion are lost.


10. Collisions
==============

The following table gives the outcome wherever two requests can meet on one
address or resource. Where the outcome is free, the table says so, and a
testbench must accept every allowed outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - slot 0 writes rd *r*, slot 1 of the same pair reads *r*
     - slot 1 reads slot 0's new tag
   * - both slots of a pair write *r*
     - *r* holds slot 1's result
   * - slot 0 reads *r*, slot 1 writes *r*
     - slot 0 reads the tag before slot 1's write
   * - one record reads and writes *r*
     - the sources are read before rd is written
   * - a pair writes *r*, the next pair reads or writes *r*
     - the later pair sees the earlier pair's result, at any distance
   * - a record reads or writes *r* while an older load that writes *r* waits for a miss
     - the record takes effect after the load, with the loaded tag
   * - a store, then a load or store of the same tag word, at any distance, in either slot
     - the later record sees the byte written by the store
   * - two stores to different bytes of one tag word
     - both bytes are written
   * - two or more misses to one line in flight
     - one L2 read, every record takes effect in program order
   * - a miss to a line whose read has been answered and not yet filled
     - no second L2 read, the record takes effect after the fill
   * - more misses to one set than it has ways
     - the later records wait until a way is free, no record is lost, and the set never holds one line twice
   * - a miss to a line that is being evicted
     - its read reaches the L2 after the line's write-back and returns the written-back tags, including every store that reached the line before the eviction
   * - a refill and a lookup of the same line
     - the lookup sees the line as it is after the refill and its replays
   * - the FIFO is full and a pair arrives
     - by the forward policies of Section 4
   * - two failing records in one cycle
     - the older is reported, the younger is counted in ``TRAPS_LOST``
   * - a failure in the cycle in which ``trp_pack`` is sampled
     - counted in ``TRAPS_LOST``
   * - a waiting record's failure and a younger record's failure
     - the order in which they are found is free
   * - a pair accepted at the edge at which ``trp_empty`` would rise
     - ``trp_empty`` stays low
   * - a write to ``POLICY``, ``TAG_BASE_LO``, ``TAG_BASE_HI`` or ``TAG_SHIFT`` while ``trp_empty`` is low
     - which records see the old or the new value is free, and each record sees one of them
   * - a write to an RC counter and an event that it counts
     - events within one cycle of the clear may be counted or not, and every later event is counted
   * - a read of an RC counter or ``STATUS`` during traffic
     - the value of one ``clk_mon`` cycle during the access
   * - ``rst_mon_n`` and trace, trap, L2 or APB traffic
     - as in Section 9, records in flight are discarded
   * - ``rst_apb_n`` and an APB access
     - the access takes effect in full or not at all
   * - ``rst_fab_n`` and ring traffic
     - the flits in the two stages are lost, the output is zero

A register here is a shadow tag register, and a tag word is the 64-bit word
that holds eight neighbouring memory tag bytes.


11. Integration rules
=====================

These rules bind the logic around the block. The design relies on them.

1. The L2 serves the requests to one line in the order in which it accepts
   them, answers every read exactly once with its entry number, and sends no
   response with an entry number that has no read outstanding.
2. The L2 is reset by ``rst_mon_n``, together with the monitor, so that no
   response outlives a monitor reset.
3. The core holds commit on a held (policy-3) record until ``trp_ack`` counts
   it or ``trp_empty`` is high. It counts acknowledges against its held records
   in program order, and it samples ``trp_empty`` for a record only from edge
   E1 of that record's pair on. When ``trp_empty`` is high it releases every
   held commit and ignores ``trp_ack`` in that cycle.
4. The core acknowledges a trap with ``trp_pack`` and drives the reserved
   record bits to zero.
5. Software changes ``POLICY``, ``TAG_BASE_LO``, ``TAG_BASE_HI`` and
   ``TAG_SHIFT`` only while ``trp_empty`` is high.
6. The partners of the ``trc_``, ``trp_`` and ``l2_`` ports are timed on
   ``clk_mon`` as it arrives at the block, the ring partners on ``clk_fab`` and
   the APB on ``clk_apb``. The block contains no other crossing.
