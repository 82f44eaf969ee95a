.. ===========================================================================
.. cluster_closure.rst : partition closure rounds after the detailed route
.. ===========================================================================

==========================================================
Partition run cluster-19: repair round with port registers
==========================================================

Run cluster-19 takes the repair round (stage 9_eco) over run cluster-18's
routed partition, on 6 threads, with three changes to ``eco.tcl``: port
registers move to leaves that clock them inside their window, the detailed
route of the round runs again after DRT-1231, and the state before the
round is taken ahead of any change. Stages 7_cts to 9_drt are run
cluster-18's, made on 8 threads and kept with ``make -o``.

1. Diagnosis on run cluster-18
==============================

Repair on global-route parasitics is already on for the partition (only the
top sets ``GRT_REPAIR = 0``). The first global route read -277.3 ps over 753
endpoints, and repair ended at -78.5 ps over 396 before the second route.
The stage's figures then read 30.7 ps better for setup than the extraction
after the detailed route, and 3.5 ps worse for hold at FF.

=================== ============= ===================
Figure              8_grt         9_drt and sign-off
=================== ============= ===================
Setup WNS, SS       -29.7 ps      -60.4 ps
Setup TNS, SS       -2,315.4 ps   -5,991.7 ps
Hold WNS, FF        -19.6 ps      -16.1 ps
Slew violations     26            55
=================== ============= ===================

The worst path runs from the declaration sequencer's vertex count to its
slot registers. Its launching flip-flop is clocked 50.7 ps after the
capturing one, and three repeaters on its long wires take 63 to 64 ps
each::

    334.1  334.1   clock network delay (propagated)
     63.0  491.5 v u_decl_seq/wire7717/Y (BUFx16f_ASAP7_75t_R)
    283.4 1192.4   clock network delay (propagated)
                    -60.4   slack (VIOLATED)

All 417 port registers outside their window (209 input, 208 output, at SS
or FF) hang on the free-running tree, and 389 of them have a leaf of that
tree within 30 um whose flip-flops arrive inside the window with 5 ps to
spare.

The four banks have the same 146 writers (``u_intake/bank_write_data`` and
``u_decl_seq/read_address``). Their clock arrivals spread from 288.5 to
337.6 ps at SS and from 171.5 to 208.8 ps at FF, and the banks' clock pins
arrive at 287.7 to 325.3 ps at SS and 192.9 to 211.9 ps at FF, so no tap
can hold one bank within 20 ps of every writer. A lead made of tree delay
also shrinks with the corner: the flip-flops' mean arrival at FF is 0.60 of
that at SS. A lead of 50 ps at SS is then about 30 ps at FF, so the window
of 30 to 50 ps at every corner is met only by a lead of 50 ps at SS with no
spread among the writers. The bank taps were left as they are.

2. Round
========

The port registers are moved first, on the placement estimate of the clock
wires as the clock-target check reads them, in up to ten passes, at most
three new sinks on a leaf in each pass and never the last sink of a leaf.
The moves settled at about 160 registers outside the window counted with
1 ps to spare::

    port registers, pass 1: 471 outside the window, 126 moved
    port registers, pass 10: 161 outside the window, 41 moved
    port registers moved to another leaf: 440
    before the round: setup -98.4 ps at SS, hold -36.7 ps at FF, 55 slew violations

Setup repair reached +10.1 ps at SS on its estimate, with 326 cells resized
and 5 buffers added, and hold repair added 1,817 buffers at a margin of
10 ps. The global route of the 3,745 touched nets ended with an overflow of
32. The first detailed route stopped in its third iteration on the same pin
as run cluster-eco-3::

    [ERROR DRT-1231] Pin u_xbar/lane_data\[320\]$_DFF_P_/SE does not have access point
    detailed route stopped on u_xbar/lane_data\[320\]$_DFF_P_/SE, wires removed from: clknet_leaf_115_clk_regs u_xbar/_00763_ {u_xbar/lane_next\[320\]} net5405 u_xbar/_00549_
    detailed route of the round: 2 attempts

The second route, without the wires of that flip-flop's five nets, ended
with no violation in 21 minutes. Two earlier tries stopped before that. In
the first the clock pins were moved after the extracted parasitics had been
read, and repair_design stopped with EST-0104 (inconsistent parasitics
state). In the second the state before the round was taken after the moves,
so the moved leaves kept their old wires and guides, and the detailed route
stopped with DRT-0222 on eight leaf drivers whose every sink had moved.

