=============================
Lyddite-RTM integration notes
=============================

Lyddite-RTM is delivered as a hard block of 270.864 x 124.2 um in ASAP7, one
instance beside each of the chip's eight cores. It connects to its core's
commit stage, to the L2 and to the APB configuration bus, and it carries a
288-bit segment of the cluster's coherent ring from its west edge to its east
edge. Two revisions are delivered. The base revision runs ``clk_mon`` at
820 MHz. The ECO revision runs it at 850 MHz for the B0 stepping's faster core
grade and is made from the base's routed layout by timing ECO, so both have
the same outline, pins, power grid and clock tree (Lyddite-RTM specification,
Section 12). The ports, registers and protocols are specified in the
Lyddite-RTM interface specification.

Neither revision is signed off. In the sign-off run of release 1.0 (commit
c9390ae, run 2026-12-23-release-1.0), the slew at two register clock pins and
the sustained throughput goal are open in both revisions, and every other
sign-off check passes. Figures in these notes come from that run, unless
stated otherwise.


1. Outline and keep-outs
========================

The outline and the main layout figures are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 270.864 x 124.2 um (33,641 um\ :sup:`2`), origin at the lower left corner
   * - Core
     - 266.544 x 119.88 um, 2.16 um inside the outline on every side, 444 rows of 0.27 um
   * - Orientation
     - R0 as delivered, with the ``l2_`` pins north, the ``trc_``, ``trp_``, ``apb_`` and ``scan_`` pins south and the ring running from west to east
   * - Signal layers
     - M1 to M7
   * - Power grid
     - M1, M2 and M5 to M9, with the supply pins on M9
   * - Macros
     - 20 SRAM macros, all inside the core

The abstract LEF (``make views``) blocks M1 to M7 over the whole outline,
except for a channel at each signal pin. The channel is open on the pin's
layer and on the layer above it, from the die edge to three tracks past the
pin's inner end and three tracks to either side of the pin, so that a chip
router can reach the pin on its own layer or through a via from the layer
above. The channels of neighbouring pins merge into one along each pin group.
Inside a channel the block's own wires stay blocked in their exact shape,
apart from those that touch the pin, which are on the pin's net; in release 1.1 such wires
close the channels of 534 pins (Section 10). On M8 the
abstract gives the block's supply straps as obstructions of their exact shape,
and on M9 it holds only the supply pins, so the chip's own M8 and M9 wires may
cross the block between them. Every other chip net crosses the block only
through its pins, and the ring crosses it only through the block's own two
stages. The flow sets no keep-out outside the outline.

Inside the core the flow uses the keep-outs in the following table. They
matter to the chip only as places where the block has no cells.

.. list-table::
   :header-rows: 1
   :widths: 24 20 34 22

   * - Keep-out
     - Size (um)
     - Place
     - Effect
   * - core margin
     - 2.16
     - between the core and the outline on every side
     - no rows
   * - macro halo
     - 1.08 on every side
     - each of the 20 macros
     - no rows and no cells
   * - bank column mouth
     - 10.8 x 3.24
     - the ring-channel end of each bank's logic column (4)
     - soft, global placement only
   * - tag channel
     - 6.0 x 14.16
     - the pin channel beside the tag macros of each bank (4)
     - soft, global placement only
   * - FIFO channel mouth
     - 8.1 x 3.24
     - the north and south ends of both FIFO pin channels (4)
     - soft, global placement only


2. Pins
=======

The block has 1,557 signal pins, each group on one edge as in the following
table. The pins are placed by script, at least two tracks apart. Spans are
given between pin centres, from the lower left corner of the outline, as
placed in the final database.

.. list-table::
   :header-rows: 1
   :widths: 9 27 7 9 18 30

   * - Edge
     - Group
     - Pins
     - Layers
     - Span (um)
     - Partner
   * - south
     - ``apb_``, ``clk_apb``, ``rst_apb_n``
     - 83
     - M5, M7
     - x 69.28 to 90.32
     - the APB bridge
   * - south
     - ``trc_``, ``trp_``, ``clk_mon``, ``rst_mon_n``
     - 302
     - M5, M7
     - x 90.40 to 147.90
     - the core's commit stage, next to the south edge
   * - south
     - ``scan_``
     - 34
     - M5
     - x 180.54 to 183.71
     - the scan controller
   * - north
     - ``l2_``
     - 560
     - M5, M7
     - x 124.88 to 159.42
     - the L2
   * - west
     - ``fab_ring_in``, ``clk_fab``, ``rst_fab_n``
     - 290
     - M4, M6
     - y 52.94 to 75.09
     - the previous ring segment
   * - east
     - ``fab_ring_out``
     - 288
     - M4, M6
     - y 52.94 to 71.25
     - the next ring segment

