.. ===========================================================================
.. signoff_time.rst : run time and resumption of make signoff
.. ===========================================================================

=======================================
Sign-off in parts: times and resumption
=======================================

`make signoff` used to run its parts one after the other: both levels built
to GDS, the partition's `signoff` run, the top's, then the project's scripts
in a loop. A stop anywhere lost every `signoff` run and script in progress
or not yet reached, and a second call ran them all again. Each part is now
run by flow/scripts/signoff_part.sh, which skips it when the hash of its
inputs equals the stamp of its last pass, keeps its exit status, and for a
`signoff` run its verdict, and appends its time to
build/signoff/parts/times.txt. A part passes when it exits 0, and a
`signoff` run only when its last line is SIGNOFF PASS, because the command
exits 0 on SIGNOFF OPEN and PARTIAL as well. The flow stages keep their own
content hashes (the .inputs files), so a stop loses at most the stage or
part in progress.

1 Parts and their order
=======================

The parts and what each waits for are listed in the following table.
Threads are those of the part itself.

====================== ================================= ====================
Part                   Waits for                         Threads
====================== ================================= ====================
signoff-so_cluster     the partition's GDS and views     JOBS (4)
signoff-tropea_so      the top's GDS, signoff-so_cluster JOBS (4)
signoff-tropea_so_eco  the ECO's GDS and except list,    JOBS (4)
                       signoff-so_cluster, the top's
                       run and scripts (memory)
flat-timing            both sign-off runs                1
clock-, floorplan-,    the partition's routed database   1, FLOW_CORES for
scan-so_cluster                                          OpenROAD
xprop-so_cluster       the partition's netlist           1
xprop-tropea_so        both synthesised netlists         1
floorplan-cases        the top's placed database         FLOW_CORES
xprop-rtl,             nothing                           1
checks-cases,
trace-cases
clock-, floorplan-,    signoff-tropea_so (memory)        1, TRACE_JOBS (2)
scan-tropea_so,                                          for Verilator
trace-base, trace-eco
clock-, floorplan-,    the ECO's final database and      1, FLOW_CORES for
scan-, xprop-          patch, signoff-tropea_so          OpenROAD
tropea_so_eco          (memory), and for xprop also
                       trace-eco
flat-timing-eco        signoff-so_cluster and            1
                       signoff-tropea_so_eco
====================== ================================= ====================

At most `SIGNOFF_PARTS` (3) run at once, beside the flow stages of the level
being built, so the partition's run and scripts go on while the top builds.
The top's scripts wait for the top's run, and the ECO revision's run for
both: run top-13's record gives the command about 26 GB for itself and
10 GB for each OpenROAD session on the top's 442 MB database, the top's
scripts take 2 to 4 GB each, and the machine has 47 GB. The scripts on the
ECO revision's top are ordered as the top's, and its flat timing waits for
its run. The ECO's run and its reset simulation also wait for trace-eco,
whose own make copies build/eco/src again while they would read it. Before
the run, `make eco-removed` writes the ECO's `[frozen]` except list from the
present patch, and the list is hashed with the run's inputs.

2 Times
=======

The following table gives each part's time, from the records of the runs
named and from the runs of this session (times.txt), with the machine
shared by other work. A stamp is written only by a passed run.

======================== ========== ============ ============================
Part                     Threads    Time         Run
======================== ========== ============ ============================
Partition, flow to views 8          2 h 1 min    cluster-18
Top, flow to views       10 and 12  about 4 h    top-13: grid 19 min,
                                    30 min       global placement 57 min,
                                                 detailed placement 25 min,
                                                 tree 28 min, global route
                                                 22 min, detailed route
                                                 100 min, final with GDS
                                                 and views about 20 min
signoff-so_cluster       4 jobs     about 25 min cluster-18
signoff-so_cluster       2 jobs     3,104 s      this session, OPEN, 26
                                                 passed, 4.4 GB
signoff-tropea_so        14 jobs    6 h 51 min   top-13
timing group of the top  4 jobs     1,603 s to   top-35 (--only timing):
                                    slack, then  extraction of three corners
                                    the audit    first; the audit of
                                                 constraints ran on alone
ECO stage on the top     8          4,732 s      eco-3: every net routed
                                                 again, 24.6 GB; final
                                                 stage 340 s
Top repair stage         8          11,381 s     top-35: two rounds, each
                                                 routed again in full,
                                                 27.2 GB; final stage with
                                                 threshold swaps 556 s on
                                                 6 threads (8.8 GB)
