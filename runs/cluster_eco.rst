.. ===========================================================================
.. cluster_eco.rst : repair round on the routed partition
.. ===========================================================================

===============================================================
Partition runs 14 and 15: repair round after the detailed route
===============================================================

The repair round (stage 9_eco) reads run 13's routed database with its
extracted parasitics at both corners, mends the layout, legalises only the
new and resized cells, and routes the touched nets again. Both runs took
the round through its repairs. Neither reached a routed database, so no
figure below is extracted after the round, and stage 10_final still holds
run 13's layout.

1. Causes in run 13
===================

The port buffer of scan_in[2] was taken by the buffer removal of
repair_timing at global route (RSZ-0059, 5 buffers removed), which leaves
the port driving u_intake/rst_q$_DFF_P_/SI directly. The global route now
marks the nets between signal ports and their only buffer do-not-touch
during setup and hold repair, at both levels.

The tree builder clustered a few sinks with distant leaves. The following
table gives the sinks more than 30 um from their leaf driver.

============================ ============================= ============
Leaf net                     Sinks                         Distance
============================ ============================= ============
clknet_leaf_33_clk_regs      skid_q[158], skid_q[93]       57 to 58 um
clknet_leaf_20_clk           four clock gates, all its     53 to 55 um
                             sinks
clknet_leaf_108_clk_regs     skid_q[18], [82], [86],       30 to 36 um
                             d_data_q[48]
clknet_leaf_11_clk           u_xbar/g_bank[1] clock gate   31 um
============================ ============================= ============

The two skid registers are the 245 ps clock pins at TT and the two port
registers 80 ps after the mean arrival. The clock gates on leaf 20 take
53 ps from CLK to GCLK at FF on their slow edge, against 13 ps elsewhere,
so that the declaration table's draw registers are clocked late, and the
scan inputs from the entries into them miss hold by up to 8.4 ps.

2. Round
========

The round adds a buffer of the most common port buffer master at every
signal port without one, then moves each clock sink more than 30 um from
its leaf driver to the leaf of the same tree within 30 um whose driver
arrival at SS is closest to its own driver's, at most 20 ps off. A leaf
left without sinks is removed with its driver. It then runs repair_design,
setup repair with a margin of 10 ps and hold repair with a margin of 5 ps,
both corners loaded, with the port nets held. The resizer estimates the
changed nets by placement, because the global-route estimate stops with
RSZ-0074 on the guides stored with the routed database. The log reads::

    port buffers added: 1 {scan_in[2]}
    clock sink u_intake/skid_q\[158\]$_DFFE_PP_/CLK moved from clknet_leaf_33_clk_regs (328.0 ps) to clknet_leaf_54_clk_regs (329.4 ps)
    removed clkbuf_leaf_20_clk
    [INFO RSZ-0038] Inserted 45 buffers in 67 nets.
           0* | ... |  -82.299 |    -1901.5 |    -4780.1 |    401 | u_intake/skid_q\[93\]$_DFFE_PP_/D
        final | ... |   10.131 |        0.0 |        0.0 |      0 | u_decl_seq/g_buffer\[1\].vertex_left_q\[8\]$_SDFFE_PN0P_/D
        final |       0 |     148 |            0 |    +0.1% |   2.349 |   0.000 | u_decl_table/cfg_data_q[1]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The skid registers' earlier clock costs their input paths about 22 ps,
which setup repair recovers. Ten sinks moved, and 287 cells were changed or
added and legalised with the others locked (largest move 22.5 um).

The incremental global router stopped with GRT-0703 on the stored guides,
so the round runs a full global route, which routed only the nets without
wires (701 in run 14). The following table compares the two routes.

============================== ================== ==================
Figure                         Run 14             Run 15
============================== ================== ==================
Nets rerouted                  700                2,625
Global-route overflow          18                 216
Markers, detailed iteration 0  6,607              not run
Markers, detailed iteration 1  340                not run
End                            DRT-1231           overflow over 50
Stage time on three threads    1,393 s            565 s
============================== ================== ==================

Run 14 rerouted the nets whose pins changed and the nets of the changed
cells. Its detailed route stopped in the third iteration with::

    [ERROR DRT-1231] Pin u_decl_seq/np_slots_q\[21\]$_DFFE_PP_/SI does not have access point

Run 15 also rerouted the nets of every cell within a site or a row of a
changed cell, which crowded the global route beyond the stage's limit of
50.

