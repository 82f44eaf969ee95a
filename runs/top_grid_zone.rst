.. ===========================================================================
.. top_grid_zone.rst : denser M5 straps over the east zone only
.. ===========================================================================

======================================================
Top power grid: denser M5 straps over the east zone
======================================================

Run top-7's sign-off read 2.63% of static drop on VDD and 3.83% on VSS
against 2%, worst at x 482 um in the east zone. Halving the M5 pitch over
the whole die (run top-10) cut the flow's estimate to about 1.6% but
overflowed the global route (runs/top_rebuild.rst). This trial halves it
over the east zone only, on run top-10's detailed placement, and compares
it with the committed 10.8 um grid on the same placement. It was run with
a trial copy of ``pdn.tcl`` (not in the committed flow) that adds a second
M5 stripe set with ``add_pdn_stripe -number_of_straps``::

    PDN_ZONE_STRAPS = {M5 0.12 0.072 10.8 421.2 21}

that is 21 strap pairs from x 421.2 um, each 5.4 um from the straps of the
whole die, so that the east zone has straps every 5.4 um.

1. Static drop
==============

The drop is the flow's own analysis (analyze_power_grid at SS with the
tool's default sources and activity), which is not sign-off's and rests on
the typical-only SRAM views: the figures are estimates. The table gives
the worst drop in each 40 um column of the core, over the rows of the spine
(y 120 to 280 um), in per cent of 0.63 V.

========== ======= ======= ======= ======= ======= ======= ======= =======
Column x   0-280   320     360     400     440     480     520     560
========== ======= ======= ======= ======= ======= ======= ======= =======
VDD, 10.8  2.79    1.72    1.39    1.42    1.99    2.79    2.42    1.91
VDD, zone  2.79    1.72    1.39    0.86    1.11    1.03    1.23    1.02
VSS, 10.8  2.84    1.35    1.30    1.39    1.90    2.93    2.20    1.88
VSS, zone  2.84    1.34    1.30    0.84    1.02    0.97    1.08    0.99
========== ======= ======= ======= ======= ======= ======= ======= =======

The east zone falls from 2.93% to at most 1.23%. With the 10.8 um grid,
760 of the 153,814 VDD pins and 883 of the VSS pins read over 2%, the
worst at x 482 um beside the line store's SRAMs, where sign-off also found
its worst point. With the zone grid one pin on each net is left over 2%:
``place42061`` at x 195.6 um, y 245.4 um, with 2.79% on VDD and 2.84% on
VSS with both grids. It was not looked into further. West of the zone the
grid is unchanged, and the rest of the spine stays at or below 1.94%.

2. Global route
===============

The same placement was routed globally with each grid (the flow's
FASTROUTE settings, no pin access, no clock tree):

============ ============ ============
Layer        M5 at 10.8   Zone at 5.4
============ ============ ============
M2           351          340
M3           3            5
M4           307          290
M5           5            8
M6           335          359
M7           2            5
Total        1,003        1,007
============ ============ ============

The zone's straps take 1.4% of M3's capacity, 0.7% of M4's and 1.8% of
M5's, where the global route has room, and the overflow is unchanged.

3. Outcome
==========

The zone grid is the next grid for the top. It addresses sign-off's worst
point, but sign-off read VSS about 1.3 times the flow's estimate on run
top-7, so the spine's 1.94% may still be over 2% at sign-off. It has not
been through a top run or sign-off, and the committed grid stays at
10.8 um until the top built in the same session (run top-11) has had its
sign-off run.
