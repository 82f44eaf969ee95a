.. ===========================================================================
.. top_signoff.rst : the top's first full sign-off run
.. ===========================================================================

==================================
Top run 7: full sign-off run
==================================

The first routed top (run top-7, before the second RTL pass) went through
`signoff run signoff/tropea_so.toml` in full on 4 threads. The port-budget
audits of the sdc check took most of it (3.4 h), one mode at a time. After
3 h 47 min, in its routing check, the run was stopped by the machine's
memory limit (the kernel's OOM killer took the sign-off process at 26 GB
while a detailed route of 19 GB ran beside it). Routing, DRC, LVS and the
project checks were then run again on their own, on the same layout
(build/signoff/tropea_so.full2).

The following table gives the verdict of every check.

============== ======= =====================================================
Check          Verdict Figure or cause
============== ======= =====================================================
lock           PASS
design         PASS
bench          PASS    14 of 14
coverage       PASS
mutants        PASS
structure      PASS    AXI4 burst fields listed as constant outputs
placement      PASS
crossings      PASS
grid           PASS
power          PASS    an estimate on the typical-only SRAM views
corners        PASS
parasitics     PASS
sdc            PASS
constrained    PASS
exceptions     PASS
size           OPEN    112,090 cells without buffers and ties, at most 51,000
slack          OPEN    setup -676.7 ps at SS, hold -257.2 ps at SS and
                       -179.1 ps at FF, pulse width -12.8 ps on one pin
electrical     OPEN    2,315 pins over the slew limit at SS, scan_in[8]
                       without its port buffer
equiv          FAIL    16 partition scan inputs driven by top flip-flops
rtl            FAIL    the same 16 inputs, and 64 registers of the commit
                       loop and the reorder's descriptor memory read as
                       differing or unpaired
gatesim        FAIL    0 of 22: the bench offered traffic before reset had
                       acted, from random starts
clocks         FAIL    clock-pin slew 337.1 ps at TT on 525 pins, 565 of
                       1,782 port registers up to 101.6 ps off the mean
ir             FAIL    2.63% on VDD and 3.83% on VSS against 2%
macros         FAIL    the partition's LEF differs in pin VDD from the one
                       the layout was made with (views of the placed
                       partition)
lvs            FAIL    456 shorts, from the detailed route's 9,058 markers
drc            FAIL    not finished: 51 of 533 windows in 21 minutes, with
                       38,712 markers, most on V5.M6.AUX.2 and M4.S.5,
                       rules that stock blocks break too and that are
                       counted without a verdict
routing        NOT RUN not finished: stopped twice, first by the memory
                       limit in the full run, then by the machine's stop
                       in the run of routing, levels, goals, faults and
                       record on their own (build/signoff/tropea_so.full3)
levels         NOT RUN in the same stopped run; goals, faults and record
                       were not reached either
============== ======= =====================================================

What followed from it:

- The chains now start with the partition's segment and at the port
  buffer's output, and run top-8 passes equivalence, the RTL match,
  structure and placement (build/signoff/tropea_so.top8_logic).
- The top bench holds its drivers until the release edge at time zero.
  Gate-level simulation of run top-7's netlists then passes from every start
  (22 of 22).
- Run top-8 was placed with the routed partition's LEF, which equals the
  LEF of partition run 16.
- Clocks, IR drop, LVS and DRC stay open and are listed in signoff/pending.

==================================
Top run 13: full sign-off run
==================================

Run top-13 (the committed flow on run cluster-18's routed partition,
runs/top_rebuild.rst) went through `signoff run signoff/tropea_so.toml` in
full on 14 threads (build/signoff/tropea_so), with the machine otherwise
idle but for the project's own scripts. The partition's report beside it is
run cluster-18's full run (build/signoff/so_cluster).

The command lets two runs on the top's database side by side only while
its memory estimate for them fits (22 bytes for each byte of the 442 MB
database for each OpenROAD run, and 60 for itself), so on this 47 GB
machine its OpenROAD runs go one at a time: the routing check's strips,
each timing session and the port-budget audits of the sdc check wait for
each other, and between them the command's own process works alone. The
checks reported in the following order, with the time from the start.

============== ======= ======= ============================================
Check          Verdict Time    Figure or cause
============== ======= ======= ============================================
lock           PASS    0 s
size           OPEN    66 s    110,930 cells without buffers and ties
                               (partition cells not counted), at most
                               51,000
bench          PASS    87 s    14 of 14
design         PASS    116 s
structure      PASS    180 s   16 lock-up latches and 20 constant AXI
                               outputs, each listed
coverage       PASS    240 s
crossings      PASS    345 s
equiv          PASS    360 s   with scan_en low
mutants        PASS    630 s   four survivors, as in runs/bench_mutants.rst
gatesim        PASS    923 s   22 of 22
grid           PASS    1360 s
placement      PASS    3046 s
lvs            OPEN    3907 s  473 shorts, one joining VDD and VSS
drc            OPEN    5230 s  695 markers in 11 judged rules on 546 of
                               2,730 windows; 207,512 in 17 rules that
                               are not judged
rtl            PASS    5533 s  136 of 107,000 compare points rest on
                               20,000 random cycles
power          PASS    6394 s  an estimate on the typical-only SRAM views
electrical     OPEN    6860 s  1,738 pins over the slew limit at SS
parasitics     PASS    6868 s
slack          OPEN    6881 s  setup -399.2 ps at SS, -105.6 ps at TT;
                               hold -202.0, -178.4 and -171.7 ps at SS,
                               TT and FF; pulse width -154.9 ps at SS
corners        PASS    6881 s
ir             OPEN    8165 s  3.25% on VDD and 3.39% on VSS, at
                               partition 1's supply pins
