.. ===========================================================================
.. top_queue_meta.rst : reorder queue metadata written a cycle late
.. ===========================================================================

=====================================================
Reorder queue: metadata entries written a cycle late
=====================================================

Each reorder queue keeps the metadata of its SRAM words (strobes, count and
last flag, 37 bits) in 64 gated flop entries beside the SRAM pair. The
entries are now written one cycle after the SRAM write, from registers, and
the head reads a write that has not yet landed from those registers. The
queue's ports are unchanged cycle for cycle.

1 Cause
=======

Run top-29's global route (SS, functional mode, repair on the route's
parasitics, runs/top_commit_region.rst) has 338 of its 400 worst setup
endpoints on the D pins of queue 1's metadata entries, the worst at
-79.4 ps. The path crosses the queue's start decision and then the spine:

==================================================== ===================
Point on the worst path                              Place (um)
==================================================== ===================
``g_queue[3].u_queue/head_busy`` (flop)              x 390, y 160
queue 1 ``in_prim``, OR over ``peer_busy``           x 287, y 173
``pop_start``, ``pop``, ``write_stage``              x 300..385, y 232..237
``write_meta`` select, BUFx24 with 27 loads          x 452, y 295
``g_meta[61].entry[25]/D``                           x 477, y 295
==================================================== ===================

Queue 1's SRAMs stand at x 244..331 um and its metadata entries at
x 430..495 um, because the spine's cell strips are full
(runs/top_density_22.rst). Both the entries' data select
(``write_stage = !pop & staged``) and their gate enables
(``sram_write && wr_ptr == i``) depend on the pop, so the cross-queue
start decision and the wire to the entries shared one cycle, which repair
could not close.

2 Change
========

The following registers are added to each queue. Their inputs still depend
on the pop, but they are 45 flops that the placer can keep beside the
queue's control logic.

====================== ===== ===========================================
Register               Bits  Loaded with
====================== ===== ===========================================
``meta_pending``       1     ``sram_write``
``meta_pending_ptr``   6     ``wr_ptr``
``meta_pending_data``  37    ``write_meta``
``read_pending``       1     ``sram_write & (rd_ptr == wr_ptr)``
====================== ===== ===========================================

Entry i is enabled by ``meta_pending && meta_pending_ptr == i`` and loads
``meta_pending_data``, so the pop no longer reaches any entry's D pin or
gate enable in its own cycle. The entries' write now has a whole cycle
from register to register.

The head's metadata is taken from ``meta_pending_data`` when
``read_pending`` is set, that is when the word at the read pointer was
written in the last cycle. An SRAM write and an SRAM pop never fall in the
same cycle (``sram_write`` is low whenever ``pop_sram`` is high), so the
read pointer holds across the write and the select can be formed a cycle
early as a register. The read path gains one 2:1 select, by a register,
between the 64-way AND-OR read and the head's existing three-way select.

``meta_pending`` has no reset. It follows ``sram_write`` through reset as
the entries' gates did, so the entries hold exactly what they held
before, one cycle later.

The descriptor store was left as it is. Its gate enables also see the pop
(``desc_push`` through ``pop_land``), but a delayed descriptor write needs
a bypass on ``desc_next``, which feeds ``desc_head`` and the head-match
flag (``after_hit``) in the same cycle, so the change would lengthen the
match path and is not small. The SRAM interface was also left as it is,
because the macros' pins stand beside the queue's logic and a delayed SRAM
write would change when a word can be read.

3 Checks
========

3.1 Equivalence at the ports
----------------------------

The queue was proved equal to the queue at commit 7657385 (the commit the
change starts from) by k-induction with SymbiYosys and yices
(``make equiv-queue``, tests/equiv/queue_equiv.py and
tests/equiv/so_reorder_queue_equiv.sv). Both revisions run side by side on
the same inputs, under these conditions:

* ``scan_en`` is held at 0 (functional mode). With ``scan_en`` high every
  gate opens and the two revisions load different values into the
  entries, which the scan chains inserted after synthesis replace anyway.
* The SRAMs' read data are free in every cycle and the same for both
  revisions, and the SRAM pins (ce, we, addr, wdata) are compared.
* Clock gates are turned into flop enables (``formalff -declockgate``),
  and the script stops if a latch or a gated clock pin remains.
* In the first cycle reset is asserted, and both revisions hold the same
  power-up contents, related as in the table below.

The following are asserted in every cycle. Apart from the ports and the
SRAM pins, they are the induction's invariant.

=============================================== ==========================
Assertion                                       Holds
=============================================== ==========================
six output ports and the SRAM pins equal        every cycle
every register common to both revisions equal   every cycle
base entry i equal to the new entry i with      every cycle, i = 0..63
the pending write applied
base ``rd_hot`` one-hot at ``rd_ptr``           every cycle
``read_pending`` equal to a pending write at    whenever ``sram_busy``
``rd_ptr``
=============================================== ==========================

The following table gives the runs of ``make equiv-queue``, each with the
default depth of 4 cycles.

=================================== ========= ================================
Run                                 Result    Detail
=================================== ========= ================================
new queue against 7657385           PASS      base case 4 cycles, induction
                                              closes at length 1, 297 s on
                                              two solver threads