The ring pins lie in the channel of 35.88 um between the south and north
banks (y 44.16 to 80.04 um), even bits on M4 and odd bits on M6, each on every
second track. ``fab_ring_in[k]`` and ``fab_ring_out[k]`` lie at the same
height, so a neighbouring segment placed in R0 at the same y meets the pins
bit for bit. ``clk_fab`` and ``rst_fab_n`` sit just above the ring inputs. No
pin lies in front of a cache bank. The trace FIFO macros stand about 8.1 um
clear of the south core edge, behind the ``trc_`` and ``trp_`` pins. The pin
coordinates are those of the block's LEF.


3. Clocks
=========

The chip provides the clocks in the following table. The three clocks are
mutually asynchronous, and the block contains no clock generator or divider.
Each clock pin drives the root of its own tree.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Pin
     - Frequency
     - Use
   * - ``clk_mon``
     - 820 MHz (base), 850 MHz (ECO revision)
     - the core's commit clock, also the clock of the ``trc_``, ``trp_`` and ``l2_`` partners
   * - ``clk_fab``
     - 1.0 GHz
     - the ring's clock, used only by the two ring stages
   * - ``clk_apb``
     - 200 MHz
     - the APB bus clock
   * - all three in test
     - 100 MHz
     - scan shift

3.1 Insertion delay
-------------------

The insertion delay of a clock is counted from its pin to the clock pins of
the registers and macros, midway between the early and the late arrival of the
rising edge, which cancels the 5% OCV derate. The sinks of ``clk_mon`` include
the 24 clock pins of the 20 macros, both clock pins of each FIFO macro among
them. The delays are measured on the final database with its SPEF, one corner
per session, by ``make clock-insertion``, which writes one report per corner.
They include the BUFx2_ASAP7_75t_R driving cell that the block's SDC puts on
every input, clock pins included (Section 4).

The insertion delays of the base revision, from the final database of release
1.1 (run 2026-12-24-release-1.1b), are listed in the following table. Release 1.0's tree gave
399.4 ps mean and 85.8 ps skew for ``clk_mon`` at SS.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 15 15 15 15

   * - Corner
     - Clock
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - SS
     - ``clk_mon``
     - 12,710
     - 364.9
     - 411.2
     - 462.7
     - 97.9
   * - SS
     - ``clk_fab``
     - 578
     - 354.6
     - 361.6
     - 371.7
     - 17.1
   * - SS
     - ``clk_apb``
     - 86
     - 173.7
     - 174.8
     - 175.3
     - 1.6
   * - TT
     - ``clk_mon``
     - 12,710
     - 268.7
     - 306.5
     - 354.7
     - 86.0
   * - TT
     - ``clk_fab``
     - 578
     - 260.4
     - 266.6
     - 275.4
     - 15.0
   * - TT
     - ``clk_apb``
     - 86
     - 124.4
     - 125.9
     - 128.7
     - 4.4
   * - FF
     - ``clk_mon``
     - 12,710
     - 207.8
     - 247.8
     - 294.5
     - 86.7
   * - FF
     - ``clk_fab``
     - 578
     - 212.2
     - 217.4
     - 225.0
     - 12.9
   * - FF
     - ``clk_apb``
     - 86
     - 97.0
     - 98.8
     - 102.8
     - 5.8

