.. ===========================================================================
.. top_clock_trunk.rst : the top's clock tree designed from the floorplan
.. ===========================================================================

====================================================
Top clock tree: trunk designed from the floorplan
====================================================

The top's tree above the gate copies and leaf buffers is now built by
``cts.tcl`` from the floorplan (``CTS_TRUNK = 1``, specification section 8)
in place of the tree builder. Four trials, which stopped before the macro
taps (``CTS_STOP_AFTER = trunk``), and two runs of the complete tree stage
were made on the detailed placement of run top-22 (placement density 0.40),
each as one OpenROAD session on 4 threads, with the partition's early views
and its routed insertion delay of 326.8 ps (run cluster-13) as the
stand-in. Figures are late arrivals at SS with 5% OCV in the flow's log,
and the project's clock check (``check_clock.tcl``, midway between early
and late, placement parasitics with the platform's clock wire model) in
the tables. The setup and hold figures rest on the typical-only SRAM views
and are estimates.

Cause
=====

On runs top-19 and top-20 the tree builder's own levels spread its sinks
over about 100 ps, and one 21-load net fed a leaf buffer with a 460 ps edge
after 153 ps of wire. Register skew stayed at about 195 ps at SS
(runs/top_clock_balance.rst).

Design
======

A root buffer beside the west pin drives a line of four repeaters to the
middle of the leaf drivers' span, on a trunk line just above the SRAM row.
Three balanced levels reach eight column nodes, and from each node a rib of
two buffers runs north and south to that side's taps. Each tap drives
cluster buffers of up to 12 leaf drivers. The trunk is BUFx12f in SLVT at
most 90 um apart. Run top-22 placed 2,628 gate copies and 559 leaf buffers,
which the tree reached through 66 taps and 358 cluster buffers.

The trunk reaches its column nodes at about 430 ps. Below them the paths
differ with the floorplan, and the east zone's halves, which reach both die
edges, are the slowest. With every buffer on its fastest master the latest
register was in the combiner, at the east zone's south half (trial 3)::

    clock_trunk_east_east_west_0/Y    BUFx12f_SL   432.1  ( 565.7, 231.8)
    clock_rib_6_south_0/A             BUFx12f_SL   478.2  ( 524.8, 175.6)
    clock_rib_6_south_1/Y             BUFx16f_SL   549.1  ( 528.2, 121.6)
    clock_tap_6_south_7/Y             BUFx16f_SL   618.1  ( 549.1, 178.1)
    clock_cluster_6_south_7_1/Y       BUFx12f      660.3  ( 556.4, 157.8)
    .../g_pend[7].u_pend_gate/u_icg/GCLK ICGx3     733.2  ( 548.8, 156.2)
    .../g_pend[7].dword[9]$_DFF_P_/CLK             739.1  ( 558.0, 172.9)

That path sets the target of the balancing: 748.3 ps late, or about 713 ps
midway, against the earliest leaf driver's registers at 587.1 ps. The
sizing pass then slows every other path to it.

Trials
======

The first trial sized each level to equal stage delays, the slowest buffer's
fastest delay. The slowest tap (137 ps, a west-strip tap over 100 um of
cluster buffers) then set every tap, which added about 100 ps to every
path, so the sizing was changed to aim each driver's latest register at the
target instead.

The second trial showed that a cell swapped by ``swapMaster`` leaves its
nets without wire parasitics until the next ``estimate_parasitics``. The
latest register below a swapped rib buffer read 847.2 ps against 869.9 ps
after a new estimate, so every
table of the sizing was about 20 ps optimistic and the balanced tree came
out 150 ps later than its target. Each try of a master is now followed by
an estimate, about 25 s with the timer's update, which is why a whole level
is tried at once.