3. Figures
==========

The following table compares run cluster-18's routed partition with the
round's result. Both are the flow's extraction at SS and FF, which equals
sign-off's on run cluster-18.

=============================== =============== ===============
Figure                          cluster-18      cluster-19
=============================== =============== ===============
Setup WNS, SS                   -60.4 ps        -489.6 ps
Setup TNS, SS                   -5,991.7 ps     -140,361.3 ps
Hold WNS, SS                    -8.0 ps         -77.6 ps
Hold WNS, FF                    -16.1 ps        -80.0 ps
Slew violations, SS             55              81
Router violations               0               0
Cells                           35,728          37,590
Input port registers out, SS    197 of 357      108
Output port registers out, SS   208 of 568      36
Bank lead, SS                   -36.8 to 49.8   unchanged
Clock pins over 60 ps, TT       4               41
Stage time, 6 threads           \-              3,373 s
Peak memory                     \-              8.3 GB
=============================== =============== ===============

The touched nets came back round the kept wires. On the worst path the net
from ``u_decl_seq/place4114``, which run cluster-eco-1 already saw
lengthened, and the new repeater ``rebuffer8061`` take 317 and 186 ps::

    4   44.6   23.9   31.0  582.5 v u_decl_seq/place4114/Y (BUFx6f_ASAP7_75t_L)
    1    4.3   52.8  316.8  899.2 v u_decl_seq/_06510_/Y (OA211x2_ASAP7_75t_SL)
    2    8.6   32.7  186.4 1515.4 v rebuffer8061/Y (BUFx12f_ASAP7_75t_SL)

The global route of the round subtracts the stage's layer reductions (M2
0.20, M4 0.10 over the platform's 0.25) and the kept wires as well, so the
touched nets see about half of their real room.

4. Outcome and what was not run
===============================

The retry cures DRT-1231, and the port moves take most output registers
and half of the input registers into their window, but the round's layout
is far worse in setup and hold than the layout before it. The round stays
off (``ECO_REPAIR = 0``), and stage 10_final keeps run cluster-18's layout.
Neither sign-off nor the final stage was run on run cluster-19's layout.
The settings in ``backend.mk`` differ from run cluster-18's only in the
round's own variables, but the stages from 7_cts hash that file, so the
next build of the partition redoes them.

===================================================================
Run cluster-20: the round without port moves and layer reductions
===================================================================

Run cluster-20 repeats the round over run cluster-18's layout with two
settings on the command line: ``ECO_PORT_WINDOW=0``, so that no clock pin
moves, and ``ECO_LAYER_ADJUSTMENTS`` of 0 on M2 to M5, so that the round's
global route counts only the kept wires against the touched nets. The
repairs match run cluster-eco-3's: repair_design mended 54 slew violations
with 42 buffers, setup repair reached +10.1 ps at SS (75 cells resized,
mostly in flavour), and hold repair added 1,417 buffers at its 10 ps
margin. The 2,941 touched nets routed globally with no overflow in the
router's summary (38 in the congestion report's cells). The detailed route
stopped once more on ``u_xbar/lane_data[320]`` with DRT-1231 and routed
clean on the second attempt. The stage took 2,909 s on 6 threads, with a
peak of 8.2 GB.

The following table gives the round's result on the flow's extraction.

=============================== =============== ===============
Figure                          cluster-18      cluster-20
=============================== =============== ===============
Setup WNS, SS                   -60.4 ps        -233.8 ps
Setup TNS, SS                   -5,991.7 ps     -66,255.1 ps
Hold WNS, SS                    -8.0 ps         +18.9 ps
Hold WNS, FF                    -16.1 ps        +0.8 ps
Slew violations, SS             55              10
Router violations               0               0
Cells                           35,728          37,190
=============================== =============== ===============

Hold is met at both corners, though without the 4 to 6 ps that flat timing
takes, and most slew violations are mended. Setup is lost on the same
nets as in run cluster-19, which the full capacity did not shorten::

     1    1.5   26.4  114.2  541.0 v u_decl_seq/_06315_/Y (OA211x2_ASAP7_75t_SL)
     1    4.3   46.3  241.9  813.4 v u_decl_seq/_06510_/Y (OA211x2_ASAP7_75t_SL)
                                     -233.8   slack (VIOLATED)

