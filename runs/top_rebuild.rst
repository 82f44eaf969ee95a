.. ===========================================================================
.. top_rebuild.rst : top rebuilt with the denser M5 grid
.. ===========================================================================

=======================================================
Top run 10: the committed flow with M5 straps at 5.4 um
=======================================================

Run 10 rebuilds the top from synthesis with the committed flow on a new
machine, on 10 threads, over the partition of run cluster-17. Its only
change from run 9 is the M5 strap pitch of the power grid, halved from
10.8 to 5.4 um. Its global route overflowed beyond the stage's limit and
the stage stopped, so the run has no routed figures, and the grid returned
to 10.8 um.

1. Power grid
=============

Run top-7's sign-off read 2.63% of static drop on VDD and 3.83% on VSS
against 2%, worst in the east zone. The cells' current runs along the M1
and M2 rails to the nearest M5 strap, and that part of the drop grows with
the square of the strap pitch. The partition, with the same rails and its
M5 straps at 5.4 um, stays within its 1%.

The flow's own drop analysis (analyze_power_grid at SS, with the tool's
default voltage sources) read both grids on run 10's detailed placement,
the old one rebuilt in the same session. It is not sign-off's analysis,
and it rests on the typical-only SRAM views, so the figures are estimates.
On the old grid it reads close to sign-off's VDD figure on run top-7.

================================== ============ ============
Worst static drop, SS              M5 at 10.8   M5 at 5.4
================================== ============ ============
VDD                                2.79%        1.54%
VSS                                2.93%        1.65%
================================== ============ ============

On the same floorplan the grid took 12.7 minutes to build against 11.2
with the old pitch. The denser via stacks from the rails to M5 take room
on M3 and M4. The congestion estimate
after detailed placement rose from 348 in run 8 to 1,140, nearly all of it
horizontal, at x 150 to 200 um and y 100 to 200 um beside the west queue
SRAMs::

    violation type: Horizontal congestion
        srcs: net:u_reorder/g_queue\[2\].u_queue/_09643_ ...
        comment: capacity:23 usage:24 overflow:1

2. Placement and clock tree
===========================

The following table compares run 10 with run 8 at SS and FF with 5% OCV
and 27 ps uncertainty, on placement parasitics.

================================== ============ ============
Figure                             Run 8        Run 10
================================== ============ ============
Setup after detailed placement     -9.7 ps      -79.5 ps
Total negative slack, placement    -0.03 ns     -0.24 ns
Congestion estimate (5 rounds)     348          1,140
Setup after the tree               -324.0 ps    -373.3 ps
Total negative slack, tree         -339 ns      -517 ns
Hold at SS after the tree          -167.9 ps    -161.5 ps
Hold at FF after the tree          -141.4 ps    -128.2 ps
Cells after the tree               141,950      142,009
================================== ============ ============

The worst path after placement is a shift path, which the flow times at
the functional clock because it leaves scan_en free. It runs from
partition 3's last lock-up latch, open on the falling edge, through four
wire repeaters to the scan input of the first top flip-flop of its
chain::

     1   11.6   64.2  231.7  686.2 v u_cluster3/scan_out[3] (so_cluster)
     1   14.1   24.6  108.5  876.0 v wire43729/Y (BUFx12f_ASAP7_75t_SL)
                47.2   14.7  933.5 v u_axi_wr/out_line[524]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                             -79.5   slack (VIOLATED)

`signoff` holds scan_en low in the functional mode and times shift at the
scan clock, where this path has ample slack. The functional paths were
within 50 ps after placement.

After the tree the worst paths are, as in runs 7 and 8, the enables of
the combiner's clock gates, launched by the line store's count::

    Startpoint: u_line_store/count[0]$_SDFF_PN0_
    Endpoint: u_combine/g_buffer[1].u_buffer/g_pend[14].u_pend_gate/u_icg
                                -373.3   slack (VIOLATED)

The partitions' clock pins came out 255 to 355 ps ahead of the top's
registers against a target of 327 ps, and the SRAMs lead their registers
by 0 to 138 ps against 40 ps (SS, placement parasitics)::

    u_cluster0       clock pin at 453.5 ps, registers at  721.3 ps
    u_cluster3       clock pin at 346.8 ps, registers at  701.7 ps
    u_reorder/g_queue[1].u_queue/u_sram_hi/u_ram clock pin at 699.4 ps, registers at  699.6 ps
    u_reorder/g_queue[3].u_queue/u_sram_lo/u_ram clock pin at 554.5 ps, registers at  684.5 ps