The third trial balanced the registers to 57.1 ps at SS, but the leaf
drivers had been allowed down to ICGx2 and BUFx2 and the cluster buffers
down to BUFx2, which left 9,271 clock pins over 60 ps at TT. The fourth
kept the level buffers at BUFx6f and over and the leaf drivers at x3 and
over, sized the leaf drivers twice (each try moves a whole level and so
loads the cluster nets unlike the mix that is chosen), and aimed port
registers by their class. It met the skew target at SS, but put 2,062
delay buffers ahead of leaf drivers, because one delay buffer a level could
not absorb the 100 ps by which the spine's ribs lead the east zone's. The
complete stage therefore allows up to four delay buffers in a row at each
level.

The first complete stage also aimed input port registers 45 ps and output
port registers 15 ps below the target. It stopped at the timing repair::

    Error: cts.tcl, 1246 can't read "utilization": no such variable

because ``cts.tcl`` was edited while the stage ran, and the session, which
appears to read its script as it goes, skipped lines. Its tree had been written
before, but partition 3's clock pin showed a 16.7 ns edge, so part of the
macro taps was skipped as well. Its register figures stand in the table
below as an aside: the new aims took the skew to 59.0 ps at SS, pushed 11
input port registers below their window and left 245 output port registers
before the mean, so the complete stage was run again with the aims of
trial 4 and the delay chains.

Results
=======

The table below compares the project's clock check on the trees.
Run top-20 is the tree builder's tree with leaf buffers on run top-13's
placement and the frozen RTL, so its figures compare in kind, not path for
path.

======================== ============ ============ ============ ============ ============
Figure                   top-20       trial 3      trial 4      first stage  7_cts
======================== ============ ============ ============ ============ ============
register skew at SS      198.3        57.1         40.8         59.0         42.4
skew at TT / FF          -            53.1 / 62.2  45.9 / 58.8  47.9 / 54.6  41.2 / 53.6
lowest arrival at SS     619          654.6        653.0        641.0        658.0
highest arrival at SS    818          711.6        693.8        700.0        700.4
mean arrival at SS       702.6        688.9        672.0        677.0        678.0
pins over 60 ps at TT    314          9,271        827          848 (a)      815 (a)
worst pin slew at TT     238.5        101.8        75.5         (a)          (a)
input port regs outside  686          271          131          11           181
output port regs outside 396          177          26           245          1
delay buffers            none         401          2,062        1,085        1,074
======================== ============ ============ ============ ============ ============

(a) The worst pin of both complete stages is partition 3's clock pin
(16.7 ns), which the early view makes a 1,889 fF load (below).

The complete stage took 3,105 s on 4 threads (3.9 GB): about 30 minutes
for the gate copies, the trunk and its sizing, 20 minutes for the macro
taps and 5 minutes for the repair. Its tree left the SRAMs' leads on their
writers between -17.0 and 64.5 ps at SS against the 30 to 50 ps asked for, and its setup repair
stopped after its first pass::

    [INFO RSZ-0094] Found 11223 endpoints with setup violations.
    final | ... | -6136.882 | -10014.7 | -10489303.0 | 11223 | ...
    [WARNING RSZ-0062] Unable to repair all setup violations.

Setup and hold
==============

The partition's early views give its clock pin the capacitance of its
unbuffered clock net (``capacitance : 1888.6556`` in the slow view), so
each partition tap, a BUFx24 at the end of its repeaters, reaches its pin
4.6 to 5.7 ns after the clock edge. Every path into or out of a partition
then misses by about 5 ns, and the stage's own figures read only that.
Paths between the top's own flip-flops were read apart, in a session of
their own on ``7_cts.odb``. Hold was not repaired (HOLD_REPAIR = 0).

=============================================== ================ ================
Figure (ps)                                     top-20           7_cts
=============================================== ================ ================
setup at SS, all paths                          -221.2           -5,352.5
hold at SS / FF, all paths                      -221.0 / -209.9  -5,170.6 / -6,063.0
setup at SS, top flip-flop to top flip-flop     not read         -96.4
hold at SS / FF, top flip-flop to top flip-flop not read         -58.4 / -51.7
=============================================== ================ ================