copy without the pending read       FAIL (1)  base case fails at cycle 1,
(tests/cases/equiv/                           38 s
so_queue_no_bypass.json)
=================================== ========= ================================

The damaged copy's base-case trace starts from a power-up state with a
pending write at the head, so it fails on ``read_meta`` in the reset cycle
rather than at a port after reset. In a run at depth 6 its induction step
also failed, on ``port_chain_out``. The failure shows that the assumptions
do not make the proof vacuous. A lockstep random simulation was not run,
because the induction closed.

3.2 Inputs of the metadata entries
----------------------------------

tests/equiv/queue_cone.py follows the entries' D pins and gate enables back
to the first register in the RTL, and fails if the cone holds ``pop``,
``pop_start``, ``in_prim``, ``peer_busy`` or ``write_stage``. It is part of
``make equiv-queue``. The following table gives its runs.

=========================== ======== ==========================================
Queue                       Result   Signals in the cone
=========================== ======== ==========================================
changed                     PASS     ``meta_pending``, ``meta_pending_ptr``,
                                     ``meta_pending_data``
7657385                     FAIL (1) ``in_prim``, ``peer_busy``, ``pop``,
                                     ``pop_start``, ``write_stage``
=========================== ======== ==========================================

3.3 Benches and mutants
-----------------------

The following table gives the benches and the top's mutant run on the
changed RTL.

=================================== ======= =================================
Run                                 Result  Figures
=================================== ======= =================================
``make bench-tropea_so``            PASS    14 of 14 runs, coverage 3 of 3,
                                            line 100 %, commit 100 %,
                                            4,244 cycles
``make bench-so_cluster``           PASS    11 of 11 runs, coverage 3 of 3
``make lanes-bench``, 2 lanes       PASS    both levels; top 4,245 cycles
``make lanes-bench``, 3 lanes       PASS    both levels; top line rate 50 %
                                            (runs/lanes.rst)
``make mutants-tropea_so JOBS=3``   PASS    29 of 30, 17 of 20 in control,
                                            822 s
=================================== ======= =================================

The mutant run gives the figures of runs/bench_mutants.rst, with the same
four survivors: the partition's share of slots at three buffers
(``so_word_plan``), the output sequence register's load between words
(``so_out``), the line store's ``stored`` held at 0 in ``empty_next``, and
strides not cleared by reset (``so_decl_table``). One control mutant, a
reset constant of ``vertex_q`` in ``so_decl_seq``, was proved equivalent
and replaced.

3.4 Synthesis
-------------

The top was synthesised through the project flow
(``make build/tropea_so/1_synth.v``) on commit 7657385 and on the change,
and counted from the flow's statistics report (flops are the DFF cells).
The partition is a black box at the top and is not counted.

============================== ============ ============ ========
Figure                         7657385      change       Change
============================== ============ ============ ========
top cells                      125,339      124,496      -843
top flops                      36,027       36,207       +180
four queues, cells             49,200       48,606       -594
four queues, flops             19,472       19,652       +180
flops per queue                4,868        4,913        +45
clock gates at the top         691          691          0
============================== ============ ============ ========

The flops grow by the 45 registers of each queue. The fall in cells is
ABC's restructuring of the entries' decode and the head's select, and is
within the spread between copies of the same queue in one run (12,074 to
12,540 cells before the change).

3.5 Other checks
----------------

The following table gives the other checks run on the change.

=================================== ======= =================================
Run                                 Result  Detail
=================================== ======= =================================
``make eco-rtl``                    PASS    both patches of eco/ apply
                                            without fuzz, neither touches
                                            the queue
``make xprop``                      PASS    both levels' RTL, control
                                            outputs known after reset
``make trace-base-rtl``             PASS    workload and overflow commit
                                            traces match the model
so_cluster RTL against 7657385      PASS    10,725 signals proven, 163 s
(tests/equiv/rtl_equiv.py)
``make equiv-lanes4``               FAIL    so_cluster RTL against ec179bb:
                                            8 signals unproven
=================================== ======= =================================

``make equiv-lanes4`` fails because the partition's RTL has changed since
the frozen commit ec179bb on 7657385 as well (the declaration sequencer's
registered last-vertex compare, whose ``stream_end`` and ``last_vertex``
are the unproven signals). The change leaves every partition source as on
7657385, which the proof against 7657385 confirms, so the target would fail
there in the same way. It was not run on 7657385. Its later steps, the
top's RTL against ec179bb (which also differs on 7657385) and the damaged
copy, did not run.

4 Open points
=============

The changed RTL was not placed or routed, so the closure of the -79.4 ps
path is not shown. Nothing in the flow keeps the 45 new registers beside
the queue's control logic. If the placer puts them beside the entries, the
pop's long wire moves to their D pins. The read side's extra select is not
timed either.

``meta_pending_data`` has no clock gate and loads ``write_meta`` in every
cycle, 148 flops over the four queues. The descriptor entries' gate
enables still depend on the pop (section 2).

Not run: synthesis timing, placement, routing, gate-level simulation, the
commit traces on netlists, and sign-off.