So the detours do not come from the layer reductions alone. The nets
around ``u_decl_seq/place4114`` and ``_06510_`` were not traced wire by wire,
and a round that keeps the touched nets of the worst paths on their first
route (for example by resizing only) was not tried. Sign-off and the final
stage were not run on this layout, and the round stays off.

====================================================================
Runs cluster-21 and cluster-22: the partition rebuilt from synthesis
====================================================================

Run cluster-21 rebuilt the partition from synthesis on 8 threads at commit
6346824, with the RTL changes since run cluster-18 (``LANES`` wrap, the
line store's fix at the top) and one flow change: setup repair on the
global route's parasitics aims 30 ps above met (``GRT_SETUP_MARGIN``), the
gap between run cluster-18's global route and its sign-off extraction. It
took 53 minutes to the views, and its full ``signoff`` run (4 jobs,
13 minutes) is SIGNOFF OPEN with only slack and electrical open::

    FAIL setup/func/SS   -0.038149 ns, u_decl_seq/cur_nvert_q[1] to
                         u_decl_seq/g_buffer[1].slot_q[3]; 22 of 12488 endpoints miss
    FAIL output_setup/func/SS  -0.000863 ns, u_out/out_data[245] to out_data[245]
    FAIL hold/func/FF    -0.00248 ns, u_intake/bank_write_data[125] to
                         g_bank[3].u_bank/u_macro/wd_in[125]; 4 of 12488 endpoints miss
    FAIL slew/func/SS    81 pins over; worst u_decl_seq/_08327_/B 0.4225 ns

Every setup miss after routing (103 in the flow's report) starts at the
declaration sequencer's ``cur_nvert_q``, through the compare of the vertex
count with the primitive's length into the issue loop and the slot
registers. The slew misses are the 39 loads of one repeater net
(``place3826`` from ``desc_pop``, BUFx5) and a few crossbar gates. The
stage figures were 43 slew misses at the global route and 81 after the
detailed route, so repair after the global route's setup and hold repair
leaves them.

Run cluster-22 (6 threads) added one RTL change for that report: each
buffer's last-vertex compare is kept in a register, loaded with the
primitive and on each vertex end, so the issue loop starts at a register
beside its buffer. The partition and top benches and the partition's
mutants pass. The ``cur_nvert_q`` paths are gone from the routed report,
but the run is worse, as listed in the table below.

=============================== =============== ===============
Figure (flow, SS / FF)          cluster-21      cluster-22
=============================== =============== ===============
Setup WNS after the tree        -6.1 ps         -2.2 ps
Setup WNS at the global route   -10.0 ps        -54.6 ps
Setup WNS after the route       -38.1 ps        -94.3 ps
Setup TNS after the route       -499.0 ps       -2,238.6 ps
Hold WNS at FF after the route  -2.5 ps         -11.6 ps
Slew violations after the route 81              57
Router violations               0               0
=============================== =============== ===============

Its worst path runs from ``u_intake/vertex_start_q`` into ``land_q``. Read
on the same path at both stages, its launching flip-flop is clocked 83 ps
after the capturing one already after the tree, because one of the tree's
fifth-level buffers drives a long net (86.7 ps against 35.4 ps on the
capturing side), and the skew grows to 98 ps at the global route. Its data
path doubles on two repeater nets (``place4191``, 17.9 to 32.6 fF, and
``place3627``) that the second global route takes a longer way::

    8   22.10   36.21   86.67  324.25 ^ clkbuf_5_26__f_clk_regs/Y (7_cts, launch)
    9   20.97   32.46   35.38 1151.94 ^ clkbuf_5_12__f_clk_regs/Y (7_cts, capture)
    4   32.55  158.78   62.94  718.62 v u_intake/place4191/Y (8_grt)

Setup repair at the global route had reached +11.5 ps on the first route,
and hold repair +1.1 ps at FF. A trial of the stage that keeps the first
route and reroutes only the changed nets (``global_route
-start_incremental``, with slew repaired again after setup and hold) read
the same repair and -74.2 ps afterwards, on a path through the same kind of
long clock branch (``u_intake/bank_busy[2]`` into ``slot_q``). So the loss
after repair is not the second route alone, and that trial was not
adopted.

The partition's tree therefore leaves up to 83 ps of skew between branches
after the tree, which the routed timing then exposes on whichever long path
crosses them. The RTL change is kept, since the path family it removes is
real. Run cluster-21 stays the partition's best layout. Not run: sign-off on
run cluster-22, and any tree change for the partition.

==================================================================
Run cluster-23: last-vertex register, chains by leaf, hold margin
==================================================================

Run cluster-23 rebuilt the partition from synthesis at commit 4b004b4 on 8
threads (45 minutes to the views), with the last-vertex register of run
cluster-22, the scan chains ordered by clock leaf after the tree and the
15 ps hold margin at the global route (runs/cluster_scan_order.rst). Its
full ``signoff`` run (6 jobs, 510 s) leaves slack and electrical open, and
record failed only because runs/signoff.csv still held an earlier run's
figures; a second run with ``--record`` writes this one's::

    FAIL setup/func/SS  -0.020504 ns, u_decl_seq/switch_q to
                        u_decl_seq/g_buffer[1].slot_q[1]; 13 of 12496 endpoints miss, by 0.06955 ns in all
    FAIL hold/func/FF   -0.001101 ns, u_intake/bank_write_data[79] to
                        g_bank[3].u_bank/u_macro/wd_in[79]; 2 of 12496 endpoints miss
    FAIL slew/func/SS   40 pins over; worst u_xbar/_10084_/A 0.4586 ns (at most 0.32)

The following table compares it with run cluster-21 (both ``signoff``).

=============================== =============== ===============
Figure                          cluster-21      cluster-23
=============================== =============== ===============
Setup WNS at SS                 -38.1 ps        -20.5 ps
Setup endpoints missing         22              13
Hold WNS at FF                  -2.5 ps         -1.1 ps
Hold endpoints missing          4               2
Output setup at SS              -0.9 ps         met
Slew misses at SS / TT / FF     81 / 59 / 45    40 / 6 / 5
Hold buffers, tree and route    2,658           1,009
Cells                           35,772          34,164
Router violations               0               0
=============================== =============== ===============

The setup misses are still the issue loop into the slot registers, now
from ``switch_q``, and the two hold misses are bank write data into the
bank's ``wd_in``, as before. Run cluster-23 is the partition's best layout.

==================================================================
Run cluster-24: exact repair rounds on run cluster-23's route
==================================================================

Run cluster-24 takes stage 9_eco over run cluster-23's routed partition on
4 threads, in the round's exact form (``ECO_EXACT``, flow/scripts/
eco_exact.tcl), and then stage 10_final and the views as the flow makes
them. Stages up to 9_drt are run cluster-23's, kept with ``make -o``. The
repair tools are not used. Each edit is chosen on the extracted parasitics
of the route before it, and only the nets whose pins changed or moved are
routed again.

1. Causes in run cluster-23
===========================

The worst setup path runs from ``u_decl_seq/switch_q`` into ``slot_q[1]``.
Its launching flip-flop is clocked 44.1 ps after the capturing one (19.4 ps
after pessimism removal), and five cells on it are still in the R or L
flavour, the launching flip-flop among them, such as ``_06633_`` (OA211x2,
R, 63.4 ps) and ``_06718_`` (AND3x1, L, 51.4 ps). Paths from
``u_intake/bank_busy[1]`` and ``[3]`` reach the slot registers over the 31
and 32 fF wires of ``place5279`` and ``place4866``, which take 109 and 144
ps into their loads. Three more slot registers miss on those paths. The
other nine of sign-off's 13 misses are port paths into the declaration
table (``cfg_data``, ``cfg_addr``), which the flow's session, timing both
corners from one reference pin, reads about 10 ps better than sign-off
(``cfg_data_q[2]``: +4.2 ps against -6.0 ps).

Both hold misses are bank 3's write data. ``place4744`` and ``place4792``
(BUFx2) drive ``wd_in[79]`` and ``wd_in[103]`` of banks 2 and 3 together.
Bank 3's clock pin arrives 34.7 ps after the launching register's at FF,
after pessimism removal, and the bank asks for 50 ps of hold.

The 40 slew misses lie on 18 nets. Fourteen are placement repeaters (BUFx2,
one BUFx3) at x = 22, 50 or 59 um that drive 30 to 41 fF over 70 to 110 um
to crossbar and intake gates, three are bank write data inverters (INVx3),
and one is a BUFx6f over 90 um. At FF the same pins read only 5 to 20%
lower than at SS, so the wire's resistance carries most of the slew.

2. Round
========

The round takes, in this order:

- every net with a pin within ``ECO_SLEW_MARGIN`` (5%) of the slew limit:
  its driver is swapped to a faster flavour if that brings the net under
  the same margin, or else upsized in its family far enough to reach
  ``ECO_SLEW_REROUTE_MARGIN`` (20%), or else buffered at the middle of its
  wire to the farthest loads;
- every setup endpoint under ``ECO_SETUP_MARGIN`` (10 ps): on its worst
  path, the cell whose change gains most, swaps before single-step
  upsizing, with no change that takes a path through the cell under
  ``ECO_HOLD_MARGIN`` (10 ps) for hold;
- every hold miss launched by a register: one HB1xp67 delay cell ahead of
  its pin (HB2xp67 if HB1xp67 fell short of 10 ps).

Unchanged cells are locked around the legalisation, and the round's global
route counts only the kept wires (``ECO_LAYER_ADJUSTMENTS`` of 0). The
round then runs again on its own extraction, up to ``ECO_ROUNDS`` (3)
times, until a round finds nothing to change. The log of the first round
reads::

    before the round: setup -20.5 ps at SS, hold -1.1 ps at FF, 40 slew violations
    slew: u_xbar/place4357 BUFx2_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 360.9 to 255.9 ps
    slew: eco_slew_buffer_20 added on u_xbar/net4504 at (66.7, 69.0) um for 1 of 1 loads, no size of BUFx2_ASAP7_75t_L served (458.6 ps)
    setup: u_decl_seq/g_buffer[1].slot_q[1]$_DFFE_PP_/D -20.5 to 7.3 ps: u_decl_seq/_06718_ AND3x1_ASAP7_75t_L to AND3x1_ASAP7_75t_SL, ...
    hold: g_bank[3].u_bank/u_macro/wd_in[79] -1.1 to 17.9 ps at FF (setup 571.1 ps at SS), HB1xp67_ASAP7_75t_R
    cells changed: 23, nets touched: 52, wires removed: 44
    detailed route stopped on u_intake/land_q\[38\]$_DFFE_PP_/SI, wires removed from: clknet_leaf_66_clk_regs ...

The following table lists the edits of each round. A swap keeps its cell's
footprint and wires. A size or a new cell is legalised and routed again.

=============================== =========== =========== ===========
Edit                            Round 1     Round 2     Round 3
=============================== =========== =========== ===========
Slew: flavour swaps             7           2           0
Slew: larger sizes              11          0           0
Slew: buffers added             6           1           0
Setup: flavour swaps            23          8           0
Setup: larger sizes             5 (4 cells) 3           0
Hold: delay cells               2           0           0
Nets routed again               57          12          0
Detailed route attempts         2           1           not run
=============================== =========== =========== ===========

The six buffers of the first round sit on the nets that no size served:
``u_xbar/net4504`` and ``net4511`` (about 110 um to one load), ``net5656``
(90 um to two bank-side loads), and the far branches of
``bank_write_data[100]``, ``[101]`` and ``[110]``, whose inverters drive a
load 55 to 66 um away beside a near one. The second round's buffer is on
``u_xbar/net4433``, whose BUFx4f came back from its new route at 340.5 ps
where the estimate on its old wire gave 253.2 ps. The five nets of the
retried cell are counted among the first round's 57.

The 20% for rerouted nets comes from two earlier runs of the stage. In the
first, with 10% for every net, 2 of 14 resized drivers' new routes came back
slower than their old wires, ``u_xbar/net4368`` by 67 ps (287.7 to
354.7 ps, with 36% more resistance), while the other 12 came back 5 to 55%
faster, and ``bank_write_data[81]``, which the
round did not touch, rose from 319.2 to 326.1 ps through the coupling of a
new wire beside it. That run ended with 5 slew misses. The second, the
present settings with one round, ended with one slew miss and setup at
-1.5 ps, on a path from ``bank_busy[1]`` whose stage after the upsized
``_10278_`` came back 5.7 ps slower on its new wire and the wire of
``place5279`` 3.4 ps slower. The later rounds exist for those two.

3. Figures
==========

The full ``signoff`` run of the result (4 jobs, 15 minutes, with
``--record``) is SIGNOFF PASS, with 27 checks passed and lock, frozen,
antenna, rebuilt, levels, faults and record not applicable. Its slack and
electrical items read::

    PASS setup/func/SS  0.000471 ns (at least 0), cfg_set to u_decl_table/cfg_set_q$_DFF_P_/D
    PASS hold/func/FF   0.001136 ns (at least 0), u_intake/bank_write_data[100]$_DFF_P_/QN to
                        g_bank[3].u_bank/u_macro/wd_in[100]
    PASS slew/func/SS   0 pins over; worst u_xbar/_07743_/A 0.3023 ns (at most 0.32)
    PASS slew/func/TT   0 pins over; worst u_xbar/_07670_/A 0.2875 ns (at most 0.32)
    PASS slew/func/FF   0 pins over; worst u_xbar/_09166_/A1 0.2867 ns (at most 0.32)

A run of slack and electrical alone came first, and failed only on the two
pending rows that no longer had a miss under them, which were then removed.

The following table compares run cluster-23 with run cluster-24. Slack and
slew are the full ``signoff`` runs' figures, the rest the flow's.

=============================== =============== ===============
Figure                          cluster-23      cluster-24
=============================== =============== ===============
Setup WNS at SS                 -20.5 ps        +0.5 ps
Setup endpoints missing         13              0
Hold WNS at FF                  -1.1 ps         +1.1 ps
Hold endpoints missing          2               0
Slew misses at SS / TT / FF     40 / 6 / 5      0 / 0 / 0
Worst slew at SS                458.6 ps        302.3 ps
Cells                           34,164          34,173
SLVT share                      2.6%            2.8%
Router violations               0               0
Stage 9_eco, 4 threads          \-              2,302 s, 7.8 GB
=============================== =============== ===============

The worst setup path after the round is a port path that the round did not
touch: ``cfg_set`` into ``cfg_set_q`` reads +0.5 ps at SS, where it read
+0.6 ps on run cluster-23, and the flow reads it at +10.8 ps. The issue
loop into ``slot_q[1]`` reads +4.9 ps in both. The worst hold path is now
bank 3's ``wd_in[100]`` at +1.1 ps at FF (``wd_in[101]`` and ``[110]`` +2.4
and +2.5 ps): the buffers on the far branches of those nets took the long
wire off their inverters, so the near branch into bank 3 switches sooner.
The two delay cells leave ``wd_in[79]`` and ``[103]`` of bank 3 at +39.0
and +33.6 ps at FF, where the round's estimate without their new wires
gave 17.9 and 18.8 ps.

