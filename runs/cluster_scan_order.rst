.. ===========================================================================
.. cluster_scan_order.rst : partition scan chains ordered by clock leaf
.. ===========================================================================

==================================================================
Partition runs cluster-scan-1 and 2: scan chains by clock leaf
==================================================================

Both runs take stage 7_cts from run cluster-21's detailed placement
(6_dpl.odb), on 4 threads, with the settings of run cluster-21. Run
cluster-scan-1 leaves the chains as stitched after global placement, and run
cluster-scan-2 stitches them again after the tree (``SCAN_ORDER_BY_LEAF =
1``). Run cluster-scan-1 repeats run cluster-21's own stage on 8 threads
exactly: the same tree database and the same 1,705 hold buffers.

1. Cause
========

The chains are stitched by place after global placement, in stripes, before
the tree exists. Each hop from one flip-flop to the next then crosses clock
leaves at random, and a hop into a leaf clocked later than its launching
leaf misses hold. On run cluster-21's tree, with propagated clocks, the
stage's M5 clock wire model and placement parasitics, the report of the new
script reads::

    scan chains before  hold misses  633 at FF (worst  -70.8 ps),  341 at SS (worst  -77.8 ps)
    scan chains before  hops  31911 um, longest  69.3 um,  4760 leaf changes

In the trial of section 3 a hop inside one leaf never missed (its worst
slack is +14.7 ps at FF), and of the 631 hops between leaves that missed,
591 have a leaf behind a clock gate on one side or both. A fit over the 4,759 hops between leaves gives a hold
slack at FF of about 20 ps, less the capture leaf's lead over the launching
one, less 0.07 of the clock path that the two leaves do not share (5.7 ps
scatter). A hop therefore needs both an earlier capture leaf and a common
branch. Between leaves that share only the root, about 19 ps of the margin
goes to the derates.

2. Fix
======

``flow/scripts/scan_order.tcl`` is sourced by ``cts.tcl`` once the tree and
the bank taps are built and before ``7_cts_tree.odb`` is written and repair
runs. Each chain is traced from its scan_in pin through its flip-flops to
its lock-up latch. Its flip-flops are grouped by leaf net, and the leaves by
branch, the tree net three drivers above the leaf
(``SCAN_ORDER_BRANCH_LEVELS``). Branches are taken in the order in which the
chain as stitched reaches them, so that the chain keeps its path from the
south edge and back. Inside a branch the leaves go from the latest mean
arrival at FF to the earliest, in steps of 4 ps (``SCAN_ORDER_TOLERANCE``),
and the leaves of one step nearest first. The flip-flops of a leaf are
walked nearest first.

Each chain keeps its members and so its length (1,477 flip-flops in chain 0
and 1,478 in the others), its scan_in and scan_out pins and its lock-up
latch. The latch is moved beside the new last flip-flop and onto its leaf,
and the stage's final detailed placement legalizes it. No chain ends on a
flip-flop fed from rst_n. A hardened block's chain at the head of a top chain
stays at the head. Buffers that repair had put on the old hops and that are
left without a load are removed (none on this run).

3. Choice of order
==================

Each order was tried on run cluster-scan-1's ``7_cts_tree.odb`` outside the
flow, with the stage's clock wire model, on 1 thread. The path and band
orders were temporary edits of the script and were not kept. The following
table gives the scan inputs that miss hold, those below the 5 ps margin of
hold repair, and the hop lengths.

================================= ======= ======= ========== ======== =========
Order                             Miss FF Miss SS Under 5 FF Hops     Longest
================================= ======= ======= ========== ======== =========
As stitched                       632     341     1,009      31.9 mm  69.3 um
Leaves in path order              114     54      168        18.9 mm  70.6 um
Same, 2 passes of neighbour swaps 139     72      201        19.9 mm  80.9 um
Same, 8 passes                    177     70      223        23.4 mm  69.8 um
Bands of 16 leaves along the path 53      19      126        18.2 mm  52.1 um
Bands of 32 leaves                35      12      118        18.1 mm  60.8 um
Branches 2 drivers up             23      10      47         20.0 mm  75.8 um
Branches 3 drivers up             7       6       12         18.3 mm  83.7 um
Branches 4 drivers up             7       5       79         18.0 mm  83.7 um
Branches 3 up, 2 ps steps         12      6       15         19.0 mm  97.3 um
Branches 3 up, 8 ps steps         8       5       16         17.5 mm  71.8 um
================================= ======= ======= ========== ======== =========