The ECO revision keeps the base's clock tree. Its insertion delays, measured
on its own final database of release 1.1 (``make clock-insertion`` with
``BUILD_DIR`` set to that revision's build folder), equal the base's to the
tenth of a picosecond, and are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 15 15 15 15

   * - Corner
     - Clock
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - SS
     - ``clk_mon``
     - 12,710
     - 364.9
     - 411.2
     - 462.7
     - 97.9
   * - SS
     - ``clk_fab``
     - 578
     - 354.6
     - 361.6
     - 371.7
     - 17.1
   * - SS
     - ``clk_apb``
     - 86
     - 173.7
     - 174.8
     - 175.3
     - 1.6
   * - TT
     - ``clk_mon``
     - 12,710
     - 268.7
     - 306.5
     - 354.7
     - 86.0
   * - TT
     - ``clk_fab``
     - 578
     - 260.4
     - 266.6
     - 275.4
     - 15.0
   * - TT
     - ``clk_apb``
     - 86
     - 124.4
     - 125.9
     - 128.7
     - 4.4
   * - FF
     - ``clk_mon``
     - 12,710
     - 207.8
     - 247.8
     - 294.5
     - 86.7
   * - FF
     - ``clk_fab``
     - 578
     - 212.2
     - 217.4
     - 225.0
     - 12.9
   * - FF
     - ``clk_apb``
     - 86
     - 97.0
     - 98.8
     - 102.8
     - 5.8

The driving cell adds much to these figures. Release 1.0's final database
timed without it gave the mean insertion delays in the following table; they were
not measured again on release 1.1's databases. The
Liberty views are written without the driving cell (Section 10), so the clock
latency inside them starts from an ideal edge at the pin as in this table, and
the chip's own driver at each clock pin adds to it.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS mean (ps)
     - TT mean (ps)
     - FF mean (ps)
   * - ``clk_mon``
     - 332.8
     - 256.5
     - 213.3
   * - ``clk_fab``
     - 231.9
     - 192.8
     - 170.2
   * - ``clk_apb``
     - 141.2
     - 104.4
     - 84.0


4. Port budgets
===============

The block's SDC gives each interface a share of the period outside the
block, set as input and output delays against the clock's mean arrival at the
block's registers. The reference is the register whose arrival lies nearest
that mean at every corner, so the chip's part of a path begins or ends at the
clock edge as it reaches the block's registers, which is the clock at the pin
plus the mean insertion delay of Section 3.1. The block's own part is the rest
of the period less the setup uncertainty, which is 3% of the period (36.6 ps
at 820 MHz, 35.3 ps at 850 MHz, 30.0 ps for ``clk_fab`` and 150.0 ps for
``clk_apb``). The budgets of the functional mode are listed in the following
table and derived in the Lyddite-RTM specification, Section 11.

.. list-table::
   :header-rows: 1
   :widths: 22 11 9 14 14 15 15

   * - Ports
     - Clock
     - Outside
     - Outside at 820 MHz (ps)
     - Inside at 820 MHz (ps)
     - Outside at 850 MHz (ps)
     - Inside at 850 MHz (ps)
   * - ``trc_``, ``trp_``
     - ``clk_mon``
     - 45%
     - 548.775
     - 634.125
     - 529.425
     - 611.775
   * - ``l2_``
     - ``clk_mon``
     - 50%
     - 609.75
     - 573.15
     - 588.25
     - 553.95
   * - ``fab_``
     - ``clk_fab``
     - 40%
     - 400.0
     - 570.0
     - 400.0
     - 570.0
   * - ``apb_``
     - ``clk_apb``
     - 40%
     - 2000.0
     - 2850.0
     - 2000.0
     - 2850.0
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``clk_mon``
     - 40%
     - 487.8
     - 695.1
     - 470.6
     - 670.6
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``clk_fab``
     - 40%
     - 400.0
     - 570.0
     - 400.0
     - 570.0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_apb``
     - 40%
     - 2000.0
     - 2850.0
     - 2000.0
     - 2850.0

The minimum input and output delays are zero, with a hold uncertainty of
8 ps. In the shift mode every clock runs at 10 ns and the same shares apply to
10,000 ps, with 300 ps of setup uncertainty. Every input, clock pins included,
is timed as driven by a BUFx2_ASAP7_75t_R, and every output drives 5 fF. The
reset pins have an input delay of zero against the mean arrival of their own
clock, and their paths are bounded without clock latency and without a hold
check, each by the period of its own clock or of ``clk_mon`` where that is
shorter: ``rst_mon_n`` and ``rst_apb_n`` by 1219.5 ps (1176.5 ps in the ECO
revision) and ``rst_fab_n`` by 1000.0 ps.

The port registers of each clock lie close to the mean arrival. At the slow
corner the one farthest from the mean arrival is 30.4 ps away for
``clk_mon``, 16.5 ps for ``clk_fab`` and 1.5 ps for ``clk_apb``, within the
bar of 5% of the period or 30 ps, whichever is larger.


5. Resets
=========

The chip provides the resets in the following table. Each is active low and
may be asserted alone. ``rst_mon_n`` must be asserted in step
with ``clk_mon`` as it reaches the block, because ``trc_ready``, ``trp_empty``,
``l2_req_valid`` and ``l2_rsp_ready`` follow its assertion without a register.
``rst_fab_n`` and ``rst_apb_n`` may be asserted at any time. The block
synchronizes each release with two flops of the clock concerned, so the chip
needs no synchronizer of its own for a release. A release must be free of
glitches.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Pin
     - Clock
     - Resets
   * - ``rst_mon_n``
     - ``clk_mon``
     - the monitor, and the L2 partner logic with it (Section 6)
   * - ``rst_fab_n``
     - ``clk_fab``
     - the two ring stages
   * - ``rst_apb_n``
     - ``clk_apb``
     - the APB completer

No order between the three resets is required, and each domain leaves reset
on its own. After a monitor reset every class is ignored, so the block accepts
record pairs but forwards none until software writes the policy table. A
start-up follows the steps in the following table, from the interface
specification, Sections 8 and 9.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Step
     - Action
     - Condition
   * - 1
     - assert ``rst_mon_n`` (with the L2), ``rst_fab_n`` and ``rst_apb_n``
     - in any order
   * - 2
     - release the three resets
     - in any order, each free of glitches
   * - 3
     - start APB accesses
     - an access whose setup phase begins at or after the fourth ``clk_apb`` edge after the release of ``rst_mon_n`` completes normally, and one that starts in the first cycle after the release of ``rst_apb_n`` completes after at least three wait states
   * - 4
     - write ``TAG_BASE_LO``, ``TAG_BASE_HI``, ``TAG_SHIFT`` and ``POLICY``
     - while ``trp_empty`` is high, which it is after a monitor reset
   * - 5
     - send records
     - ``trc_ready`` rises no later than the third ``clk_mon`` edge after the release of ``rst_mon_n``

An earlier APB access ends with an error and no change, or completes normally,
and never waits indefinitely. The behaviour of each reset at the ports while
it is asserted is given in the interface specification, Section 9.


6. Integration rules
====================

The block relies on the rules of the interface specification, Section 11,
which are these:

1. The L2 serves the requests to one line in the order in which it accepts
   them, answers every read exactly once with its entry number, and sends no
   response with an entry number that has no read outstanding.
2. The L2 is reset by ``rst_mon_n`` together with the monitor, so that no
   response outlives a monitor reset.
3. The core holds commit on held (policy-3) records as in Section 6.1.
4. The core acknowledges a trap with ``trp_pack`` and drives the reserved
   record bits [127:103] to zero.
5. Software changes ``POLICY``, ``TAG_BASE_LO``, ``TAG_BASE_HI`` and
   ``TAG_SHIFT`` only while ``trp_empty`` is high.
6. The partners of the ``trc_``, ``trp_`` and ``l2_`` ports are timed on
   ``clk_mon`` as it arrives at the block, the ring partners on ``clk_fab``
   and the APB on ``clk_apb``. A partner on a divided or otherwise related
   clock must be brought to ``clk_mon`` outside the block, and the chip's
   constraints then give that clock, or its phase, at the block boundary.

6.1 Held records
----------------

A record whose class has forward policy 3 is held, which means that the core
keeps it from committing until the block acknowledges it. The core follows
these rules:

* It holds commit on each held record until ``trp_ack`` counts it or
  ``trp_empty`` is high.
* It counts the acknowledges against its held records in program order.
  ``trp_ack`` gives the number of held records acknowledged at the last edge
  (0, 1 or 2).
* It samples ``trp_empty`` for a record only from edge E1 of that record's
  pair on, the edge after the pair was accepted at E0. ``trp_empty`` is a
  register that is low from the cycle after E0, so at E0 it can still show the
  state before the pair.
* When ``trp_empty`` is high, it releases every held commit and ignores
  ``trp_ack`` in that cycle.

A held record's trap, if it is reported, is visible on ``trp_trap`` no later
than the cycle in which ``trp_ack`` counts the record. The acknowledge of every
held record appears no later than the cycle in which ``trp_empty`` rises, and
``trp_ack`` is zero in every later cycle while ``trp_empty`` stays high.


7. Power
========

The block has one supply pair, VDD and VSS. Its supply pins are the 13 M9
straps of each net, which run north to south over the core from y 2.15 to
122.05 um. Inside, the grid uses the layers in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails along the rows
   * - M5
     - 0.12
     - 2.7, and 1.08 over the macros
     - straps, which over each macro reach its M4 supply stripes
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps
   * - M8
     - 1.6
     - 21.6
     - straps
   * - M9
     - 1.6
     - 21.6
     - straps and supply pins, with left edges at x = 5.36 + 21.6k um for VSS and x = 8.56 + 21.6k um for VDD (k = 0 to 12)

The chip must reach every M9 strap of both nets from its own grid above the
block, because the drop below was computed with all 13 straps of each net held
at the ideal supply. The cells are timed at SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C), and the macros by their typical view alone
(0.70 V, 25 C).

