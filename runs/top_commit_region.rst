.. ===========================================================================
.. top_commit_region.rst : runs top-27 and top-28, route adjustments and commit region
.. ===========================================================================

==================================================================
Runs top-27 and top-28: route adjustments and the commit region
==================================================================

Runs top-25 and top-26 showed that the queues' cells belong in the SRAM pin
channels (runs/top_channels.rst). Two causes of run top-23's horizontal
overflow remained, each read from its congestion map and floorplan.

* The platform's global-route setting takes a quarter of the tracks of every
  layer. The partition keeps 80% of M2 and 90% of M4 and its detailed route
  ends with no violation on them, and the top's overflow lies only on the
  horizontal layers (M2 555, M4 569, M6 767 in run top-23).
* The commit loop's region was 114 x 20 um, centred in the southern strip
  (x 182 to 307 um, y 149 to 169 um). It stood across the mouths of queue
  2's pin channel (x 190 to 211 um) and queue 1's (x 277 to 298 um), and the
  two heaviest columns of run top-23 lay at its two ends (x 160 to 180 and
  x 290 to 300 um).

The first change is the partition's adjustments at the top (``{M2 0.20}
{M4 0.10}``). The second gives the region the strip's full height, 41 um,
which makes it 54.5 um wide between the two channels (x 217 to 271.5 um) at
the same share of its cells' area (40%), so that each channel's mouth is
free.

1 Placement
===========

The placement's congestion estimate now applies the level's global-route
adjustments, as the global route does. Run top-23's placement was estimated
again with them for comparison. Run top-28 placed main at commit 245d584
with the new region, on 4 threads, with run cluster-23's views.

=============================== ============= ============= =============
Figure after placement          top-23        top-23        top-28
=============================== ============= ============= =============
route adjustments               platform      M2 0.20,      M2 0.20,
                                              M4 0.10       M4 0.10
commit region (um)              114 x 20      114 x 20      54.5 x 41
congestion estimate             1,248         462           308
horizontal / vertical           1,207 / 41    433 / 29      281 / 27
setup, flow mode (ps)           -88.4         -88.4         -113.2
hold at FF (ps)                 -30.7         -30.7         -13.3
=============================== ============= ============= =============

The estimate of run top-28 is a third below run top-23's with the same
adjustments. What is left lies at the mouths of the four channels (x 180,
290 and 360 um) and in the southern strip west of the region (x 150 to
160 um), at most 28 in a 10 um bin.

2 Tree and global route of run top-27
=====================================

Run top-27 took run top-23's placement through the designed tree of run
top-trunk-3 (commit 2086727), the chains ordered again by clock leaf, hold
repair after the tree and the global route with the partition's
adjustments, on 6 threads, with run cluster-23's views. Reordering the
chains cut their hold misses at FF from 3,489 to 76 and their length from
384 to 223 mm, and hold repair then placed 13,363 buffers::

    scan chains before  hold misses 3489 at FF (worst  -30.8 ps),  694 at SS (worst  -33.9 ps)
    scan chains after   hold misses   76 at FF (worst  -24.2 ps),    7 at SS (worst  -16.8 ps)
    [INFO RSZ-0032] Inserted 13363 hold buffers.

The global route overflows by 61 in all, 40 of it horizontal, against 1,951
for run top-23 with the tree builder's tree and the platform's adjustments::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             4518186       1062329           23.51%             2 /  0 /  5
    M3             5698473       1187357           20.84%             0 /  2 /  6
    M4             4882465       1179711           24.16%             2 /  0 / 11
    M5             4396610        515864           11.73%             0 /  2 /  7
    M6             3754869        609842           16.24%             2 /  0 / 24
    M7             4388010         78172            1.78%             0 /  2 /  8
    Total         27638613       4633275           16.76%             6 /  6 / 61

The rest stands at the pin channels' mouths (x 130, 260 and 325 um) and
beside the line store's SRAMs (x 455 um). The stage stops above an overflow
of 50, so run top-27 wrote no global route and was not taken further.

=============================== ============= =============
Figure after the tree           top-23        top-27
=============================== ============= =============
tree                            tree builder  designed trunk
setup, flow mode (ps)           -141.9        -139.7
hold at SS / FF (ps)            -289.2 at FF  +22.5 / +9.4
hold buffers                    none          13,363
cells                           not read      157,734
global route overflow           1,951         61
=============================== ============= =============

The setup figure of the flow mode includes the scan shift paths, whose worst
runs from a partition's falling-edge lock-up latch into a top scan input.