Swapping neighbours by arrival along the present path makes more misses,
not fewer, because a swap seldom brings two leaves of one branch together.
Bands along the path leave 35 to 53 misses, since their hops still cross
branches. Branches three drivers up leave seven. Two are from a scan_in pin
into a late first flip-flop, and five are where one branch ends and the
next begins on a leaf behind a clock gate of the declaration table or of
the intake's descriptors. The steps matter little to hold, and 4 ps was
kept.

An earlier form of the script took the leaves of one step in path order.
It also added few hold buffers (324), but its hops across a branch loaded
functional nets, and setup repair started from 502 failing endpoints and
-17.7 ns against 402 and -6.8 ns without the change. Taking the leaves of a
step nearest first brought that to 373 and -5.9 ns.

4. Results of stage 7_cts
=========================

The stage's own report on run cluster-scan-2 reads::

    scan chains before  hold misses  633 at FF (worst  -70.8 ps),  341 at SS (worst  -77.8 ps)
    scan chains after   hold misses    7 at FF (worst  -35.0 ps),    7 at SS (worst  -40.2 ps)
    scan chains after   hops  18298 um, longest  83.7 um,   734 leaf changes

and hold repair then reads::

    [INFO RSZ-0046] Found 279 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 334 hold buffers.

against, on run cluster-scan-1::

    [INFO RSZ-0046] Found 1242 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1705 hold buffers.

The following table compares the two runs. Figures after repair are the
stage's own, on placement parasitics.

==================================== ================ ================
Figure                               cluster-scan-1   cluster-scan-2
==================================== ================ ================
Scan inputs missing hold, FF         633              7
Scan inputs missing hold, SS         341              7
Scan hop length                      31.9 mm          18.3 mm
Hold before repair, worst            -77.8 ps         -40.2 ps
Hold before repair, total            -8.81 ns         -2.00 ns
Endpoints under the hold margin      1,242            279
Hold buffers                         1,705            334
Setup before repair, endpoints       402              373
Setup before repair, worst           -50.7 ps         -82.7 ps
Setup WNS, SS                        -6.1 ps          -5.9 ps
Setup TNS, SS                        -14.7 ps         -22.3 ps
Hold WNS, SS                         +2.0 ps          +7.6 ps
Hold WNS, FF                         -1.0 ps          -0.6 ps
Cells                                34,233           32,868
Cell area                            4,991.9 um2      4,892.9 um2
Utilisation                          48.3%            47.9%
Stage time, 4 threads                215 s            194 s
==================================== ================ ================

The worst setup path before repair moved to ``out_data[349]``, whose
register now drives a longer scan hop. After repair both runs end within
0.2 ps of each other in worst setup slack, and 7.6 ps apart in total.

The scan shift simulation passes on the re-stitched database
(``make scan-cluster SCAN_STAGE=7_cts``)::

    PASS scan shift so_cluster: 4 chains of 1477 1478 1478 1478 flip-flops

The floorplan and scan check (``flow/check_floorplan.tcl``) passes on the
same database, and every chain holds the same flip-flops as on run
cluster-scan-1, with each leaf's flip-flops in one run and the lock-up latch
on its last flip-flop's leaf.

5. Global and detailed route
============================

Run cluster-scan-2 was taken on through 8_grt and 9_drt with the settings
of run cluster-21 (setup margin of 30 ps at global route). Run
cluster-scan-1's global route on 4 threads repeated run cluster-21's on 8
threads figure for figure (953 hold buffers), so run cluster-21's detailed
route stands for run cluster-scan-1's, which was not repeated. Run
cluster-scan-3 repeats run cluster-scan-2's global and detailed route with a
hold margin of 15 ps at global route (``GRT_HOLD_MARGIN``). The following
table gives the flow's figures, on extracted parasitics after the detailed
route.