The static drop limit is 3% of 0.63 V on each rail, 18.9 mV, counted from the
M9 straps at the slow corner, and the whole of it belongs to the block
(Lyddite-RTM specification, Section 10). The figures that follow are those of
release 1.1 (run 2026-12-24-release-1.1b), whose M5 straps stand 2.7 um apart. The base
revision gives a static drop of 11.87 mV (1.88%), which is 62.8% of the block's budget and
leaves 7.03 mV; the ECO revision, whose SLVT cells leak and switch more, gives 12.21 mV
(1.94%), 64.6% of the budget, which leaves 6.69 mV. In release 1.0, with the M5 straps 5.4 um
apart, the two revisions gave 18.26 mV (2.90%) and 18.84 mV (2.99%). The chip's own drop down
to the straps adds to it and must be kept within the chip's share.

The base revision gives 89.79 mW on the sustained workload at the slow corner,
about 143 mA at 0.63 V. Of this, 66.15 mW is in the macros and 8.25 mW in the
clock network. The ECO revision gives 91.13 mW at its 850 MHz clock,
of which 66.80 mW is in the macros and 8.52 mW in the clock network. The macro figures rest on the platform's fake
SRAM models, and the power and the drop are therefore estimates (Section 11).


8. Ring segment
===============

The ring segment consists of two 288-bit flop stages on ``clk_fab``, 576 flops
in all. Stage 1 sits in a column just inside the west edge and stage 2 just
inside the east edge. Stage 1 is the port register of every ring input and
stage 2 that of every ring output, and ``fab_ring_out`` is ``fab_ring_in``
delayed by two ``clk_fab`` cycles. A value present at ``fab_ring_in`` at a
``clk_fab`` edge appears at ``fab_ring_out`` after the next edge. The ring
touches no other logic.