flat-timing              1          1,069 s      this session on the
                                                 extraction of runs top-13
                                                 and cluster-18: slow 622 s,
                                                 fast 446 s, 4.6 GB, same
                                                 figures as recorded
trace-base, RTL view     3          51 s         this session, build 49 s
trace-base, netlists     2          2,473 s      this session, build
                                                 2,458 s (verilation
                                                 1,504 s, C++ 888 s), runs
                                                 3 s and 4 s, 3.8 GB
scan-so_cluster          2          101 s        this session
floorplan on the top     1          71 s and     this session, run top-13's
                                    101 s        6_dpl and 10_final (1.6 GB)
floorplan-so_cluster     1          21 s         this session
clock-so_cluster         1          137 s        this session, fails
floorplan-cases          1          82 s         this session
xprop-so_cluster         1          16 s         this session
xprop-rtl                1          9 s          this session
checks-cases             2          44 s         this session (3 s with the
                                                 Verilator builds kept)
trace-cases              1          3 s          this session
======================== ========== ============ ============================

The longest chain is the partition's flow, the top's flow, the top's
`signoff` run, the top's scripts and the ECO revision's `signoff` run: about
2 h, 4 h 30 min, 6 h 51 min, 45 minutes (the commit trace's Verilator build)
and, not yet measured, about as long as the top's run, since it judges a
layout of the same size. The partition's run and scripts (about 30 minutes
on 4 jobs) and the case checks now stand off that chain, and the top's
`signoff` run no longer waits for the partition's scripts. A second call
with nothing changed runs no part that passed: each reports "inputs
unchanged since its last passed run, skipped".

3 Resumption, as run
====================

On the partition's routed layout of run cluster-18 (copied into the build
folder) the following was seen:

- A part stopped by SIGTERM to make's process group (scan-so_cluster during
  its Verilator build) left its status as unfinished and no stamp, and no
  process of it ran on. Before the fix to tests/scan/netlist.py the
  Verilator build, which runs in a session of its own, went on after make
  had stopped. The next call ran the part again (101 s) and stamped it, and
  the call after skipped it.
- The clock check of the partition failed (18 targets, as in
  signoff/pending) and was recorded with exit 2. The summary listed it as
  FAILED and exited 1. With `SIGNOFF_RERUN_FAILED=0` the next call kept
  the failure without running it.
- A part whose inputs did not exist in the session is listed as not run,
  which also fails the summary.

The partition's `signoff` run completed (SIGNOFF OPEN, slack and electrical
open as in run cluster-18) but was not stamped: flow/scripts/signoff_part.sh
was edited while the run went on, and bash read the edited file. The script
is now read whole before it runs.

The verdict was tried on a stand-in for the command, outside the
repository, that printed a check line and then one last line with a given
exit status. The results are listed in the following table. The summary of
these parts listed one OPEN and the rest FAILED, and exited 1. A stamp
written before the verdict was judged did not match the part's hash, so
the part ran again. Short runs of `signoff` itself that ended in SIGNOFF
PARTIAL, FAIL and ERROR were recorded as FAILED with those verdicts.

============================== ====== ==================================
Last line of the output        Exit   Recorded as
============================== ====== ==================================
SIGNOFF PASS ...               0      passed, stamped
SIGNOFF OPEN ...               0      OPEN
SIGNOFF PARTIAL ...            0      FAILED 0, PARTIAL
SIGNOFF FAIL ...               1      FAILED 1, FAIL
SIGNOFF ERROR: ...             2      FAILED 2, ERROR
SIGNOFF PASS ...               1      FAILED 1, PASS
SIGNOFF PASSED maybe           0      FAILED 0, no verdict
a check line, no verdict       0      FAILED 0, no verdict
============================== ====== ==================================

4 Not run
=========

A whole `make signoff` was not run in this session. At the current commit it
rebuilds the partition from its clock tree, because flow/scripts/cts.tcl and
global_route.tcl have changed since run cluster-18, and then the top, whose
tree, route and backend settings have changed since run top-13: about 13
hours before the top's scripts. The top's `signoff` run and the top's clock,
floorplan, scan and trace parts were not run as parts; flat timing, the
floorplan check on the top and the commit trace were run on their own. The
trials above used -o on the partition's databases so that make did not
rebuild them. No routed ECO top exists, so the ECO revision's part was tried
only with `make -n`, where it came after the top's run and scripts and
reported its synthesised netlist missing.

