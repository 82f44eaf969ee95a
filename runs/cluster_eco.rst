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