Each side of the ring has 40% of the 1 ns period outside the block (Section
4), counted from the mean arrival of ``clk_fab`` at the ring flops in Section
3.1. ``rst_fab_n`` clears both stages to zero, the idle flit, and stops the
input from being captured until its release. The flits in the two stages at
the assertion are lost. In test, the 576 ring flops form chain 14.


9. Test
=======

The block has full scan in 16 chains, each within one clock domain, so no
lockup latches are needed at the chip level either. The chains are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 36

   * - Chains
     - ``scan_in``, ``scan_out`` bits
     - Clock
     - Flops in each chain
   * - 14
     - 0 to 13
     - ``clk_mon``
     - 906
   * - 1
     - 14
     - ``clk_fab``
     - 576
   * - 1
     - 15
     - ``clk_apb``
     - 84

The six flops of the three reset synchronizers are no scan flops and stay
outside the chains. Each scan flop passes its inverted output to the next scan
input, and every chain is of even length, so each bit leaves at ``scan_out``
in the polarity in which it entered. The scan chain report of the build lists
the flops of each chain in shift order, with their polarity.

In test, ``scan_mode`` is held high, which lets the reset pins drive the
domain resets directly, and ``scan_en`` selects shift and is the test enable
of every clock gate. All three clocks shift at 100 MHz, and the longest chain
loads in 906 cycles, 9.06 us. In the functional mode both pins are held low.
The shift simulation of the final netlist passes on all 16 chains.


10. Hand-off views
==================

