.. ===========================================================================
.. cluster_channel_rows.rst : cells kept near the band in the channels
.. ===========================================================================

==============================================
Partition runs 12 and 13: detours between the channels
==============================================

Run 12 took run 11's placement through the clock tree at -3.9 ps, but the
first global route put it far off. The repair on global-route parasitics
started from::

    [INFO RSZ-0094] Found 945 endpoints with setup violations.
           0* | ... | -557.662 |   -86880.6 |  -168536.6 |    945 | u_decl_seq/g_buffer\[3\].taken_q\[1\]$_SDFFE_PP0P_/D

The worst paths ran from the intake into the declaration sequencer through
nets such as one of 37 loads and 71 fF, with 789 ps on a single stage. The
channels open only to the band, and the placer had spread the sequencer
(12,600 cells) and the intake (5,100 cells) over both channels up to the
tops of the banks. A net between the channels must run down one channel,
under B1 and B2, and up the other, up to 250 um, while the placer's and the
tree builder's estimates cross the banks straight. Repair at that slack did
not converge in 10 minutes and the run was stopped.

Run 13 keeps the rows of each channel to the lowest 42 um (of 84), so that
a detour is bounded by about 90 um, and leaves the upper channels to the
wires that reach the bank pins. The band and the lower channels hold
11,200 um2 of rows for about 5,000 um2 of cells.

The following table compares the two runs at the same settings.

============================ ============= =============
Figure                       Run 12        Run 13
============================ ============= =============
Channel rows                 84 um         42 um
Placement overflow estimate  303           80
Worst setup slack, dpl       -0.7 ps       +1.7 ps
Worst setup slack, cts       -3.9 ps       -1.4 ps
Hold buffers at the tree     2,733         2,100
Mean register clock arrival  352 ps        304 ps
Worst setup slack, grt       -557.7 ps     -161.3 ps
Failing endpoints, grt       945           664
============================ ============= =============

The slack at global route is taken before the repair on its parasitics.
