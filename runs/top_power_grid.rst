.. ===========================================================================
.. top_power_grid.rst : top M6 and M7 grid for the partitions' supply entry
.. ===========================================================================

=================================================
Top power grid: supply entry into the partitions
=================================================

Sign-off on run top-13 read a static drop of 3.25% on VDD and 3.39% on VSS
against the top's 2%, worst at partition 1's supply pins::

    fail drop/VDD: 3.2533 % (at most 2), 22.8 mV at u_cluster1 (332.832, 341.091)
    fail drop/VSS: 3.3881 % (at most 2), 23.7 mV at u_cluster1 (332.64, 341.084)

The partition's own run passes its 1% (0.41% and 0.49%, run cluster-18).
This record finds the cause on run top-13's layout, tries grids against it
and gives the one now committed. No top has been built with it yet.

1. Method
=========

Each trial grid was built on a copy of run top-13's routed database, with
the signal wiring removed and the grid ripped up and rebuilt by the trial's
copy of ``pdn.tcl`` (``pdngen -ripup``, then ``pdngen``). The partitions,
SRAMs and cells stay where they are. The drop is the flow's own analysis
(``analyze_power_grid``, one net a session on one thread), with the layer
and cut resistances of the kit's extraction rules, each instance's power as
sign-off takes it (the workload's power, 2.5 mW added to each top SRAM and
37.16 mW for each partition, 272.3 mW in all) and the top's M7 pin shapes,
whole, as the only feed. Like sign-off's, the analysis sees each partition
as its LEF: the current of each supply pin is drawn at the pin's middle,
and the pins of one partition share one node.

The figures are estimates on the flow's analysis and the typical-only SRAM
views, on run top-13's placement. A figure for the partitions is the
partition node's drop, a figure for the spine the worst cell between
y 135.8 and 275.6 um.

2. Calibration
==============

The committed grid, rebuilt in the same way, gave sign-off's figures to the
last digit: 3.25% on VDD and 3.39% on VSS, at u_cluster1 (332.832, 341.091)
and (332.64, 341.084). The spine's worst cell read 1.91% on VDD and 1.97% on
VSS, beside the reorder SRAMs at x 106 and 209 um.

3. Cause
========

The current map shows where the drop builds up. Each partition pin is a
0.12 um M5 strap that the top's 10.8 um M6 grid crosses at fixed heights,
and the pin's middle, where the analysis draws its current (about 1.5 to
2 mA of the partition's 53 mA), lies 2.3 to 3.6 um from the nearest
crossing (for partition 1's VDD, the crossing at y 338.4 um and the middle
at 341.1 um). That run of thin M5 costs about 1% of drop an um. Behind it,
each crossing carries its current through two V5 cuts and along 0.288 um M6
from the nearest M7 pin strap, which stood every 21.6 um.

4. Designs tried
================

Every design but the last keeps the core grid as committed and changes only
the partitions' macro grid, whose own M6 straps replace the core's over each
partition (its halo included). The core's straps in the west and east zones
and in the spine stay where they were. The table below gives the drop on
VSS, the worse rail, for each design, and on VDD where it was run.

===== ================================================ ============= =============
Trial M6 over the partitions; M7                       Partitions    Spine
===== ================================================ ============= =============
base  core's 0.288 um at 10.8 um; M7 21.6 um           3.39 (3.25)   1.97 (1.91)
t1    own 0.288 at 10.8, pair 0.5 um below mid-height  2.33          1.97
t2    t1, V5 cut pitch 78 nm                           2.33          1.97
t3    0.288 at 5.4, pair 0.5 um below mid-height       1.88          1.97
t5    0.288 at 10.8, pair on mid-height                1.76          1.97
t6    0.288 at 5.4, pair on mid-height                 1.46 (1.43)   1.97 (1.91)
t7    0.544 at 10.8, pair 0.4 um below mid-height      1.76          1.97
t8    t6, and M7 at 10.8 um over the whole die         0.86 (0.84)   1.71 (1.76)
===== ================================================ ============= =============

Drop in per cent of 0.7 V, VSS first and VDD in parentheses.

- Placing a pair on the partitions' mid-height with the same strap count
  (t5) takes 1.63 points off, which is the M5 run of section 3. A pair
  half an um off (t1) still leaves 0.57 points of it. The position holds
  for the mirrored partitions too, since the pins' middle is the
  partition's.