The project's clock-target check on the result, with the flow's placement
estimate for the clock wires, fails on 18 targets: bank clock leads of
-38.8 to +44.2 ps on the writing flip-flops against 30 to 50 ps, 256 of 357
input port registers and 74 of 568 output port registers outside their
window at SS, flip-flop skew of 75.5 ps at SS, and the bank clock pins up
to 166.5 ps of slew at TT (4 pins over 60 ps). The round changed no clock
net apart from leaf 66's route, which the retry of the detailed route laid
again, and the clock pin load of the two flip-flops swapped to SL.

4. What failed or was not checked
=================================

The first round's detailed route stopped once on DRT-1231
(``u_intake/land_q[38]``), and the retry routed clean without the wires of
that cell's five nets, one of them a clock leaf. After the third round,
which found nothing to change, sta::worst_slack read -1,184.3 ps in the
stage's figures on a layout whose worst path is +4.9 ps, a value that the
trial swaps left behind, and the run's 9_eco.figures hold it (10_final's
are right). After the run, eco_exact.tcl was made to find every delay again
once its trials end (``sta::delays_invalid``, checked on the second round's
database), and a round without edits now passes its input's figures
through. Neither changes an edit. The margins of 0.5 ps for setup and 1.1
ps for hold are inside the 4 to 6 ps that flat timing across the hierarchy
takes from a block, so the top's flat timing may still show them. The
``lock`` check read no lock file next to the worktree (N/A), and record
only wrote the figures. Each round and each detailed route runs in a
session of its own while the stage's first session waits, so the stage held
up to three OpenROAD processes (7.8 GB at most in the router). Not run: the
top on this partition's views, flat timing, and the scan shift and reset
simulations on this layout.

Run cluster-24 is the partition's best layout, and the round stays on in
its exact form. Because ``backend.mk`` changed, the next build of the
partition redoes the stages from 7_cts, and the changed ``eco.tcl`` redoes
the top's stage 9_eco, which passes its route through.
