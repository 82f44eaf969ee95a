.. ===========================================================================
.. port_faults.rst : three port faults, their tests, mends and runs
.. ===========================================================================

=====================================
Three port faults: tests, mends, runs
=====================================

Three faults were found at the top's ports, each against a rule that the
documents state: ``axi_idle`` rose while the last flush or counter write was
still inside the block, a reused draw number was packed with an older
draw's declarations, and the AXI valids stayed high for three cycles of the
port's reset. Each has a test in the top bench that failed on the RTL of
commit 59ffb45 and passes on the mended RTL. The partition's ports changed
with the second mend, so the partition was laid out again (runs cluster-25
to cluster-27), and it misses setup by 28.1 ps on 22 endpoints of its
declaration sequencer. The top was laid out with the mends in runs top-34
and top-35 (section 5), and the ECO revision on run top-35 in run eco-3.
Section 5.5 gives the rebuild of both levels on a replaced machine.

1 Tests before the mends
========================

The bench checks two port rules in every case (``port_checks``, from the
cases' parameters), and ten new cases run in turn as its twelfth run. On
the RTL of 59ffb45, with the checks on in the new cases only, the eleven
older runs passed and the new run failed with 423 errors, among them::

    ERROR cycle 26 [idle_flush]: axi_idle high after edge 26, behind the flush or
      counter write taken at edge 26, with 0 of 1 data lines and 0 of 0 counter
      lines answered
    ERROR cycle 241 [idle_reset]: rst_n asserted on axi_idle high with 0 of 14
      data lines and 0 of 0 counter lines of the phase answered
    ERROR cycle 610 [reset_valid]: axi_awvalid 1 axi_wvalid 1 after edge 610,
      with rst_n sampled low from edge 610
    ERROR cycle 1533 [draw_reuse]: line ecc4001100 dword 0 is 80000000 (cluster 0
      primitive 0 vertex 0 attribute 0 component 0), expected 80000004 (cluster 0
      primitive 0 vertex 0 attribute 1 component 0)

``idle_reset`` follows the integration notes' reset steps and lost all 28
lines of its two phases. Of the random reuse cases, seeds 1, 5 and 6 failed
(25 of 39 seeds in a survey). With both checks on in every case, 9 of the
11 older runs failed too, behind each flush or counter write and in the
``reset`` run.

2 Mends
=======

The mends are described in the specification (sections 2.2, 4.4, 5.2 and
5.4) and the interface (sections 1.2, 1.5, 4 and 5). In short:

- the decoder flags the last word of a flush or counter write, and the AXI
  master keeps ``axi_idle`` low from the next cycle until the combiner has
  made the packet's lines full or put its counter line in the store, after
  which the existing terms hold it low until the responses;
- the reorder store sends each partition, per set, the window of sequence
  numbers of the set's draw that it has not started (``cfg_win_``), and a
  primitive's first beat is taken only inside it;
- ``axi_awvalid`` and ``axi_wvalid`` also take ``rst_n`` and both
  synchroniser stages, so they fall just after the first edge that samples
  the reset.

3 Bench results after the mends
===============================

With both port checks on in every case:

===================================== ====================== ===============
Run                                   Result                 Time
===================================== ====================== ===============
``make bench-ports`` (three runs)     6 of 6 items           22 s
``make bench-tropea_so``              15 of 15, coverage 3/3 45 s + 47 s
``make bench-tropea_so_eco``          15 of 15, coverage 3/3 46 s + 54 s
``make bench-so_cluster``             11 of 11, coverage 3/3 38 s + 38 s
``make mutants-tropea_so``            29 of 30, 17 of 20     about 15 min
``make mutants-so_cluster``           30 of 30, 20 of 20     57 s
``.ci/run``, clean clone, empty HOME  passed                 31 min 19 s
===================================== ====================== ===============

The first top mutant run after the mends left a fifth survivor,
``u_cluster2.win_wrap[1]`` stuck at 0: no case had a window across 65535
in the odd set. The case ``sequence_wrap`` (draws of both parities across
65535 on all four clusters) catches it with a watchdog stop, and the run
since has the four survivors listed in runs/bench_mutants.rst. The
partition bench drives the window ports from its own model of the top and
has a directed window case, which fails with the window tied to all.
``make equiv-axi-wr`` now proves the master on the tree of the commit that
proved it (pass in 123 s, damaged copy fails), since its reset and idle
terms change on purpose.

4 Partition runs
================

The partition was built from its synthesis on 8 threads. Run cluster-25
stopped at the tree: ``cts.tcl`` read ``CTS_DELAY_STEP``, a setting of the
top's designed trunk, before it tested for the trunk::

    Error: cts.tcl, 1249 can't read "::env(CTS_DELAY_STEP)": no such variable

No partition had been built since that loop was added, so every partition
run from a clean checkout would have stopped there. The loop now reads the
setting only on a trunk.

Run cluster-26 had the 68 ``cfg_win_`` pins with the other ``cfg_`` pins at
the west end of the south edge. Their wires run along the band to the
intake under bank B2, and the global route overflowed there::

    M2              475942        176536           37.09%             1 /  0 / 82
    M4              497396        144915           29.13%             2 /  0 / 31
    Error: global_route.tcl, 66 global route overflow 112 exceeds 50

Run cluster-27 places them from 9 to 1 um west of the clock pin, under the
intake, and the low half of ``out_data`` from x 26 um to 10 um west of the
middle. The global route then ended with no overflow, with demand down
from 176,536 to 169,234 on M2 and from 257,632 to 232,562 on M3. Its first
repair round stopped on an output port among the setup endpoints
(``out_data[237]``, STA-0511), because the exact round looked every
endpoint up as a pin; the round now looks ports up as ports, and the stage
was run again from the routed database. The flow's figures by stage are
given in the following table (SS setup, FF hold, placement parasitics up
to 7_cts, global route at 8_grt, extraction after).

========= ========= ========== ======== ====== ======== =====================
Stage     Setup     Total      Hold FF  Slew   Cells    Time
========= ========= ========== ======== ====== ======== =====================
5_gpl     -64.8 ps  -11.43 ns  -2.8 ps  2      31,853   205 s
6_dpl     +0.8 ps   0          -2.5 ps  1      31,862   138 s
7_cts     -14.2 ps  -19.0 ps   +2.9 ps  0      33,411   163 s
8_grt     -40.1 ps  -722.1 ps  -0.7 ps  14     34,852   2,097 s
9_drt     -58.5 ps  -1.01 ns   -0.8 ps  63     34,852   971 s
10_final  -28.1 ps  -326.6 ps  -0.6 ps  0      34,857   2,597 s (9_eco), 60 s
========= ========= ========== ======== ====== ======== =====================

The three exact rounds took setup from -58.5 to -41.0, -33.9 and -28.1 ps
and cleared the 63 slew misses, each round routed without a violation. The
worst paths stay in the declaration sequencer, from one buffer's walker to
another buffer's slot registers or to ``reserved_q``. On the worst of them
about 280 ps of the path is wire buffers (``wire6323`` BUFx16f 79.1 ps,
``place3673`` BUFx12f 99.3 ps), because the sequencer's cells lie from x 28
to 146 um and from y 19 to 80 um (10th to 90th percentile), up into the
pin channels. The new window logic is not on a failing path: the window
registers meet setup by about +20 ps after the rounds' threshold swaps.
Run cluster-24, with the same sequencer and the earlier pins, had closed at
+4.9 ps.

The full ``signoff`` run of run cluster-27 (4 jobs, about 14 minutes,
written to runs/signoff.csv with ``--record``) passes 26 checks, among them
equivalence, LVS, DRC, IR drop, clocks, electrical, bench, coverage and
mutants, and fails slack alone::

    FAIL  slack        35 of 36 items passed, 179 s
            fail setup/func/SS: -0.028081 ns (at least 0),
            u_decl_seq/g_buffer[2].slot_q[2]$_DFFE_PP_/QN to
            u_decl_seq/reserved_q$_SDFF_PN0_/D; 22 of 12634 endpoints miss,
            by 0.3296 ns in all

The worst path, to ``reserved_q``, is launched at 332.5 ps and captured at
255.3 ps, 77.2 ps of skew against it between two branches of the tree
(``clkbuf_5_14__f_clk_regs`` with 11 loads at 72.0 ps against
``clkbuf_5_25__f_clk_regs`` with 6 at 34.7 ps). The next four, from a
walker's entry to the slot registers, miss by 25.8 to 27.4 ps with 12 to
14 ps of skew, so they are long by logic and wire. Hold is met by 3.2 ps at FF (+1.1 ps on run cluster-24), the clock skew is
71.2 ps and the port registers lie within 37.0 ps of the mean arrival. The
run ended SIGNOFF FAIL, because the miss was added to signoff/pending only
after it. Run again on the same layout with the row in place (4 jobs,
about 17 minutes), it ends::

    SIGNOFF OPEN so_cluster (not signed off): 28 passed; open: slack;
      not applicable: frozen, antenna, rebuilt, levels, faults

4.1 Useful skew in the repair round
-----------------------------------

Trial run cluster-28 repeated the repair stage alone on run cluster-27's
routed database, with useful skew added to the exact round after its
swaps (``ECO_SKEW_REACH`` 25 um and ``ECO_SKEW_MARGIN`` 5 ps, set in the
environment). A register still under the setup margin moved to a later
leaf of its own tree, or the register that launched its worst path to an
earlier one, where the paths that the move shortens kept 5 ps of setup and
the register's own hold paths kept the 10 ps hold margin at FF and SS.
Each move was timed on the round's extraction and undone when the worst
setup or hold slack got worse. Port registers stayed on their leaves,
among them every register behind ``rst_n``, because sign-off holds its
1,000 port registers within 45.5 ps of the mean arrival. ``reserved_q``
is one of them.

The rounds are compared below with run cluster-27's (SS setup and total,
FF hold, each round's own extraction).

===== ================== ================== ===== =============== =======
Round cluster-27         cluster-28 trial   Moves Leaves refused  Hold FF
===== ================== ================== ===== =============== =======
1     -41.3 / -552.8 ps  -43.3 / -581.4 ps  4     31              -0.7 ps
2     -33.8 / -429.7 ps  -43.5 / -581.4 ps  2     22              -0.7 ps
3     -28.1 / -326.6 ps  -36.1 / -447.6 ps  2     74              -0.7 ps
===== ================== ================== ===== =============== =======

Hold at SS stayed at +15.6 ps, and the stage took 4,575 s on 6 threads
against 2,597 s. Of the 127 refused leaves, 113 broke the hold bound. The
chains are stitched by clock leaf, so a register's scan neighbours share
its leaf, and a move to another branch loses the removed pessimism (about
a tenth of the clock delay that the two no longer share) on top of the
shift. On run cluster-27's final layout, the walker entry
``g_buffer[2].u_walker/entry[0]`` moved 10.3 ps earlier took its hold path
to ``remain_q[15]/SI`` from 16.0 to 4.9 ps at FF. The same loss cancels
gains on the setup side: ``slot_q[3]`` of buffer 2, moved 9.0 ps later,
gained nothing.

The moves also made the trial worse than run cluster-27. A moved pin is
timed in the round at its new driver's output, without its wire or load,
and the two leaves are routed again, so small shifts went wrong. Buffer
3's walker entries 1 and 0, moved 2.3 and 1.8 ps earlier in rounds 1 and
2, lost instead of gaining on their paths into buffer 2's ``slot_q[2]``
at the next extraction (-41.3 to -43.3 ps against run cluster-27 after
round 1, and -39.5 to -43.4 ps). The exact round changes cells only on an
endpoint's worst path and keeps a change only when the endpoint gains, so
with two paths that close no cell was changed for ``slot_q[2]`` in rounds
2 and 3. Run cluster-27 had swapped ``_08773_`` (AO221x1, round 2, for
buffer 1's ``slot_q[1]``) and ``_08772_`` (OA31x2, round 3, for
``slot_q[2]``) to SLVT. Both lie on the path from
``g_buffer[3].part_q[1]``, which is now the worst::

    cluster-27  _08772_/Y (OA31x2_ASAP7_75t_SL)   30.9   slack -14.2 ps
    trial       _08772_/Y (OA31x2_ASAP7_75t_R)    47.1   slack -36.1 ps

The larger move of round 3 (entry 1 by 8.7 ps) did gain, from -43.5 to
-32.8 ps on its path, but no round was left to swap on the next one.

Applied once to run cluster-27's final layout, in a session and before
any route, the same pass moved 6 registers and left the worst slack at
-28.1 ps: that path ends at ``reserved_q``, a port register, and starts at
buffer 2's ``slot_q[2]``, which misses setup on its paths in and out.

No clock schedule closes this layout. ``g_buffer[2].slot_q[1]`` feeds its
own D input through 877 ps of logic and wire, including ``wire6323``
(BUFx16f, 79.1 ps) and ``clone6911`` (BUFx12f, 100.4 ps), and reads
-18.6 ps on both layouts. Worked out over every setup and hold path within
80 ps of failing on run cluster-27's extraction, with port registers fixed,
every other register free to move by 30 ps and hold kept at 10 ps, the
best worst slack by skew alone is the same -18.6 ps. The script change
was therefore not kept in the flow (commit 9f16d30 holds it for this
trial), and the partition was not laid out or signed off with it.

4.2 Sequencer fence
-------------------

On run cluster-27 the placer split the declaration sequencer in two. The
walkers and the buffers' registers stayed in the west pin channel and the
band beside the declaration table. The primitive queue
(``np_*``), the word plan (``plan_*``, ``reserved_q``) and ``cur_slots_q``
went to the east pin channel, by the intake that sends the descriptors.
The sequencer's own logic shares 1,037 nets with the declaration table
(the draw sets' entries, masks and strides) and 1,612 with its walkers.
Every turn of the issue loop therefore runs down one channel, along the
band under B1 and B2 and up the other. The worst path from a walker on
the final database (-27.4 ps) shows it, with its cells at the following
places (x, y in um)::

    g_buffer[2].u_walker/entry[0]   west channel      23.6  72.6
    _09259_  (OA211x2)              west channel      57.0  62.6
    wire6335 (BUFx12f)              band              75.9  21.3
    _10118_  (AOI21x1)              east channel     115.1  63.2
    wire6323 (BUFx16f)              band             104.3  23.2
    place3673 (BUFx12f)             west channel      49.1  70.5
    g_buffer[2].slot_q[2]           west channel      44.3  75.6

The placement's wire model takes these nets straight across B1 and B2,
where no layer runs east to west, so the loop reads +0.8 ps at 6_dpl and
-58.5 ps once routed.

Run cluster-29 fences every ``u_decl_seq`` cell in an exclusive region
made in the partition's floorplan (``flow/so_cluster/floorplan.tcl``). The
fence spans the west channel's rows between the halos of B0 and B1 and
leaves the upper 14 um of them to the banks' registers. Its height gives
60% of the synthesized cell area::

    fence sequencer 41.1 x 60.9 um at 19.3 13.5, 12697 cells of 1499.2 um2

After the scan swap the members fill 61.0% of it (1,524 um2), and 92%
with the placer's padding. The run was built from the floorplan on 4
threads. Its figures are compared with run cluster-27's below (SS setup
and total, FF hold, placement parasitics, congestion from the estimate
after detailed placement).

================================ ====================== ======================
Figure                           cluster-27             cluster-29
================================ ====================== ======================
5_gpl setup                      -64.8 ps / -11.43 ns   -75.2 ps / -13.87 ns
6_dpl setup                      +0.8 ps / 0            -21.0 ps / -1.03 ns
6_dpl hold FF                    -2.5 ps                -1.9 ps
6_dpl congestion overflow        0                      2,018
Sequencer x, 10th to 90th pct    27.6 to 145.9 um       24.5 to 58.0 um
Sequencer y, 10th to 90th pct    18.6 to 79.7 um        17.0 to 69.9 um
Worst sequencer path, 6_dpl      +3.0 ps, 7 buffers,    -21.0 ps, 8 buffers,
                                 231.7 ps               239.0 ps
7_cts setup                      -14.2 ps / -19.0 ps    not reached
7_cts hold FF                    +2.9 ps                not reached
================================ ====================== ======================

The sequencer is compact, but the stage is worse for three reasons.
Repair buffers join no fence, so the 645 that the gpl and 6_dpl repairs
placed on the sequencer's nets were legalised onto its edge (median 0.6
um outside, up to 26 um). The repair at 6_dpl started from -260.9 ps
against -64.4 ps on run cluster-27, reached +0.03 ps, and lost it again
in the second legalisation. Four buffers of the worst path stand on the
fence edge (``place3528`` and ``place3527`` at y 13.2 below it,
``rebuffer5449`` and ``place3473`` at y 75.3 above it). Second, the loop
now starts from ``credit_ok``, the register of ``u_out`` beside the
``out_credit`` pin at the east end of the south edge (167.7, 31.3), about
130 um from the fence. Of the 20 worst paths at 6_dpl, 17 start there.
Third, the congestion estimate overflows by 2,018, of which 2,015 lie
between x 40 and 80 um, at the fence's edges and over the west edge of
B1.