- The V5 cut pitch of t2 gave no more cuts: a 0.12 um pin under a 0.288 um
  strap still takes two, now 78 nm apart, and the drop did not move. It is
  not committed.
- Halving the M6 pitch over the partitions (t6) halves the current of each
  crossing, 1.76% to 1.46%.
- The wider M6 of t7 stood 0.4 um off the pins' middle, which cancelled its
  gain; it was not repeated centred.
- Halving the M7 pitch (t8) halves the M6 run from each feed to each
  crossing and to each spine cell: 1.46% to 0.86% at the partitions, and
  the spine's 1.97% on VSS, which no partition change touched, fell to
  1.71%. After t8 the top's worst point is in the spine, at u_commit
  (281.4, 148.5) on VSS and beside the SRAM at x 106 um on VDD.

Design t8 is committed: ``PDN_PARTITION_STRAPS = M6 0.288 0.096 5.4 0.48``
and the M7 pitch in ``PDN_STRAPS`` at 10.8 um. The committed ``pdn.tcl``,
rebuilt in the same way, gave the same straps and cut counts as t8 (only
the V5 via's name differs, since t8 carried the cut pitch of t2).

5. Drop by level
================

The drop of each level with the committed grid is given in the table below.

=============================================== ======= ======= =======
Drop                                            VDD     VSS     Budget
=============================================== ======= ======= =======
Partition, own grid (sign-off, run cluster-18)  0.41%   0.49%   1%
Top, at the partitions' pins (estimate)         0.84%   0.86%   2%
Top, worst cell in the spine (estimate)         1.76%   1.71%   2%
Partition's cells, both levels (sum)            1.25%   1.35%   3%
=============================================== ======= ======= =======

6. Routing tracks
=================

A strap pair with its spacing takes about 12 M6 tracks (0.672 um wide) or
20 M7 tracks (1.216 um). The table below gives the tracks that the straps
take, and the signal wiring that run top-13 has there (its detailed route,
in per cent of the track length of the area).

=============== ====== ================= ================= ==================
Area            Layer  Straps, base      Straps, t8        Top's signals
=============== ====== ================= ================= ==================
Each partition  M6     12 pairs, 7%      25 pairs, 15%     0 to 1.2%
Each partition  M7     8 pairs, 6%       16 pairs, 12%     0 to 0.5%
Spine           M6     12 pairs, 7%      12 pairs, 7%      28.6%
Spine, die      M7     30 pairs, 6%      60 pairs, 12%     3.6% (spine)
=============== ====== ================= ================= ==================

The spine's M6 tracks, where the buses run, are unchanged. The M7 straps
cross the spine, where the top's signals use little of M7.

Run top-13's clock-tree database was also routed globally with each grid
rebuilt on it (the platform's layer adjustment of 0.25, M2 to M7, five
congestion rounds, no pin access, one thread). The overflow, summed over
the congestion report as the flow sums it, is given in the table below.

=============================== ======= ======
Overflow                        Base    t8
=============================== ======= ======
Spine, horizontal               645     670
Spine, vertical                 19      31
Over the partitions             1       7
Total                           665     708
=============================== ======= ======

Run top-13's own global route, with pin access, left 663.

7. Not run and open
===================

- No top has been placed or routed with the new grid, and sign-off has not
  seen it. The figures above are on run top-13's placement, and the global
  route above had no pin access, no timing and no repair.
- Design t4 (0.544 um M6 at 10.8 um, not centred) was built but not
  analysed. VDD was analysed for the base, t6 and t8 only.
- pdngen adds one M7 pair in the 8.3 um channel between the north
  partitions as soon as the partitions' grid has straps of its own, at
  x 243.6 to 244.9 um from the spine's top M6 strap at y 262.7 um to the
  die's edge (in t1 and in the committed grid). It is part of the
  estimate but has not been looked into.
- The new straps' vias (V5 onto the partition pins, V6 at 78 nm pitch) have
  not been through DRC.
- The partitions' current is drawn at their pins' middle by the analysis
  only. On the partition's own grid it is drawn along the whole pin, so
  the run of M5 that this design removes costs far less there.