Weaknesses: the inputs of a `signoff` run are the files that the project
knows it reads (configuration, limits, pending list, design description, RTL,
benches, models, cases, constraints, specification, databases and views);
runs/signoff.csv is left out, since a run with --record writes it. The
command line is not hashed, so a change of JOBS alone reruns nothing. The
commit trace builds Verilator again on each run of the part. The ECO
revision's top gets its `signoff` run and the commit trace, but no part
runs flat timing, the clock, floorplan and scan checks or the four-state
reset simulation on it.

5 Scripts on the ECO revision's top
===================================

Flat timing, the clock and floorplan checks, the four-state reset simulation
and the scan shift simulation are now parts of `make signoff` on the ECO
revision's top as well (flat-timing-eco, clock-, floorplan-, xprop- and
scan-tropea_so_eco). They read the ECO's final database, netlist and
parasitics with the partition's, and take the new registers from the ECO's
patch (the `cell ... register` lines, as the `[frozen]` except list does).
On this top the clock check also requires each new register to share a leaf
of the free-running tree with base flip-flops. The floorplan check traces
the chains of the routed base top that the patch was made on and requires
every chain to hold the base's flip-flops in the base's order, with only the
new registers added. The scan shift simulation requires each new register on
a shifted chain, and the reset simulation requires its outputs to be known
from the first edge after `rst_n` is released. Flat timing writes each
revision's reports to a folder of its own under build/checks/flat.

No routed ECO top exists, so none of these parts has been run. A stand-in
was made in a scratch session: the ECO stage's edit of the routed top (its
script up to the legalisation, so with no new cell legalised or routed) on
run top-34's detailed route, with the patch made against that route. It
joined ``u_commit/mode_independent_q$_SDFFE_PN0P_`` to ``clock_leaf_219``
and to scan chain 9, as in runs/port_faults.rst. Each script was run once on
the stand-in and once on run top-34's route itself, which lacks the
register and so must fail. The results are listed in the following table.

=============== ============================== ======================================= ===============
Script          Input                          Result                                  Time, memory
=============== ============================== ======================================= ===============
floorplan       stand-in, top-34 as base       every check passes, chain 9 from 2,264  33 s, 1.5 GB
                                               to 2,265 flip-flops, every chain the
                                               base's without the register
floorplan       top-34 as the ECO              eco_chains fails, register on no chain  33 s, 1.5 GB
clock           stand-in                       register on clock_leaf_219 with 12 base 143 s, 4.2 GB
                                               flip-flops, ungated, 1.1 ps after their
                                               mean at SS, 36 base targets missed
clock           top-34 as the ECO              register not found, 37 targets missed   138 s, 4.2 GB
scan shift      stand-in and cluster-27        passes, chain 9 of 3,761 flip-flops     239 s, 4.2 GB
                                               against 3,760 on top-34
scan shift      top-34 as the ECO              fails, register on no chain             247 s, 4.2 GB
reset           stand-in and cluster-27        passes, 14 outputs and the register's   68 s, 4.3 GB
                                               QN known
reset           ECO's synthesised top          passes                                  116 s
reset           top-34 as the ECO              fails, register not in the netlist      73 s
flat timing     top-34's netlist and the       fails at both corners, 13,844 loaded    126 s and 117 s,
                flow's SPEF, cluster-27's      nets without parasitics                 2.8 GB
                sign-off extraction
=============== ============================== ======================================= ===============

The clock check's 36 base targets (SRAM leads and port windows) are missed
on top-34 with or without the patch, as `signoff/pending` lists under
clock_targets. With a missing ECO input each new part is recorded as
missing-input and the summary fails (`make -o` on the inputs with a state
folder of its own)::

    flat-timing-eco          missing-input                -
    clock-tropea_so_eco      missing-input                -
    floorplan-tropea_so_eco  missing-input                -
    xprop-tropea_so_eco      missing-input                -
    scan-tropea_so_eco       missing-input                -
    make signoff: not signed off, 0 open, 5 failed or not run

On run top-34 the designed trunk gave each buffer's net the buffer's name.
Verilator and Icarus refuse an instance with the name of a net of the same
module, so the scan and reset simulations above read a copy of the netlist
in which 2,195 such buffers had a ``_cell`` suffix. OpenSTA read an internal
node of such a net in the SPEF (``clock_leaf_152:20``) as a pin of the
buffer, which is why flat timing found nets without parasitics. The trunk
now names each net ``<buffer>_net`` (runs/port_faults.rst, section 5.1), so
the renamed copy is not kept. The commit trace builds the same netlists
under Verilator and has not been run on top-34.