The tree stage stopped in its hold repair, after the setup repair had
reached +0.1 ps (-14.3 ps on run cluster-27, on the intake's
``in_window_q``)::

    0 | 0 | 0 | 0 | +0.0% | -51.883 | -4365.038 | win_end[11]$_DFF_P_/D
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'att_data[117]'.
    Error: cts.tcl, 1329 RSZ-3009

Hold started from -51.9 ps on 286 endpoints, against -37.3 ps on 199 on
run cluster-27. The fence moved the intake from the east end of the band
into its middle (x 42.6 to 121.7 um against 53.6 to 160.4 um), under the
fixed attribute port buffers, and the repair then picked the port net of
``att_data[117]``, whose only load is its fixed buffer.

A trial on the same floorplan removed the fence right after global
placement, so that the repairs and the legalisation placed the buffers
freely. It reached +1.0 ps and no total at 6_dpl, with the sequencer
within x 24.8 to 57.6 um and y 17.3 to 69.1 um and a congestion overflow
of 6. Its worst sequencer path met by 4.5 ps with 3 buffers (162.1 ps).
After the tree, setup repair ended at -2.2 ps on the intake's
``in_window_q``, and the hold repair stopped with the same RSZ-3009 on
``att_data[117]``. Dropping the fence needs a step in the shared
``global_place.tcl``, so the trial was run outside the flow.