macros         FAIL    8312 s  passes on the design; its pending row
                               stood with nothing under it, and is removed
============== ======= ======= ============================================

The port-budget audits ran one after the other, the shift mode's for 91
minutes (23:35 to 01:06) and the functional mode's from 01:10, and the
following checks reported at about 5 h 21 min:

============== ======= ======= ============================================
exceptions     PASS    19235 s
clocks         OPEN    19237 s clock-pin slew 519.4 ps at TT on 7,706 of
                               34,230 pins over 60 ps; port registers up
                               to 73.4 ps from the mean at SS (909 of
                               1,768 over 45.5 ps)
constrained    PASS    19238 s
sdc            PASS    19241 s
============== ======= ======= ============================================

That first invocation was stopped at the end of its working session
before routing, levels, goals, faults and record had reported. The run was
then made again in full on the same layout, also on 14 threads
(build/signoff/tropea_so, 6 h 51 min), with trial runs of the tree beside
it on up to 8 threads. It reported every check with the verdicts and
figures above, and these besides:

============== ======= ======= ============================================
placement      PASS    4080 s
ir             OPEN    21256 s 3.25% on VDD, 3.39% on VSS, as before
routing        OPEN    24630 s 7,909 router markers in 29 rules (784
                               shorts); 0 of 143,629 signal nets open
levels         OPEN    24630 s the partition's own run is OPEN, its items
                               listed at its level
goals          PASS    24630 s line and commit rates 100 of at least 95
faults         N/A             no fault is listed
record         ERROR   24630 s runs/signoff.csv has no row for tropea_so
============== ======= ======= ============================================

Its last line::

    SIGNOFF FAIL tropea_so (not signed off): 20 passed; failed: record; open: size, routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The only failing check is record: the top's figures have never been
written to runs/signoff.csv, which only a full run with --record does, and
a third full run did not fit the session. It is listed in signoff/pending
until the next full run of the top, which is to be made with --record.

The tool's own lines for the main misses::

    OPEN  slack        25 of 36 items passed, 6881 s
        fail setup/func/SS: -0.39925 ns (at least 0), u_reorder/g_queue[0].u_queue/stage_data[404]$_DFF_P_/QN to u_reorder/g_word[2].entry[441]$_DFF_P_/D; 7194 of 74659 endpoints miss, by 489.1 ns in all
        fail setup/func/TT: -0.10564 ns (at least 0), axi_awready to u_axi_wr/u_skid_gate/u_icg_copy24/ENA; 88 of 74659 endpoints miss, by 3.962 ns in all
        fail hold/func/FF: -0.17171 ns (at least 0), u_combine/g_buffer[2].u_buffer/g_full[1].part[91]$_DFF_P_/QN to u_combine/g_buffer[3].u_buffer/g_pend[2].dword[22]$_DFF_P_/SI; 14528 of 74659 endpoints miss, by 388.8 ns in all
        fail pulse_width/func/SS: -0.15493 ns (at least 0), u_combine/g_buffer[3].u_buffer/g_pend[2].dword[24]$_DFF_P_/CLK; 7 of 34230 endpoints miss, by 0.6349 ns in all
    OPEN  ir           0 of 2 items passed, 8165 s
        fail drop/VDD: 3.2533 % (at most 2), 22.8 mV at u_cluster1 (332.832, 341.091)
        fail drop/VSS: 3.3881 % (at most 2), 23.7 mV at u_cluster1 (332.64, 341.084)

Diagnosis, read from the reports and the database:

- The pulse-width misses and the worst clock slew (594.3 ps at SS) lie
  under one copy of a combiner pending-line gate,
  ``u_combine/g_buffer[3].u_buffer/g_pend[2].u_pend_gate/u_icg`` (ICGx3 at
  x 504.8, y 178.2 um). Its 12 registers spread over 52 x 71 um and hang
  on the gate's output without a buffer, and the gate's clock comes from a
  leaf through two buffers that the wire repair added (BUFx16f and BUFx4f).
  The gate copies are made per 12 registers by count; a copy's registers
  need to be near each other, or the stand-in for the gate needs a tree
  below it.
- The worst hold misses are scan inputs of the combiner's pending-line
  registers, fed by neighbouring registers of another buffer's line, and
  the partitions' outputs into the queues' landing registers, below the
  SRAM-loaded tree net that run top-12 showed. No hold repair runs at the
  top.
- The TT setup miss is the AXI ready input into the skid buffer's gate
  enables. The input arrives at 1,053 ps (its 450 ps budget after the
  clock's arrival at a register), and its enable logic then reaches the
  skid gate's copies through a chain of seven buffers (370 ps in all),
  while a gate copy's clock pin is clocked ahead of the registers below
  it. Copying the gate for every 12 registers made one port-fed enable
  drive 47 gates.
- The static drop's worst point moved from the east zone (top-7) to
  partition 1's supply pins in the north-east of the west half: the east
  zone's denser straps did their part, and the partitions' own draw now
  sets the worst drop, fed over the top's 10.8 um M5 grid.
- The short between VDD and VSS runs through two signal nets, among the
  detailed route's 839 short markers; the LVS and DRC misses are the
  bounded route's markers.

The project's scripts on the same layouts: flat timing (``make
flat-timing``, on this run's extraction and run cluster-18's) fails by
-399.2 ps setup and -202.0 ps hold at SS, with -133.6 ps on paths into the
partitions (cl0_valid and cl2_valid into the intake's skid registers),
-6.5 ps out of them (the partitions' scan lock-up latches into top
registers) and -170.6 ps hold out of them; the floorplan and scan check
passes on both levels; the scan shift simulation passes through all 16 top
chains (3,615 to 3,617 flip-flops each) with the routed partition in its
four copies; the clock-target check fails on both levels (figures in
signoff/pending).