The worst hold paths between the top's flip-flops are scan inputs
(``g_desc[46].entry[13]/SI`` at SS, ``g_full[3].part[121]/SI`` at FF),
against -187.8 ps on such a path with the tree builder's tree
(runs/top_clock_gates.rst). The worst setup path ends at a reorder queue's
``head_match`` register.

Figures are in ps. Port registers are counted at SS against the windows of
section 3.1 (input registers from 30 ps before the mean to the mean,
output registers from the mean to 30 ps after it).

Not met and not run
===================

The skew target at SS is met (42.4 ps), and the clock-pin slew and the
port windows are not: 815 clock pins stand over 60 ps at TT (the worst
register pin was not read apart from the partitions' pins), and 181 input
port registers stand up to 5.1 ps after the mean at SS. The insertion delay misses the
specification's 500 ps by about 200 ps.
The east zone's latest leaf drivers stand about 640 um east and 200 um
south of the west pin, and the trunk alone takes about 430 ps to its
column nodes at 0.69 ps/um late, with the trunk buffers at their fastest
spacing in SLVT. At FF the skew is 53.6 ps, because the trunk's SLVT buffers and long wires scale between
corners unlike the LVT delay buffers that balance the spine.

No tree of the committed flow (``CTS_TRUNK = 0``) was built on run top-22's
placement, so the comparison is with run top-20. The partition's routed
views were not at hand, so its taps and every path across its boundary
are untested; the next trial needs views whose clock pin carries the
routed tree's input capacitance. Neither hold repair, the global route nor
sign-off was run on the new tree.

Run top-24: the trunk on run top-23's placement
===============================================

Run top-24 built the committed trunk (commit 7b047d0's cts.tcl and
backend.mk) on run top-23's detailed placement (present RTL, density 0.55)
with the routed views of run cluster-21, on 6 threads. The tree was read
from the stage's 7_cts_tree.odb by the project's clock check, before timing
repair, which was still running when this was written. The figures are
listed in the table below beside run top-23's tree builder on the same
placement.

=============================== ================= =================
Figure (clock check, estimate)  top-23, builder   top-24, trunk
=============================== ================= =================
register arrival at SS          639.4 to 1,049.5  659.7 to 702.3
skew at SS / TT / FF            410.1 / 372.8 /   42.5 / 61.7 /
                                355.0             73.9
clock pins over 60 ps at TT     413               389 (worst 194.8 ps
                                                  at u_cluster0/clk)
input / output port registers   625 / 515         43 / 1
outside their window at SS
=============================== ================= =================

The skew target holds at SS only. At TT and FF the SLVT trunk and the LVT
delay buffers scale apart, as on run top-22, so the balancing has to be
done at each corner or with one flavour in the tree. The partitions' clock
pins stand 265 to 401 ps ahead of the register mean at SS against their
326.8 ps of insertion. Not run: the rest of the stage's repair, the global
route and sign-off.

Runs top-trunk-1 to 3: wire model, one flavour and the partition taps
======================================================================

Runs top-trunk-1 to 3 rebuilt the trunk on run top-23's detailed placement
with the routed views of run cluster-23 (clock pin 8.7 fF), each as one
OpenROAD session on 4 threads. The tree database written before timing
repair (``7_cts_tree.odb``) was read by the project's clock check, with
``report_clock_skew`` and ``report_clock_latency`` at SS, TT and FF and the
clock paths to the earliest and latest registers in the same session. The
setup and hold figures rest on the typical-only SRAM views and are
estimates.

Broken partition clock net
--------------------------

The 16,729.8 ps clock-pin slew at ``u_cluster3/clk`` comes from the first
complete stage on run top-22's placement, which read the partition's early
views. Its check log reads the tree database written after the macro taps,
before timing repair, so the repair was not the cause. Two faults met
there. The early view gives the partition's clock pin the capacitance of
its unbuffered clock net (1,888.7 fF), so the first tap put each pin about
2.6 to 5.5 ns late, and the correction round then moved only the tap
buffer to a net on the root line, beside the west pin, and left the
repeaters that ``repair_clock_nets`` had placed for the first tap where they
were. The database shows the chain that resulted::

    u_cluster3/clk   net44262, 119.8 um, from wire44263 (BUFx24) at (407.2, 181.8)
    net44276         142.8 um, from wire44277 (BUFx12f) at (287.2, 205.7)
    net44277          75.8 um, from wire44278 (BUFx6f) at (223.4, 218.4)
    clock_tap        84.1 um, from u_cluster3_clock_tap (BUFx16f) at (152.8, 232.2)
    clock_trunk_root_2

The pin at (333, 135) is thus reached over about 420 um of wire that runs
east past it and back, and its last 120 um (6.1 kOhm at the platform's
model) end on 1.9 pF. Run top-24's routed views (8.7 fF) hid the size of
the fault, but the same move left its partition pins 265 to 401 ps ahead
of the register mean and u_cluster0/clk at 194.8 ps of slew at TT.

The correction now takes a missed tap apart, buffers and nets, and builds
it again from the net whose arrival is nearest the target less the tap's
own delay. A pin more than 60 um from its tap buffer is reached by a line
of trunk buffers, the last beside the pin, and a partition that is still
early gets delay buffers ahead of its tap buffer. The partition's lead is
now the mean clock arrival at its registers, midway between early and
late, with run cluster-23's netlist and parasitics timed alone in ``sta``:
296 ps at SS (217 at TT, 173 at FF), in place of run cluster-13's 326.8 ps.

Wire model
----------

The clock nets of run top-24's tree were routed alone (``set_nets_to_route``
and ``global_route`` on the tree database) with the flow's clock layers
(M4 to M7). Every trunk and rib net lay on M4 and M5 only, for example::

    clock_trunk_east_east_east_0  110.58 um   M4 39.90 um   M5 70.68 um
    clock_rib_7_south_1           412.68 um   M4 163.59 um  M5 249.09 um

