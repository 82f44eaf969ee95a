.. ===========================================================================
.. top_clock_gates.rst : the top's clock gates, three tree variants
.. ===========================================================================

===============================================================
Clock gates at the top: three tree variants on one placement
===============================================================

After the tree the top's worst setup paths end on clock-gate enables
(runs 7, 8 and 10). Three variants of the tree stage were run on run
top-10's detailed placement (``6_dpl.odb``), each on one thread, with the
committed ``cts.tcl`` (the third with a trial copy, below) and settings
given on the command line, and without timing repair (REPAIR_TIMING = 0,
as in the flow). The figures are the stage's own, on placement parasitics at SS
and FF with 5% OCV and 27 ps uncertainty. The placement carries the M5
grid at 5.4 um, which the tree does not read.

1. What the worst path shows
============================

In run 10 the worst path runs from the line store's count register to the
enable of a pending-line gate in combiner buffer 1 (full clock expanded,
SS)::

    clkbuf_leaf_269_clk_regs/Y (BUFx16f_ASAP7_75t_L)     887.7
    u_line_store/count[0]$_SDFF_PN0_/CLK                  888.3
    ...
    u_combine/g_buffer[1].u_buffer/_17126_/Y (NOR2x1)     1786.1   slew 195.3
    .../g_pend[14].u_pend_gate/u_icg/ENA                 1801.3
    clkbuf_leaf_73_clk/Y (BUFx16f_ASAP7_75t_L)            1499.6   (909 + 590.6)
    .../g_pend[14].u_pend_gate/u_icg/CLK                 1500.5
                                                          -387.0   slack

The tree builder puts the gates on the tree it builds for sinks with a
subtree of their own (``Clock net "clk" for macros has 1251 sinks``) and
the free-running registers on a second one (``clk_regs``, 6,000 sinks),
and gives the second five delay buffers at its root to balance the two.
Each gate's output net then gets a small tree of its own (root buffer,
one or two levels and leaf buffers, ``Path depth 2 - 2`` for 30 sinks), so
the gate's clock pin is reached about 300 ps before the register that
launches its enable (590.6 ps against 888.3 ps). The enable net to the
gate copies adds its own delay: the last NOR2x1 drives 12.5 fF with a
195 ps edge.

2. Variants
===========

============================================ =========== =========== =========== ===========
Figure (after the tree, no repair)           Run 10      No balance  Gates of 12 Gates of 12,
                                                         of levels               ICGx3, no
                                                                                 gate trees
============================================ =========== =========== =========== ===========
Worst setup slack, SS                        -373.3 ps   -373.3 ps   -440.4 ps   -317.7 ps
Total negative setup slack, SS               -517.0 ns   -517.0 ns   -438.8 ns   -371.5 ns
Worst hold slack, SS                         -161.5 ps   -161.5 ps   -129.7 ps   -195.0 ps
Worst hold slack, FF                         -128.2 ps   -128.2 ps   -98.9 ps    -153.4 ps
Gate copies                                  564         564         2,117       2,117
Cells                                        142,009     142,009     148,960     138,077
Setup skew reported, SS                      422.2 ps    not read    435.1 ps    440.7 ps
============================================ =========== =========== =========== ===========

- Without ``-balance_levels`` the tree is the same to the picosecond: the
  option does nothing here and can go.
- Gates copied for every 12 registers (CLOCK_GATE_SINKS = 12) halve each
  gate's tree, but the 2,117 copies load the enable nets, and the worst
  path, now from the ``axi_awready`` port to the copies of the AXI output
  register's gate, loses 67 ps more. Total slack improves by 15%.
- Gates of 12 registers, each resized to ICGx3 (a resizing step added to
  a trial copy of ``cts.tcl``, not yet in the committed flow) and the tree
  built only from the clock
  port (``-clk_nets clk``), so that every gate drives its registers
  without a tree of its own: worst setup 55.6 ps better and total slack
  28% better than run 10, with 3,932 fewer cells; hold gets worse by
  25 to 34 ps, because the gated registers now stand one gate delay behind
  the free-running ones. One slew violation is left.

In the last variant the worst path is::

    axi_awready (in)                                      1205.3   (input delay 450.0 on 676.7)
    u_axi_wr/_4408_/Y (INVx4_ASAP7_75t_R)                  1436.2
    wire44502, load_slew44501, load_slew44499 (BUFx16f)   1640.4
    u_axi_wr/u_out_gate/u_icg_copy23/ENA (ICGx3)           1664.8
    u_axi_wr/u_out_gate/u_icg_copy23/CLK                   1453.3   (909 + 544.3)
                                                          -317.7   slack

The gate is still reached 132 ps before the mean register arrival
(676.7 ps), and the enable's fan-out to the gate's copies takes three
repeaters (204 ps). Of the 909 ps cycle, the port's 450 ps of external
delay and the 27 ps of uncertainty leave 432 ps for the logic, the fan-out
and the gate's 79 ps of setup, before the 132 ps by which the gate is
clocked early.

3. Hold repair on the last variant's tree
=========================================