3 Tree and global route of run top-28
=====================================

Run top-28 went on from its placement through the same tree, chain order
and hold repair as run top-27, on 4 threads (7_cts 60 minutes). Hold repair
placed 13,617 buffers, and the stage ends at -153.6 ps of setup in the
flow's mode and +23.6 / +8.2 ps of hold at SS / FF. In the functional mode
(scan enable held at 0, ideal clocks, placement parasitics) every D input
meets setup, the worst by +19.2 ps in the commit loop, while the scan
inputs are still timed there at up to -118.6 ps.

The global route overflows by 72, against 61 for run top-27, although the
placement's estimate was a third lower::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             4518490       1025202           22.69%             1 /  0 /  3
    M3             5698473       1212505           21.28%             0 /  3 / 22
    M4             4882465       1168828           23.94%             1 /  0 /  7
    M5             4396610        536708           12.21%             0 /  1 / 13
    M6             3754869        593644           15.81%             1 /  0 / 22
    M7             4388010         94567            2.16%             0 /  1 /  6
    Total         27638917       4631454           16.76%             3 /  5 / 73

Its largest part, 34, stands at the line store's high SRAM's pins (x 498 to
504 um, y 181 to 217 um), in the east zone, where the combiner and the
line store now meet. The rest lies at the mouths of queue 3's and queue
1's channels.

4 More rip-up rounds
====================

Both runs stopped at the stage's limit of 50 after the router's five
rip-up rounds. With up to 30 rounds (``GRT_CONGESTION_ITERATIONS``) the
route of run top-27 ended with no overflow after 9 extra rounds and that of
run top-28 after 12::

    Total         27638613       4629347           16.75%             0 /  0 /  0     (top-27)
    Total         27638917       4665692           16.88%             0 /  0 /  0     (top-28)

The stage still stopped on both, at the old figures. The router writes its
congestion report only when congestion remains, so the stage had read the
report of the earlier five-round route in the same folder. Every global
route of the flow now deletes its report first, and run top-28's global
route was made again.

5 Global route of run top-28
============================

The global route of run top-28, made again, ends without overflow after
12 extra rounds (1,260 s on 8 threads). With the global route's parasitics
the timing is far from met, as the stage's figures show below. No repair
was run on these parasitics at the top (``GRT_REPAIR = 0``).

=============================== =============================
Figure at 8_grt                 top-28
=============================== =============================
global route overflow           0
setup, flow mode (ps)           -250.4, total -178,386.8
hold at SS / FF (ps)            -10.3 / -32.0
slew violations                 908
cells                           156,443
=============================== =============================

The worst paths are functional. The position bus runs from its first stage
at the west edge to its second at the east edge (-250.4 ps). The
combiner's word gate enables miss by up to -160.3 ps, and the write pins of
queue 1's and queue 3's SRAMs by up to -142.7 ps. At the tree's placement
estimate every functional D input had met setup, the worst by +19.2 ps, so
the gap between the placement estimate and the global route's layers is
about 270 ps on these long nets. Repair on the global route's parasitics,
as in the partition, is the next step. Not run: detailed route and
sign-off.

6 Repair on the global route's parasitics (run top-29)
======================================================

Run top-29 repeated run top-28's global-route stage with repair on its
parasitics (``GRT_REPAIR = 1``, setup margin 30 ps, hold margin 15 ps, as in
the partition), from run top-28's tree, on 8 threads. The setting was a
trial and is not in the committed flow. The stage took 9,748 s, most of it
in repair_design (about 25 minutes, 1,396 buffers) and hold repair (4,837
buffers, with an incremental route after each change), and its second
global route ends without overflow.

=============================== ============= =============
Figure at 8_grt                 top-28        top-29
=============================== ============= =============
repair on route parasitics      none          slew, setup, hold
global route overflow           0             0
setup, flow mode (ps)           -250.4        -220.3
setup total (ns)                -178.4        -69.2
hold at SS / FF (ps)            -10.3 / -32.0 +24.5 / -6.3
slew violations                 908           98
cells                           156,443       162,702
=============================== ============= =============

The worst setup paths are now scan shift paths from a partition's
falling-edge lock-up latch into a top scan input (-220.3 ps) and from the
scan_in ports into the partitions (-116.2 ps). The worst functional paths
end in the AXI master's output line registers (-93.4 ps on a scan input,
-85.6 ps on a D input) and in queue 1's word metadata (-79.4 ps), so
functional setup misses by about 86 ps at the global route, short of the
20 ps at which the detailed route is to start. Not run: detailed route and
sign-off.