3. Figures
==========

The following table gives run 13's extracted figures and the estimates at
the end of the round's repairs, before any rerouting.

========================= ============= ===========================
Figure                    Run 13        Round, before the route
========================= ============= ===========================
Setup WNS, SS             -60.1 ps      +10.1 ps (estimated)
Setup TNS, SS             -4,679 ps     0
Hold WNS, FF              -8.4 ps       +2.3 ps (estimated)
Slew violations, SS       24            none left by repair_design
Unbuffered ports          1             0
Sinks over 30 um          11            1
========================= ============= ===========================

4. Not checked
==============

No layout of the round exists, so nothing of it was extracted or signed
off, and the remaining items of run 13 stand. Not tried: rerouting only the
nets of the cells in the same row beside each change, or removing the wires
of the nets that the router names in DRT-1231 and routing again. The round
is switched off for the partition (ECO_REPAIR = 0), so that stage 10_final
passes run 13's routed database through. Because global_route.tcl changed,
the next build of the partition redoes the global and detailed routes.

==========================================================
Partition runs cluster-eco-1 to 3: the round on a new route
==========================================================

The three runs take the partition rebuilt after run 16 through the round
on four threads, from its stage 9_drt, which the detailed router left
without a violation. The repairs are the same in each run. repair_design
mends 54 slew violations with 42 buffers, setup repair reaches +10.1 ps at
SS, mostly by threshold swaps, and hold repair adds 456 buffers::

    [INFO RSZ-0051] Resized 75 instances: 8 up, 0 up match, 0 down, 67 VT
        final |       0 |     456 |            0 |    +0.3% |   1.354 |   0.000 | u_decl_table/cfg_addr_q[2]$_DFF_P_/D

No port lacked a buffer. One clock sink, the clock gate of crossbar bank
2, lies more than 30 um from its leaf and has no other leaf within reach,
so no sink moved. In cluster-eco-1 legalisation moved 581 cells, the
largest by 26.2 um.

1. Routes
=========

Run cluster-eco-1 routes the 1,251 touched nets globally with the other
wires in place, then removes the remaining 35,343 wires and runs the
detailed route from the stored guides alone, as stage 9_drt does. It
routed clean, in 13 iterations (19,181, 4,609, 4,150, 547, 140 and 52
markers, down to none in the 13th). The untouched nets came back at
342,498 um against 342,472 um. But 27 touched nets came back 30 to 95 um
longer, among them u_decl_seq/net4113 (121 to 210 um), whose pins setup
repair had changed and which lies on the new worst path::

       4   40.6   20.6   31.0  629.7 v u_decl_seq/place4114/Y (BUFx6f_ASAP7_75t_L)
       1    4.3   52.2  310.0  939.7 v u_decl_seq/_06510_/Y (OA211x2_ASAP7_75t_SL)
                              -382.4   slack (VIOLATED)

The round's global route counts the kept wires against its capacity
(1,309,274 against 1,972,270 in stage 8_grt), so the nets that repair had
just mended were sent round the crowded band. The same count fits the
overflow of 216 in run 15.

Run cluster-eco-2 kept the wires and rerouted only the touched nets, as
run 14 did without its neighbours. It was stopped 30% into the first
detailed iteration, because it held 7.9 GB beside cluster-eco-1's 5.5 GB.

Run cluster-eco-3 keeps the wires too, and counts a cell swapped to
another threshold flavour as unchanged, since its footprint and pins are
the same. The touched nets fell to 1,045 and the overflow to 0. The first
two detailed iterations left 3,931 and 284 markers, against 19,181 and
4,609 from the guides alone, so the kept wires do stay. The third
iteration stopped::

    [ERROR DRT-1231] Pin u_xbar/lane_data\[320\]$_DFF_P_/SE does not have access point

2. Diagnosis
============

Run 14's record put DRT-1231 on a pin that a new cell blocks. That does
not hold here. The flop is unchanged, its scan-enable net (net5405, 44
pins) is unchanged and kept its wire, and no new or changed cell stands
in its row or in the rows above and below it. Pin access found a point
for every pin (stdCellPinNoAp = 0 of 127,683). The error comes in the
third iteration, the first with shifted worker boundaries, on a kept net
that the router rips up near a marker. It points to the router's rework
of kept wires rather than to the round's placement, so rerouting the
neighbours of changed cells, as run 15 did, would not prevent it. Removing
every wire avoids it, as cluster-eco-1 shows, but then the round's global
route decides the timing of every touched net.

