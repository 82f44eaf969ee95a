.. ===========================================================================
.. cluster_density.rst : placement density and crossbar congestion
.. ===========================================================================

=========================================
Partition run 4: density and congestion
=========================================

A global route after detailed placement (M2 to M5, the platform's 0.25
capacity adjustment) found the partition congested. Almost all overflow
lies between x = 60 and 100 um, under and over the back-to-back banks B1
and B2, and 87% of it is horizontal. In the band below the banks the
crossbar's read data arrive from both pin channels and its output words
fan out to the whole south edge. Over the banks only M5 is free, and it
runs north to south.

Run 4 lowered the global placement density from 0.62 to 0.45, so that the
crossbar spreads further into the band and the channels. The following
table compares it with run 3.

======================== ============= =============
Figure                   Run 3         Run 4
======================== ============= =============
Placement density        0.62          0.45
Worst setup slack        -108.8 ps     -82.1 ps
Total negative slack     -20.7 ns      -22.0 ns
Cells                    29,999        32,156
Global route overflow    23,640        18,359
Congested gcells         5,774         not counted
======================== ============= =============

The lower density stays in the flow. An overflow of 18,359 does not route,
so the partition as planned (LANES of 4 at 47% in 162 x 125 um) needs either
fewer lanes or a larger outline. Run 4 did not go on to detailed routing.
