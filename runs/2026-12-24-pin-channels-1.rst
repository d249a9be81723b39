=================================================================================
Run 2026-12-24-pin-channels-1: pin-channel blockages, first version, trial route
=================================================================================

A trial of the routing blockages over the abstract's pin channels (``flow/pin_channels.tcl``,
first version, commit c8dd2f0 on the branch ``pin-channels``) in a scratch build folder, started
from release 1.1's clock-tree database (``4_cts.odb`` of run 2026-12-24-release-1.1b, stages of
run 2026-12-23-route-9). Global routing ran with the flow's ``flow/global_route.tcl`` of that
commit; detailed routing with ``flow/detail_route.tcl`` at 12 threads. Nothing of the build was
committed.

1. Blockages
============

The first version blocked each channel (three tracks past the pin's inner end and to either
side, on the pin's layer and the layer above) with wide rectangles, less a strip on each pin's
own track of one pitch less half a wire width to each side of the track's centre.

``Pin channels: 7447 routing blockages on 14 layer and edge groups``; no pin's own track was
closed (a probe script on the same database).

2. Global routing
=================

Overflow 0 at both routings (``Total 4201732 1758029 41.84% 0 / 0 / 0`` and
``Total 4201732 1761448 41.92% 0 / 0 / 0``). Slack at the slow corner on global-route
parasitics after the stage's repair: ``clk_mon wns 0.3 ps tns 0.0 ps``, hold
``worst slack min -20.75`` (run 2026-12-23-route-9: +11.2 ps and -10.6 ps at the same point).
Before the stage's repair: ``clk_mon wns -1.3 ps``.

3. Detailed routing
===================

Violations after each iteration: 53,086, 15,993, 14,278, 1,193, 204, 65, 31, 26, 26, 19, 19,
19, 19, 18, 37, 22, 18, 18 (the log's ``Number of violations`` lines; the router's last reports
were written after iterations 5, 10, 15 and 20, with 18 violations at iteration 20). The run
was stopped there, since the count had stood still for ten iterations.

The 18 violations of the report at iteration 20:

- 16 ``Metal Spacing`` between a port net's wire on its own track and the blockages beside it,
  each in a band of one minimum spacing (24 nm on M4 and M5, 32 nm on M6 and M7) from the die
  edge inwards: M4 3, M5 7, M6 2, M7 6 (for example ``net:apb_paddr[10]``,
  ``bbox = (88.4400, 0.0000) - (88.4640, 0.2280) on Layer M5``).
- 2 ``Lef58EolKeepOut`` on M4 at the FIFO macro pins (``fifo_out_data[230]`` against
  ``fifo_out_data[231]`` and ``[232]``), as after detailed routing in run 2026-12-23-route-9,
  where the repair's routing cleared them.

4. Cause and change
===================

The kit's spacing table on M4 to M7 gives 72 nm to metal wider than 25 nm (M4, M5) or 33 nm
(M6, M7), and the detailed router spaces a wire from a blockage by the blockage's own width.
The strips left one minimum spacing between the pin's wire and the wide blockage beside it.

The second version (commit 7f1e13e) blocks the pin's own layer with one blockage of wire width
on each routing track outside the strips, and keeps wide blockages on the layer above. A probe
script on the same clock-tree database, which looks for any blockage within the spacing that
its width needs of a pin's wire on its own track, found 26 pins with the first version and none
with the second: ``Pin channels: 2867 routing blockages (1622 of wire width) on 14 layer and
edge groups``, ``pins 1557, off track 0, pins with a blockage too close 0``. The second version
is routed in the flow on main; its results belong to the run that routes it.
