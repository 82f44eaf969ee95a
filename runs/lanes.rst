.. ===========================================================================
.. lanes.rst : both benches at 2 and 3 lanes
.. ===========================================================================

========================
Benches at 2 and 3 lanes
========================

``LANES`` is set by defining ``SO_LANES`` (the package keeps 4 without it).
``designs/lanes.py`` writes a level's design description with the define,
and ``signoff run signoff/NAME.toml -D variant=-lanesN -D designs=build/designs``
runs it as the variant ``NAME-lanesN``. The runs below ran every run of
each bench with ``--only design,bench`` (or ``--only bench``), on one or two
threads. ``make lanes-bench``, which CI runs with four runs of each level,
passed the four variants in 3 min 36 s on two threads, with packing rates of
100.2 and 100.0. The partition bench fails a run itself when its packing rate
is below 95%, at every ``LANES``, so these runs need no check of their own.

Cause
=====

On the frozen RTL at 2 lanes the partition bench failed 7 of its 8 runs and
the top bench 7 of its 11, five of them with wrong memory images. The first
partition error was typical of them all::

    BENCH FAIL random edge 121 (109.989 ns): primitive 0 buffer 0 dword 2 (lane 2):
    00000589, expected 00000487 (vertex 0 attribute 2 component 1)

Component 3 arrived in place of component 1. The sequencer issues a chunk of
up to ``LANES`` dwords of one attribute, starting at lane ``fill`` of its
slot. When the chunk runs on into the next slot, its later dwords go to the
lanes below ``fill``. The crossbar took lane ``l`` from dword
``rotate + l`` modulo 4, with ``rotate`` the chunk's first component less
``fill``, and the sequencer's strobe offset (``l - fill``) and next fill
wrapped modulo ``2^FILL_BITS``. The lanes below ``fill`` are ``LANES``
dwords further on, which is the same modulo 4 only at 4 lanes. At 3 lanes
the strobe offset and the fill were wrong too, and every run failed.

At 3 lanes a word has five slots. The even share of ``so_word_plan`` gave the
fifth slot to buffer 0 whenever four buffers were active, so such a word took
two cycles of buffer 0's packer for 15 dwords. The partition's drain at 3
lanes read a packing rate of 51.1% (57.2%, 50.1% and 46.9% in its three
phases).

Fix
===

The crossbar takes the packers' ``fill`` and adds ``LANES`` to the rotation
of the lanes below it, the strobe offset adds ``LANES`` there too, and the
fill wraps modulo ``LANES`` (commit "Fix run-on lanes and the fill count
below 4 lanes"). With four buffers active no buffer takes a spare slot, so a
word of four buffers is issued in one cycle (commit "Give each of four active
buffers one slot a word at 3 lanes"). Each change is zero at 4 lanes.

The benches needed two changes of their own. A four-component attribute takes
two chunks at 3 lanes, so the partition's workload at 3 lanes drains the same
vertices with three-component attributes (``workload_lanes3``). The
partition's packing rate keeps its bar of 95, being counted against
4 x ``LANES``. The cases of the other rate checks declare four-dword
attributes, so below 4 lanes the partition's intake rate and the top's rate
measures are held to half their bar (47.5 and 47).

Before and after
================

The runs are compared in the table below. Before is the RTL and benches of
commit ec179bb built with ``SO_LANES``, after is this branch.

================================= ================================= =====================================
Run                               Before                            After
================================= ================================= =====================================
``so_cluster-lanes2`` (8 runs)    7 fail with wrong data            8 pass, packing 100.2, intake 56.6
``so_cluster-lanes3`` (8 runs)    8 fail with wrong data or strobes 8 pass, packing 100.0, intake 56.6
``tropea_so-lanes2`` (11 runs)    5 fail with wrong memory images,  11 pass, line 100, commit 100
                                  2 on rate bars
``tropea_so-lanes3`` (11 runs)    11 fail with wrong memory images  11 pass, line 50, commit 100
``so_cluster`` at 4 (8 runs)      packing 100.0, intake 96.7        packing 100.0, intake 96.7
``tropea_so`` at 4 (11 runs)      line 100, commit 100              line 100, commit 100
================================= ================================= =====================================

The top's other rate measures after the fix are listed in the table below,
with their bars of 95 at 4 lanes and 47 below.

=================== =================== ======= ======= =======
Run                 Measure             2 lanes 3 lanes 4 lanes
=================== =================== ======= ======= =======
``single_buffer``   line rate           49      49      100
``single_buffer``   commit rate         96      96      100
``single_cluster``  line rate           53      49      96
``layout``          commit rate         61      61      100
``one_attribute``   input rate          50      50      100
=================== =================== ======= ======= =======

At 4 lanes
==========

``make equiv-lanes4`` synthesises the partition with Yosys from the RTL of
ec179bb and from this branch at 4 lanes and proves them equal: 10,725
signals proven and none unproven, in 407 s. On a copy in which run-on lanes
take the dword one further on (``tests/cases/equiv/so_xbar_run_on.json``)
the same proof leaves 148 signals unproven and fails. The top's own RTL is
unchanged since ec179bb. The reruns at 4 lanes gave the figures below.

=============================================== =============================================
Run                                             Result
=============================================== =============================================
``make model-test``                             passes
``so_cluster`` lock, design, bench, coverage    bench 8 of 8, packing 100, lines 100%
                                                (482 of 482), branches 99.5% (185 of 186)
``so_cluster`` mutants                          30 of 30 and 20 of 20 in control logic
``tropea_so`` lock, design, bench, coverage     bench 11 of 11, line 100, commit 100, lines
                                                99.9% (1,167 of 1,168), branches 99.6%
                                                (507 of 509)
``tropea_so`` mutants                           29 of 30 and 17 of 20 in control logic, the
                                                four survivors of runs/bench_mutants.rst
=============================================== =============================================

Lock reads N/A in these runs, since the worktree they ran in has no shared
lock folder beside it.

Open
====

At 3 lanes the top's workload reads a line rate of 50 against 95. Each of its
points carries 16 dwords in four-dword attributes, which at 3 lanes need two
slots per buffer and so two words, and the top takes one word a cycle. A
word at 3 lanes holds at most 15 dwords, and 12 with four buffers active, so
3 lanes cannot keep the top's line rate in proportion. The bench holds that
figure to 47 below 4 lanes, so CI does not catch a line rate at 3 lanes
between 47 and 71 (95 x 3 / 4). The partition was not synthesised at 3
lanes, and neither level was taken through the flow at 2 or 3 lanes. The
mutants were run at 4 lanes only.
