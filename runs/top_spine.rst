.. ===========================================================================
.. top_spine.rst : spine height and the registered handshakes
.. ===========================================================================

==================================================
Top runs 6 and 7: a higher spine, registered RTL
==================================================

Run 5 left two faults: setup missed by 425 ps after detailed placement, and
the global route that estimates congestion stopped on GRT-0229. A global
route of run 5's placement with two rip-up rounds in place of five finished,
and showed where the routes do not fit::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2624459        903434           34.42%             8 /  0 / 24987
    M4             2673468        954654           35.71%            11 /  0 / 25819
    M6             2665450        899234           33.74%            11 /  0 / 69283
    Total         17708786       4325742           24.43%            33 / 26 / 122150

Binned by position, the overflow lay in the spine between x 120 and 360 um,
over the reorder queues, and nowhere else. The spine was sized for a top of
17,000 cells, with cell strips of 21 um beside the SRAM row. The top has about
120,000, most of them the queues' word metadata, which must stand beside its
SRAMs. The M2 and M4 overflow is cell congestion in those strips, and the M6
overflow is the spine's buses, which had 1,406 tracks.

The spine was therefore raised to about 140 um, which gives strips of 46 um
and 2,180 M6 tracks, and the die grew to keep 1.6:1. The placement density
was lowered from 0.65 to 0.55 to spread the strips' cells. Run 6 placed run
5's netlist in that floorplan (633.6 x 396 um, with the partitions at their
first outline). Run 7 placed the RTL whose cross-unit handshakes and ports
start from registers, in the final outline of 649.7 x 406.1 um with the
partitions at 170.1 x 130.95 um, and with partition views from their
placed database.

The following table compares the runs after detailed placement (SS, ideal
clock, 5% OCV, 27 ps uncertainty, placement parasitics).

================================== ============ ============ ============
Figure                             Run 5        Run 6        Run 7
================================== ============ ============ ============
Die (um)                           560 x 350    633.6 x 396  649.7 x 406.1
Spine height (um)                  90           136          139.5
Worst setup slack, gpl             -            -771.7 ps    -349.4 ps
Worst setup slack, dpl             -425.5 ps    -283.5 ps    -48.2 ps
Total negative slack, dpl          -4,215 ns    -3,733 ns    -6.05 ns
Cells after dpl                    126,000      128,908      135,220
Utilisation                        61.1%        47.7%        48.6%
Overflow estimate, 5 rounds        GRT-0229     842          not run
================================== ============ ============ ============

After global placement of run 7 the 15,600 failing endpoints were all but a
few hundred in the reorder queues. The worst path left queue 0's SRAM count,
passed the reorder's choice of the next queue and ended at queue 2's
descriptor clock gates, 23 cells and about 250 ps of wire across the spine.
The setup repair of detailed placement took that to -48.2 ps. Run 7's
congestion estimate was stopped to start its clock tree, so it has no
overflow figure at placement; its global route is the measure.

Run 7 was made by the flow's own stage scripts, started by hand in a build
folder of its own, because the partition was still being routed. Its
partition views came from the partition's placed database (floorplan to
placement) and from its database after the clock tree (from the tree on).
The partition's pins are the same in its routed view. ``make`` builds the
top from the routed partition's views from the start, so a rebuild will not
repeat run 7's figures exactly.