The flow leaves repair after the tree out at the top. A trial script ran
it on the last variant's tree (its ``7_cts_tree.odb``), on two threads:
repair_design, then ``repair_timing -hold`` with the flow's margin of
10 ps and its limit of 20% new buffers::

    [INFO RSZ-0046] Found 29941 endpoints with hold violations.
         0 | ... | -201.375 | -681257.438 | u_reorder/g_queue[1].u_queue/land_data[224]$_DFF_P_/SI
     final | ... | -182.669 | -364483.281 | u_reorder/g_queue[1].u_queue/land_data[292]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 31616 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

In 34 minutes it reached its buffer limit with the worst hold slack at FF
moved by 18.7 ps and the total halved, and the setup repair after it did
not run. The worst endpoints it names are scan inputs of the reorder
queues' registers; how the 29,941 endpoints split between scan and
functional inputs was not counted. The chains join neighbouring
flip-flops by short wires, and in this tree neighbours can sit on
different branches (free-running against gated, or on different gate
copies), as the partition's scan hold misses showed (runs/cluster_clock_tree.rst).
The likely cure is to order the chains by clock branch after the tree, or
to bring the branches closer, before hold repair; neither was tried.

4. Gates on stand-ins: one tree for gates and registers
=======================================================

The tree builder puts every clock gate on its own tree because of the
gate's subtree, whether or not that subtree is built. A fourth variant,
again in the trial copy of ``cts.tcl``, hands each gate's clock pin to a
stand-in flip-flop (DFFHQNx1) at the gate's place before the tree, so that
the builder sees only registers (``Clock net "clk"``, 9,312 sinks, one
tree), and connects the gate to its stand-in's tree net afterwards. The
rest is as in the third variant: gates of 12 registers on ICGx3, no gate
trees.

======================================== ============ ============
Figure (after the tree, no repair)       Gates of 12, Stand-ins
                                         no gate trees
======================================== ============ ============
Worst setup slack, SS                    -317.7 ps    -328.7 ps
Total negative setup slack, SS           -371.5 ns    -93.4 ns
Worst hold slack, SS                     -195.0 ps    -146.5 ps
Worst hold slack, FF                     -153.4 ps    -106.4 ps
Cells                                    138,077      138,209
Stage time, one thread                   about 40 min about 12 min
======================================== ============ ============

Total negative slack falls to a fifth of run 10's, and the worst path is
the same port-to-gate path as in the third variant. On sign-off's
clock-arrival measure the gated registers trail the free-running ones by
64 ps at the median (SS), where they were within 7 ps on the third
variant's two trees.

The stand-in's clock pin loads the tree with 0.45 fF, the gate's with
2.06 fF, so a leaf that drives gates is loaded about four times as much
once they take their stand-ins' places. The worst hold miss shows it: a
leaf driving 13 gate pins (33.0 fF) takes 145.8 ps at FF, and the gated
register behind it is clocked 241.5 ps after its free-running neighbour
in the chain (``full`` to ``full_strb[4]``, -187.8 ps hold at FF, +925 ps
setup on the same path). Hold repair on this tree (the trial script, 2
threads) had added 10,827 buffers and taken the total hold slack from
-505 to -349 ns after 40 minutes, with the worst endpoint unchanged at
-201.2 ps, and was stopped.

A fifth variant gives each gate four stand-ins, whose clock pins load the
tree about as much as the gate's (1.79 fF). The tree builder put the four
on different leaves for every gate (all 8,409 extra stand-ins went to
another leaf than the gate's first), so the gate takes the first one's
net and the leaves' loads match only on average:

======================================== ============ ============
Figure (after the tree, no repair)       One stand-in Four
                                                      stand-ins
======================================== ============ ============
Worst setup slack, SS                    -328.7 ps    -317.5 ps
Total negative setup slack, SS           -93.4 ns     -91.8 ns
Worst hold slack, SS                     -146.5 ps    -186.9 ps
Worst hold slack, FF                     -106.4 ps    -114.8 ps
Cells                                    138,209      139,516
======================================== ============ ============

Matching the load leaves setup where it was and makes hold worse, so the
hold misses come mostly from the gate's own delay, which puts each gated
register behind the free-running registers of its leaf, rather than from
the overloaded leaves.

5. Outcome
==========

None of the variants closes the top. Stand-ins for the gates, so that one
tree serves gates and registers, cut the total setup slack after the tree
from -517 ns to about -92 ns and build the tree in a third of the time;
they are the base for the next top run. Two faults remain:

- The gated registers trail the free-running ones by the gate's delay
  (64 ps at the median at SS), which the scan chains cross many times, so
  hold repair does not finish. A gate could take the net one level above
  its stand-in's leaf, earlier by about a buffer's delay, or the chains be
  ordered by clock branch after the tree. Neither was tried.
- The enable of a gate fed from a port (``axi_awready``) or through the
  line store's count needs fewer levels than the cycle leaves it: a
  register ahead of the gate's enable, or an enabled flip-flop in place of
  a gate for those register groups, are RTL or synthesis changes that have
  not been made.

The committed flow was not changed by these runs, so the top built in the
same session (run top-11) keeps run 10's tree settings; the trial copy's
settings (CLOCK_GATE_MASTER, CLOCK_GATE_PROXY) are described here and are
not in the repository.
