.. ===========================================================================
.. top_second_pass.rst : second RTL pass, edge rows and a tapped tree
.. ===========================================================================

=================================================
Top run 8: second RTL pass and the designed tree
=================================================

Run 7 left three faults in the top: paths of up to 13 gate levels between
the reorder queues (setup -48.2 ps after placement), a first clock tree
about 1.2 ns deep, and a global route whose overflow lay partly in the
strips between the partitions and the die edges. Run 8 takes the second
RTL pass, rows in those strips and a clock tree built to the plan's
structure, and goes through detailed routing to GDS.

RTL and placement
=================

In the second RTL pass each reorder queue decides its start and pop from
registered flags of all four queues, the line store's read select is
duplicated for each 64 bits, the combiner registers its pending-line
compare, and the buffer set-up is held until the commit loop takes it. The
strips between each partition and its die edge grew from 2.16 to 4.86 um
(the plan allows 5), which leaves eight rows beyond the partition's halo
for the buffers of the cluster ports. The die grew to 649.7 x 411.5 um.

Each top scan chain now starts with its partition's segment, so that the
partition's scan input stays on the scan_in port that the RTL gives it, and
a chain that starts at a port with its own buffer starts at the buffer's
output. Joined ahead of the buffer, as before, the buffer had no load and
was removed at the global route, and the equivalence check read the
partitions' scan inputs as changed.

The following table compares the runs after detailed placement (SS, ideal
clock, scan flip-flops, clock gates, 5% OCV, 27 ps uncertainty).

================================== ============ ============
Figure                             Run 7        Run 8
================================== ============ ============
Cells at synthesis                 about 120,700 119,529
Worst setup slack                  -48.2 ps     -9.7 ps
Total negative setup slack         -6.05 ns     -0.03 ns
Worst hold slack, FF               -3.9 ps      -7.1 ps
Congestion estimate (5 rounds)     not recorded 348
Utilisation                        48.6%        47.9%
================================== ============ ============

Clock tree
==========

The tree builder puts every sink that has a subtree of its own, the clock
gates among them, on a second tree next to the registers' tree, and
balances the two with chains of delay buffers. In run 7 it also put the
partitions there, and their insertion delay pulled the registers about
1.2 ns deep. In run 8 every macro clock pin comes off the tree before it is
built and is tapped on a tree net afterwards: an SRAM on the net nearest to
40 ps ahead of its writers, a partition on the net nearest to its own mean
register latency (326.8 ps at SS, run cluster-13) ahead of the registers it
exchanges words with. The nets within 80 um of the partitions' clock pins
arrive up to 127 ps late, so a partition takes a net within 200 um, and the
long wire gets repeaters.

Clock gates drove up to 564 registers across 370 um, whose subtrees clocked
the gates about 250 ps before the registers that launch their enables. Every
gate with more than 32 registers is now copied once for each group of up to
32 registers near each other (567 copies), and the gates are clustered like
registers. Most registers are behind gates, so the free-running registers
lie thinly over the die. With clusters of 24 within 40 um their leaf nets
reached 110 um with leaf buffers of 170 ps. The settings were judged on run
7's placement, with the tree and no repair, before run 8 reached the tree:

========================================== ============ ============
Tree settings (run 7 placement)            Worst setup  Total setup
========================================== ============ ============
Stock tree, partitions on the tree         -484.4 ps    -1,270 ns
Gates split, clusters 24 within 40 um      -525.0 ps    -1,896 ns
Clusters 12 within 25 um, BUFx16f levels   -427.7 ps    -986 ns
Clusters 8 within 20 um, BUFx24 levels     -499.2 ps    -1,448 ns
========================================== ============ ============

Run 8 was built with clusters of 12 within 25 um. Its registers are clocked
at a mean of 773 ps at SS (placement parasitics). Most units sit within
about 40 ps of it, but the first position stage at the west edge is clocked
at 816 to 903 ps, and the command decoder and commit loop at up to 852 ps.
The partitions' taps were chosen at about 330 ps against targets of 325 to
339 ps, but the four long tap wires loaded the trunk and moved the mean from
about 650 to 773 ps after the SRAMs had been tapped. The partitions' clock
pins are reached at about 389 ps, so their registers run about 57 ps ahead
of their peers, and the SRAMs are clocked up to 158 ps after their writers
(worst SRAM hold -78.4 ps at SS, -125.5 ps at FF after the tree).

Timing repair after the tree was left out of run 8. On run 7's placement
with the chosen settings, setup repair ran 10 minutes on 4 threads and
moved the worst slack from -462 to -275 ps without finishing its first
pass. On run 8's tree, hold repair had not reported its first pass after
15 minutes. The worst hold misses are the
first position stage's inputs (-282 ps at SS), whose registers stand beside
the clock pin but are clocked about 100 ps after the mean.

Global route and detailed route
===============================

