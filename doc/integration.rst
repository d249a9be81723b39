=============================
Lyddite-RTM integration notes
=============================

Lyddite-RTM is delivered as a hard block of about 266 x 124 um in ASAP7
(current placement, fixed at RTL freeze), one instance beside each of the chip's eight cores. It connects to
its core's commit stage, to the L2 and to the APB configuration bus, and it
carries a 288-bit segment of the cluster's coherent ring from its west edge to
its east edge. Two revisions are delivered, the base revision signed off at
820 MHz and the ECO revision at 850 MHz for the B0 stepping's faster core
grade. Both have the same outline, pins and power grid. The ports, registers
and protocols are specified in the Lyddite-RTM interface specification.


1. Clocks and resets
====================

The chip provides the clocks and resets in the following table. The three
clocks are mutually asynchronous, and the block contains no clock generator or
divider.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Pin
     - Provided
     - Notes
   * - ``clk_mon``
     - 820 MHz (base), 850 MHz (ECO revision)
     - the core's commit clock, also the clock of the ``trc_``, ``trp_`` and ``l2_`` partners
   * - ``clk_fab``
     - 1.0 GHz
     - the ring's clock, used only by the two ring stages
   * - ``clk_apb``
     - 200 MHz
     - the APB bus clock
   * - ``rst_mon_n``
     - active low
     - the reset of this monitor and of its L2 partner logic
   * - ``rst_fab_n``
     - active low
     - the ring's reset
   * - ``rst_apb_n``
     - active low
     - the APB bus reset

Each reset may be asserted asynchronously, at any time and alone. The block
synchronizes the release inside with two flops of the clock concerned, so the
chip needs no synchronizer of its own. A release must be free of glitches.
The behaviour of each reset at the ports is given in the interface
specification, Section 9.

The ``trc_``, ``trp_`` and ``l2_`` ports are timed on ``clk_mon`` as it arrives
at the block, with the budgets of the interface specification, Section 1. A
partner on a divided or otherwise related clock must be brought to ``clk_mon``
outside the block, and the chip's constraints then give that clock, or its
phase, at the block boundary.


2. Integration rules
====================

The rules that the block relies on are stated in the interface specification,
Section 11. In short, they are these:

1. The L2 serves the requests to one line in acceptance order, answers each
   read exactly once with its entry number, and is reset by ``rst_mon_n``.
2. The core holds commit on a policy-3 record until ``trp_ack`` counts it or
   ``trp_empty`` is high, and samples ``trp_empty`` only from the edge after
   the pair was accepted.
3. The core acknowledges a trap with ``trp_pack`` and drives the reserved
   record bits to zero.
4. Software changes the policy table, the tag base and the tag shift only
   while ``trp_empty`` is high. At reset every class is ignored.


3. Pins
=======

Each pin group lies on one edge, as in the following table. Pins are placed by
script, and none lies in front of a macro.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Group
     - Edge
     - Partner
   * - ``trc_``, ``trp_``, ``clk_mon``, ``rst_mon_n``
     - south, center
     - the core's commit stage, which sits next to the south edge
   * - ``apb_``, ``clk_apb``, ``rst_apb_n``
     - south, west part
     - the APB bridge
   * - ``scan_``
     - south, east part
     - the scan controller
   * - ``l2_``
     - north, center
     - the L2
   * - ``fab_ring_in``, ``clk_fab``, ``rst_fab_n``
     - west, mid-height
     - the previous ring segment
   * - ``fab_ring_out``
     - east, mid-height
     - the next ring segment

The ring pins lie on M4 and M6 in a channel of about 36 um at mid-height, so
the ring can abut the neighbouring blocks in a straight line. The pin
coordinates are those of the block's LEF.


4. Power
========

The block's supply pins are its M9 straps for VDD and VSS. The chip feeds them
from its own grid on the top layer, over the whole block. Inside, the grid
runs down through M5 to M8 straps to the M1 and M2 cell rails and to the M4
supply stripes of the 20 SRAM macros. Signals use M1 to M7 only.

The static IR-drop limit of the block is 3% of 0.63 V on each rail, 18.9 mV,
counted from its M9 pins at the slow corner. The chip's drop down to those pins
adds to it and must be kept within the chip's own share. The macros draw
46 mW, as stated in the specification, Section 10. The measured block power
and drop are given in the run records.


5. Test
=======

The block has full scan in 16 chains, each within one clock domain, so no
lockup latches are needed at the chip level either. ``scan_in[13:0]`` and
``scan_out[13:0]`` serve the 14 chains on ``clk_mon``, bit 14 the chain on
``clk_fab`` and bit 15 the chain on ``clk_apb``. In test, ``scan_mode`` is held
high, which lets the reset ports drive the resets directly, and ``scan_en``
selects shift. All three clocks shift at 100 MHz. The chain lengths are given
in the scan report of the run records.


6. Hand-off views
=================

The Makefile builds the hand-off views in the following table from the routed
database of each revision.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Format
     - Content
   * - layout
     - GDS
     - the routed block, cells and macros merged
   * - abstract
     - LEF
     - outline, pins, obstructions and supply pins
   * - timing
     - Liberty
     - timing model of the block at the slow and fast corners
   * - netlist
     - Verilog
     - the final netlist, with scan, for simulation and equivalence
   * - parasitics
     - SPEF
     - extracted parasitics of the routed block
   * - constraints
     - SDC
     - the block's constraints by mode (``func`` and ``shift``)

The SRAM macros have typical-only Liberty views, which the block's timing uses
with a 10% derate. Figures that rest on them, in the Liberty model and in the
power, are therefore estimates.
