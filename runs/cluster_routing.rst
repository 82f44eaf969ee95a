.. ===========================================================================
.. cluster_routing.rst : partition routed to GDS, first sign-off
.. ===========================================================================

==================================================
Partition run 13: global and detailed route to GDS
==================================================

Run 13 is the first to reach GDS. The global route leaves the placement
repairs to a second full route instead of the incremental router, which
had spent over 12 minutes on the 758 buffers of repair_design without
finishing. The first route ends with 19 overflowing cell edges, which the
stage accepts up to 50 and leaves to the detailed router::

    M4              495735        159045           32.08%             1 /  0 /  3
    M5              420168         81001           19.28%             0 /  2 / 16

Repair on global-route parasitics started at -161.3 ps over 664 endpoints,
reached +0.01 ps for setup, and then added 486 hold buffers. The second
route left no overflow. The detailed router reached no marker in its tenth
iteration (18,760 after the first, 33 from the fourth to the ninth).

The following table gives the figures after each stage, at the slow corner
for setup and at both corners for hold. Stages from 9_drt use extracted
parasitics, and the cell area excludes fill.

========== ========== =========== ========== ========== ======== ========= ======
Stage      Setup WNS  Setup TNS   Hold, SS   Hold, FF   Cells    Area um2  Util.
========== ========== =========== ========== ========== ======== ========= ======
6_dpl      +1.7 ps    0           -9.5 ps    -9.2 ps    31,334   4,609.0   46.6%
7_cts      -1.4 ps    -2.2 ps     +10.3 ps   -8.7 ps    34,427   4,948.0   48.1%
8_grt      -40.5 ps   -2,140 ps   -0.6 ps    -13.7 ps   35,469   5,116.5   48.9%
9_drt      -60.1 ps   -4,679 ps   +0.8 ps    -8.4 ps    35,469   5,116.5   48.9%
========== ========== =========== ========== ========== ======== ========= ======

The stage times on six threads were as follows: floorplan 23 s, power grid
48 s, scan swap 18 s, global placement 244 s, detailed placement 292 s,
clock tree 243 s, global route 1,082 s, detailed route 1,856 s, final
database 95 s and GDS 49 s.

The first full sign-off on this layout reported, among others::

    fail setup/func/SS: -0.060095 ns (at least 0), u_intake/bank_busy[0]$_SDFF_PN0_/QN to u_decl_seq/g_buffer[0].slot_q[0]$_DFFE_PP_/D; 232 of 12488 endpoints miss, by 4.581 ns in all
    fail output_setup/func/SS: -0.01592 ns (at least 0), u_out/out_data[133]$_DFFE_PP_/QN to out_data[133]; 28 of 569 endpoints miss, by 0.1983 ns in all
    fail hold/func/FF: -0.008384 ns (at least 0), u_decl_table/g_set[1].g_entry[31].entry_q[1]$_DFF_P_/QN to u_decl_table/g_set[1].draw_q[12]$_DFF_P_/SI; 42 of 12488 endpoints miss, by 0.1042 ns in all
    fail slew/func/SS: 20 pins over; worst u_xbar/_10333_/A 0.3764 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
    fail slew/func/TT: 244.74 ps (at most 60), u_intake/skid_q[158]$_DFFE_PP_/CLK; 8 of 5915 pins over
    fail port_skew/func/SS/clk: 0.07994 ns (at most 0.04545), u_intake/skid_q[158]$_DFFE_PP_/CLK at 0.4068, mean 0.3268; 2 of 928 port registers over

Setup is lost between the repaired global route and the routed layout on
the same detours between the channels and the band that run 12 showed, and
no repair runs after the detailed route. The port buffer of scan_in[2] was
taken out by the buffer removal of repair_timing at global route. The scan
input hold misses come from the tree's early gated branches. Eight clock
pins of the intake's skid register sit on one leaf net with a slew of
245 ps, which also puts two of its port registers 80 ps after the mean.
Grid, IR drop, LVS, DRC, placement, power (35.2 mW) and the benches on the
final netlist passed. The structure and equivalence checks failed only for
want of the lock-up latches under [[allow]] and the scan ports under
[[inserted]], which the configuration now lists. Not run: a
repair after the detailed route (an ECO round), and a timing-only sign-off
before the full one.