=============================== ============ ============== ==============
Figure                          cluster-21   cluster-scan-2 cluster-scan-3
=============================== ============ ============== ==============
Hold buffers, 8_grt             953          118            799
Hold buffers, 7_cts and 8_grt   2,658        452            1,133
Setup WNS, SS                   -38.1 ps     -37.0 ps       -26.1 ps
Setup TNS, SS                   -499.0 ps    -386.1 ps      -283.7 ps
Hold WNS, SS                    +9.9 ps      -5.7 ps        +11.7 ps
Hold WNS, FF                    -2.5 ps      -13.8 ps       +1.3 ps
Endpoints missing hold, FF      2            84             0
Slew violations, SS             81           63             74
Cells                           35,772       33,528         34,209
Cell area                       5,198.9 um2  5,031.8 um2    5,081.5 um2
Router violations               0            0              0
=============================== ============ ============== ==============

Routed hold at FF is worse with the new chains. Two of the 84 misses are
scan inputs, and 82 are D pins of the intake's descriptor entries, which
stand behind their clock gates and are clocked about 60 ps after the
sequence and descriptor word registers that feed them::

    141.9  141.9   clock network delay (propagated)
     35.5  177.4 ^ u_intake/prim_seq_q[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     20.1  197.6 v u_intake/_4327_/Y (INVx2_ASAP7_75t_R)
    207.1  207.1   clock network delay (propagated)
                   -13.8   slack (VIOLATED)

On run cluster-21 the same path passes with +28.4 ps. Hold repair had
buffered the scan hop from ``prim_seq_q[8]`` into a descriptor entry, and two
of those buffers sit on its QN net ahead of that inverter::

     12.6  180.0 ^ hold8117/Y (BUFx2_ASAP7_75t_R)
     12.8  192.8 ^ hold8102/Y (BUFx2_ASAP7_75t_R)
                    28.4   slack (MET)

With the chains in leaf order these buffers are not needed, and the
functional paths into the descriptor entries depend on their own repair.
It reached +5 ps on the first global route's parasitics, and the second
global route and the detailed route took up to 19 ps from it. A stage
7_cts to 9_drt with the placement's setup margin at global route instead
(``GRT_SETUP_MARGIN`` empty) ended the same way: hold -8.2 ps at FF on 32
endpoints, 31 of them D pins of the descriptor entries, with setup
-15.7 ps at SS.

With 15 ps of hold margin at global route (run cluster-scan-3) these paths
get their own buffers, and the routed partition meets hold at both corners
with 1,133 hold buffers in all, against run cluster-21's 2,658 and -2.5 ps.
Setup is 12 ps better than on run cluster-21 and the cells are 1,563 fewer.
The margin is set for the partition with the switch. The scan shift
simulation passes on run cluster-scan-2's routed database, and was not run
on run cluster-scan-3's.

6. The top
==========

The script serves the top unchanged in form: each top chain keeps its pass
through chain k mod 4 of partition k div 4 at its head, and only the top's
own flip-flops are ordered. The partition's new order changes nothing at
its ports, because its chains keep their scan_in and scan_out pins and end
on the same lock-up latch, which hands the next flip-flop half a cycle of
hold. The switch is not set for the top. Its tree is deeper, with gate
copies and leaf buffers (registers at 711 to 785 ps at SS on run top-13),
so the branch depth and step need a measurement of their own. The top
repairs no hold in 7_cts, so a hop that still misses stays a miss until a
later repair.

7. Not run
==========

The switch was not tried at the top, and no top database after the tree was
at hand. Sign-off and the final stage were not run on any of these layouts,
and run cluster-scan-1's detailed route was not repeated on 4 threads. Run
cluster-scan-3 set the margin on the command line for its own two stages,
and the flow's ``GRT_HOLD_MARGIN``, which does the same, was written after
it and has not run. The
trials of section 3 were run outside the flow and differ from the stage's
own count by one scan input.
