.. ===========================================================================
.. cluster_flavours.rst : SLVT share of the partition
.. ===========================================================================

======================================
Partition runs 2 and 3: cell flavours
======================================

With LVT, RVT and SLVT all open to the mapper, ABC chose SLVT for 32% of the
partition's cells, above the specification's 28%. Run 3 kept SLVT out of
mapping (DONT_USE_CELLS) but loaded its libraries for the timing repair,
which may swap a cell to SLVT where a path needs it.

The following table compares the two runs at detailed placement, both at a
placement density of 0.62.

======================== ============= =============
Figure                   Run 2         Run 3
======================== ============= =============
Worst setup slack        -141.9 ps     -108.8 ps
Total negative slack     -25.1 ns      -20.7 ns
SLVT share of cells      32.0%         4.9%
Cell area                4,381 um2     4,390 um2
Global route overflow    24,047        23,640
======================== ============= =============

Run 3 was better on every figure, so SLVT stays out of mapping. In both runs
the worst paths start at the credit counter in so_out and end at the hot
vector of an entry walker in so_decl_seq, through about 28 cells::

    Startpoint: u_out/credit_q[1]$_SDFF_PN0_
    Endpoint: u_decl_seq/g_buffer[2].u_walker/hot_q[24]$_SDFFE_PN0P_
       ...  -141.9   slack (VIOLATED)

repair_timing had already made every cell on that path SLVT, so the path
needs fewer logic levels in the RTL. The figures rest on the typical-only
bank view and are estimates.
