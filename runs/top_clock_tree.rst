.. ===========================================================================
.. top_clock_tree.rst : first clock tree of the top
.. ===========================================================================

=====================================
Top run 7: first clock tree
=====================================

Run 7's placed database (setup -48.2 ps with an ideal clock) got the top's
first clock tree, with the partitions' views taken from their database after
their own tree (insertion delay 394 ps at SS). The tree builder balanced the
partitions' clock pins against the top's registers with a chain of 18 delay
buffers, so the top's registers are clocked late::

    1175.2 source latency u_reorder/g_queue[1].u_queue/g_desc[33].entry[11]$_DFF_P_/CLK ^
    -557.6 target latency u_cluster1/clk ^

A register's clock path runs through four repeaters from the west pin
(240 ps), the delay chain (410 ps) and eleven levels of the register tree
(470 ps). Setup after the tree read -484 ps and hold -262 ps at SS and
-192 ps at FF. The worst setup paths end at the reorder queues' clock-gate
enables, whose gates are clocked about 250 ps before the registers that
launch the enables, and the worst hold paths are the queues' staging
registers into their SRAMs. Setup repair was stopped after 11 minutes
without finishing its first endpoint, so timing repair after the tree is
left out at the top (REPAIR_TIMING = 0) for this pass.

The first tree also showed a fault in the flow. The SRAM clock pins are
taken off before the tree and tapped onto a tree net near each SRAM whose
arrival is about 40 ps ahead of the SRAM's writers. That search took any
clock net, and at the top it tapped SRAMs onto nets behind clock gates
(a metadata gate of another queue, a pending-line gate of the combiner),
which would clock an SRAM only while that gate is open. The search now
takes only nets reached from the clock port through buffers and inverters.
The partition's banks had been tapped on free-running register-tree nets,
so its result is unchanged.

The following table gives the figures after detailed placement and after
the tree, at SS with 5% OCV and 27 ps uncertainty.

============================ ============== ==============
Figure                       After dpl      After tree
============================ ============== ==============
Worst setup slack            -48.2 ps       -484.4 ps
Total negative setup slack   -6.05 ns       -1,270 ns
Worst hold slack, SS         +9.9 ps        -262.2 ps
Worst hold slack, FF         -3.9 ps        -192.3 ps
Register clock latency       ideal          about 1,175 ps
Delay buffers for balancing  0              283
Cells                        135,220        141,601
============================ ============== ==============

The next tree must be built with its structure designed rather than found:
a trunk along the spine from the west pin, the partitions' pins taken early
from that trunk so that no delay chain is needed, the clock gates balanced
to their registers, and clock-gate enables that leave registers close to
their gates. Repair after the tree then has misses it can mend.

Global route
============

With timing repair left out, the global route of run 7 went on to the
detailed router. Repair of slew and capacitance on the route's parasitics
was stopped after 20 minutes at its first iteration (147,707 pins), so the
route's 1,395 slew violations stand. Antenna repair was left to after the
detailed route, because the global route was lost after it in one attempt
(EST-0005 at the next parasitics estimate). The route's congestion report::

    M2             4197720       1178637           28.08%             4 /  0 / 412
    M4             4284588       1267107           29.57%             4 /  0 / 523
    M6             3773892        900953           23.87%             4 /  0 / 905
    Total         26903767       5127330           19.06%            15 /  9 / 2061

About a third of the overflow lies in the 2.2 um strips between the
partitions and the north and south die edges, which hold no rows. The
cluster ports' buffers stand away from their pins, so each pin net runs
twice along the strip. The rest lies in the spine over the reorder queues.
The figures after the global route are setup -581.1 ps, hold -205.1 ps at
SS and -157.7 ps at FF, with an overflow sum of 1,809 by the report's cells.

Detailed route and GDS
======================

The detailed router was bounded to three rounds (``-droute_end_iter 2``) to
reach a GDS within the session. It took 4,651 s on 10 threads with a peak of
21 GB, and the violations fell as follows::

    [INFO DRT-0199]   Number of violations = 74611.
    [INFO DRT-0199]   Number of violations = 12326.
    [INFO DRT-0199]   Number of violations = 9058.

Of the 9,058 left, 5,169 are on M2, 2,133 on M3 and 1,173 on M4. By type
they are end-of-line keep-outs (4,222), spacing (1,133 metal and 992 end of
line) and 871 shorts. They follow the global route's overflow over the
reorder queues and along the partitions' outer edges. Fill, the final
database and the merged GDS (with the routed partition's GDS in its four
places) took 6 minutes more.

The following table gives the top's figures after the detailed route, on
extracted parasitics at SS and FF, with the partition's timing views from its
database after its tree.

============================ ==============
Figure                       Run 7, routed
============================ ==============
Worst setup slack, SS        -676.7 ps
Total negative slack, SS     -2,011 ns
Worst hold slack, SS         -203.3 ps
Worst hold slack, FF         -147.2 ps
Slew violations              2,341
Router violations            9,058
Cells                        141,601
============================ ==============

This pass is a first layout of the top and not a sign-off candidate. What
it needs is listed above: a designed clock tree, rows for the cluster port
buffers in the edge strips, the second RTL timing pass, and then repair and
an unbounded detailed route.

Flat timing
===========

The project's flat timing (``make flat-timing``) read the top's and the
partition's netlists and parasitics from their sign-off runs, with the
partition's four copies annotated by path. It confirms the top's own figures
and shows where the levels meet::

    check  paths  verdict    worst_ps         tns_ps   failing
    setup  all    FAIL         -676.7     -2214916.8     21570
    setup  into   FAIL         -479.2
    setup  out_of FAIL         -213.3
    hold   all    FAIL         -261.4      -752692.3     14046
    hold   into   PASS          123.1
    hold   out_of FAIL         -261.4

At FF the worst hold is -179.9 ps, again on paths out of the partitions.
The partitions' registers are clocked about 190 ps before the top's. The
tree builder balanced them by a chain of 18 delay buffers ahead of the top's
register tree, which left the top's registers at about 1,175 ps against
about 990 ps for the partitions' (pin arrival plus their 394 ps insertion
delay), so the words that leave a partition reach the top's landing
registers too early for hold.
