.. ===========================================================================
.. cluster_placement_order.rst : global placement before chain stitching
.. ===========================================================================

==============================================
Partition run 7: one timing-driven placement
==============================================

Up to run 6 the global placement stage placed the design once for the
chain order, stitched the chains and then asked for an incremental,
timing-driven and routability-driven placement. The placer found every cell
already placed and did nothing, at both levels::

    [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

So every run so far had only a wirelength-driven placement. Run 7 buffers
the ports, places once with timing and routability driving, and then
stitches the chains along that placement. The chain nets are short by
construction and are left to detailed placement.

The following table compares runs 6 and 7 on the same netlist and settings.

======================== ============= =============
Figure                   Run 6         Run 7
======================== ============= =============
Worst setup slack, gpl   -353.2 ps     -95.3 ps
Total negative, gpl      -119.5 ns     -17.9 ns
Worst setup slack, dpl   +0.1 ps       +1.4 ps
Total negative, dpl      0             0
Cells                    32,811        31,145
Utilisation              52.2%         51.2%
Global route overflow    12,098        6,591
Global placement stage   50 s          229 s
Detailed placement stage 622 s         272 s
======================== ============= =============

The congestion halved and the repair after placement shrank to a third of
its time. Two slew violations were left on the lock-up latches of chains 2
and 3, which drove their scan_out ports directly over about 140 um, because
stitching had bypassed the port buffers. The stitching now drives the
port buffer instead. An overflow of 6,591 still does not route.
