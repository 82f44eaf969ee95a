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