The fence was not kept in the flow (commit 1ad87a1 holds it for this
run). Run cluster-29 was not taken beyond
the tree, so nothing was routed or signed off, and the trial was not
taken beyond the tree either. Both fail in the tree's hold repair, which
must be mended before either placement can be routed.

5 Top layout
============

Run top-34 takes the top from its synthesis with the mended RTL and run
cluster-27's views, on 8 threads. After detailed placement (585.9 s, with
global placement 1,634.6 s before it), timed with an ideal clock at SS,
only the new reset term misses setup::

    rst_n (in)                       372.6
    input2433/Y  (BUFx12f)           396.0
    wire46448/Y  (BUFx16f)   103.0   499.1
    place45070/Y (BUFx12f)   103.7   602.8
    wire46421/Y  (BUFx16f)    97.3   700.1
    place45069/Y (BUFx12f)   101.6   801.7
    u_reset_sync/_4_/Y (AND3x4)      880.1
    u_axi_wr/_3890_/Y  (AND3x1)      908.3   u_axi_wr/axi_wvalid D
    required 859.0, slack -49.3 ps (axi_awvalid -48.6 ps)

The reset port stands on the west edge and the AXI master at the east, so
the 364 ps input delay (0.4 of the period) leaves about 495 ps for some
600 um of wire, which the placement's wire model buffers every 130 um or
so at 100 ps a stage. The reset synchroniser is placed beside the master
(x 579 um), so its first stage sees the same wire. The command port's path
to the decoder's flag and the windows to the partitions meet setup at this
stage.

