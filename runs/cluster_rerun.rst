.. ===========================================================================
.. cluster_rerun.rst : partition rebuilt with the shared stage changes
.. ===========================================================================

=====================================================
Partition run 16: short leaf nets and new chain heads
=====================================================

Run 16 rebuilds the partition from global placement with the stage scripts
that the top's second pass changed: chains start at a port buffer's output
where there is one, repeaters that repair put on the clock net before the
tree are taken off, macro taps get repeaters, and the port nets are held
through repair at the global route. Its own settings changed once. In run
13 the tree builder left 11 sinks 30 to 58 um from their leaf driver, two
of them the skid registers whose clock pins had 245 ps of slew at TT, so
the partition now clusters its sinks in groups of 12 within 25 um (24
within 40 before), with BUFx16f on the upper levels, as the top does.

The run used the clock-tree script of commit "Tap the partitions from the
top's register tree and split its clock gates". The script's later
correction round for macro taps was not in it, so a rebuild of the
committed flow can tap the banks on other nets.

The following table compares the runs at SS and FF with 5% OCV and 27 ps
uncertainty. The routed figures are `signoff`'s, from its full run of each
layout.

================================== ============ ============
Figure                             Run 13       Run 16
================================== ============ ============
Setup after the tree               -1.4 ps      -2.6 ps
Hold at FF after the tree          -8.7 ps      +1.9 ps
Hold buffers after the tree        2,100        1,665
Hold buffers at the global route   486          529
Setup, routed                      -60.1 ps     -48.0 ps
Setup endpoints missing, routed    232          81
Hold at FF, routed                 -8.4 ps      -13.6 ps
Router violations                  0            0
Clock-pin slew at TT               244.7 ps     within 60 ps
Slew violations at SS              20           38
Cells, routed                      35,469       35,299
================================== ============ ============

The full `signoff` run of run 16 (build/signoff/so_cluster, recorded in
runs/signoff.csv) passed 25 checks, clocks among them, and DRC, LVS, IR
drop, equivalence, the RTL match, gate-level simulation and crossings.
It left slack and electrical open::

    fail setup/func/SS: -0.047962 ns (at least 0), u_decl_table/g_set[0].draw_q[10]$_DFF_P_/QN to u_intake/land_q[56]$_DFFE_PP_/D; 81 of 12488 endpoints miss
    fail hold/func/FF: -0.01357 ns (at least 0), u_intake/prim_seq_q[9]$_DFFE_PP_/QN to u_intake/g_desc[9].entry_q[33]$_DFF_P_/SI; 138 of 12488 endpoints miss
    fail slew/func/SS: 38 pins over; worst u_xbar/_10560_/A 0.4665 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

The clocks check failed only on its pending row, which nothing failed
under any more, and the row was removed.

The partition's RTL leaves its scan inputs open, so the flow's port
buffering gives them no buffer at all. In run 13 repair buffers happened to
stand on three of them, and in run 16 on scan_in[0] to [2], which left
scan_in[3] joined straight to its chain. The stitch now puts a BUFx2 beside
such a pin and starts the chain at its output. That change was checked on
a global placement of run 16's netlist (four port buffers, scan shift
simulation and CI gates pass), not through a full run.

===================================================
Partition run 17: the committed flow from synthesis
===================================================

Run 17 rebuilds the partition from synthesis with the committed flow on a
new machine, on 8 threads, with nothing taken from earlier runs. It is the
first full run with the stitch's own port buffer on open scan inputs and
with the correction round for the bank taps. Run 16 started at global
placement and ran on another thread count, so the two differ in detail.

The following table compares the routed figures, both from `signoff`'s
full run of each layout, at SS and FF with 5% OCV and 27 ps uncertainty.

================================== ============ ============
Figure                             Run 16       Run 17
================================== ============ ============
Setup after the tree               -2.6 ps      -2.6 ps
Hold at FF after the tree          +1.9 ps      +1.9 ps
Hold buffers after the tree        1,665        1,797
Hold buffers at the global route   529          881
Setup, routed                      -48.0 ps     -60.4 ps
Setup endpoints missing, routed    81           310
Hold at FF, routed                 -13.6 ps     -16.1 ps
Hold endpoints missing at FF       138          243
Router violations                  0            0
Slew violations at SS              38           55
Scan inputs without port buffer    1            0
Cells, routed                      35,299       35,728
================================== ============ ============

The full `signoff` run (build/signoff/so_cluster) passed 27 checks and left
slack and electrical open, as in run 16::

    fail setup/func/SS: -0.060397 ns (at least 0), u_decl_seq/cur_nvert_q[1]$_DFFE_PP_/QN to u_decl_seq/g_buffer[0].slot_q[3]$_DFFE_PP_/D; 310 of 12488 endpoints miss, by 5.699 ns in all
    fail hold/func/FF: -0.016083 ns (at least 0), u_xbar/g_bank[1].held_q[22]$_DFF_P_/QN to u_intake/bank_write_data[48]$_DFF_P_/SI; 243 of 12488 endpoints miss, by 1.002 ns in all
    fail slew/func/SS: 55 pins over; worst u_xbar/_10144_/A 0.5755 ns (at most 0.32)

The port-buffer item now passes. The DRC ran on 51 of the die's 252
windows and found 15,143 markers, all in rules that stock blocks break too.
The setup and hold misses lie after the route, where the flow has no
repair round, and they are the next work on this level. The scan shift
simulation passes through all four chains of the routed layout (1,477 to
1,478 flip-flops) and the floorplan and scan check passes. The clock-target
check fails as in run 16 (figures in signoff/pending).

==============================================
Run 18: the same flow on a replaced machine
==============================================

The machine was replaced, and with it the build folder, so the partition
was built again from synthesis with the committed flow on 8 threads (run
cluster-18), in 2 h 1 min to its views (global route 46 min, detailed
route 45 min). The clock-tree script now carries the top's options
for gates on stand-in flip-flops, which are off for the partition. The
figures of every stage equal run 17's: setup -60.4 ps and -5,991.7 ps in
all at SS, hold -8.0 ps at SS and -16.1 ps at FF, 35,728 cells, 55 slew
violations and no router violation. Its full `signoff` run
(build/signoff/so_cluster, 4 jobs, about 25 minutes) again passed 27
checks and left slack and electrical open with the same items::

    SIGNOFF OPEN so_cluster (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's result therefore repeats exactly at a fixed thread count.