The registers' late arrival at SS with each wire model, on the same tree,
is listed in the table below. The M4 and M5 pair, which ``set_wire_rc
-clock -layers {M4 M5}`` gives, matches the routed parasitics within 2%.

================================== ================== ========
Clock wire model (run top-24 tree) Arrival at SS (ps) Mean
================================== ================== ========
platform (51 ohm/um)               710.1 to 756.9     733.9
M5                                 518.5 to 614.5     581.4
M4 and M5                          538.9 to 633.3     600.4
M6 and M7                          454.1 to 566.1     527.9
clock nets' global route           547.3 to 649.6     601.6
================================== ================== ========

The trunk and rib nets now take that model (``CTS_CLOCK_WIRE_LAYER = M4
M5``), in ``cts.tcl`` and in the clock check alike. The partition's own
tree is not changed.

One flavour
-----------

Run top-24's tree mixed an SLVT trunk with LVT level buffers, leaf
drivers and delay buffers. Its register skew was 42.5 ps at SS and grew
to 61.7 ps at TT and 73.9 ps at FF, because the balancing at SS set LVT
delay against SLVT delay, and the two scale apart between corners. Every
clock cell from the root buffer to the gate copies and leaf buffers,
delay buffers included, is now SLVT (ICGx3 and BUFx3 still match: 24.1
and 24.4 ps at SS into 5.8 fF). SLVT also takes about 17% off each stage.
The trunk's stages stand 120 um apart (90 before), which saves one of the
four buffers of the root line at about the same delay per um.

Runs
----

