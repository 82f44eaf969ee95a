.. ===========================================================================
.. top_density_22.rst : trial runs top-22 and top-23, density and congestion
.. ===========================================================================

========================================================
Runs top-22 and top-23: placement density and congestion
========================================================

Run top-21's congestion estimate after placement (740, of which 689
horizontal) lay in the spine between x 130 and 390 um, while the top's cells
filled only about 15% of the area outside the macros and the north-east and
south-east quarters stayed empty. Run top-22 tried the obvious cause, a
placement density that let the placer pack the spine's logic at 55% next to
the SRAM pin channels. It lowered ``PLACE_DENSITY`` from 0.55 to 0.40 and
changed nothing else.

The run started from the top's synthesis of main at commit 5f7b6ec, before
the kept commit nets of run eco-2. The partition came from early views,
written from run cluster-21's detailed placement with an ideal clock, because
no routed partition of the present RTL existed. The LEF of those views has the
routed partition's full obstructions on M1 to M5. Every stage ran on 6
threads, on a branch of its own.

1 Result
========

The cells spread further along the spine but not into the east quarters,
and the congestion estimate nearly doubled. The figures are compared in the
table below.

=============================== ============= =============
Figure after placement          top-21 (0.55) top-22 (0.40)
=============================== ============= =============
cells                           138,507       137,417
setup, flow mode (ps)           -101.5        -13.2
hold at SS / FF (ps)            +12.4 / -10.2 +12.6 / +0.6
congestion estimate (overflow)  740           1,311
horizontal / vertical           689 / 51      1,224 / 87
global placement time           3,639 s       about 1,100 s
=============================== ============= =============

The overflow by 65 x 41 um window is listed below (x from the west edge, y
from the south edge).

::

    y\x    0   65  130  195  260  325  390  455  520  585
    205    0    4    5    0   52    9    0    0    0    0
    164    0    0  142  129  148  111    0   40    1    0
    123    0    0   68   90   50  460    2    0    0    0

In 10 um bins the horizontal overflow stands in narrow columns through the
spine's southern strip (y 130 to 200 um): at x 140 to 150, 180 to 190 and
210 to 220 (below queue 2's SRAM pair and its pin channel, x 190 to 211),
at x 290 (queue 1's channel, x 277 to 298, and the east edge of the commit
loop's fence, x 188 to 300) and at x 340 to 360 (queue 3's low SRAM, over the
word pins of partition 3). The nets through the congested cells are mostly
the reorder store's (``u_reorder``), the combiner's and the partitions'
output words.

2 Outcome
=========

Run top-23 then placed the same RTL (with the kept commit nets of run eco-2
added) at the committed density of 0.55, on the routed views of run
cluster-21. Its estimate is 1,248 (1,207 horizontal), nearly that of run
top-22, with the heaviest windows moved to x 130 and 260 um. The density
therefore makes little difference, and the rise from run top-21's 740 comes
with the RTL after commit cc4e13d (the line store's fix, the combiner's
rewrite for Icarus and the kept commit nets) or with the spread between
placements, which these two runs cannot tell apart. The estimate of either
run stands in the spine's southern strip over the reorder queues, as before.
The density stays at 0.55.

=============================== ============= ============= =============
Figure after placement          top-21 (0.55) top-22 (0.40) top-23 (0.55)
=============================== ============= ============= =============
RTL                             cc4e13d       5f7b6ec       6f96529
congestion estimate (overflow)  740           1,311         1,248
setup, flow mode (ps)           -101.5        -13.2         -88.4
hold at FF (ps)                 -10.2         +0.6          -30.7
=============================== ============= ============= =============

Not run: the tree, the routes and sign-off on either placement; the
functional-mode setup (scan_en at 0) of run top-22 was not read.

3 Tree and global route of run top-23
=====================================

Run top-23 went on through the committed tree stage (6 threads, 1,862 s)
and the global route (1,129 s), to give the new RTL's figures before any
change of the tree. The project's clock check on the tree reads as in runs
top-19 and top-20, as listed below (SS, placement estimate of the clock
wires).

=============================== =============================
Figure                          top-23, 7_cts
=============================== =============================
flip-flop latency at SS         639.4 to 1,049.5 ps, mean 721.9
skew at SS / TT / FF            410.1 / 372.8 / 355.0 ps
clock pins over 60 ps at TT     413 (worst 270.2 ps)
port registers out of window    625 of 690 inputs, 515 of 515
                                outputs at SS
setup / hold after the tree     -141.9 ps / -289.2 ps at FF (flow)
=============================== =============================

The global route after the tree overflows by 1,951, all but 60 of it
horizontal, spread over the three horizontal layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             4278509       1172805           27.41%             3 /  0 / 555
    M4             4349058       1222569           28.11%             5 /  0 / 569
    M6             3754869        857433           22.84%             4 /  0 / 767
    M7             4388010        135229            3.08%             0 /  2 / 14

The overflow stands in the spine's southern strip and the SRAM row, over
queues 0 to 3 (x 130 to 325 um), as listed below by 65 x 41 um window.

::

    y\x    0   65  130  195  260  325  390  455  520  585
    246    0    0    0    0   25    0    0    0    0    0
    205    0   19    4    0  211    8    0    0    0    0
    164    0   41  155   69  384  133    0   27    0    0
    123    0    9  409  157  200   76    5    1    0    0

Nine in ten of the nets through the overflowing cells belong to the reorder
store, the rest mostly to the commit loop. The spine is short of horizontal
tracks where the queues' metadata stands, on every horizontal layer at
once, so neither density nor a layer's adjustment removes it; the metadata's
place or size has to change. Not run: the detailed route and sign-off.