After the tree (2,669 s) the same paths read -111.2 ps on the placement's
wire model. The AXI master's leaves clock it about 78 ps before the
register that the port budgets take as the mean arrival (484.2 against
562.6 ps at SS), which the reset term loses on top of its wire. The global
route (7,655 s for the stage, 28 min of it the first route, which needed
12 rip-up rounds to reach no overflow) then times the reset term as met:
the resistance-aware route gives the long nets the upper layers. Repair on
its parasitics left one endpoint below zero, the command port's path to
the new barrier flag, captured 60 ps before the mean arrival::

    cmd_data[62] (in)                 952.1
    u_cmd_dec/_2301_/Y  (AOI21x1)    1132.5
    u_axi_wr/place35244/Y (BUFx12f)  1230.2
    u_axi_wr/barrier_taken_q D       1300.5
    required 1296.3, slack -4.2 ps

The stage's figures are listed in the following table (SS setup, FF hold,
placement parasitics up to 7_cts, global route at 8_grt).

========= ========= ========== ======== ====== ======== =========
Stage     Setup     Total      Hold FF  Slew   Cells    Time
========= ========= ========== ======== ====== ======== =========
6_dpl     -49.3 ps  -97.9 ps   -16.1 ps 32     137,888  586 s
7_cts     -111.2 ps -376.6 ps  +7.5 ps  0      155,572  2,669 s
8_grt     -4.2 ps   -4.2 ps    +11.8 ps 7      159,024  7,655 s
========= ========= ========== ======== ====== ======== =========