The global route of run 8 overflowed by 808 (723 by the report's cells)
against 2,061 in run 7, with none left in the edge strips::

    M2             4293648       1123246           26.16%             4 /  0 / 269
    M4             4381236       1189505           27.15%             3 /  0 / 326
    M6             3828591        774519           20.23%             2 /  0 / 180
    Total         27414969       4731606           17.26%            10 /  7 / 808

The rest lies in the spine beside the east pair of queue SRAMs, near
x 362 um.

The following table gives the top's figures after each stage of run 8, at
SS and FF with 5% OCV and 27 ps uncertainty.

============================ ============ ============ ============
Figure                       After dpl    After tree   Global route
============================ ============ ============ ============
Worst setup slack            -9.7 ps      -324.0 ps    -364.2 ps
Total negative setup slack   -0.03 ns     -339 ns      -913 ns
Worst hold slack, SS         +12.4 ps     -167.9 ps    -190.9 ps
Worst hold slack, FF         -7.1 ps      -141.4 ps    -166.3 ps
Cells                        133,772      141,950      141,950
============================ ============ ============ ============

The detailed router was bounded to three rounds, as in run 7. It took
66 minutes on 9 threads with a peak of 20 GB::

    [INFO DRT-0199]   Number of violations = 73526.
    [INFO DRT-0199]   Number of violations = 11912.
    [INFO DRT-0199]   Number of violations = 8739.

Of the 8,739 left, 4,958 are on M2, 1,940 on M3 and 1,295 on M4, and all
but 75 lie between y 80 and 280 um, in the spine's cell strips over the
reorder queues' metadata. None lie in the edge strips. By type they are
end-of-line keep-outs (4,137), rechecks (1,392), metal spacing (1,092),
end-of-line spacing (942) and 861 shorts. They are local pin-access and
low-metal crowding among the queues' registers, which the global route
does not show as overflow.

On extracted parasitics, run 8 routed gives the following figures against
run 7 routed, both without repair after the tree.

============================ ============ ============
Figure                       Run 7        Run 8
============================ ============ ============
Worst setup slack, SS        -676.7 ps    -375.5 ps
Total negative slack, SS     -2,011 ns    -1,349 ns
Worst hold slack, SS         -203.3 ps    -170.4 ps
Worst hold slack, FF         -147.2 ps    -150.9 ps
Slew violations              2,341        1,260
Router violations            9,058        8,739
Cells                        141,601      141,950
============================ ============ ============

Not done in run 8: timing repair after the tree and after the route, an
unbounded detailed route, and a full sign-off run. The flow's own reports
read two nets of one clock-gate copy without parasitics (STA-1650, a name
that the tree builder derived from an escaped one); sign-off extracts its
own.

Run 9: buffered and corrected taps
==================================

Run 9 takes run 8's placement through the tree again with two changes to
the taps. Each partition's tap gets a buffer beside the tree net's driver,
so that its long wire does not load the trunk, and the SRAMs are tapped
after the partitions' wires have their repeaters. One correction round then
moves every macro whose clock pin misses its target by more than 15 ps onto
the net that is earlier by the miss. The mean register arrival stays at
about 660 ps through the taps, and the pins land as follows (SS, placement
parasitics)::

    u_cluster0      clock pin at 427.1 ps, registers at  660.8 ps
    u_cluster2      clock pin at 328.1 ps, registers at  671.1 ps
    u_cluster3      clock pin at 291.8 ps, registers at  665.9 ps
    u_line_store/u_sram_hi/u_ram    clock pin at 597.6 ps, registers at  643.8 ps
    u_reorder/g_queue[1].u_queue/u_sram_lo/u_ram clock pin at 588.0 ps, registers at  670.1 ps

The partitions' pins should stand 326.8 ps ahead of their registers' peers:
they now miss by -47 to +93 ps, against about -57 ps in run 8, and the SRAMs
lead their writers by 20 to 82 ps against a target of 40, where they trailed
by up to 158 ps in run 8. A second
correction round would narrow both. The following table compares the runs
at the global route, both without repair.

============================ ============ ============
Figure                       Run 8        Run 9
============================ ============ ============
Worst setup slack, SS        -364.2 ps    -372.8 ps
Total negative slack, SS     -913 ns      -1,007 ns
Worst hold slack, SS         -190.9 ps    -129.7 ps
Worst hold slack, FF         -166.3 ps    -122.5 ps
Global route overflow        808          687
Slew violations              816          767
============================ ============ ============

Run 9's detailed route was stopped in its first round to free memory for
the top's sign-off run, so run 9 ends at the global route.

Hold buffers and SRAM paths
===========================

The design review asks for the hold-buffer count after the tree and the
SRAM path timing at SS and FF. The following table gives them after the
tree, on placement parasitics, for the paths through the SRAM pins.

================================== ============== ==============
Figure                             Run cluster-16 Run top-8
================================== ============== ==============
Hold buffers after the tree        1,665          0 (no repair)
Hold buffers at the global route   529            0 (no repair)
Worst SRAM setup slack, SS         +447.2 ps      -239.8 ps
Worst SRAM setup slack, FF         +537.2 ps      -23.4 ps
Worst SRAM hold slack, SS          +82.4 ps       -78.4 ps
Worst SRAM hold slack, FF          +2.6 ps        -125.5 ps
================================== ============== ==============

The partition's banks keep their hold with the 40 ps lead and its hold
buffers. The top's SRAMs were clocked up to 158 ps after their writers in
run 8, which run 9's corrected taps address.
