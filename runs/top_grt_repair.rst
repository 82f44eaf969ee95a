.. ===========================================================================
.. top_grt_repair.rst : runs top-30 to top-33, repair on the global route
.. ===========================================================================

==============================================================
Runs top-30 to top-33: repair on the global route's parasitics
==============================================================

Run top-29 repaired the top on its global route's parasitics for the first
time, as a trial. Its functional setup still missed by 85.6 ps, on two
groups of endpoints, as listed below (functional mode, SS, its database
timed again with the global route's parasitics).

=============================================== ========== ==========
Endpoints among the 400 worst                   Count      Worst (ps)
=============================================== ========== ==========
queue 1's metadata registers (``g_meta``)       338        -79.4
AXI master's output line (``out_line``)         57         -85.6
queue 3's metadata registers                    4          -65.3
line store                                      1          -66.5
=============================================== ========== ==========

Both are long paths through wide selects. The metadata registers of queue 1
stand at x 430 to 495 um, y 297 to 321 um, beside the east zone, while its
SRAM pair stands at x 244 to 331 um. The placer moved them out of the
spine's strips, which are full at the placement density (four queues of
about 2,570 um2 of cells each). The select of their write data comes from
the queue's pop, which waits for the other queues' busy flags, and crosses
about 300 um within the cycle. The AXI master's ready inputs, whose budget
leaves about 380 ps inside, fan out to over 1,100 select pins of the
562-bit output line through six buffer levels, one of them a hold buffer of
53 ps.

1 Scan inputs in the constraints
================================

The worst endpoints of run top-29 in the flow's mode were scan inputs: a
half-cycle path from a partition's falling-edge lock-up latch into a top
register's ``SI`` (-220.3 ps) and the ``scan_in`` ports into the
partitions (-116.2 ps). The library's ``SI`` checks carry no condition on
``SE``, so neither case analysis nor the flow's mode removed them. The
constraints now declare them false in functional mode, and stop with an
error unless every ``SE`` pin and the partitions' ``scan_en`` pins read 0
with ``scan_en`` held at 0. With one ``SE`` pin moved to a free port of run
top-28's placement, reading the constraints stopped as follows::

    scan select proof: 1 of 36722 scan select pins are not 0 in functional
    mode, first rst_cl_q[0]$_DFF_P_/SE

The flow's mode times these paths at the 10 ns shift period. On run
top-29's database 12 endpoints fewer miss (2,438 against 2,450), and the
functional worst (-85.6 ps) stays, since only a few scan paths had missed.
Its repair log shows where the setup went, as listed below::

    Iter |...|   WNS    |   StTNS    |   EnTNS    |  Viol  | Worst
      0* |...| -164.489 |    -6561.0 |  -164661.2 |   6128 | ...g_meta[28].entry[10]/SI
   final |...| -164.489 |     -941.0 |    -7373.3 |   2421 | ...g_meta[28].entry[10]/SI

Setup repair ended 7.4 ns in all below its 30 ps margin, so with most
endpoints met. After hold repair (4,837 buffers) and a second full global
route the total stood at -68.4 ns.

2 Timing-driven global route (runs top-30 and top-31)
=====================================================

Run top-30 is the committed flow of commit 7657385: the new constraints and
repair on the global route's parasitics (margins of 30 ps for setup and
15 ps for hold), with a second full route after repair. Run top-31 takes
run top-30's placement and tree, which come out the same at 8 threads, and
changes the global route only:

* the first route takes the most critical tenth of the nets first and
  routes them resistance-aware (``GRT_CRITICAL_NETS = 10``,
  ``GRT_RESISTANCE_AWARE = 1``), so that long nets can use M6 and M7;
* after repair only the nets that repair and legalisation touched are
  routed again (``GRT_INCREMENTAL = 1``).

Both first routes end without overflow. The timing-driven route moves
wire from M2 to M5 onto M6 and M7, as listed below (demand as a share of
each layer's tracks).

=============== ========== ==========
Layer           top-30     top-31
=============== ========== ==========
M2              23.45%     22.74%
M3              21.69%     19.80%
M4              24.30%     22.94%
M5              12.85%     10.51%
M6              15.49%     17.93%
M7              2.37%      5.81%
wire length     3,096 mm   3,053 mm
route time      16 min     28 min
=============== ========== ==========

On the first route's parasitics, after slew repair, the two runs compare as
follows (flow mode, SS, the setup repair's own figures, which count an
endpoint within 30 ps of met as violating).

=============================== ============= =============
Figure after repair_design      top-30        top-31
=============================== ============= =============
endpoints below the margin      4,458         1,337
worst against the margin (ps)   -149.5        -20.3
total against the margin (ns)   -67.9         -0.8
after setup repair (5%)         -6.9 ps,      +26.0 ps,
                                440 endpoints 4 endpoints
=============================== ============= =============

Hold repair then placed 2,390 buffers in run top-31, and the incremental
route took 6,372 nets again with no overflow, moving more wire onto the
upper layers (M6 21.15%, M7 8.51%). The stage's figures are listed below
with run top-29's (flow mode, global route's parasitics).

