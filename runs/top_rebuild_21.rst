.. ===========================================================================
.. top_rebuild_21.rst : run top-21, the top rebuilt from synthesis
.. ===========================================================================

===========================================================
Top run 21: logic-depth RTL, new grid and tree from synthesis
===========================================================

Run top-21 rebuilt the top from synthesis with the committed flow at commit
cc4e13d: both logic-depth passes in the RTL (runs/top_logic_depth.rst), the
grid for the partitions' supply entry (runs/top_power_grid.rst) and, from the
tree stage on, the leaf buffers of commit 3fda2ba
(runs/top_clock_balance.rst). It read the partition's views of run
cluster-18, since the partition's own rebuild with the `LANES` change had not
been run. The line store's fix from the review (commit 6056e4e) and the
combiner's rewrite for Icarus (commit 45f317d) came later and are not in it.
Each stage ran on 6 threads, side by side with other work.

Placement
=========

=============================== ============= ============= ============
Figure                          top-13        top-18        top-21
=============================== ============= ============= ============
RTL                             frozen        depth pass 1  depth pass 2
cells after placement           138,021 (a)   not recorded  138,507
setup, flow mode (ps)           -85.5         -119.1        -101.5
total setup, flow mode (ps)     not recorded  -235.4        -242.2
hold at SS / FF (ps)            not recorded  -9.6          +12.4 / -10.2
congestion estimate (overflow)  499           failed        740
=============================== ============= ============= ============

(a) routed. The flow mode leaves scan_en free, so its worst paths are scan
shift paths from the partitions' lock-up latches (half a cycle at the
functional clock); the three worst of run top-21 are of that kind.

The functional mode (scan_en at 0, ideal clock, placement parasitics, SS),
read by a separate OpenROAD session as for run top-18, still reports setup
checks on scan inputs, the worst four of them negative (-101.5 to -33.1 ps).
Apart from those, every endpoint meets setup, with no margin::

    u_axi_wr/out_line[29]$_DFFE_PP_/D                         1.42 (MET)
    u_commit/remain_q[1][16]$_DFFE_PP_/D                      1.51 (MET)
    u_reorder/g_queue[1].u_queue/g_meta[2].u_meta_gate/u_icg/ENA  2.15 (MET)

The target of the logic-depth work, about 45 ps of margin for the gap
between placement and routed sign-off, is therefore not reached. The commit
loop's ``remain_q`` now stands among the worst paths.

The congestion estimate of run top-18 had failed with::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (749, 202) usage=65535 limit=3400

because the ideal clock net (6,832 pins) was routed as one net. The estimate
now leaves that net out (commit a56acf4)
and ran on run top-21.

Of the 740 overflow, 689 is horizontal, in the spine between x 130 and 390 um
and y 123 and 205 um, over the reorder queues, where the chain, the
partitions' output words and the queues' metadata run east to west. The east
zone and the partitions' strips are free. The overflow by 65 x 41 um window
is listed below (x from the west edge, y from the south edge).

::

    y\x    0   65  130  195  260  325  390  455  520  585
    205    0    1    1    0   43    6    0    3    0    0
    164    0    8   47   81  132  123    0   22    0    0
    123    0    0   39   96   40   94    0    1    1    0

Stage times: floorplan 40 s, grid 1,131 s, scan 36 s, global placement
3,639 s, detailed placement with the congestion estimate 1,084 s.

Not run
=======

The tree stage was started on this placement and had not finished when this
record was written. No global route, no sign-off.
