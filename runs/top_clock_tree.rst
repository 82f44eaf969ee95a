.. ===========================================================================
.. top_clock_tree.rst : first clock tree of the top
.. ===========================================================================

=====================================
Top run 7: first clock tree
=====================================

Run 7's placed database (setup -48.2 ps with an ideal clock) got the top's
first clock tree, with the partitions' views taken from their database after
their own tree (insertion delay 394 ps at SS). The tree builder balanced the
partitions' clock pins against the top's registers with a chain of 18 delay
buffers, so the top's registers are clocked late::

    1175.2 source latency u_reorder/g_queue[1].u_queue/g_desc[33].entry[11]$_DFF_P_/CLK ^
    -557.6 target latency u_cluster1/clk ^

A register's clock path runs through four repeaters from the west pin
(240 ps), the delay chain (410 ps) and eleven levels of the register tree
(470 ps). Setup after the tree read -484 ps and hold -262 ps at SS and
-192 ps at FF. The worst setup paths end at the reorder queues' clock-gate
enables, whose gates are clocked about 250 ps before the registers that
launch the enables, and the worst hold paths are the queues' staging
registers into their SRAMs. Setup repair was stopped after 11 minutes
without finishing its first endpoint, so timing repair after the tree is
left out at the top (REPAIR_TIMING = 0) for this pass.

The first tree also showed a fault in the flow. The SRAM clock pins are
taken off before the tree and tapped onto a tree net near each SRAM whose
arrival is about 40 ps ahead of the SRAM's writers. That search took any
clock net, and at the top it tapped SRAMs onto nets behind clock gates
(a metadata gate of another queue, a pending-line gate of the combiner),
which would clock an SRAM only while that gate is open. The search now
takes only nets reached from the clock port through buffers and inverters.
The partition's banks had been tapped on free-running register-tree nets,
so its result is unchanged.

The following table gives the figures after detailed placement and after
the tree, at SS with 5% OCV and 27 ps uncertainty.

============================ ============== ==============
Figure                       After dpl      After tree
============================ ============== ==============
Worst setup slack            -48.2 ps       -484.4 ps
Total negative setup slack   -6.05 ns       -1,270 ns
Worst hold slack, SS         +9.9 ps        -262.2 ps
Worst hold slack, FF         -3.9 ps        -192.3 ps
Register clock latency       ideal          about 1,175 ps
Delay buffers for balancing  0              283
Cells                        135,220        141,601
============================ ============== ==============

The next tree must be built with its structure designed rather than found:
a trunk along the spine from the west pin, the partitions' pins taken early
from that trunk so that no delay chain is needed, the clock gates balanced
to their registers, and clock-gate enables that leave registers close to
their gates. Repair after the tree then has misses it can mend.

Global route
============

With timing repair left out, the global route of run 7 went on to the
detailed router. Repair of slew and capacitance on the route's parasitics
was stopped after 20 minutes at its first iteration (147,707 pins), so the
route's 1,395 slew violations stand. Antenna repair was left to after the
detailed route, because the global route was lost after it in one attempt
(EST-0005 at the next parasitics estimate). The route's congestion report::

    M2             4197720       1178637           28.08%             4 /  0 / 412
    M4             4284588       1267107           29.57%             4 /  0 / 523
    M6             3773892        900953           23.87%             4 /  0 / 905
    Total         26903767       5127330           19.06%            15 /  9 / 2061

About a third of the overflow lies in the 2.2 um strips between the
partitions and the north and south die edges, which hold no rows. The
cluster ports' buffers stand away from their pins, so each pin net runs
twice along the strip. The rest lies in the spine over the reorder queues.
The figures after the global route are setup -581.1 ps, hold -205.1 ps at
SS and -157.7 ps at FF, with an overflow sum of 1,809 by the report's cells.
