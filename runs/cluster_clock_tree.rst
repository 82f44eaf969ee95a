.. ===========================================================================
.. cluster_clock_tree.rst : partition clock tree, bank taps and hold
.. ===========================================================================

============================================
Partition run 12: clock tree and hold repair
============================================

The tree is built from the partition's clk pin on M4 and M5 with BUFx12,
BUFx8 and BUFx4 (LVT), sink clusters of 24 within 40 um, and the clock wire
model set to M5. The bank clock pins are taken off the clock net before the
tree and tapped from the register tree afterwards, on the tree net whose
arrival is closest to 40 ps ahead of the mean arrival of the registers that
drive the bank's inputs. The clock tree report gives the taps::

    g_bank\[0\].u_bank/u_macro   writers  146 at  352.6 ps, tapped on clknet_4_7__leaf_clk_regs    at  313.0 ps
    g_bank\[1\].u_bank/u_macro   writers  146 at  352.4 ps, tapped on clknet_4_7__leaf_clk_regs    at  313.0 ps
    g_bank\[2\].u_bank/u_macro   writers  146 at  352.5 ps, tapped on clknet_4_13__leaf_clk_regs   at  312.4 ps
    g_bank\[3\].u_bank/u_macro   writers  146 at  352.4 ps, tapped on clknet_4_13__leaf_clk_regs   at  312.4 ps

The first selection looked only at tree nets whose driver lay within 40 um
of the bank pin, and left B0 on a leaf at 353.9 ps, with no lead at all.
Measuring the distance to the nearest pin of each net, within 60 um, gave
every bank its lead. The worst bank input hold at the fast corner is then
+5.9 ps, and the worst bank setup at the slow corner +346 ps.

The tree builder puts the 110 clock gates on a tree of their own and
balances it against the register tree only coarsely. Before repair the
register clock pins arrived as follows at the slow corner.

=================== ======== ========= ========= =========
Register group      Count    Earliest  Median    Latest
=================== ======== ========= ========= =========
Free-running        3,379    346 ps    356 ps    370 ps
Behind clock gates  2,536    299 ps    345 ps    382 ps
=================== ======== ========= ========= =========

Of the 1,901 endpoints within 10 ps of a hold miss at the fast corner before
repair, 1,866 were scan inputs
(788 below zero, the worst -45.6 ps), because the chains join neighbouring
flip-flops by short wires across branches of the tree. The functional paths
had 24 failing endpoints, all in the declaration table. -balance_levels
left the arrivals unchanged.

The following table compares the two hold margins tried.

======================== ============= =============
Figure                   Margin 10 ps  Margin 5 ps
======================== ============= =============
Hold buffers             3,471         2,733
Worst setup slack        -3.5 ps       -3.9 ps
Total negative slack     -9.5 ps       -52.3 ps
Hold, slow corner        +14.5 ps      +2.6 ps
Hold, fast corner        -8.6 ps       -12.2 ps
Cells                    35,881        35,142
Cell area                5,095.0 um2   5,041.4 um2
Utilisation              48.8%         48.6%
======================== ============= =============

The tree's root nets had a double-spaced rule by default. The first global
route then spent three more passes taking the rule off one congested clock
net at a time (GRT-0273) and was stopped after 14 minutes, so the tree is
now built with -apply_ndr none.

Not checked here: the spread of the port registers around the mean arrival
(sign-off judges it), and the chains were not reordered by clock branch,
which would remove most of the scan hold buffers.
