=============================================================================
Top clock tree: gated and free-running registers balanced
=============================================================================

Trial runs top-19 and top-20 rebuilt the top's tree on run top-13's detailed
placement (``6_dpl.odb``, the frozen RTL), with the committed flow of run
top-16 changed in two ways. Both were taken to the end of the tree stage,
with setup repair, and not further.

Cause
=====

On run top-13's routed extraction the gated registers were clocked 74 ps
after the free-running ones on average (785 against 711 ps at SS). Each gate
copy was a sink of the tree, so its registers were one cell further from the
tree than the free-running registers, which hung directly on the tree's
leaf nets.

Change
======

Every group of free-running registers, grouped as the gate copies are (at
most 12, at most 40 um across), was put behind a buffer with the gate's
output stage, and these 542 buffers were handed to stand-in flip-flops for
the tree as the 3,204 gates are. BUFx3 and ICGx3 have the same output stage
(47.7 against 47.3 ps at SS into 15 fF, 33.0 against 32.7 ps at TT), so the
gates moved to ICGx3 in LVT beside BUFx3 in LVT.

Run top-19 built the tree with the M5 clock wire model of the partition
(19 ohm/um). Its flow report gave setup -124.2 ps (total -15.7 ns) and hold
-122.2 ps at SS after repair, but the project's clock check, which times the
clock wires with the platform's model, read a register skew of 220.8 ps. One
hold path shows why::

    clkbuf_5_21_0_clk/Y (BUFx16f)   21 loads  76.2 fF   62.7 ps edge
    clkbuf_leaf_254_clk/A           243.3 ps edge, 80.5 ps of wire
    u_axi_wr/u_out_gate/u_icg_copy21/GCLK    671.6 ps (M5 model)

With the M5 model the tree builder took that net for a short one. Run
top-20 therefore built the tree on the platform's model, which on run top-13
read a mean register arrival of 721 ps against 711 ps (free-running) and
785 ps (gated) in the routed extraction.

Results
=======

The table below gives the project's clock check (``check_clock.tcl``,
placement estimate, platform wire model) on each tree before repair, and the
flow's figures after setup repair. The flow's figures of runs top-16 and
top-19 rest on the M5 model and read better than top-20's for that reason.

============================== ============ ============ ============
Figure                         top-16       top-19       top-20
============================== ============ ============ ============
clock wire model of the tree   M5           M5           platform
leaf buffers                   none         542          542
register skew at SS            192.8 ps     220.8 ps     198.3 ps
mean register arrival at SS    714.8 ps     680.9 ps     702.6 ps
clock pins over 60 ps at TT    1,998        316          314
worst clock-pin slew at TT     241.9 ps     236.4 ps     238.5 ps
input port registers outside   373 of 687   665          686
output port registers outside  988 of 1,077 588          396
flow setup after repair        -127.7 ps    -124.2 ps    -221.2 ps
flow hold at SS / FF           -100.3 / -90.0 -122.2 / -118.0 -221.0 / -209.9
============================== ============ ============ ============

The leaf buffers took the clock pins over 60 ps at TT from 1,998 to about
315, but the skew between registers stayed at about 195 ps. The sinks of the
tree (gate copies and leaf buffers) alone arrive over 106 ps (run top-19,
M5 model: 496 to 602 ps), so the spread lies in the tree builder's levels,
not below them. With the free-running registers later, most input port
registers now stand after the mean arrival, where the window asks for at
most 0 ps.

Decision
========

The leaf buffers and the platform's clock wire model are in the committed
flow from commit 3fda2ba, for the slew and for a tree and a repair that see
the clock wires as the extraction does. The skew target (50 ps at SS) and
the insertion target (below 500 ps) are not met by the tree builder. The
next step is a trunk designed from the floorplan, balanced to each zone and
partition tap, with the port registers clocked by plan.

Not run
=======

Neither trial went to the global route, since both used the frozen RTL's
placement and timing is still far from met. No hold repair was run.
