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