Run top-trunk-1 stopped after the balancing (``wrong # args: should be
"while test command"``), because ``cts.tcl`` was edited while it ran, the
trap that had stopped the first round's complete stage. Every later run
read a copy of the script. Run top-trunk-2 stopped at the first tap::

    [ERROR EST-0104] inconsistent parasitics state

because ``insert_buffer`` refuses nets changed since the last estimate,
and the rebuilt taps had dropped the estimate ahead of it. Run top-trunk-3
is the complete stage with that fixed (commit 2086727). It took 66 minutes:
4 for the gate copies and the trunk, 33 for the balancing, 26 for the
macro taps and 7 for the repair and the reports.

Results
-------

The balancing target, the latest register with every level on its fastest
master, fell from 751.7 ps (run top-24) to 570.8 ps late at SS. The table
below compares the project's clock check on the two trees, both read
before timing repair.

================================== ====================== ======================
Figure (clock check, estimate)     top-24                 top-trunk-3
================================== ====================== ======================
register arrival at SS             659.7 to 702.3         495.3 to 539.9
mean arrival at SS / TT / FF       680.7 / 572.3 / 517.7  514.3 / 418.3 / 368.3
register skew at SS / TT / FF      42.5 / 61.7 / 73.9     44.6 / 34.9 / 36.0
partition pins, offset at SS       -401.4 to -264.8       -292.7 to -261.1
partition pins, offset at FF       -294.5 to -177.4       -209.7 to -181.0
clock pins over 60 ps at TT        389                    94
worst clock-pin slew at TT         194.8 (u_cluster0)     89.8 (an SRAM)
input port registers out, SS/TT/FF 43 / 310 / 315         168 / 279 / 288
output port registers out          1 / 1 / 185            1 / 1 / 1
SRAMs within 30 to 50 ps at SS     0 of 10                0 of 10
delay buffers                      959                    1,257
================================== ====================== ======================

The skew target now holds at every corner. The partitions' pins stand
within 35 ps of the register mean less their own latency at SS (296 ps),
and 8 to 37 ps early at FF, where that latency is 173 ps. Of the 94 pins
over 60 ps at TT, 89 are behind SLVT gate copies and 5 are SRAM pins behind
their BUFx16f tap buffers.

The earliest register is behind one delay buffer on a spine rib::

    clock_trunk_root_2/Y            BUFx12f_SL   145.8  (209.0, 232.1)
    clock_trunk_west_west_east_0/Y  BUFx12f_SL   330.3  ( 82.3, 232.1)
    clock_rib_1_south_0/Y           BUFx12f_SL   372.7  (122.6, 178.9)
    clock_delay_2/Y                 BUFx2_SL     392.1  (117.1, 160.5)
    clock_rib_1_south_1/Y           BUFx8_SL     417.5  (117.2, 160.8)
    clock_tap_1_south_0/Y           BUFx6f_SL    461.4  (100.2, 162.1)
    clock_cluster_1_south_0_2/Y     BUFx16f_SL   499.0  (105.6, 150.3)
    clock_leaf_36/Y                 BUFx3_SL     532.4  ( 99.0, 140.3)
    u_cmd_dec/dq_draw[11]/CLK                    532.5  ( 98.9, 139.7)

and the latest on the same column's north rib behind four, which overshoot
the target by 8 ps, and below the SRAM taps of queue 0::

    clock_rib_1_north_0/Y           BUFx12f_SL   365.1  (122.6, 239.6)
    clock_delay_1, 10, 15 and 19    BUFx2_SL     441.0  (120.8, 246.4)
    clock_rib_1_north_1/Y           BUFx8_SL     477.8  (121.6, 246.4)
    clock_tap_1_north_3/Y           BUFx8_SL     514.6  (143.2, 268.5)
    clock_cluster_1_north_3_0/Y     BUFx8_SL     543.9  (132.6, 268.0)
    clock_leaf_122/Y                BUFx3_SL     577.4  (122.9, 264.7)
    u_reorder/g_queue[0].u_queue/land_data[187]/CLK  578.6