The global route ended with no overflow (M7 5.4% of its tracks, M6 18.0%,
3,038 mm of wire). Hold repair there placed 2,152 buffers, against 2,390
in run top-31 before the mends.

The detailed route (6,165 s, 22.4 GB) ended with no violation. On its
extraction the flow reads -51.6 ps of setup (0.86 ns in all, from reorder
queue 0's ``head_busy``), 140 slew misses, and hold misses of up to
-80.1 ps at SS and -71.6 ps at FF, all on partition 3's attribute, draw
and sequence inputs. A session with the fast corner alone, as sign-off
times it, gives the same -71.2 ps::

    cl3_data[51] (in)                         141.1
    input1767/Y (BUFx2)                       159.7
    u_cluster3/att_data[51]                   160.8
    u_cluster3/clk at 101.4 ps, hold 123.1 ps 232.4
    slack -71.2 ps (reference pin at 140.3 ps)

The exact repair round leaves hold misses on paths from ports alone,
because its two-corner session was taken to time port delays exactly at
the slow corner only, so its rounds will not repair these. The reset term
from ``rst_n`` to the AXI valids, routed, meets setup by 137.1 ps.

The repair stage (9_eco) stopped in its first exact round after 5,010 s.
The round made 32 setup, 3 hold and 127 slew edits (53 cells changed,
112 nets without their wires), and each of its four detailed routes, the
first and three retries, stopped with DRT-1231 on a scan pin of a
flip-flop that the round had not edited, each time on another one::

    [ERROR DRT-1231] Pin u_combine/g_buffer\[1\].u_buffer/line\[4\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_reorder/g_queue\[2\].u_queue/g_meta\[14\].entry\[18\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_reorder/g_queue\[2\].u_queue/g_meta\[25\].entry\[2\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_commit/snap_needed\[26\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 59 round 1 of the repair stopped

A retry frees only the named cell's nets and costs a full detailed route
of the top (about 12 minutes), so one stop a retry does not converge
here. The final stage was therefore not reached, and the figures of the
detailed route stand for this top.

A scratch session then took the round's last routing database
(``9_eco_guides.odb``), removed the wires of every net with a pin on a
cell within 15 um of any of the four stopped cells (9,620 nets), and ran
the global and detailed routes again on 8 threads. The detailed route
ended with no violation and no stop in 32 min 45 s (29,151 violations
after its first pass, 0 after its eighth, 22.5 GB). Its timing was not
read, and the flow's retry was not changed.

The ECO stage's search for clock leaves was run by itself on this top
after the tree (7_cts, a scratch session). It found 562 leaves of the
free-running tree, all named ``clock_leaf_<i>``, which clock 6,357 of the
36,222 register clock pins outside the partitions; the others are behind
clock gates.

The ECO's patch was then made against the routed top (a netlist written
from 9_drt, with ``ECO_BASE`` and ``ECO_BUILD`` set on make's command line
to a scratch folder): 17 cells added, one of them the register
``u_commit/mode_independent_q``, 10 pins rewired and 12 cells removed.
The stage, run up to its route in a scratch session on the routed
database, stopped at the removals::

    Error: eco_functional.tcl, 158 u_commit/_11709_ still drives u_commit/place28429/A

On the synthesised base no removed gate drove another, but on a routed top
the next-state gates drive repair buffers that the patch removes too. The
stage now removes the patch's cells together, after every rewire, and
stops only when a removed cell drives a kept one. Run again, it placed the
new cells with no existing cell moved, and joined the register to the
tree and the chain::

    clock: free-running leaves from clk: 562
    clock: u_commit/mode_independent_q$_SDFFE_PN0P_ on clock_leaf_219, 19.8 um from its driver
    scan: u_commit/mode_independent_q$_SDFFE_PN0P_ between u_commit/remain_q\[0\]\[6\]$_DFFE_PP_ and u_commit/fit_q\[0\]\[0\]$_DFFE_PP_

Its D input meets setup by 587.2 ps on the placement's estimate. The
stage's route, final stage and the ECO revision's sign-off were not run.

5.1 Lost clock parasitics
-------------------------

The routed figures above rest on an extraction that the timer read only in
part. Reading run top-34's ``9_drt.spef`` gives 1,001 warnings of one kind
and 496 of another::

    [WARNING STA-1652] build/tropea_so/9_drt.spef line 348137, pin clock_cluster_5_north_0_4:181 not found.
    [WARNING STA-1650] build/tropea_so/9_drt.spef line 389752, net u_reorder/g_queue\[3\].u_queue/u_sram_hi/u_reorder/g_queue\[3\].u_queue/u_sram_hi/u_ram_clock_tap46514 not found.
    Found 31 unannotated drivers.
    Found 2100 partially unannotated drivers.

The designed trunk gave each clock buffer's net the buffer's own name, so
the timer took every SPEF node ``name:index`` of such a net for a pin of
the buffer and dropped it. The macro taps, made with ``insert_buffer``,
stood in the macro's module under the macro's full path again, a net the
timer could not find. The trunk's wires were therefore lost, and with them
most of the clock latency: a trunk stage at FF reads 8 to 10 ps on the
extraction against 58 to 68 ps on the placement's wire model, and the
capture of partition 3's inputs moves by some 190 ps. On the placement
estimate of the same routed database the two worst paths meet:

============================================== ============ ===============
Path                                           Extraction   Placement model
============================================== ============ ===============
``cl3_data[51]`` into partition 3, hold at FF  -71.6 ps     +99.7 ps
``head_busy`` of queue 0 into queue 3's SRAM   -51.6 ps     +44.3 ps
============================================== ============ ===============

Both warnings stand in run top-34's detailed-route and repair logs. The
partition's logs have none. The fast-corner
session quoted above read the same file and lost the same wires.

The trunk now names a buffer's net ``<buffer>_net``, and builds a macro's
tap buffer and its net at the top of the hierarchy with flat names. Each
flow stage and check script reads a SPEF through one procedure that fails
on any such warning. It refused run top-34's file (1,269 unmatched names at
one corner) and accepted a one-net file whose broken copy it refused.
The partition, whose code paths these changes do not touch, was built
again from its tree on 8 threads. Each stage's figures equal run
cluster-27's, and its LEF and three Liberty views are the same bytes, so
the top's stages up to detailed placement stand. The top is being built
again from its tree (run top-35). Its tree stage reads -111.7 ps of setup
(0.65 ns in all) and +8.4 ps of hold at FF on the placement's wire model,
against -111.2 ps and +7.5 ps on run top-34. Its global route (5,498 s)
ended with no overflow and, after repair on its parasitics, -27.6 ps of
setup (83.6 ps in all, the position pipeline's stage into its output
register across a long detour), +11.9 ps of hold at FF, 20 slew misses and
2,277 hold buffers. The project's clock check on it (placement estimate
for the clock wires) misses 36 targets, the SRAM leads and port windows, as
on run top-34.

The detailed route (5,175 s, 21.8 GB) ended with no violation, and its
extraction read with no unmatched name. On it the flow reads -95.6 ps of
setup (4.27 ns in all), -4.0 ps of hold at FF and 136 slew misses. The
worst paths run from the commit loop's snapshot registers through the
combiner and the line store into the AXI master's skid line, launched
517.4 ps and captured 426.9 ps into the clock, so 90 ps of the tree's
skew stands against them, and one buffer in the path drives a 206 ps
wire::

    u_commit/snap_high_part[1][10] CLK      517.4
    u_combine/place36187/Y (BUFx3)  206.3    860.4
    u_line_store/_07746_/Y (AO21x2)         1224.8
    u_axi_wr/skid_line[122] D               1400.4
    clock at 1325.2, setup 20.3, slack -95.6 ps

These are the first routed figures of the top with its whole clock tree
extracted.

The repair stage (9_eco) was started on them. Its first exact round made
68 cell changes and 149 nets lost their wires; after the edits the round
timed setup at +9.6 ps at SS and hold at -3.4 ps at FF (a path from a
port, which the round leaves alone). Its detailed route stopped with
DRT-1231 again, and so did the retries, each of which freed the nets of
some 1,100 to 1,300 cells around the named flip-flop::

    [ERROR DRT-1231] Pin u_reorder/g_queue\[2\].u_queue/g_meta\[60\].entry\[15\]$_DFF_P_/SE does not have access point
    detailed route stopped on ..., wires removed from: 1746 nets on 1293 cells
    [ERROR DRT-1231] Pin u_reorder/g_queue\[0\].u_queue/g_meta\[56\].entry\[11\]$_DFF_P_/SE does not have access point
    detailed route stopped on ..., wires removed from: 1948 nets on 1250 cells
    [ERROR DRT-1231] Pin u_reorder/g_queue\[2\].u_queue/g_desc\[30\].entry\[5\]$_DFF_P_/SE does not have access point
    detailed route stopped on ..., wires removed from: 1599 nets on 1112 cells

Every stop of runs top-34 and top-35 fell on a scan pin (SE or SI) of an
SDFHx1, and those of run top-35 on scan-enable nets of 23 to 50 pins. The
first of them hangs from a scan-enable buffer whose input net the round
had rerouted. The pin access step itself reports no pin without an access
point (``#stdCellPinNoAp = 0``); the stop comes in the first optimisation
pass. A freed neighbourhood takes in the wide scan-enable nets that pass
through it, so the next stop can fall anywhere along them, which the
second stop, in another queue 180 um to the east, fits. Freeing a wider area
therefore does not converge here. The stage was stopped during its fifth
attempt; section 5.2 gives the route that replaced the retry.

The retry freed the nets on every cell within 15 um of the named cell,
since the four stopped flip-flops of run top-34 lay 5 to 70 um from the
nearest net that the round had changed, and a scratch route freed so
around all four had routed. On run top-35 it did not converge, as above.

5.2 Repair rounds with every net routed again
---------------------------------------------

The log of the stopped attempts showed the router's first iteration
rerouting every net, kept wires or not: 31,000 markers at 90% after
12.5 minutes, against 53,700 after 20 minutes in the 9_drt stage's own
full route, which had stopped on none of the same pins. The repair stage
now frees every signal net once the round's global route has given the
touched nets their guides (``ECO_ROUTE_ALL``, in flow/tropea_so/repair.mk),
so each round's detailed route is a full route on the kept guides, as
``signoff help closing`` describes for a small block. Each round so costs a
full detailed route, and the top's stage stops after two rounds. The
repair settings moved from backend.mk to repair.mk, which only the repair
stage hashes; run top-35's tree, global route and detailed route stand,
since the moved lines are read only by the repair stage's scripts.

The stage ran on 8 threads in 11,381 s (27.2 GB at most); the final stage
took 333 s and the GDS 51 s. The flow's figures after each step are given
in the following table (setup at SS, hold at FF, both with the extracted
route).

============================== =========== ========== ========= ===== =====
Step                           Setup (ps)  TNS (ns)   Hold (ps) Slew  DRC
============================== =========== ========== ========= ===== =====
9_drt                          -95.6       -4.27      -4.0      136   0
round 1: 68 cells, 149 nets    +9.6        (estimate) -3.4      0
round 1 routed again in full   -36.9       -0.30      -1.9      9     0
round 2: 12 cells, 24 nets     +9.4        (estimate) -1.9      0
round 2 routed again in full   -4.3        -0.013     -2.9      0     0
10_final                       -4.3        -0.013     -2.9      0
============================== =========== ========== ========= ===== =====

The rows of edits give the round's own figures after its edits, with the
changed nets on the placement estimate. Each full route moves slack by
tens of picoseconds on paths that the round did not touch. After the
second round the worst setup path runs from the reorder merge's
``word_used_q[2]`` into queue 3's upper SRAM, whose clock arrives 124 ps
before the launching register's (409.8 against 533.4 ps at SS). The worst
hold path at FF starts at the port ``cmd_data[62]`` and ends on the
command decoder's ``op_q[2]``; the round leaves port paths to sign-off,
since with both corners loaded their input delays count from a reference
pin that is exact only at the slow corner. The picture
runs/tropea_so_final.png is run top-35's final stage.

5.3 Threshold swaps and the timing group of sign-off
----------------------------------------------------

``signoff run --only timing`` on the final stage as first built read
-4.3 ps of setup at SS on 8 endpoints (12.8 ps in all) and -7.5 ps of hold
at FF and -3.7 ps at TT on the path from ``cmd_data[62]`` to the command
decoder's ``op_q[2]``, in both modes. The flow's session, with both
corners loaded, had read that path at -2.9 ps: it takes the port's input
delay from its reference pin's latency at the slow corner, 322.7 ps at FF
against the 318.1 ps that sign-off takes. Electrical, parasitics and
corners passed, and nothing failed under the electrical pending row.

Another repair round would have cost a full detailed route, so the final
stage now swaps flavours first (flow/scripts/trim.tcl, the top only): a
swap between R, L and SL keeps the cell's footprint and every wire. It made
33 swaps: 23 for setup (most an OA21x2 or OR3x1 ahead of queue 3's SRAMs
from R to SL); for hold, the three buffers and the OR5 of the port path
from SL or L to R, which took that path from -2.9 to +11.9 ps in the
flow's session, and six more on other endpoints under the 10 ps margin. On the final extraction the flow reads -3.9 ps of setup on
one endpoint and 0.0 ps of hold at FF.

``signoff run --only timing`` on the swapped top (1,603 s on 4 jobs):
slack 35 of 36 items pass; the one miss is setup at SS in functional
mode, -3.9 ps on 1 of 43,171 endpoints, from queue 0's ``head_busy``
register into queue 3's lower SRAM (``wd_in[59]``). Every cell of that
path is already SL; the SRAM's clock arrives 139 ps before the launching
register's (412.7 against 551.3 ps), and a BUFx6f with 66 loads ahead of a
141 ps OA21 stands on the path. Hold is met at every corner in both
modes, and electrical, parasitics and corners pass.

5.4 The ECO stage on run top-35 (run eco-3)
------------------------------------------

``make eco-final`` ran on run top-35's final stage as first built, before
its threshold swaps, on 8 threads. The patch from its netlist adds 17 cells
and removes 12, as on run top-34. The stage found 562 free-running clock
leaves and joined the new register ``u_commit/mode_independent_q`` to
``clock_leaf_219_net``, 20.1 um from the leaf's driver. With
``ECO_ROUTE_ALL`` it routed every net again on the kept guides (9_eco
4,732 s, 24.6 GB) and ended with no router violation; the final stage took
340 s and the GDS 51 s.

The ECO stage makes no timing repair. Its final stage reads -38.0 ps of
setup at SS (0.23 ns in all), -3.8 ps of hold at FF and 4 slew misses
(flow's figures). The worst path runs from the reorder store through the
patch's new gates in the commit loop (``eco_4``, ``eco_13``, ``eco_15``, on
R and L cells) into ``remain_q[1][18]``. The base top has since changed by
its threshold swaps, so the ECO revision is to be built again on it, and
its sign-off parts have not been run.

5.5 Both levels built again on a replaced machine
-------------------------------------------------

The build folder did not survive a change of machine, so both levels were
built again from their synthesis on 8 threads with the committed scripts.
Before the repair stages ran, those scripts changed (commit 907edea): the
top's repair rounds keep 20 ps of setup margin in place of 10 ps, the final
stage's threshold swaps (trim.tcl) take a path's launching flip-flop among
its cells, and eco_exact.tcl gains a list of cells that keep their size and
a suffix for a new cell's name that a cell has taken already, neither of
which the partition's settings use.

The partition's stages gave run cluster-27's figures at every stage, as in
the following table (SS setup, FF hold, placement parasitics up to 7_cts,
global route at 8_grt, extraction after).

========= ========= ========== ======== ====== ======== ==========
Stage     Setup     Total      Hold FF  Slew   Cells    Time
========= ========= ========== ======== ====== ======== ==========
5_gpl     -64.8 ps  -11.43 ns  -2.8 ps  2      31,853   237 s
6_dpl     +0.8 ps   0          -2.5 ps  1      31,862   155 s
7_cts     -14.2 ps  -19.0 ps   +2.9 ps  0      33,411   173 s
8_grt     -40.1 ps  -722.1 ps  -0.7 ps  14     34,852   2,211 s
9_drt     -58.5 ps  -1.01 ns   -0.8 ps  63     34,852   962 s
9_eco     -28.1 ps  -326.6 ps  -0.6 ps  0      34,857   2,996 s
10_final  -28.1 ps  -326.6 ps  -0.6 ps  0      34,857   72 s
========= ========= ========== ======== ====== ======== ==========

Its whole ``signoff`` run (4 jobs, 828 s) ends as run cluster-27's did,
with the figures in runs/signoff.csv unchanged::

    SIGNOFF OPEN so_cluster (not signed off): 27 passed; open: slack;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack reads -28.081 ps of setup and +3.167 ps of hold; record is not
applicable because the run wrote its 17 figures. On the same layout the
project's clock check misses 18 targets, as its pending row gives, and the
floorplan check, the scan shift simulation and the four-state reset
simulation of both synthesised netlists pass.

A scratch session ran the new trim.tcl on a copy of the partition's routed
database (9_drt) with a setup margin of 0 ps, to try the new code path: 89
swaps took setup from -58.5 to -45.1 ps and hold at FF from -0.8 to
+1.3 ps, and two of them were flip-flops (SDFHx1 from L to R, for hold).
The partition's final stage makes no swaps, so this changes nothing built.

The top was then built again from its synthesis (run top-36), on 8 threads
and on the rebuilt partition views, with the same scripts up to its
detailed route as runs top-34 and top-35. Its detailed placement gave run
top-34's figures (-49.3 ps of setup, -97.9 ps in all, -16.1 ps of hold at
FF, 32 slew misses, 137,888 cells; global placement 2,090 s and detailed
placement 749 s with other work beside them), and its tree stage gave run
top-35's (-111.7 ps, -651.5 ps, +8.4 ps at FF, 2,364 s). Its global route
did not: with no overflow, and after the stage's repair on the global
route's parasitics, it reads -1.9 ps of setup on one endpoint, +11.2 ps of
hold at FF and 5 slew misses with 158,888 cells (26,135.7 um2), where run
top-35 read -27.6 ps (83.6 ps in all) and +11.9 ps with 26,082.4 um2. The
stage took 8,735 s against 5,498 s, with other work beside it; its repair
resized 188 cells and added 1,420 buffers for slew, resized 383 for setup
(332 of them threshold swaps) and added 2,197 hold buffers. Its scripts and
settings are those of run top-35's stage, and what made the two differ was
not found. Run top-36 is therefore a new layout from its global route on;
its detailed route had not finished when this record was written, and
from its repair stage on it also takes the 20 ps margin and the swaps of
launching flip-flops above.

6 Not run
=========

The top's repair and final stages with the present scripts (run top-36),
its whole `signoff` run (routing, antennas, IR drop, DRC, LVS and the
project checks of sign-off among them), the ECO revision's build with its
repair rounds and its sign-off parts, flat timing across the hierarchy and
the project's clock check on the top have not been run for this record.
