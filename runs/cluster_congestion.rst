.. ===========================================================================
.. cluster_congestion.rst : attribute nets over the middle banks
.. ===========================================================================

===================================================
Partition runs 10 and 11: congestion over B1 and B2
===================================================

Run 9 left a global-route overflow of 6,368 after placement. The congestion
report put almost all of it over banks B1 and B2, on the attribute port
nets, in cells with no capacity at all::

    violation type: Horizontal congestion
        srcs: net:att_data[73]
        comment: capacity:0 usage:1 overflow:1
        bbox = (80.9400, 102.6000) - (81.5100, 103.1700) on Layer -

Of the overflow, 6,679 cell-counts named att_data, 448 att_seq and 170
att_draw. The pins stood on the north edge over B1 and B2, but buffer_ports
and the placer had put each pin's buffer and the intake's landing registers
at the tops of the pin channels beside the banks, 10 to 35 um away, so that
every pin net had to run east or west over a bank, where M1 to M4 are
blocked and M5 is vertical.

Run 10 took the outline to 170.1 x 130.95 um, which brings the grown cell
area back to 47% of the core, and fixed each attribute buffer in the band
straight below its pin, so that the intake followed it into the band. The
overflow fell only to 4,233, still on the attribute nets. A global route of
those 164 nets alone, with every other net removed, overflowed by 3,072 and
took no M5 guide over any bank. With the banks removed the same nets routed
clean, and the router's M5 resources grew by the banks' area::

    M5         Vertical       566820        419631          25.97%   (banks in)
    M5                        565896         18784           3.32%   (banks out)

The global router counts M5 over a macro as blocked, although the bank's
obstructions stop at M4. The attribute nets therefore cannot drop over the
banks as planned. Run 11 stands B1 and B2 12 um apart, removes the short
rows between them and places the attribute pins over that gap only, where
the nets run down on M3 and M5 to their buffers. The channels shrink from
51 to 45 um, the plan's figure. The M5 strap offset moved from 1.5 to
2.7 um, so that no strap pair lands on the east edge of the core (110
PDN-0195 warnings before).

The following table compares the placed partition of runs 9 to 11, with 20
rip-up rounds in the congestion estimate.

======================== ============= ============= =============
Figure                   Run 9         Run 10        Run 11
======================== ============= ============= =============
Die                      162.0 x 125.3 170.1 x 131.0 170.1 x 131.0
B1 to B2                 abutted       abutted       12 um gap
Worst setup slack        +0.6 ps       +0.3 ps       -0.7 ps
Total negative slack     0             0             -0.7 ps
Hold, fast corner        -10.0 ps      -7.0 ps       -6.2 ps
Cell area                4,611.6 um2   4,627.6 um2   4,652.1 um2
Utilisation              51.2%         46.7%         46.8%
Global route overflow    6,368         4,233         303
======================== ============= ============= =============

The 303 left in run 11 lie in the band under B1, with capacities of 14 to
18 a cell, on the bank write and read buses between the west channel and
the intake and crossbar. A global route of run 11's placement with the
adjustment of M2 and M4 taken from 0.25 to 0.20 left 76, of which 60 came
from two address nets of B2 and B3 whose repair buffers had been placed in
the west channel. The routing stages therefore set 0.20 on M2 and M4 in
their own global route. A run of 100 rip-up rounds on run 10's placement
took 20 minutes and ended at 4,769, so more rounds were not pursued.

Not checked here: whether the 12 um gap suits the top's floorplan, which
must now bring the attribute wires to x 79.5 to 90.5 um of the north edge.