The views in the following table are built from the final database of each
revision.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Content
   * - layout
     - ``rtm.gds``
     - the routed block with fill and the cell layouts. The 20 SRAM macros are empty cells at their places, since the platform has no layout for them.
   * - abstract
     - ``rtm.lef``
     - outline, pins and supply pins, with M1 to M7 blocked over the whole outline but for a channel at each pin (Section 1), the M8 supply straps as obstructions of their own shape and the M9 supply pins
   * - timing
     - ``rtm_ss_max.lib``, ``rtm_ss_min.lib``, ``rtm_tt_max.lib``, ``rtm_tt_min.lib``, ``rtm_ff_max.lib``, ``rtm_ff_min.lib``
     - timing model of the block in the functional mode, a max and a min view per corner
   * - netlist
     - ``rtm.v``
     - the final netlist with scan, without fill and tap cells, for simulation and equivalence
   * - netlist with supplies
     - ``rtm_pg.v``
     - every cell of the block with its supply connections
   * - parasitics
     - ``rtm_ss.spef``, ``rtm_tt.spef``, ``rtm_ff.spef``
     - extracted parasitics of the routed block. The kit has one extraction rule set, so the three files hold the same extraction.
   * - constraints
     - ``rtm_func.sdc``, ``rtm_shift.sdc``
     - the block's constraints by mode, as read on the final database with its parasitics

The two Liberty views of a corner are written in a session that holds that
corner's libraries alone, because with other corners loaded the fast view would take
its clock-to-output delays from the slow corner and hide hold misses at the
chip. The Liberty views are written from the SDC without
``set_driving_cell`` and without the output load, because the timing model
counts the driving cell of a clock pin into every arc and the output load into
every clock-to-output arc. They also leave out the reset ports' bound of
Section 4, which ignores clock latency and would become a setup arc that
credits the block's clock tree. The constraint views keep all three, with the
output load of Section 4.

The chip reads the two views of a corner as its max and min libraries, for
example with ``read_liberty -max rtm_ss_max.lib`` and ``read_liberty -min
rtm_ss_min.lib`` in OpenSTA. Both describe the same cell with the same pins
and arcs. The max view gives each output its latest clock-to-output delay and
the min view its earliest, both without the block's OCV derate, so that the
chip's own early and late derates apply to them as to its cells. The setup and
hold arcs of the inputs, which no delay derate reaches, carry the block's 5%
derate and the macros' 10% and are the same in both views.

The model writer, ``write_timing_model``, gives each output only its latest
clock-to-output delay and leaves the derates out of its input checks. The
views are therefore written by ``flow/view_library.py`` from the model
writer's model and from the block's own port timing, which
``flow/view_model.tcl`` measures in the same session: the tightest required
time at each input for each data edge with and without the derates, and the
earliest and latest arrival at each output without them. Each input check
moves by the difference that the derates make to its required time, and each
clock-to-output delay of the min view by the difference between the earliest
and the latest arrival. The first line of each view says that it is generated.

The supply pins ``VDD`` and ``VSS`` are ``pg_pin`` groups of type
``primary_power`` and ``primary_ground``. Each view has a ``voltage_map`` of
0.63 V at SS, 0.70 V at TT and 0.77 V at FF, the nominal voltage of the
corner's cell libraries, and every signal pin names ``VDD`` and ``VSS`` as its
related power and ground pins.

``make views-compare`` times a wrapper that holds the two views of a corner as
its max and min libraries with the block's port budgets, and compares the
setup and hold slack at every port with the block's own, with a tolerance of
1 ps. It also fails when the two views differ in their pins, or when a supply
pin of the block is not a supply pin of the same type in the views.
``make views-pin-access`` places the abstract in a larger top and routes a
wire from the top's edge to every signal pin, and it fails on a pin without an
open channel on its layer and the layer above, on any router error, on an
unrouted net and on any routing violation. On release 1.1's views (run
2026-12-24-release-1.1b, Section 4) ``make views-compare`` passes at every corner of both
revisions (largest difference 0.0 ps in every port group), and ``make views-pin-access``
fails on both: all 1,557 pins route from the top without violation, but 534 pins have no
open channel (355 pins on M6, 179 on M5, 24 on M4, 12 on M7). On the previous final database
of the same routing, which gave the same counts, the closing shapes were, but for 8, wires of
40 of the block's own port nets that run along the die edge through their neighbours'
channels, most of them on the layer above the pin.