The spine's ribs lead the east zone's by about 80 ps, which the delay
buffers absorb. ``report_clock_skew`` reads 361.8 ps at SS because it
counts the partitions' clock pins as sinks (u_cluster0/clk at 206.1 ps).

The clock nets of run top-trunk-3's tree, routed alone with the flow's
clock layers, again lay on M4 and M5 (``clock_rib_7_south_1``: 140.8 um on
M4, 254.2 um on M5, 14.3 um on M6), and the registers' late arrival at SS
with the routed parasitics was 541.5 to 592.2 ps (mean 563.3) against
531.4 to 579.4 ps (mean 551.8) with the estimate.

Setup and hold after the complete stage
---------------------------------------

The stage's setup repair ran its 300 passes. The figures are listed in the
table below.

=============================== ====================== =================
Figure (ps)                     top-22, 7_cts          top-trunk-3
=============================== ====================== =================
setup at SS, worst / total      -5,352.5 / -9,314,302  -221.9 / -2,425.0
setup endpoints before repair   11,223                 4,591
hold at SS / FF, worst          -5,170.6 / -6,065.9    -82.5 / -74.3
=============================== ====================== =================

The worst setup path is a scan path from partition 3's ``scan_out[3]``,
launched on the falling edge, into ``u_axi_wr/out_line[534]/SI``. The worst
hold paths at FF run from ``pos_in_data`` into ``u_pos_pipe``'s first stage,
whose registers are clocked 73 ps after the input's reference.

Not met and not run
-------------------

The insertion delay misses the specification's 500 ps by 40 ps at the
latest register (section 8 gives the parts). The input port registers
stand up to 9.7 ps after the mean at SS (168 of 690) and up to 19.0 ps at
FF. None of the ten SRAMs keeps every writer within 30 to 50 ps: queue 3's
SRAMs lead by 0 to 33 ps and queues 0 and 1 by up to 90 ps at SS, since
the correction round picks nets by the first tap's delay, which a tap on
another level does not repeat. Hold was not repaired (``HOLD_REPAIR = 0``).
The global route with all nets, the detailed route and sign-off were not
run on this tree.

Run top-trunk-4: gate copies from ICGx4, port aims and a second tap round
-------------------------------------------------------------------------

Run top-trunk-4 repeated the stage up to the macro taps (``CTS_STOP_AFTER
= taps``) with three changes: gate copies sized from ICGx4 up, since 89 of
run top-trunk-3's 94 slow clock pins were behind ICGx3 copies; input and
output port aims of -38 and -6 ps, since the mean stood about 29 ps below
the target; and a second correction round of the macro taps, with the tap
delay measured again. It placed 1,623 delay buffers. The table below
compares the project's clock check with run top-trunk-3.

================================== ====================== ======================
Figure (clock check, estimate)     top-trunk-3            top-trunk-4
================================== ====================== ======================
register arrival at SS             495.3 to 539.9         486.8 to 531.8
register skew at SS / TT / FF      44.6 / 34.9 / 36.0     45.0 / 37.5 / 37.7
clock pins over 60 ps at TT        94                     7
worst clock-pin slew at TT         89.8 (an SRAM)         89.8 (the same SRAM)
input port registers out, SS/TT/FF 168 / 279 / 288        15 / 53 / 276
output port registers out          1 / 1 / 1              1 / 1 / 1
SRAM writer pairs out of 30 to 50  28,695                 20,472
ps at SS (of 33,780)
partition pins, offset at SS       -292.7 to -261.1       -291.4 to -259.8
================================== ====================== ======================

The second round moved eight SRAMs again, but each new tap was as far off
its target as the first (up to 33 ps late), because the tap delay of one
level of the tree does not hold on another, so no SRAM keeps every writer
in its window. Setup and hold were not run on this tree, and the figures
of the complete stage above remain those of run top-trunk-3.