3. Figures
==========

The following table compares the routed partition before the round with
the round's runs, on the flow's extraction at SS and FF. The sign-off run
on the layout before the round gave the same setup, hold and slew figures
(310 setup endpoints over 5.699 ns, and 243 hold endpoints at FF).

======================== ============ ============== ============== ==============
Figure                   9_drt        cluster-eco-1  cluster-eco-2  cluster-eco-3
======================== ============ ============== ============== ==============
Setup WNS, SS            -60.4 ps     -382.4 ps      not reached    not reached
Setup TNS, SS            -5,991.7 ps  -144,041.9 ps  not reached    not reached
Hold WNS, SS             -8.0 ps      +13.1 ps       not reached    not reached
Hold WNS, FF             -16.1 ps     -0.8 ps        not reached    not reached
Slew violations, SS      55           71             not reached    not reached
Detailed-route markers   0            0              stopped        DRT-1231
Cells                    35,728       36,229         36,229         36,229
Stage time, 4 threads    3,141 s (8)  5,384 s        1,496 s        1,712 s
Peak memory              8.6 GB (8)   8.2 GB         7.9 GB         8.3 GB
======================== ============ ============== ============== ==============

4. Not checked
==============

No run of the round gave a layout fit for sign-off, so stage 10_final
was not made from one and `signoff` was not run on it. The cure of
removing the wires of the nets that DRT-1231 names and routing again was
not tried, because each attempt repeats the detailed route. Not tried
either: removing every wire before the round's global route, so that the
touched nets are routed against the other nets' guides, as in stage
8_grt, and then routing from the guides. With ECO_REPAIR = 0 the stage
still writes the routed database unchanged (the same bytes as the main
flow's pass-through), and the round stays switched off.

=====================================================================
Run cluster-eco-4: every wire removed before the round's global route
=====================================================================

Run cluster-eco-4 takes the round once more over run cluster-17's routed
partition, on 4 threads, with one change in a trial copy of ``eco.tcl``
(not in the committed flow): after the repairs and the legalisation, every
signal and clock net loses its wires and the stored route guides are
cleared (``grt::clear_route_guides``), so that the round's global route
sees the whole capacity, as stage 8_grt does, and the detailed router
starts from its guides. The repairs are those of the committed round
(ECO_REPAIR = 1 on the command line).

1. Round
========

Repair found 447 setup endpoints and 450 hold endpoints on the extracted
parasitics, inserted 42 buffers in repair_design and 456 hold buffers, and
changed 514 cells::

    cells changed: 514, nets touched: 1045, nets rerouted: 36594, wires removed: 36091

The global route ended with no overflow in its summary (4 in the
congestion report's cells), and the detailed router reached 0 violations
in 75 minutes (18,433, 5,030 and 4,430 after the first three iterations)
with a peak of 8.7 GB. The stage took 94 minutes in all.

2. Figures
==========

The following table compares the partition before the round with the
round's result, on the flow's extraction at SS and FF.

======================== ============ ==============
Figure                   9_drt        cluster-eco-4
======================== ============ ==============
Setup WNS, SS            -60.4 ps     -96.8 ps
Setup TNS, SS            -5,991.7 ps  -7,187.2 ps
Hold WNS, SS             -8.0 ps      +14.5 ps
Hold WNS, FF             -16.1 ps     +1.2 ps
Slew violations, SS      55           12
Detailed-route markers   0            0
Cells                    35,728       36,229
======================== ============ ==============

Hold and most of the slew misses are mended, and the layout routes clean.
Setup is 36.4 ps worse: the worst path is the same as before the round,
from the declaration sequencer's vertex count to its slot registers,
and three of its buffered wires are slower than in the first route
(``wire7717`` 63.0 to 80.4 ps, ``place5342`` 64.2 to 81.3 ps,
``place3316`` 67.3 to 102.4 ps at SS). The repair had planned against the
first route's parasitics, so a fresh route of every net gives back setup
that the repair had won.

3. Outcome
==========

Of the four ways tried, removing every wire is the first that gives a
routed database with hold met at both corners, but it trades 36 ps of
setup for it. The round stays off in the committed flow (ECO_REPAIR = 0),
and the trial copy's option was not committed: committed, it would change
the inputs of both levels' stage 9_eco. Not done: stage 10_final and a
sign-off run on this layout, and a second round on its parasitics.
