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
to cluster-27). The top has not been laid out with the mends yet.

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

PARTITION_RUNS

5 Not run
=========

The top has not been laid out with the mends. Its new paths are untimed in
layout: ``rst_n`` from the west edge to the AXI valid registers at the east
edge within one cycle (0.4 of the period is the port's budget), the command
port to the decoder flag's register and that register to ``axi_idle``, and
the windows from the reorder store to all four partitions within the
``cfg_`` budget of 680 ps with no register on the top's side.