3. Global route
===============

The global route after the tree overflowed by 3,125 by the router's count
(3,488 by the report's cells), against 808 in run 8, and the stage stopped
at its limit of 2,500::

    M2             4293375       1118617           26.05%             4 /  0 / 871
    M4             4326454       1186325           27.42%             4 /  0 / 1080
    M6             3826374        859408           22.46%             5 /  0 / 1490
    Total         27076750       4983774           18.41%            16 /  6 / 3488
    Error: global_route.tcl, 46 global route overflow 3125 exceeds 2500

The overflow grew on M2 and M4, which the via stacks to the M5 straps
cross, and on M6, where the long horizontal nets went instead. Run 10 was
also placed on another thread count than run 8, so not all of the rise can
be put on the grid, but the grid is the one change in the flow, and the
estimate after placement had already tripled.

4. Outcome
==========

The M5 pitch returned to 10.8 um, and the top's static drop stays open
(2.63% and 3.83% on run top-7). The next step is a grid whose denser M5
straps lie only over the combiner and line store in the east zone, where
the drop was worst, leaving the spine at 10.8 um. Not done in run 10: the
detailed route, GDS and sign-off.

==========================================================
Run 11: the 10.8 um grid again, to a detailed route
==========================================================

Run top-11 rebuilt the top from run top-10's netlist with the committed
flow of that session (M5 straps at 10.8 um, gates copied for every 32
registers, their own gate trees, ``-balance_levels``), on 10 threads, and
was to go on to GDS and the views. The figures below are each stage's own
``.figures`` file (SS and FF on the stage's parasitics), as read during
the run. The machine was replaced before the stage after the detailed
route had finished, and its databases and logs went with it, so no line
of the tool's own can be quoted here and the run has no GDS.

=========================== ============ ============ ============
Figure                      6_dpl        7_cts        8_grt
=========================== ============ ============ ============
Worst setup slack, SS       -85.5 ps     -326.0 ps    -373.7 ps
Total setup slack, SS       -0.53 ns     -344.8 ns    -880 ns
Worst hold slack, SS                     -138.8 ps    -158.3 ps
Worst hold slack, FF        -8.9 ps      -107.0 ps    -134.7 ps
Cells                                    141,933
Slew violations                                       946
Global route overflow       446 (est.)                769
Stage time, 10 threads                   27 min       23 min
=========================== ============ ============ ============

The global route's overflow by the report's cells was 842: M2 299, M4 308
and M6 203, about a quarter of run 10's with the denser grid (3,488).

After the tree the partitions' clock pins arrived at 289.7 to 424.6 ps,
against about 660 ps for their registers at the top, and the SRAMs led
their writers by 20 to 76 ps (target 40 ps).

The detailed route ran its three bounded rounds: 74,026, 12,307 and
8,952 violations.

Outcome: the top routes with the 10.8 um grid, as in run 8. The next top
run takes the tree with gates on stand-in flip-flops
(runs/top_clock_gates.rst) and the east zone's denser M5 straps
(runs/top_grid_zone.rst), both trial results on run 10's placement.

==================================================================
Run 12: trial of the new tree and grid on early partition views
==================================================================

Run top-12 tried the flow's new settings for the top (gates of 12 on
ICGx3 and on stand-in flip-flops for the tree, one tree from the clock
port, the east zone's M5 straps) through the global route, while the
partition was still being routed (run cluster-18). So that it could start
two hours early, it read the partition's views written from the
partition's clock-tree database (``7_cts``), with a propagated clock on
placement parasitics, through a trial copy of ``abstract.tcl``; the
committed flow writes them from the routed database only. Its timing on
paths to and from the partitions therefore does not hold for the routed
partition, and it was stopped after the global route. It ran on 6
threads in a separate build folder.

=========================== ============ ============ ============
Figure                      6_dpl        7_cts        8_grt
=========================== ============ ============ ============
Worst setup slack, SS       -119.2 ps    -370.5 ps    -338.4 ps
Total setup slack, SS       -0.58 ns     -132.6 ns    -335.6 ns
Worst hold slack, SS        12.7 ps      -183.9 ps    -217.6 ps
Worst hold slack, FF        -4.5 ps      -131.9 ps    -186.7 ps
Cells                       133,731      137,974      137,974
Slew violations             32           1            1,014
Global route overflow       550 (est.)                735
Stage time, 6 threads       30 min       31 min       28 min
=========================== ============ ============ ============

Global placement took 54 minutes and the grid 14 (with the zone straps).
The global route's overflow, 739 by the report's cells (M2 269, M4 284,
M6 159), is about that of run 11 (842), so the zone straps cost no
routing. The tree stage copied the gates into 2,117 copies, resized 686
gates to ICGx3 and put all 2,803 gates on stand-ins, each of which stayed
on its gate's leaf::

    clock gates: 2117 copies, at most 12 registers each, 686 resized
    clock gates on stand-ins: 2803
    clock gates whose stand-ins went to different leaves: 0

The top's registers now sit at a mean clock arrival of about 555 ps at SS
(about 660 ps in run 11), the partitions' pins at 227 to 274 ps and the
SRAMs 26 to 53 ps ahead of their writers but one, which leads by 2 ps
(SS, placement parasitics).

The worst setup path is again a port to a clock-gate enable: ``axi_awready``
through two gates and nine repeaters (about 280 ps) to the copies of the
AXI skid buffer's gate, which the tree reaches 157 ps before the port's
reference arrival::

    663.4 1113.4 v input external delay
    ...   1690.3 ^ u_axi_wr/u_skid_gate/u_icg_copy27/ENA (ICGx3_ASAP7_75t_R)
    505.9 1414.9   clock network delay (propagated)
                            -338.4   slack (VIOLATED)

The worst hold paths run from partition 0's outputs into the reorder
queue's landing registers (-186.7 ps at FF), and rest on the early views,
whose clock-to-output is not the routed partition's. Their capture side,
though, shows a fault of the tree: with global-route parasitics at SS
(``report_checks -format full_clock_expanded`` on the run's ``8_grt.odb``)
the leaf buffer of the landing registers takes 185.8 ps where every buffer
above it takes 32 to 40 ps::

     8   94.0   45.8   34.9  621.2 ^ clkbuf_6_19_0_clk/Y (BUFx16f_ASAP7_75t_L)
    13   23.4   39.5  185.8  806.9 ^ clkbuf_leaf_185_clk/Y (BUFx16f_ASAP7_75t_L)

The leaf's own load is 23.4 fF; its input edge is 250 ps
(``report_dcalc``: ``input_net_transition = 250.1``), because the net above
it, ``clknet_6_19_0_clk``, carries the clock pins of both SRAMs of queue 0
(25 fF each), which the tap correction moved there (``tapped on
clknet_6_19_0_clk ... moved by 33.0 ps``), on a net that spans 82 um: 94 fF in
all. The partitions' taps have a buffer beside the tree net's driver for
this reason; the SRAMs' do not. A buffer at each SRAM tap is the next
change to the tree; it was not made in this session, since the tree script
is shared with the partition, whose stages it would have started again.

Outcome: the new settings route as well as the old, with total setup
slack at the global route less than half of run 11's (-335.6 ns against
-880 ns). The run that counts (run top-13) uses the same flow with the
routed partition's views.

==============================================================
Run 13: the new tree and grid on the routed partition
==============================================================

Run top-13 is the committed flow (gates of 12 on ICGx3 and on stand-ins
for the tree, one tree from the clock port, the east zone's M5 straps) on
run cluster-18's routed partition views, on 10 threads, from the same
synthesised netlist as runs 11 and 12. Its placement equals run 11's
(worst setup -85.5 ps, total -0.53 ns, hold at FF -8.9 ps after detailed
placement), so the tree and the grid are the only differences from run 11.

=========================== ============ ============ ============
Figure                      6_dpl        7_cts        8_grt
=========================== ============ ============ ============
Worst setup slack, SS       -85.5 ps     -307.9 ps    -327.1 ps
Total setup slack, SS       -0.53 ns     -133.6 ns    -317.0 ns
Worst hold slack, SS        12.6 ps      -159.3 ps    -181.4 ps
Worst hold slack, FF        -8.9 ps      -109.6 ps    -169.3 ps
Cells                       133,801      138,021      138,021
Slew violations             32           0            1,084
Global route overflow       499 (est.)                657
Stage time, 10 threads      25 min       28 min       22 min
=========================== ============ ============ ============

Against run 11 at the global route: worst setup 46.6 ps better and total
setup slack a third (-317.0 against -880 ns), 3,912 fewer cells, overflow
657 against 769, and hold 23 ps worse at SS and 35 ps worse at FF. Global
placement took 57 minutes and the grid 19. The global route by layer::

    M2             4291252       1127320           26.27%             4 /  0 / 277
    M4             4349058       1165883           26.81%             4 /  0 / 236
    M6             3828591        785396           20.51%             3 /  0 / 123
    Total         27221664       4744662           17.43%            11 /  6 / 663

After the tree the partitions' clock pins stand at 235.5 to 279.0 ps and
their registers at the top at 553.7 to 565.7 ps; the SRAMs lead their
writers by 17 to 52 ps (SS, placement parasitics). The worst setup path
after the global route is no longer a gate enable but a reorder queue's
staged word into the word assembly, launched from a register clocked at
883.9 ps and captured at 674.5 ps, with edges of 180 to 290 ps on the
global route's parasitics, where no repair runs::

    883.9  883.9   clock network delay (propagated)
    ...    1873.9 ^ u_reorder/g_word[2].entry[441]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    674.5 1583.5   clock network delay (propagated)
                            -327.1   slack (VIOLATED)

The worst hold misses (-169.3 ps at FF) run from partition 0's outputs into
queue 0's landing registers, the leaf below the SRAM-loaded tree net that
run 12 showed. The detailed route started at the end of the session and
was stopped with it. It was run again in the next session from the same
global-route database, on 12 threads.

Run 13: detailed route, GDS and views
-------------------------------------

The detailed route ran its three bounded rounds in 83 minutes (100 minutes
with extraction and reports) at a peak of 21 GB::

    [INFO DRT-0199]   Number of violations = 74842.
    [INFO DRT-0199]   Number of violations = 12476.
    [INFO DRT-0199]   Number of violations = 9407.
    [INFO DRT-0267] cpu time = 14:14:26, elapsed time = 01:22:51, memory = 18109.09 (MB), peak = 21146.21 (MB)

Of the 9,407 markers, 5,295 are on M2, 2,320 on M3 and 1,273 on M4, and
9,261 lie between y 67 and 280 um, in the spine's cell strips, as in runs 8
and 11. By type: end-of-line keep-outs 4,393, rechecks 1,497, metal spacing
1,340, end-of-line spacing 1,028, shorts 839, cut spacing 287 and 23 cut
shorts. The wire totals 2.74 m with 2.05 million vias. The repair round after
the route is off at the top, so 9_eco passes the layout through, and the
final stage added fill and wrote the GDS and the views (about 20 minutes
together).

=========================== ============ ============
Figure                      8_grt        10_final
=========================== ============ ============
Worst setup slack, SS       -327.1 ps    -399.2 ps
Total setup slack, SS       -317.0 ns    -484.3 ns
Worst hold slack, SS        -181.4 ps    -202.0 ps
Worst hold slack, FF        -169.3 ps    -171.7 ps
Slew violations             1,084        1,770
Router violations                        9,407
Cells                       138,021      138,021
Cell area                   24,015.5 um2 24,015.5 um2
=========================== ============ ============

The 10_final figures are on the flow's own extraction. The worst setup
path is the same as at the global route, a queue's staged word into the
word assembly through four AO221 stages across the four queues, launched
at 847.0 ps and captured at 655.9 ps::

    847.0  847.0   clock network delay (propagated)
    199.8 1876.4 ^ u_reorder/g_queue[3].u_queue/_10630_/Y (AO221x1_ASAP7_75t_L)
     48.0 1924.4 ^ u_reorder/g_word[2].entry[441]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    655.9 1564.9   clock network delay (propagated)
                            -399.2   slack (VIOLATED)

The flow's skew report puts the setup skew at 513.7 ps, between a
register of the command decoder at 714.2 ps and partition 2's clock pin at
216.4 ps, which is the partition's insertion delay taken ahead on purpose.
The run's layout picture is runs/tropea_so_final.png.

==================================================================
Run 14: trial of buffered SRAM taps and gate copies bounded in size
==================================================================

Run top-14 is a trial on run top-13's detailed placement, on 6 threads,
with two changes to the tree script on a scratch copy of the flow (not in
the committed flow, because a change to the tree script reruns the
partition from its tree):

- each SRAM's clock tap gets a buffer beside the tree net's driver, as the
  partitions' taps have, and the correction round moves that buffer's
  input, in place of hanging the SRAM's 25 fF pin and its wire on the net;
- a clock gate's group of registers is halved while it is more than 40 um
  wide or tall, besides the limit of 12 registers, so no copy drives a long
  net without a buffer. Run top-13 had 208 gates whose registers spread
  over more than 40 um (up to 140.6 um, a reorder queue's stage-gate copy),
  run 14 none, with 2,518 copies against 2,117.

The two changes were tried together, so the figures below do not separate
them.

=========================== ============ ============ ============ ============
Figure                      13 7_cts     14 7_cts     13 8_grt     14 8_grt
=========================== ============ ============ ============ ============
Worst setup slack, SS       -307.9 ps    -334.2 ps    -327.1 ps    -357.2 ps
Total setup slack, SS       -133.6 ns    -138.7 ns    -317.0 ns    -395.9 ns
Worst hold slack, SS        -159.3 ps    -93.7 ps     -181.4 ps    -148.6 ps
Worst hold slack, FF        -109.6 ps    -81.3 ps     -169.3 ps    -136.7 ps
Cells                       138,021      138,517      138,021      138,517
Slew violations             0            0            1,084        1,155
Global route overflow                                 657          697
=========================== ============ ============ ============ ============

Hold gains 33 ps at both corners after the global route, and setup loses
30 ps. The worst setup paths are clock-gate enables: the AXI ready input
into the copies of the write master's output and skid gates, and the
master's registered ready into the combiner's pending-line gate copies,
whose clock pins stand ahead of their registers. The more copies a gate
has, the more its enable fans out and the earlier its copies are clocked.
The worst hold paths are still the partitions' outputs into the queues'
landing registers (partition 2 into queue 2 at -136.7 ps, FF), which no
repair at the top yet addresses. After the correction round the SRAMs lead
their writers by -21.8 to +63.6 ps against a target of 40 ps, a wider
spread than run 13's 17 to 52 ps, because the buffered tap adds its own
delay, which one correction round does not fully take out.

Run 13's worst hold paths, partition 0 into queue 0 below the
SRAM-loaded tree net, are no longer the worst.

Run top-15 then took the buffered SRAM taps alone (no size bound, 2,117
gate copies as in run 13), on 8 threads, to the tree. Its figures after
the tree are those of run 13 within 2 ps: setup -307.9 ps (total
-147.6 ns), hold -161.1 ps at SS and -110.8 ps at FF. So the hold gain of
run 14 comes from the bound on the gate copies' size, not from the SRAM
taps, and the bound also costs setup on the gate enables. Neither change
is taken into the flow as it stands: the bound needs the enables fed from
a register near the gates before it pays, and the SRAM taps' buffer did
not move hold after the tree.

==================================================================
Run 16: repair after the tree, on the bounded gate copies
==================================================================

Two trials on run top-13's tree (its 7_cts database, a scratch build,
4 threads each, beside the top's sign-off run) first asked whether timing
repair after the tree runs at the top at all, which the flow had left out
since run top-7:

- Setup repair, bounded to 300 passes, ran in 22 minutes: the worst setup
  slack went from -328.1 to -156.4 ps and the total from -301.8 to
  -37.3 ns (4,670 endpoints at the start), mostly by 1,301 swaps to a
  faster flavour, 226 cells sized up and 14 buffers. The worst endpoints
  it worked on were the write master's skid and output gate enables, a
  partition's scan input and the reorder store's metadata registers.
- Hold repair found 28,458 endpoints that miss hold (total -566.5 ns) and
  had placed 18,543 buffers after 43 minutes, with the total at -336.1 ns
  and the worst (-168.5 ps) not yet reached; it was stopped there.

The misses by kind, on the same tree (placement estimate, the flow's
clock wire model, FF): 12,662 scan inputs (worst -180.7 ps), 3,804 data
inputs between the top's own registers (-189.2 ps), 2,261 data inputs fed
by the partitions (-161.5 ps), 257 scan enables and 82 gate enables. At
SS the register clock arrivals lay over 660 to 836 ps for free-running
registers, 667 to 836 ps at the gates' clock pins and 724 to 894 ps below
the gates (means 729.7, 724.5 and 789.7 ps): the gate's own delay puts the
gated registers about 60 ps after the free-running ones, and each group
spreads over about 170 ps. Hold misses of that size need a tree with less
skew, not buffers.

Run top-16 is then run top-13's detailed placement with the 40 um bound
on the gate copies' groups and the SRAM tap buffers of run top-14, and
setup repair after the tree bounded to 300 passes, with no hold repair
and no repair on the global route's parasitics (a first attempt with it
was stopped after 55 minutes in the stage: each repeater that
repair_design adds there reroutes the die incrementally). The tree stage
took 67 minutes on 4 threads and the global route 29 minutes on 8, on
the scratch copy of the flow whose settings are now the committed
flow's.

=========================== ============ ============ ============ ============
Figure                      13 7_cts     16 7_cts     13 8_grt     16 8_grt
=========================== ============ ============ ============ ============
Worst setup slack, SS       -307.9 ps    -127.7 ps    -327.1 ps    -269.4 ps
Total setup slack, SS       -133.6 ns    -29.9 ns     -317.0 ns    -156.3 ns
Worst hold slack, SS        -159.3 ps    -100.3 ps    -181.4 ps    -136.8 ps
Worst hold slack, FF        -109.6 ps    -90.0 ps     -169.3 ps    -119.2 ps
Cells                       138,021      138,525      138,021      138,525
SLVT share                  1.2%         1.5%         1.2%         1.5%
Slew violations             0            1            1,084        1,076
Global route overflow                                 657          664
=========================== ============ ============ ============ ============

Setup gains 58 ps and half the total at the global route, hold 45 ps at
SS and 50 ps at FF, and the overflow is within 1% of run 13's. The SRAM
clock pins lead their writers by -21.8 to +63.6 ps (target 30 to 50), as
in run top-14, and the partitions' clock pins stand 287 to 323 ps ahead of
their registers at the tree's estimate (insertion 326.8 ps). The arrivals
below the gates now lie over 669 to 834 ps (mean 759.1 ps), against 641 to
836 ps for the free-running registers (mean 707.1 ps), and the hold misses
are as many as before (19,341 endpoints at FF, 12,592 of them scan
inputs).

Outcome: the bound, the SRAM tap buffers and the bounded setup repair are
taken into the committed flow (flow/tropea_so/backend.mk). The
partition's settings leave the bound and the tap buffers off and its
repair as it was, so its tree and later stages do the same work as
before, though a rebuild redoes them because the tree script changed. Run
top-16
has not been taken to the detailed route in this pass, so the top's
routed and signed-off layout is still run top-13's. Hold at the top stays
open until the tree's skew is reduced: the gated registers' 50 to 60 ps
lag behind the free-running ones and the 170 ps spread within each group
are the next work on the tree.

==================================================================
Run 17: trial of a delay buffer ahead of the free-running registers
==================================================================

On run top-16's tree at the tree's own wire model (M5), the free-running
registers' clock pins arrived at 547 to 649 ps at SS (mean 601.3 ps), the
gates' clock pins at a mean of 606.5 ps and the registers below the gates
at 605 to 714 ps (mean 667.7 ps): the gate's own delay puts the gated
registers 66 ps after the free-running ones. Run top-17 (a scratch copy of
the committed flow, 4 threads, on run top-13's detailed placement) put one
BUFx2 (RVT) ahead of the free-running registers of each tree net right
after the tree, before the macros are tapped: 616 buffers for the 6,003
registers. A test on run top-16's tree had moved their mean from 601.3 to
650.3 ps, 17 ps before the gated registers' mean (a BUFx4f moved it to
627.5 ps).

=========================== ============ ============
Figure                      16 7_cts     17 7_cts
=========================== ============ ============
Worst setup slack, SS       -127.7 ps    -129.8 ps
Total setup slack, SS       -29.9 ns     -28.8 ns
Worst hold slack, SS        -100.3 ps    -157.0 ps
Worst hold slack, FF        -90.0 ps     -115.4 ps
Cells                       138,525      139,142
=========================== ============ ============

Hold got worse. The worst hold paths are now the position bus's inputs
into its first register stage (``pos_in_data[235]`` into
``u_pos_pipe/stage1_data_q[235]``, -134.1 ps at SS on the tree's wire
model): the input's minimum delay counts from a reference register's clock
pin below a gate, and the first stage, a free-running register, now
captures 50 ps later. Over the whole top the misses at FF fell from
19,341 to 18,452 endpoints, the worst scan-input miss from -121.9 to
-107.9 ps, and the worst data-input miss grew from -176.9 to -216.7 ps
(the flow's placement estimate). The buffer is not taken into the flow: a
delay on the free-running side has to leave the port registers at the
ports' reference, or the gates have to be clocked earlier instead.