=============================== ============= =============
Figure at 8_grt                 top-29        top-31
=============================== ============= =============
setup, worst (ps)               -220.3        -54.6
setup, total (ns)               -69.2         -0.55
hold at SS / FF (ps)            +24.5 / -6.3  +17.1 / -17.0
slew violations                 98            13
hold buffers at 8_grt           4,837         2,390
cells                           162,702       160,244
global route overflow           0             0
=============================== ============= =============

The few endpoints that miss are the AXI master's output line, from the
combiner's grant copies and the commit loop's snapshots through the line
store's bypass. On the worst the capture clock arrives 88 ps before the
launch clock (425.1 against 512.8 ps at SS), and a BUFx2 that repair left
on a 12 fF net takes 174 ps::

     6   12.0   86.5  174.0  857.5 ^ u_combine/place39877/Y (BUFx2_ASAP7_75t_L)
    ...
                             -54.6   slack (VIOLATED)

The setup lost after the setup repair (from met to -54.6 ps on these
endpoints) can come only from hold repair, legalisation and the route of
the 6,372 nets they touched; which of the three was not traced. Hold at FF
ends at -17.0 ps, 32 ps short of the repair's margin, after the same steps.
Not run: the detailed route and sign-off.

Run top-30, with the committed flow, placed 3,280 hold buffers after the
same setup repair and routed the whole die a second time (12 min, no
overflow). Its figures show what the full second route costs.

=============================== ============= =============
Figure at 8_grt                 top-30        top-31
=============================== ============= =============
second route                    full          incremental
setup, worst (ps)               -284.1        -54.6
setup, total (ns)               -18.9         -0.55
hold at SS / FF (ps)            +4.7 / -16.6  +17.1 / -17.0
slew violations                 281           13
hold buffers at 8_grt           3,280         2,390
cells                           162,337       160,244
=============================== ============= =============

The worst path of run top-30 is the position bus between its two stages
(-284.1 ps), then the AXI line registers (-237.6 ps) and a reorder merge
register (-194.2 ps), all on long nets. Setup repair had left run top-30
6.9 ps short of its margin at worst, so the loss came after it, in hold
repair, legalisation or the full second route, which routes these nets
anew after repair sized their drivers on the first route. The flow of run
top-31 is therefore the committed one.

3 With the queue and AXI changes (run top-33)
=============================================

Run top-33 is main with run top-31's flow and the two RTL changes made for
run top-29's report (runs/top_queue_meta.rst, runs/top_axi_out.rst), from
its own synthesis, placement and tree, on 6 threads. After placement with an ideal clock the AXI
outputs, now behind a multiplexer after registers, met by 0.3 ps (+99 ps
before the change). Its figures at the global route are listed below.

=============================== ============= =============
Figure at 8_grt                 top-31        top-33
=============================== ============= =============
RTL                             7657385       the queue and AXI changes
endpoints within 30 ps of a     1,337         1,042
miss on the first route
setup, worst (ps)               -54.6         -47.2
setup, total (ns)               -0.55         -0.18
hold at SS / FF (ps)            +17.1 / -17.0 +30.9 / +10.6
slew violations                 13            27
hold buffers at 8_grt           2,390         2,174
cells                           160,244       157,000
global route overflow           0             0
=============================== ============= =============

Neither the queues' metadata nor the AXI line is among the misses now. The
few that remain lie in the commit loop, between registers of its own fence
whose clocks arrive 82 ps apart (507.6 ps at the launch against 425.9 ps
at the capture), through two BUFx2 that each drive 15 loads::

    15   22.9  152.2   94.5  715.9 ^ u_commit/place42568/Y (BUFx2_ASAP7_75t_L)
    ...
                             -47.2   slack (VIOLATED)

Hold is met at every corner on these parasitics. The tree's skew inside
the commit loop on the global route's parasitics and the repair round
after the detailed route are the next steps. Not run: the detailed route,
the repair round after it and sign-off.