The flow now sets routing blockages over the channels before global routing
(``flow/pin_channels.tcl``): each channel, three tracks past the pin's inner end and to either
side, is blocked on the pin's layer and the layer above, but for each pin's own track on its
own layer, through which the pin's net leaves the edge. On the pin's own layer the blockage is
one wire width wide on every other track, since the detailed router spaces a wire from a wide
blockage as from wide metal (72 nm on M4 to M7). The abstract leaves the blockages out. On
the base's final database routed so (run 2026-12-24-pin-channels-3, Section 6), ``make
views-pin-access`` passed: all 1,557 pins with an open channel, all routed from the top
without violation; ``make views-compare`` passed there too, at every corner with 0.0 ps in
every port group. The ECO revision's views of that routing have not been checked, and no
release holds that routing yet, so the views of release 1.1 stand as described above: a chip
router can reach each pin on its own layer from the die edge, and a via from the layer above
onto a pin can meet a block wire there.

The views are made by the targets in the following table. They take the final
files of a revision as they are and never start the flow. A revision's final
database must therefore exist before its views are made.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Target
     - Builds
     - Folder
   * - ``make views``
     - both revisions, the base first, one after the other
     - ``build/rtm/views``, ``build/rtm_850/views``
   * - ``make views-base``
     - the base revision at 820 MHz
     - ``build/rtm/views``
   * - ``make views-eco``
     - the ECO revision at 850 MHz, from the final database of ``make eco``
     - ``build/rtm_850/views``
   * - ``make views-compare``
     - the Liberty views of each corner of both revisions against the block's own timing at every port
     - ``compare_ss.txt``, ``compare_tt.txt`` and ``compare_ff.txt`` in each views folder
   * - ``make views-pin-access``
     - the abstract of both revisions in a routed top
     - ``pin_access.txt`` in each views folder


11. Not checked
===============

The following items were not checked, or were checked only in part, as of
release 1.0 (run 2026-12-23-release-1.0):

* The Liberty views of release 1.0, one per corner, fail ``make
  views-compare`` on output hold and on the input checks, and its abstract has
  no pin channels. Release 1.1's min and max views were made from its final
  databases and pass ``make views-compare`` on both revisions (run
  2026-12-24-release-1.1b, Section 4); its abstracts fail ``make
  views-pin-access`` (Section 10).
* ``make views-pin-access`` routes each pin on its own layer, with the block
  on the chip's tracks. A route from the layer above needs a wrong-way wire
  across the die edge, which the router does not make, so the channel on the
  layer above is checked by its shape alone. With the block off the chip's
  tracks the router reached the pins through neither abstract.
* Inside a channel the block's wires of other nets are obstructions, and
  ``make views-pin-access`` fails on any within two tracks of a pin. Release
  1.1's final databases have such wires at 534 pins (Section 10). The
  routing blockages of Section 10 keep them out; the new routing was checked
  on the base's final database of run 2026-12-24-pin-channels-3 and passed,
  but not on the ECO revision's, and not in a release.
* The min view takes its output transitions and the load dependence of its
  clock-to-output delays from the latest path to each output. Both views were
  compared with the block only without an output load.
* The 20 SRAM macros are the platform's fake models, with an abstract LEF, a
  typical-only Liberty view and no layout. Their timing, with its 10% derate,
  their power and the IR drop that rests on it are estimates, and DRC and LVS
  take the macros as black boxes with their LEF pins.
* The kit has no LVS deck. The sign-off LVS traced the GDS's metal and vias to
  the cells' pins and extracted no device, and the flow has no LVS of its own.
* DRC ran on 73 of the die's 364 windows, and 49,430 markers in 16 rules that
  stock blocks break too were not judged. There is no antenna check, since the
  kit has no antenna rules.
* The parasitics are the same at every corner, since the kit has one
  extraction rule set.
* The block has been timed only against its port budgets. No flat timing with
  a chip top was run, and no placement other than R0 was examined.
* Equivalence was checked only with ``scan_en`` and ``scan_mode`` low and
  without the ``scan_out`` pins, and the crossing check did not search the
  shift mode. No test patterns have been generated, and the fault coverage is
  not known.
* The power rests on activity from a simulation without cell delays, which
  leaves out glitch power. The IR drop is static only, with ideal supplies at the M9
  straps.
* The insertion delays of Section 3.1 come from this one run, and those
  without the driving cell were measured once, outside ``make
  clock-insertion``.
